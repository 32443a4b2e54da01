CAS sequencer design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults that they could show. Rows 1 to 17 are from the review
of the plan. Rows 18 to 21 are from a second review, after the architecture
was changed. Every fix is part of the Specification. The last column gives
the state of the test or run that covers the row. "Runs" are the testbench
runs at commit 73da07d, on the RTL of commit fec9d21, and "workload run" is
the workload run of the testbench at that commit with seed 1.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 18 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Macro A served both the tag read of every response and the record
       read of a retry head. With lanes in same-address pairs, two CAS a
       cycle needed three A reads, issue fell to two thirds of a CAS a cycle,
       and an aged retry head could wait behind every response.
     - high
     - The table entry holds the head's tag and port, and a response reads
       no macro.
     - ``+test=same_address``, ``slice_issue_pct`` in ``+test=workload``
     - ``same_address`` passes. ``slice_issue_pct`` is 100.00% in the
       workload run, met.
   * - 2
     - A lane linked behind a lone head in the cycle in which that head
       retired. The retire read D before the link was written, the stale
       link became the head, and the new lane was never issued.
     - high
     - The entry holds the head's successor, and a link behind the head
       writes it there. D refills the successor after a retire, and a lane
       that links behind the successor in the retire cycle is loaded into
       the successor field directly, which forwards the D write. A lane that
       links behind a retiring lone head becomes the head.
     - table pipeline Murphi model, and link and retire in one cycle in
       ``+test=same_address``
     - model and run pass
   * - 3
     - A retry head chosen in cycle t left the macros only in t+1, so every
       change from a retry to a fresh lane lost an issue slot.
     - medium
     - The arbiter chooses the retry head a cycle ahead.
     - ``slice_issue_mixed_pct`` in ``+test=workload``, and
       ``+test=hot_nack``
     - ``hot_nack`` passes. The mixed figure, which has no goal, is 94.17%
       to 95.50% over seeds 1 to 8.
   * - 4
     - With one lane a cycle into each slice, four ports at full load to
       uniformly random banks were accepted about 82% of the time, and the
       planned figure counted only conflict-free patterns.
     - medium
     - Each slice takes two lanes a cycle, which a model put at 98.5%.
       ``port_accept_pct`` is measured with uniformly random banks.
     - ``port_accept_pct`` in ``+test=workload``
     - ``port_accept_pct`` is 98.36% in the workload run (98.22% to 98.66%
       over seeds 1 to 8), met
   * - 5
     - The rule that a NACKed lane links behind its address's tail breaks
       the rule that no lane passes an older one whenever a younger lane
       already waits. With head H, waiting lane W and H NACKed, W would reach
       the bank first.
     - high
     - Ordering wins. A NACKed head stays the head, and when alone it is
       head and tail, so the next lane links behind it. Lanes of one address
       go one per bank round trip, and one CAS a cycle holds for distinct
       addresses. The retry count lives in the entry and D holds only links.
     - channel Murphi model, the ordering check in every run, and
       ``+test=hot_nack``
     - model and runs pass
   * - 6
     - An entry is held for the bank round trip and about six cycles more.
       With 16 entries and a 30-cycle bank the slice issued 91% of cycles,
       and neither the round trip nor the credits were stated.
     - medium
     - The bank round trip is at most 20 cycles with 24 credits. An entry
       is reused after the round trip and six cycles, so the table has 26
       entries. The ingress reserves no entry, because holding the entry
       from acceptance kept it 28 cycles and capped issue at 26 of 28
       cycles. A lane to a new address that finds no free entry waits at
       the table stage.
     - ``slice_issue_pct`` at the longest round trip in ``+test=workload``
     - ``slice_issue_pct`` is 100.00% in the workload run, met (92.8%
       before the entry reservation was removed)
   * - 7
     - Round-robin at a slice could put a later lane of one port ahead of
       an earlier lane of another port to the same address, so age was not
       defined across ports.
     - low
     - Age is the order of acceptance at the slice, ``req0_`` before
       ``req1_`` in one cycle.
     - the ordering check in every run, and ``+test=same_address``
     - passes
   * - 8
     - A synchronous reset acts only on a clock edge, and gated registers
       got no edge during reset. A table entry kept its in-flight flag, and
       every later lane to that address waited forever.
     - high
     - The pipelined reset is ORed into every clock-gate enable.
     - ``+test=core_reset``, ``+test=both_reset`` and the four-state
       reset simulation
     - runs pass. The four-state simulation finds none of 113 control
       outputs unknown after reset, and fails on a flop left out of the
       reset as it must.
   * - 9
     - The ingress tested for room before lanes already in later stages had
       taken their index or entry. With 126 of 128 indexes in use, three
       more lanes were accepted and a live lane was overwritten.
     - high
     - The ingress readies count the retry-queue index of every lane in
       later stages.
     - ``+test=full`` with its assertions, and 128 lanes a slice after a
       core reset
     - passes
   * - 10
     - A core reset alone left responses and credits at the bank. The
       credit counter overran, a new lane took a stale response, and a ready
       read 1 during the reset.
     - high
     - ``core_rst_n`` also resets the banks' channel ends. Credits start at
       0 and are returned after the reset, and every ready is low until the
       pipelined reset has ended.
     - ``+test=core_reset``, with an access in the first cycle after it
     - passes
   * - 11
     - A cluster port that stopped taking responses filled the shared
       egress queue and stopped issue for all four ports.
     - medium
     - The egress is a pool of 32 slots, of which one port holds at most 16,
       and the arbiter issues a lane only when a slot can be reserved for
       its port. A fresh lane of a stalled port still takes its slice's
       resources, which the Integration notes, section Response drain,
       state.
     - ``+test=rsp_stall``
     - passes
   * - 12
     - A core reset alone reset the slices' configuration copies while the
       AXI registers kept the programmed values.
     - medium
     - The copies reload from the AXI registers every cycle.
     - ``+test=core_reset`` after a configuration write
     - passes
   * - 13
     - 24,000 cells at the planned average of 0.14 um\ :sup:`2` could not
       hold 6,000 scan flops of 0.36 um\ :sup:`2`, and the slice would have
       started near 61% utilization, not 54%.
     - high
     - The sizes were derived again at 0.10 um\ :sup:`2` for logic and with
       the macros' hold buffers, giving a slice core of 9,500 um\ :sup:`2`
       and a die of about 480 x 240 um. The trial synthesis later moved them
       to a slice of 60.048 x 206.280 um and a die of 528.768 x 264.330 um.
     - synthesis and layout of the slice, the floorplan check in CI and the
       own utilization check
     - the floorplan check passes with 14 chains. The frozen RTL starts at
       53.7%, and the routed slice of run 007 uses 62.9% of its core.
   * - 14
     - The H-tree balanced the slice clock pins, so slice registers lagged
       band registers by about 150 ps, and about 2,100 crossbar and bank
       input endpoints failed hold.
     - medium
     - Each slice pin is reached earlier by the slice's insertion delay less
       the band's, against a stated target.
     - flat timing across the hierarchy at SS and FF
     - flat timing on run 011: the slice registers sit within -9.1 to
       +1.3 ps of the band's mean latency at SS and +7.8 to +13.8 ps at
       FF, setup passes by 22.4 ps at SS and hold by 4.4 ps at FF
   * - 15
     - The macro has only a typical Liberty view. The grade script's voltage
       and temperature check stopped on it, and its derate fell short of
       the 10% needed for instances with only a typical view.
     - high
     - The check lists the view as typical only. The macro is derated 1.144
       late and 0.90 early, and figures that rest on it are marked as
       estimates.
     - the sign-off constraint check, and the grade script's failing case
     - both pass
   * - 16
     - The band was sized for the data buses alone. With grants, return
       valids and configuration it needed 49 to 57 um.
     - medium
     - The band is 55 um high, and ``cfg_`` and ``stat_`` run as narrow
       chains.
     - global route overflow of the top
     - A trial global route of the placed top, before commit decfae0, had
       no edge over the real capacity and 2,160 over the capacity derated
       by 0.25, above the slices' north edges. The tops of runs 006 and
       008 routed with no router violation.
   * - 17
     - 6,000 slice flops over eight chains gave 750 flops a chain, over the
       planned 700.
     - low
     - The chain count follows the synthesis, which gave 8,799 to 9,813
       slice flops as the RTL moved. 14 chains a slice are used, and six at
       the top for its 3,378 flops.
     - scan chain check in CI, and the own scan trace and shift simulation
     - the slice's 14 chains of 639 and 640 flops pass, and all 118 chains
       of the routed top of run 011 (the top's own six of 563 flops) pass
       the scan shift simulation.
   * - 18
     - Head H of port 0 retires, and its successor S of port 1 becomes the
       head while port 1's egress slots are full. The arbiter needs S's port
       and age to decide, but they were only in macro A and could not be
       read in time.
     - high
     - The lane's port, tag and age are stored beside its link, in D and in
       the successor field, and are loaded into the entry when the
       successor becomes the head.
     - table pipeline Murphi model, same-address lanes from different
       ports in ``+test=same_address``, and in ``+test=rsp_stall`` a
       successor promoted while its stalled port holds all its places
     - model and runs pass. The ``+test=rsp_stall`` case failed on the RTL
       of ccbf4af, because the top held three responses of the stalled
       port where five are specified (Return path), and passes since the
       return queue's room count was mended (run 011). The top's sign-off
       plants the old room count as a fault, and this case catches it.
   * - 19
     - The pipelined core reset, ORed into every clock-gate enable, also
       opened the AXI clock gate. During a core reset ``axil_clk`` ran at
       800 MHz, and an AXI response in progress could be lost.
     - high
     - The AXI clock gate and its phase register are exempt from both
       resets.
     - ``+test=core_reset`` with an AXI write during the reset, and
       ``+test=reset_xfer``
     - both pass
   * - 20
     - A bank returned credits right after its own reset, while the slice,
       five stages further down the reset pipeline, was still in reset, and
       the credits were lost. The slice then ran short of credits, and
       stopped once all were lost.
     - high
     - The bank returns its first credit at edge E_d+8, one a cycle, three
       edges after the slices count credits from E_d+5. The bench bank model
       uses exactly that cycle and checks that all 24 credits are taken.
     - ``+test=core_reset``, ``+test=both_reset`` and the channel Murphi
       model
     - runs and model pass
   * - 21
     - A counter read in progress had no defined outcome when one clock
       domain was reset alone. A core reset lost the reply, and after an AXI
       reset a stale reply could answer the next read.
     - medium
     - A counter read interrupted by a core reset ends with SLVERR, unless
       its reply reached the top by the first reset edge. The minimum AXI
       reset of 16 AXI clock edges is longer than the chain's round trip of
       six, so a stale reply drains during the reset and is dropped.
     - ``+test=core_reset``, ``+test=axil_reset``
     - both pass
