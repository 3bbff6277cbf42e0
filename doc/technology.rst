Technology set-up
=================

The flow reads its technology through a small set-up that ``flow/tech/generate.tcl`` writes from the installed sky130A
kit at build time. The set-up holds the cell list, the site and tracks, the per-layer resistance and capacitance fitted
to this block's extraction, and run-time copies of the two SRAM views and of the cell LEF. It only removes or tightens
what the kit gives, with one exception for the SRAMs' pin slew, given below. This document describes version 1.2, whose
version line reads::

    voq-tech 1.2 sky130_fd_sc_hd 2a8fc29966 rules 9d0ec0b116

Version 1.2 differs from 1.1 only in the cell LEF copy, whose diode cell has no gate area.

The stage margins, which the specification releases with the set-up, are set in ``flow/settings.tcl`` and derived at the
end of this document.

Generator
---------

``make tech`` runs ``tclsh flow/tech/generate.tcl $(TECH)`` (``build/tech`` by default), and every flow stage depends on
the set-up's ``version.txt``, so a change to the generator rebuilds the set-up and then every stage. Each file that the
generator writes starts with the version line. The line names the set-up's own number, the commit of the kit's
``sky130_fd_sc_hd`` library (the first ten digits, from the kit's ``.config/nodeinfo.json``) and the first ten digits of
an MD5 sum over the three OpenRCX rule files, so a kit with other cells or other extraction rules gives another line.

.. list-table:: What the generator reads from the kit
   :header-rows: 1

   * - Kit file
     - What is taken
   * - ``.config/nodeinfo.json``
     - the commit of ``sky130_fd_sc_hd``
   * - ``sky130_fd_sc_hd__ss_100C_1v60.lib``
     - the names of the 428 cells of the library
   * - ``sky130_fd_sc_hd__nom.tlef``
     - track pitches and offsets of li1 to met5, the size of site ``unithd``, each metal's pitch and width, and the via
       resistances
   * - ``rules.openrcx.sky130A.{max,nom,min}.calibre``
     - each metal's resistance and its ground and coupling capacitance by spacing, for ss, tt and ff
   * - ``sky130_sram_{1kbyte_1rw1r_32x256_8,2kbyte_1rw1r_32x512_8}_TT_1p8V_25C.lib`` and ``.lef``
     - the SRAM timing and abstract views, copied with the changes below
   * - ``sky130_fd_sc_hd.lef``
     - the cell abstracts, copied with the change below

.. list-table:: Files of the set-up and their readers
   :header-rows: 1

   * - File
     - Contents
     - Read by
   * - ``version.txt``
     - the version line
     - make (dependency of every stage), the correlation report's header
   * - ``cells.tcl``
     - ``dont_use_cells``, ``hold_cells``, ``clock_buffers``, ``clock_inverters``
     - synthesis and every OpenROAD stage (``flow/common.tcl``)
   * - ``site.tcl``
     - site name and size
     - every OpenROAD stage
   * - ``tracks.tcl``
     - ``make_tracks`` for li1 to met5
     - the floorplan
   * - ``layer_rc_ss.tcl``, ``layer_rc_tt.tcl``, ``layer_rc_ff.tcl``
     - ``set_layer_rc`` for met1 to met5 and the vias, ``set_wire_rc`` for signal and clock nets
     - every OpenROAD stage, ``check-clock``, ``check-rc``
   * - SRAM ``.lib`` and ``.lef`` copies
     - the macros' timing and abstract views for the flow
     - every OpenROAD stage, and the sign-off configuration's ``[[macro]]`` entries (LEF only)
   * - ``sky130_fd_sc_hd.lef``
     - the kit's cell LEF without the diode cell's gate area
     - every OpenROAD stage, the layout pictures and the GDS stream, the hand-off abstract's pin antenna areas

Rules that remove or tighten
----------------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells or pins
     - Reason
   * - ``dont_use`` probe cells
     - ``probe_p_8``, ``probec_p_8`` (2)
     - They are virtual probe points for analysis, not logic.
   * - ``dont_use`` spare cell
     - ``macro_sparecell`` (1)
     - It is a block of unconnected gates for metal-only fixes, not a logic cell.
   * - ``dont_use`` power-domain cells
     - every ``lpflow_*`` cell (34): isolation, level shifters, bleeders, ``kapwr`` buffers
     - The block has one supply domain, and these cells need a second supply or an isolation control.
   * - ``dont_use`` latches
     - every ``dl[rx][bt][np]_*`` cell (17)
     - The specification allows no latch other than a clock gate. The clock gates (``sdlclkp``, ``dlclkp``) do not match
       the pattern and stay usable.
   * - ``dont_use`` delay cells, freed for hold repair
     - ``dlygate*``, ``dlymetal*``, ``clkdlybuf*`` (14), listed again as ``hold_cells``
     - Their long, slow edges would cost setup wherever a timing repair picked one as a buffer. The stages that repair
       hold run ``unset_dont_use $hold_cells`` around the repair and restore the list after it.
   * - clock cells
     - ``clkbuf_1`` to ``clkbuf_16`` and ``clkinv_1`` to ``clkinv_16`` as ``clock_buffers`` and ``clock_inverters``
     - Clock nets take only the kit's clock buffers and inverters, which have balanced edges, beside the clock gates.
   * - SRAM input antenna area
     - every input pin of both SRAM LEF copies gets ``ANTENNAGATEAREA 0.06``
     - The kit's LEF gives the SRAM inputs no gate area, so antenna repair would not see the wires into them.
   * - diode gate area
     - the ``ANTENNAGATEAREA`` of the pin of every antenna cell (``diode_2``) is removed
     - The kit gives the diode's pin a gate area equal to its diffusion, though the diode has no gate. check_antennas
       would add that area to the gates of the net, so each diode would lower the ratio as if it were a gate, and a
       net with many diodes would pass while its real gates break the rule. The generator stops if any other input pin
       of the cell LEF has no gate area. ``make check-antenna-views`` holds every placed master to both rules.
   * - SRAM input slew limit (the exception)
     - the ``max_transition : 0.04`` lines of both SRAM Liberty copies are removed
     - No cell of the kit drives 0.04 ns, so repair would stop on these pins. The SDC holds every pin to 0.75 ns instead,
       and the sign-off configuration lists the SRAM address and mask pins as macro pin exceptions with that reason.
       This is the only limit that the set-up loosens.

The clock lists are not read by any flow script. The clock tree settings in ``flow/settings.tcl`` name ``clkbuf_1``,
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` themselves, so the lists hold only as long as those settings follow them.
The seventh ECO round of the recorded database put three ``clkdlybuf4s15_1`` delay cells on credit clock nets
(``runs/routing.rst``, last section), which the clock lists do not allow. The final netlist of the fourteenth sign-off run
has exactly those three, and sign-off passed with them, but the database breaks the set-up's clock rule there.

Site and tracks
---------------

The site and the tracks are the kit's, unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch x, y (um)
     - Offset x, y (um)
     - Use in the block
   * - li1
     - 0.46, 0.34
     - 0.23, 0.17
     - cell internals
   * - met1
     - 0.34, 0.34
     - 0.17, 0.17
     - signals, supply rails
   * - met2
     - 0.46, 0.46
     - 0.23, 0.23
     - signals, south-edge pins
   * - met3
     - 0.68, 0.68
     - 0.34, 0.34
     - signals, clock, west- and east-edge pins
   * - met4
     - 0.92, 0.92
     - 0.46, 0.46
     - signals, clock, supply straps
   * - met5
     - 3.4, 3.4
     - 1.7, 1.7
     - supply straps only

Rows use site ``unithd``, 0.46 x 2.72 um.

Layer resistance and capacitance
--------------------------------

The resistance of each metal is the rules' value for that layer. The capacitance starts from the rules' ground and
coupling values for a wire between its neighbour layers: a wire is taken to have neighbours on the adjacent tracks along
half of its length and none along the rest, so the base value is the mean of (ground + 2 x coupling at the layer's
minimum spacing) and (ground + 2 x coupling at the rules' widest spacing). That base ran well below this block's
extraction on met3 and met4, whose long nets lie in the densest tracks, so each layer's capacitance is multiplied by a
factor fitted to the block's routed extraction by the correlation report. Versions 1.1 and 1.2 take the factors of 1.0
times those that the report fitted on the frame-count layout (the route shared by the whole runs of 5528339 and 070b10d:
met1 0.946, met2 0.991, met3 0.936 and met4 0.954 at ss, and 0.951, 0.990, 0.960 and 1.001 at ff). Typical takes the
mean of the ss and ff factors. ``set_wire_rc`` for signal nets is the mean of met2 and met3, and for clock nets the mean of met3 and met4.

.. list-table:: Fitted factors on the base capacitance
   :header-rows: 1

   * - Corner (rules)
     - met1
     - met2
     - met3
     - met4
     - met5
   * - ss (max)
     - 0.948
     - 1.130
     - 1.390
     - 1.271
     - 1.0
   * - tt (nom)
     - 0.969
     - 1.168
     - 1.437
     - 1.333
     - 1.0
   * - ff (min)
     - 0.991
     - 1.206
     - 1.484
     - 1.394
     - 1.0

.. list-table:: Resulting values at ss
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - met1
     - 0.832
     - 0.150
   * - met2
     - 0.832
     - 0.157
   * - met3
     - 0.116
     - 0.248
   * - met4
     - 0.116
     - 0.188
   * - met5
     - 0.0121
     - 0.191
   * - signal wire (met2, met3)
     - 0.474
     - 0.202
   * - clock wire (met3, met4)
     - 0.116
     - 0.218

Via resistances are the technology LEF's: mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm.

Correlation with extraction
---------------------------

``make check-rc`` runs ``scripts/rc_correlation.tcl``, which compares each net's wire capacitance at global route
(``5_1_grt.odb``, with the set-up's values) with OpenRCX's extraction of the detailed route (``5_route.odb``, with the
kit's rules) at ss and ff. The report of the nineteenth run's global and detailed route (set-up 1.2,
``runs/signoff.rst``, nineteenth run) is ``runs/rc_correlation.txt``.

.. list-table:: Correlation on the nineteenth run's global and detailed route (runs/rc_correlation.txt)
   :header-rows: 1

   * - Target (specification)
     - ss
     - ff
     - Result
   * - estimate over extraction, average per layer, within 5%
     - met1 0.993, met2 1.006, met3 0.994, met4 1.001
     - met1 0.994, met2 1.005, met3 0.996, met4 1.001
     - met
   * - nets over 100 um within 15%, for 90% of them
     - 70.4% of 4,646
     - 71.5% of 4,646
     - missed

The per-layer part passes with every layer within 0.7%. The long-net part stands in ``signoff/pending``, lower than on
the frame-count layout with set-up 1.0 (72.7% and 74.2%) and on the fourteenth run's layout (71.8% and 74.8%). The
report's breakdown by routed length shows why a per-layer fit cannot pass it. The global route reads the nets under 10
um of routed wire at 1.82 times their extraction (1.86 at ff) and the nets over 100 um at 0.92 to 0.94 times. A layer's
ratio is dominated by its many short nets, so the fit that brings each layer's average to one lowers every layer's
capacitance and, with it, the long nets: their median fell from 0.987 with set-up 1.0 to 0.931 at ss, and those held
mostly on met1 sit at a median of 0.85 (50% of them within 15%), against 0.97 and 92% on met3. One factor on every layer
would bring at most 76.4% of them within 15% at ss (at 1.08) and 76.0% at ff. The spread of single long nets comes from
where the detailed router puts a net against its guides, which no per-layer value follows (``runs/fitted_rc.rst``), and
the estimate joins each pin to its gcell's centre, which inflates the short nets (``runs/rc_attempts.rst``).

Stage margins
-------------

Each stage of the flow, from synthesis through global route, repairs and reports its setup slack against a margin that
covers what the stage cannot yet see. ``report_stage`` writes each stage's worst slack less its margin, and
``make check-margins`` (``scripts/check_margins.py``) requires every stage, less its margin, to be no more optimistic than
the signed-off worst slack.

.. list-table:: Stage margins (flow/settings.tcl)
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Derivation
   * - synthesis
     - 2.0
     - Synthesis sees no wire. The chase's hop between the banks is up to 1.8 mm and takes about 2 ns at ss once
       buffered.
   * - floorplan
     - 2.0
     - Timing is still that of the netlist, with no wire.
   * - global placement, detailed placement
     - 0.8
     - Placement sees neither the clock tree's skew, which may reach 0.6 ns, nor routing detours.
   * - clock tree
     - 0.6
     - After the tree, only routing detours and coupling remain unseen. In the run with the west-end blockage
       (``runs/routing.rst``) the tree stage read +0.617 ns and the route's own extraction -0.351 ns, which the ECO
       repaired to +0.085 ns; at the earlier 0.4 ns the stage less its margin (0.217 ns) was more optimistic than that.
   * - global route
     - 0.15
     - Global route estimates the wires within 5% of extraction, about 0.15 ns on the longest paths.

On the nineteenth sign-off run (commit 7df41ef, ``runs/signoff.rst``), ``make signoff`` ran the check on that run's own
stage summaries and its signed-off slack of +0.233 ns::

    synthesis: worst slack -0.138 ns, margin 2.00 ns, less margin -2.138 ns, -2.371 ns against sign-off
    floorplan: worst slack -88.069 ns, margin 2.00 ns, less margin -90.069 ns, -90.302 ns against sign-off
    global_place: worst slack -0.245 ns, margin 0.80 ns, less margin -1.045 ns, -1.278 ns against sign-off
    place: worst slack 0.743 ns, margin 0.80 ns, less margin -0.057 ns, -0.290 ns against sign-off
    clock_tree: worst slack 0.578 ns, margin 0.60 ns, less margin -0.022 ns, -0.255 ns against sign-off
    global_route: worst slack 0.153 ns, margin 0.15 ns, less margin 0.003 ns, -0.230 ns against sign-off
    check_margins PASS: 6 stages less their margins lie at or below the signed-off 0.233 ns, the closest global_route by 0.230 ns

The floorplan's -88.069 ns is the path from ``scan_en``, whose thousands of loads have no buffer until placement, so
that stage's figure says nothing about the margin. The global route stage comes closest, 0.230 ns below the signed-off
slack. The ECO stages repair to margins of their own and are not part of the set-up.

Versions
--------

Version 1.1 differs from 1.0 only in the capacitance factors, refitted on the frame-count layout as given above; 1.0
held the factors fitted on the fourteenth run's layout, and release 1.0 of the block was drafted with it. Since every
stage depends on ``version.txt``, ``make`` rebuilds the set-up and every stage after a change of version. Before
release 1.0 the generator carried two development numbers (commits d3a0dd3 and d9f63ce), which name other contents.

Use in the next block
---------------------

The next block runs the same generator into its own ``TECH`` folder and keeps the cell list, site and tracks as they
are. Its flow sources ``cells.tcl`` and ``site.tcl`` in every OpenROAD stage, ``tracks.tcl`` after
``initialize_floorplan``, and ``layer_rc_<corner>.tcl`` with its constraints, as ``flow/common.tcl`` and
``flow/floorplan.tcl`` do here. The SRAM copies cover only the two macros named in the generator, so any other macro
needs its own entry there.

The capacitance factors are this block's. A new block starts from them, runs ``check-rc`` on its first routed run, and
takes the report's factors into ``capacitance_fit`` under a new version number. The report also tells whether its long
nets show the same spread as this block's. The stage margins are set per block in ``flow/settings.tcl``, and
``check-margins`` on the block's first whole sign-off run shows whether they held.
