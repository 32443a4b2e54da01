Top routed with its own H-tree
==============================

The top was built from a clean checkout of commit 612f432 (RTL as frozen at
ccbf4af) through its clock tree, routing, fill and the GDS merged with the
slice's. Its build link pointed at the working build folder, so the stages
up to the clock tree, whose inputs were unchanged, came from an earlier
build by their content hashes, on the slice's views written from its routed
checkpoint. ``signoff run signoff/cas_sequencer.toml --only timing,layout``
judged it; the function checks of the top ran in CI and in the slice's run.

::

    FAIL  electrical   7 of 13 items passed, 129 s
            fail slew/func/SS: 76 pins over; worst rebuffer29530/A 0.142 ns (at most 0.1)
    FAIL  slack        35 of 36 items passed, 129 s
            fail setup/func/SS: -0.035354 ns (at least 0), cl3_req_addr[8] to
            u_port_ingress3.head_want[0]$_DFFE_PP_/D; 128 of 10939 endpoints miss, by 0.682 ns in all
    PASS  routing      6 of 6 items passed, 311 s
    FAIL  ir           1 of 2 items passed, 338 s
            fail drop/VSS: 1.5993 % (at most 1.5), 11.2 mV at u_slice4 (297.432, 106.534)
    PASS  clocks       13 of 13 items passed, 599 s
    SIGNOFF FAIL cas_sequencer (not signed off): 11 passed; failed: ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup SS / TT / FF
     - -35.4 ps (128 endpoints, TNS -682 ps) / +143.6 ps / +243.2 ps
   * - hold SS / FF
     - +19.7 ps / +5.4 ps
   * - clock latency, skew, port skew, clock slew
     - 735 ps, 46.8 ps, 21.9 ps, 28.7 ps
   * - placed cells of the top, utilization
     - 53,946, 76.5% with the slices
   * - router violations
     - 0
   * - IR drop
     - 1.599% on VSS against 1.5%
   * - power in the workload run (TT, slices included)
     - 150.4 mW
   * - flat timing (own script)
     - SS: setup -51.1 ps (TNS -5,217 ps), hold +4.9 ps; slice register
       latency within -5.9 to +29.6 ps of the band's 797 ps. FF: setup
       +225.5 ps, hold -18.6 ps (TNS -872 ps)

Cause
-----

The top balances registers, not pins: the slice pins lead the band's
register groups by the slice's insertion delay less the band's, so the band
registers sit about 800 ps from the clock pin. Every port path and every
band-to-slice path then carries the early and late derate spread of about
0.14 of that latency (about 110 ps at SS), and the failing endpoints are the
cluster request inputs into the port queues, the return path and clock-gate
enables. The same spread took about 11,600 hold buffers. The slew misses are
repair buffers on the band's long wires that the router's detours loaded
after the last design repair. The VSS drop exceeds its share by 0.1 point
near the middle of slice 4.

Next
----

A shorter slice tree (the slice's 480 ps is long for a 1.25 ns period)
shrinks the top's latency and its derate spread together; a repair of the
slew misses belongs in an ECO stage on the routed database, and the VSS mesh
needs a strap between the bump rows above the slices. None of these was run.

.. image:: pictures/top_routed.png
   :width: 600
