Placement of the full block
===========================

``make place`` synthesizes, floorplans, places globally with timing, repairs design rules and timing, and legalizes. The
record covers the runs that set the floorplan and the class count.

At 4 classes the first placement missed by 1.6 ns, on RTL whose core units were still being finished. The SDC then held
every pin to a 0.5 ns slew limit, which made repair add about 6,300 buffers and took utilization to 63%. The limit was set
to 0.75 ns for the design, with the SRAM pins held to it under a listed macro pin exception, and repair then added about
3,900 buffers. Between these runs the RTL also changed (the core's last units and fixes), so the two effects were not
separated. The last run at 4 classes reached +0.357 ns.

At 3 classes the same flow gave:

.. code-block:: text

   floorplan: worst slack -1.234 ns, total negative slack -73.799 ns, margin 2.00 ns, worst less margin -3.234 ns, utilization 45.5%
   place: worst slack 0.729 ns, total negative slack 0.000 ns, margin 0.80 ns, worst less margin -0.071 ns, utilization 57.2%

The worst path is the chase hop inside ``u_bank3``: read data at 7.25 ns (falling edge plus 0.59 ns, the typical view
derated by 10%), four buffers along the macro's edge, seven gates of bank select and forwarding, and two buffers to
``addr0`` at 12.10 ns, 0.73 ns before the required time. The next is the scheduler's request vector at +0.73 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 classes, first
     - 4 classes, last
     - 3 classes
   * - WNS (ns)
     - -1.617
     - +0.357
     - +0.729
   * - TNS (ns)
     - -5.27
     - 0
     - 0
   * - Utilization after repair
     - 64.7%
     - 57.0%
     - 57.2%

Open after this run: utilization grows from 45.5% to 57.2% in placement repair, before scan and the clock tree. The
half-cycle chase path rests on the SRAM's typical view, so its slack is an estimate. Hold was not checked at this stage.
The picture of the 3-class placement is ``place.png``, now that of the frame-count layout (``signoff.rst``, fifteenth run).
