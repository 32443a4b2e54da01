CAS sequencer integration notes
===============================

The sequencer is delivered as one hardened block, ``cas_sequencer``, with
the eight slices already placed inside it. These notes give the rules that
the SoC around it must keep. The ports and registers are specified in the
Interface document, and the port budgets in the Specification, Timing and
the grade.

Clocks
------

``core_clk`` enters in the middle of the north edge. The block has no clock
divider of its own. The SoC's clock controller divides ``core_clk`` by two
for its AXI4-Lite agents and gives the sequencer the divide phase on
``axil_phase``, which a ``core_clk`` register samples on the west edge with
a 600 ps input budget. ``axil_phase`` must be 1 in the ``core_clk`` cycle
that ends one edge before each rising edge of the divided clock, and 0 in
the cycle after. The sequencer's AXI clock edges then fall on the rising
edges of the divided clock, and the AXI master on that clock meets the
port's 1,100 ps budget. Only the rising edges matter. The sequencer's own
``axil_clk`` is high for one ``core_clk`` pulse in two.

The phase register has no reset, and neither reset stops ``axil_clk``. The
clock controller must therefore toggle ``axil_phase`` from the start of
``core_clk``, before the first AXI transfer, and keep toggling it through
both resets. A missing or doubled phase stops or speeds up ``axil_clk`` and
corrupts AXI transfers in progress.

In scan shift mode, with ``scan_en`` at 1, the AXI clock gate passes every
``core_clk`` pulse, and ``core_clk`` runs at 100 MHz as ``scan_clk``.

Resets
------

``core_rst_n`` is shared by the sequencer, the clusters and the banks, and
must be low for at least eight ``core_clk`` edges. ``axil_rst_n`` resets only
the AXI register port and must be low for at least 16 AXI clock edges.
Either reset may be asserted alone, or both together, in any order. A core
reset keeps the settings written over AXI. An AXI reset returns them to
their reset values while traffic continues.

Software can read STATUS bit 0 to learn whether the core logic is in reset.
A counter read issued while it is 1 ends with SLVERR.

Bank channel reset
~~~~~~~~~~~~~~~~~~

Each bank resets its end of the channel directly from ``core_rst_n``. While
it samples ``core_rst_n`` low, it discards every request, sends no response
and forgets the credits that it owes. The sequencer sends no request from
the edge after E_a, where E_a is the first edge that samples ``core_rst_n``
low. A lane that the bank executed before E_a stays executed, and its
cluster, which is reset too, gets no response.

Let E_d be the first edge that samples ``core_rst_n`` high again. The slices
leave reset five edges after the banks and count credits from edge E_d+5,
starting from none. The bank returns its 24 credits one a cycle, with
``bankN_credit`` high at edges E_d+8 to E_d+31. A credit returned before
E_d+5 is lost for good, and the slice then runs short of credits or stops.
A credit that the slice samples at edge C can bring a request that the
bank samples at C+3, so the first request after a reset arrives at E_d+11
at the earliest. From then on
the bank returns one credit for each request that it consumed, at most one
a cycle, and answers each request within 20 cycles of sampling it.

Response drain
--------------

A cluster must take responses without waiting for a request to be
accepted. ``clN_rsp_ready`` may be held low for a while, but it must not
depend on ``clN_req_ready`` or on the acceptance of any lane.

While one port's responses are held, the top keeps five of them, and each
slice stops issuing that port's lanes once the port holds 16 of the slice's
32 egress slots. The other ports' lanes keep going. The held port's newly
accepted lanes still take table entries and retry-queue indexes in the
slices. If the cluster keeps offering lanes, they fill those resources. Once
a slice's table or retry queue is full, it stops accepting lanes from every
port until the held responses are taken. A cluster that holds its responses
should therefore stop offering lanes too.

Slice clock latency
-------------------

The slices are hardened with their own clock trees. The top's clock tree
reaches each slice clock pin earlier than the band's clock gates by the
slice's insertion delay less the band's, so that slice and band registers
see the same latency. The mean latency of each slice's registers must be
within 30 ps of the band's mean at SS and at FF. The slice's insertion
delay is taken from the timing view of the routed slice at each corner.
The view of run 007 gives 265 to 323 ps at SS (about 295 ps mean),
against about 50 ps below a band gate, so the slice pins lead the band
gates by about 245 ps at SS.

Scan
----

The block has 118 scan chains, 14 in each slice and six at the top, each of
at most 700 flops. Chain c of slice s is on ``scan_in[s*14+c]`` and
``scan_out[s*14+c]``, with its pins on the south edge beside the slice's
bank pins. The top's chains are bits 112 to 117, on the east edge. Each scan
flop inverts, so a chain with an odd number of flops returns the inverted
pattern. The slice's chains hold 639 or 640 flops. ``scan_en`` must be 0 in
functional operation. In shift mode it is data: the capture edge after the
last shift follows its fall within one ``scan_clk`` period, so the SoC
drives it like the scan inputs, within 2.5 ns of the mean clock arrival at
the block's registers and with no hold requirement beyond that arrival. The
shift mode's SDC times it, setup and hold, through the band's scan enable
tree and each slice's branch to every scan flop and clock-gate test enable.

Power
-----

The supplies are VDD and VSS, fed from bumps on M9. The block expects bump
sites at x = 20 + 20k um and y = 20 + 40j um from the lower left corner,
VDD for even k and VSS for odd k, so that each supply has a site every
40 um in both directions. Of the 2% static drop allowed on each rail, 1.5%
is used at the top, from the bumps to the slice pins, and 0.5% inside the
slices. Each SRAM macro is counted at 3 mW.

Hand-off
--------

``make handoff`` writes the block to ``build/handoff``, one folder a level
and the grade set-up, with ``SHA256SUMS`` listing a checksum of every
file. Each level's folder holds:

.. list-table::
   :header-rows: 1

   * - Files
     - Content
   * - ``<level>.gds``, ``<level>.def``, ``<level>.odb``
     - the routed layout, with fill
   * - ``<level>.lef``
     - the abstract for the level above
   * - ``<level>.v``
     - the routed netlist, with tap and fill cells
   * - ``<level>.spef``
     - parasitics of the routed layout; the kit has one set of RC rules,
       which serves every corner
   * - ``<level>.ss.lib``, ``<level>.tt.lib``, ``<level>.ff.lib``
     - timing views of the routed level
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the signed-off constraints of each mode
   * - ``reports/``
     - the clock-layer report and the idle-power reports

Each Liberty view is written with only its own corner's libraries loaded,
and from constraints without a driving cell on the clock port, so its arcs
carry neither another corner's delays nor that driver's.

Reading the views
~~~~~~~~~~~~~~~~~

The delivered SDCs read alone: each was written from the routed database
with the signed-off constraints applied, and holds only constraints, with
every number resolved. Times are in ps and capacitances in fF, the units of
the kit's Liberty. The project's own SDCs, which the layout flow reads, are
not delivered.

.. list-table::
   :header-rows: 1

   * - SDC
     - Mode
     - Corners
   * - ``<level>.func.sdc``
     - functional: ``core_clk`` at 1.25 ns, at the top ``axil_clk``
       generated at the AXI clock gate, ``scan_en`` held at 0
     - SS for setup, SS, TT and FF for hold
   * - ``<level>.shift.sdc``
     - scan shift: ``scan_clk`` at 10 ns on the ``core_clk`` port,
       ``scan_en`` timed as data
     - SS for setup, SS, TT and FF for hold

One SDC serves every corner of its mode. Clocks are propagated. Each port
delay counts from a reference pin, a register clock pin of the level at
the mean clock arrival of its registers, so that the budget follows each
corner's clock latency. Every input is driven by ``BUFx2_ASAP7_75t_R`` and
every port loaded with 5 fF.

The corners are the kit's SS, TT and FF NLDM libraries of the three
threshold flavours, as ``grade/libs.mk`` lists them; SS is taken at
0.63 V and 100 C. Each SDC carries the grade set-up's derates: cells 1.092
late (5% on-chip variation and 4% aging) and 0.95 early, nets 1.05 late
and 0.95 early, and the register file ``fakeregfile_128x64`` 1.144 late and
0.90 early. Its limits are 100 ps of transition on data and 60 ps on
clocks.

The register file has only a typical view (0.7 V, 25 C), which serves at
every corner. Paths through it, and the power and IR drop figures that
count it, are estimates.

At the top the slices are read as their views. A slice's view holds its
pins' arcs with its own clock tree inside: the mean clock latency of its
registers from its clock pin is 375.4 ps at SS, 276.1 ps at TT and 220.3 ps
at FF (run 020, the slice's folder read alone). The top's tree reaches each
slice clock pin earlier than the band's gates by that latency less the
band's, as described above.

Run 020 read each level's folder once in a fresh OpenSTA session a mode
and corner (``make handoff``, its last step): the kit's Liberty, the
register file's view, the level's netlist and SPEF, the delivered SDC and,
at the top, the slices' views. Its worst slacks, beside the signed-off
ones, are in the run record: the slice's lie within 4.3 ps of the
sign-off's and the top's within 3.6 ps. They differ because the sign-off
extracts its own parasitics and picks the reference pin at the one corner
that it times, while the session reads the delivered SPEF, and the
delivered SDC names the one pin nearest the mean at SS and FF together.
