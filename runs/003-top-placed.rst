Top placed around the slice views
=================================

The top was synthesized with the slice as a black box on the slice's SS
view (written from the placed slice) and placed on a 528.768 x 264.330 um
die (flow of e23276c, RTL of b69593e). Timing is at SS with the grade,
ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS
     - -147.4 ps / -2,984 ps (34 endpoints)
   * - top cells
     - 19,839 synthesized, 39,500 placed (SLVT 14.1%), 16,442 taps
   * - overflow, global placement
     - 0.0994
   * - trial global route
     - no edge over its real capacity, WNS -209 ps

Failing paths
-------------

32 of the 34 endpoints lie on the response loop: a slice's ``rsp_valid`` and
``rsp_port`` leave its registers 147 to 171 ps after the clock, run about
230 um to the return arbiters in the middle of the band, pass about 330 ps of
two-grant round-robin logic, and return about 230 um as ``rsp_ready``, whose
setup inside the slice view is 534 ps. The constraints had allowed the top
388 ps for the arbiter and both wires. Routing the loop on M6 and M7 or
mirroring the eastern slices would win back 50 to 75 ps, not enough.

The other two endpoints are ``scan_en`` into the slices (-44 ps), after the
slices' scan-enable pins got a branch of their own (one shared tree gave
-424 ps).

Fix
---

The slice's ``rsp_ready`` path is cut down to a select and a register enable,
and the return arbiters are shortened (RTL round 2). The top's own flops
(3,358) needed six scan chains instead of four.

.. image:: pictures/top_placed.png
   :width: 600
