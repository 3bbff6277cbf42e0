Clock tree
==========

The tree is built by ``flow/cts.tcl`` from the southwest clock pin. A ``clkbuf_16`` at the pin drives the trunk up the
west channel and along the band to the centre of the core. There one buffer drives the west half of the spine and one
the east half, each half feeds a branch buffer in each of its quarters, and each branch feeds four taps in an H, 16 taps
in all. The tree builder makes only the local trees below the taps and below the control clock gate. Figures are at
ss_100C_1v60 with placement parasitics, over the 4,174 register and SRAM clock pins of ``clk`` and ``clk_ctrl``.

Stock tree
----------

The tree builder alone, from the port, gave::

    clock_tree clock tree: insertion 3.977 ns, skew 1.299 ns over 4174 sinks, macros 2.678 to 3.499 ns
    clock_tree: worst slack -0.172 ns, total negative slack -1.188 ns, margin 0.40 ns

It treated the control clock gate as a register and padded its input with delay buffers, and it balanced the 96
age-monitor gates and the control domain only roughly against the ungated registers.

Designed tree
-------------

The first designed trees put a repeater on the trunk every 550 um, and each cost about 0.3 ns at ss, while the whole
1.6 mm run on met3 and met4 costs about 25 ps. The trunk now has none. The kit's smallest gate took 1.2 ns to drive its
13 registers, so every gate is a ``sdlclkp_4``. The age-monitor gates hang on a twin of their tap placed among them, and
the three class gates, whose registers sit about 900 um apart, drive them through a ``clkbuf_16``.

The control domain runs from the AXI pins at the west edge to its configuration registers in the east. With its gate
left beside the phase register at the west end, and hung on one half of the spine, its registers arrived up to 0.9 ns
after the core's::

    clock_tree_built clock tree: insertion 3.674 ns, skew 1.150 ns over 4174 sinks, macros 2.655 to 2.709 ns

The tree builder moves a gate to the root of the tree that it builds below it, so the gate is now held at the centre
of the band during the build and hung on the trunk there. After the build, each group of registers is measured. A tap
or twin that is early gets a buffer ahead of it, a late gate of the control domain moves up a level, and an early gate
gets as many ``clkbuf_4`` of 0.24 ns ahead of it as it needs. The last pass only adds buffers.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Control registers (ns)
     - WNS after repair (ns)
   * - stock
     - 3.977
     - 1.299
     -
     - -0.172
   * - control gate at the west end
     - 3.674
     - 1.150
     - 2.761 to 3.674
     - +0.464
   * - gate at the centre, one buffer a pass
     - 2.970
     - 0.638
     - 2.332 to 2.725
     - +0.417
   * - buffers by the measured offset
     - 2.970
     - 0.450
     - 2.545 to 2.746
     - +0.417

The spread that is left at this stage comes from the age-monitor gates, whose registers lie up to 220 um from their
gate.

At global route
---------------

Global route told another story. With the same tree, the registers of the core moved by about 0.35 ns, but the
control domain by 1.0 ns::

    global_route clock tree: insertion 4.253 ns, skew 1.404 ns over 4174 sinks, macros 2.945 to 3.002 ns

The tree builder had made the control domain's tree as an H over the whole band, with top-level wires of about 800 um
from the gate at the centre. The placement estimate put 0.5 ns on the stage from the gate's buffer at (1016, 718) to the
first level at (235, 671), and global route 1.06 ns. Routing clock nets on met3 and met4 only did not change this.

The control domain now has a spine of its own. Its gate sits at the clock pin beside the root buffer, and drives a
``clkbuf_16`` at the head of a second trunk, which feeds four branches and 16 taps like the first spine but without the
halves, since the gate takes their place. Every control register and gate hangs on the nearest control tap.

.. list-table::
   :header-rows: 1

   * - Control domain
     - Stage
     - Insertion (ns)
     - Skew (ns)
     - Control registers (ns)
   * - one tree from the gate at the centre
     - clock tree
     - 2.970
     - 0.450
     - 2.545 to 2.746
   * - one tree from the gate at the centre
     - global route
     - 4.253
     - 1.404
     - 3.645 to 4.253
   * - own spine
     - clock tree
     - 3.294
     - 0.788
     - 2.513 to 3.294
   * - own spine
     - global route
     - 3.616
     - 0.927
     - 2.690 to 3.616

The global route figures of the last run are those of the routed block. Without the control domain, its registers span
2.718 to 3.231 ns. A few control groups run late, the latest being ``read_pending`` at 3.616 ns, and both targets are
missed. The sign-off record gives the figures on the extracted layout.

Clock-pin slew and the fitted RC
--------------------------------

The routed block's sign-off run read 414 ps of slew at the typical corner on 703 of 4,162 register clock pins, against
sign-off's 150 ps. The pins lay behind the clock gates and the gate twins, which drove their loads without a tree: a
class gate's buffer drove 27 registers over 798 by 101 um, the age-monitor gates 12 registers over up to 190 um, and
the twin of tap 10 drove 52 gates. Each such driver now feeds ``clkbuf_8`` leaf buffers, one for each group of up to 12
loads on a 60 um grid, wherever the placement estimate gives its loads over 0.15 ns at ss.

The technology set-up's layer capacitance was fitted to the routed block's extraction at the same time (see the
correlation record), which raised the clock wire estimate on met3 and met4 by 40%. We tried the leaf buffers on the
routed run's placement first, at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Note
   * - leaf buffers, fitted RC
     - 4.079
     - 1.227
     - class-gate registers at 3.71 ns on average, age-monitor registers at 3.51, the rest of the core at 3.18
   * - and a twin for each 100 um of gates, late control gates moved up, a trunk repeater
     - 4.176
     - 1.235
     - every register about 0.2 ns later from the repeater, and the branch buffers slowed by the extra twins
   * - one twin a tap, on the input of the branch buffer, no repeater
     - 3.442
     - 0.621
     - worst clock-pin slew 0.231 ns at ss on the placement estimate

The last tree is the flow's. The control gates' move up a level had never run before, because the test that kept the
age-monitor gates in place also matched the control taps.

On the fitted-RC run's own placement the tree came out at 3.448 ns and 0.549 ns at the clock tree stage, and global
route's estimate then gave 5.351 ns and 1.817 ns. The core's registers moved from about 3.43 to 3.85 ns on average, and
the class-gate registers to up to 5.351 ns, since a class gate that moved up a level now drives its leaf buffers over
about 800 um of global-routed wire. The clock-pin slew at tt fell from 757 pins over 150 ps to 21 on the same estimate
(see the fitted-RC record). The insertion and skew targets are judged on the extracted layout, which that run has not
reached.
