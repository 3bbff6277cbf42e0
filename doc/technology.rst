Technology set-up
=================

The flow reads its technology through a small set-up that ``flow/tech/generate.tcl`` writes from the installed sky130A
kit at build time. The set-up holds the cell list, the site and tracks, the per-layer resistance and capacitance fitted
to this block's extraction, and run-time copies of the two SRAM views. It only removes or tightens what the kit gives,
with one exception for the SRAMs' pin slew, given below. This document describes version 1.0, the flow's first
release, whose version line reads::

    voq-tech 1.0 sky130_fd_sc_hd 2a8fc29966 rules 9d0ec0b116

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
factor fitted to the block's routed extraction by the correlation report. Typical takes the mean of the ss and ff
factors. ``set_wire_rc`` for signal nets is the mean of met2 and met3, and for clock nets the mean of met3 and met4.

.. list-table:: Fitted factors on the base capacitance
   :header-rows: 1

   * - Corner (rules)
     - met1
     - met2
     - met3
     - met4
     - met5
   * - ss (max)
     - 1.002
     - 1.140
     - 1.485
     - 1.332
     - 1.0
   * - tt (nom)
     - 1.022
     - 1.179
     - 1.516
     - 1.363
     - 1.0
   * - ff (min)
     - 1.042
     - 1.218
     - 1.546
     - 1.393
     - 1.0

.. list-table:: Resulting values at ss
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - met1
     - 0.832
     - 0.159
   * - met2
     - 0.832
     - 0.158
   * - met3
     - 0.116
     - 0.264
   * - met4
     - 0.116
     - 0.198
   * - met5
     - 0.0121
     - 0.191
   * - signal wire (met2, met3)
     - 0.474
     - 0.211
   * - clock wire (met3, met4)
     - 0.116
     - 0.231

Via resistances are the technology LEF's: mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm.

Correlation with extraction
---------------------------

``make check-rc`` runs ``scripts/rc_correlation.tcl``, which compares each net's wire capacitance at global route
(``5_1_grt.odb``, with the set-up's values) with OpenRCX's extraction of the detailed route (``5_route.odb``, with the
kit's rules) at ss and ff. The report of the frame-count layout (the whole run of commit 5528339) is
``runs/rc_correlation.txt``.

.. list-table:: Correlation on the frame-count layout's global and detailed route (runs/rc_correlation.txt)
   :header-rows: 1

   * - Target (specification)
     - ss
     - ff
     - Result
   * - estimate over extraction, average per layer, within 5%
     - met1 1.048, met2 1.022, met3 1.062, met4 1.049
     - met1 1.043, met2 1.020, met3 1.038, met4 1.009
     - missed on met3 at ss
   * - nets over 100 um within 15%, for 90% of them
     - 72.7% of 4,648
     - 74.2% of 4,648
     - missed

On the fourteenth run's layout every layer was within 2.9% (met1 1.027, met3 1.013 at ss) and 71.8% and 74.8% of the
long nets within 15%. On the frame-count layout met3's estimate is 6.2% above its extraction at ss, and both parts stand
in ``signoff/pending``. The report's breakdown by routed length shows why a per-layer fit cannot pass the second part.
The global route reads the nets under 10 um of routed wire at 1.95 times their extraction (1.99 at ff), and the nets
over 100 um at 0.97 to 1.00 times. Among the long nets a tenth lie under 0.81 and a tenth over 1.14 (ss), and those
held mostly on met1 sit at a median of 0.89. One factor on every layer brings at most 73.1% of them within 15% at ss
and 75.7% at ff. The spread of single long nets comes from where the detailed router puts a net against its guides,
which no per-layer value follows (``runs/fitted_rc.rst``).

The report's ``factor`` column proposes a further per-layer correction (met3 0.936 at ss, for example). It is not taken
into this version of the set-up: it would bring met3 within 5%, but it does not change the spread of the long nets, and
a new set-up version means a new run from synthesis.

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

On the fourteenth run, with the clock tree margin at 0.4 ns, the check passed. The stage summaries are those that the recorded database's stages wrote in
``build/flow/reports`` (the placement-change run's stages, ``runs/placement_density.rst``), and the signed-off slack is
the fourteenth sign-off run's +0.053 ns. ``make check-margins SIGNOFF_REPORT=build/signoff/assabet_voq_s7r/report.json``
prints::

    synthesis: worst slack -1.333 ns, margin 2.00 ns, less margin -3.333 ns, -3.386 ns against sign-off
    floorplan: worst slack -97.436 ns, margin 2.00 ns, less margin -99.436 ns, -99.489 ns against sign-off
    global_place: worst slack -2.265 ns, margin 0.80 ns, less margin -3.065 ns, -3.118 ns against sign-off
    place: worst slack 0.678 ns, margin 0.80 ns, less margin -0.122 ns, -0.175 ns against sign-off
    clock_tree: worst slack 0.425 ns, margin 0.40 ns, less margin 0.025 ns, -0.028 ns against sign-off
    global_route: worst slack -0.853 ns, margin 0.15 ns, less margin -1.003 ns, -1.056 ns against sign-off
    check_margins PASS: 6 stages less their margins lie at or below the signed-off 0.053 ns, the closest clock_tree by 0.028 ns

The floorplan's -97.436 ns is the path from ``scan_en``, whose 4,296 loads have no buffer until placement, so that
stage's figure says nothing about the margin. The clock tree stage comes closest, 0.028 ns below the signed-off slack.
The ECO stages repair to margins of their own and are not part of the set-up.

Versions
--------

The generator carried two development numbers before this release. 1.0 had no capacitance fit (commit d3a0dd3), and
1.1 added the fitted factors above (commit d9f63ce). The released set-up takes the number 1.0 and the content of 1.1. Its
files, written by ``tclsh flow/tech/generate.tcl build/tech_docs``, differ from the ``build/tech`` that the recorded run
used only in their version lines. Since every stage depends on ``version.txt``, ``make`` rebuilds the set-up and every
stage after the change of number. A database built with 1.1 was built with the same cell list, tracks and layer RC.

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
