Slice placed with scan flops
============================

The slice went through floorplan, power grid, scan swap, global placement,
scan stitch and detailed placement at TABLE_DEPTH 26 (flow of c0b2dd4).
Timing is at SS with the grade's derates and uncertainty, ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS
     - +36.8 ps / 0
   * - worst path
     - ``u_egress.rsp_data[1]`` to the ``rsp_data[1]`` pin
   * - placed cells (taps aside)
     - 35,476 (RVT 82.2%, LVT 10.0%, SLVT 7.8%)
   * - utilization
     - 58.6%
   * - global placement overflow
     - 0.0985
   * - slew and capacitance violations
     - 0
   * - placed netlist against the RTL
     - equivalent

The first runs had 860 slew violations on the input ports and their first
buffers, because the modelled BUFx2 outside the slice drove 60 to 80 um of
wire. Input buffers before global placement and a last design repair after
timing repair removed them all.

A region holding ingress, egress and counters along the north edge was
tried and dropped. It acted as a fence for the other cells and left WNS at
+1.9 ps with 48,610 cells, against +27.5 ps with 41,405 without it.

The floorplan check failed only on the chain length, 734 flops over 12
chains, which the 14 chains of the next commit cure.

.. image:: pictures/slice_placed.png
   :width: 150
