Release 1.0
===========

Release 1.0 is commit 8063d23. A clean checkout of it under ``/work``, with
an empty build folder, ran ``make signoff`` in 1 hour 24 minutes 23 seconds at four
threads a tool and ended with exit code 0; ``make handoff`` then ran on the
same build, at commit 2871a71, in 19 minutes 58 seconds and ended with
exit code 0. Commit 2871a71 changes after 8063d23 only the hand-off read
check (a constraint's ``-source`` option was taken for a command), the
proofs and the documents, none of which ``make signoff`` reads. CI (``.ci/run``)
passed from a fresh clone of commit 5fdaff9, which adds this record,
with an empty home folder in 31 minutes 41 seconds (and at commit
2871a71 in 40 minutes 14 seconds).

Since run 017 (commit 2534a30) the locked limits hold the outline at RTL
freeze as die-area goals, the shift mode times ``scan_en`` as data,
``make signoff`` runs the sign-off at the release bars, the hand-off carries
constraints that read alone and is read back in a fresh timing session,
the testbench and the project's proofs answer some of the survivors of two more
mutant draws, and the records give the router's overflow and the placed
cells by kind.

Sign-off
--------

Both levels at the release bars (``signoff run --release``), the die-area
goals applicable::

    signoff run signoff/cas_slice.toml --release --out build/signoff/cas_slice
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 613 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/cas_sequencer.toml --release --out build/signoff/cas_sequencer
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2284 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 100 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cas_sequencer: 31 passed; not applicable: frozen, antenna, rebuilt

The final DEFs, netlists, SPEFs, databases and GDS files of both levels are
byte for byte those of runs 016 and 017: the layouts did not change, and
every layout figure of those runs holds. Timing the scan enable in the shift
mode changed two figures of the record of each level, which commit 6ccb93d
wrote to ``runs/signoff.csv`` from a sign-off run of the timing group on
the same layouts (a build at commit 7ccb083, byte for byte the same)::

    fail exceptions: 1, recorded as 2 (within 0.02)
    fail timed_endpoints: 46569, recorded as 37406 (within 748)      (slice)
    fail timed_endpoints: 29082, recorded as 25664 (within 513)      (top)

The one exception left at each level is the functional mode's case analysis
on ``scan_en``.

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - run 017, commit 2534a30
     - run 020, commit 8063d23
   * - die-area goals (12,400 / 140,000 um2)
     - not in the locked limits
     - applicable, 12,386.7 / 139,769 um2, pass
   * - ``scan_en`` in the shift mode
     - held at 1 by case analysis, untimed
     - timed as data against ``scan_clk``, setup and hold
   * - exceptions, slice / top
     - 2 / 2
     - 1 / 1
   * - timed endpoints, slice / top
     - 37,406 / 25,664
     - 46,569 / 29,082
   * - sign-off bars in ``make signoff``
     - the normal run
     - ``--release``
   * - setup at SS, slice / top
     - +10.9 / +23.6 ps
     - +10.9 / +23.6 ps
   * - hold, worst of all modes and corners, slice / top
     - +6.7 / +5.4 ps
     - +6.7 / +5.4 ps
   * - flat timing
     - functional mode at SS and FF
     - functional and shift mode at SS and FF
   * - delivered SDCs
     - the project's, which source the sign-off helper and read flow
       variables
     - written from the routed database, read alone in a fresh session
   * - DRC windows covered, slice / top
     - 36 of 147 / 287 of 1,431 (one draw)
     - 77 of 147 / 480 of 1,431 (three draws)
   * - mutant draws
     - the default one
     - the default one and seeds 2 and 3 at each level
   * - global route overflow, slice / top
     - not recorded
     - 0 / 778 tracks over the adjusted capacity
   * - placed cells by kind
     - not recorded
     - recorded (below)

Scan enable
-----------

``scan_en`` is timed in the shift mode at each level with the scan ports'
budget: 2.5 ns at the top's port and 2.55 ns at the slice pin, minimum 0,
against the mean clock arrival at the registers. The sign-off command's
shift-mode slacks, of all shift-mode paths (``report.json``):

.. list-table::
   :header-rows: 1

   * - level
     - setup SS / TT / FF (ns)
     - hold SS / TT / FF (ps)
   * - slice
     - 6.909 / 7.043 / 7.114
     - 18.3 / 10.3 / 6.7
   * - top
     - 6.757 / 6.948 / 7.048
     - 20.7 / 13.7 / 5.4

The flat run of the shift mode (``make flat-timing``, ``checks/flat_timing.tcl``)
reads both levels' routed netlists and parasitics and reports the paths
from ``scan_en`` to the 76,714 scan enable and clock-gate test enable pins
of the block (the top's and the eight slices')::

    flat timing at shift_ss: 8 block instances
    scan_en setup worst slack 6767.2 ps, at u_slice0/u_table.u_lane_data_gate.u_cell/SE
    scan_en hold worst slack 95.9 ps, at u_slice4/u_table.g_entry[4].successor_tag_q[4]$_DFF_P_/SE
    scan_en: 76714 scan and test enable pins; latest arrival 3569.2 ps at u_slice7/u_ingress.g_slot[1].addr_q[39]$_DFF_P_/SE; largest slew 62.8 ps at u_slice0/u_table.spare_entry[13]$_DFF_P_/SE
    result: pass
    flat timing at shift_ff: 8 block instances
    scan_en setup worst slack 7044.4 ps, at u_slice7/u_table.u_lane_data_gate.u_cell/SE
    scan_en hold worst slack 53.7 ps, at u_slice4/u_table.g_entry[4].successor_tag_q[4]$_DFF_P_/SE
    scan_en: 76714 scan and test enable pins; latest arrival 3158.9 ps at u_slice7/u_ingress.g_slot[1].addr_q[39]$_DFF_P_/SE; largest slew 39.7 ps at u_slice0/u_table.g_entry[20].u_addr_gate.u_cell/SE
    result: pass

Its latest arrival counts from the ``scan_clk`` edge with the 2.5 ns input
delay and the clock latency of the reference register. Its fault case, the
shift SDC with 100 ps of hold uncertainty, failed as it must::

    scan_en hold worst slack -38.3 ps, at u_slice4/u_table.g_entry[4].successor_tag_q[4]$_DFF_P_/SE
    result: FAIL (scan_en hold)
    flat timing fails on a scan_en hold miss

The same run's worst hold of all shift-mode paths reads -12.9 ps at FF, on
the AXI outputs ``axil_bresp[1]``, ``axil_rvalid`` and ``axil_bvalid``: in a
flat reading their output delays count from a register clock pin at the
mean arrival of all 75,002 registers, the slices' among them (a slice
register, 348.7 ps at FF in the path report), while the AXI registers are
clocked at 267.7 ps; the top's sign-off, which reads the slices as their
views, counts from the top's own registers and finds +5.4 ps. The flat shift run
therefore judges the ``scan_en`` paths and the clock latencies only.

Flat timing
-----------

Both levels' routed netlists and parasitics in one session a corner and
mode (``checks/flat_timing.tcl``); the slices' mean register latency is
judged against the top's own registers within 30 ps::

    flat timing at ss: 8 block instances
    setup WNS 22.4 ps, TNS 0.0 ps
    hold WNS 9.6 ps, TNS 0.0 ps
    mean register clock latency: top 592.1 ps (3378 registers)
      u_slice0 583.0 ps (-9.1, 8953 registers)
      u_slice4 593.4 ps (+1.3, 8953 registers)
    result: pass
    flat timing at ff: 8 block instances
    setup WNS 262.8 ps, TNS 0.0 ps
    hold WNS 4.4 ps, TNS 0.0 ps
    mean register clock latency: top 343.3 ps (3378 registers)
      u_slice0 351.0 ps (+7.8, 8953 registers)
      u_slice4 357.1 ps (+13.8, 8953 registers)
    result: pass
    flat timing at shift_ss: 8 block instances
    setup WNS 6767.2 ps, TNS 0.0 ps
    hold WNS 7.9 ps, TNS 0.0 ps
    flat timing at shift_ff: 8 block instances
    setup WNS 7044.4 ps, TNS 0.0 ps
    hold WNS -12.9 ps, TNS -48.6 ps

(the slices between those shown lie between them). The functional fault
case, 60 ps of hold uncertainty, failed as it must (hold WNS -47.6 ps).

Other draws
-----------

``signoff run --seed N --only drc,mutants`` ran with seeds 2 and 3 at each
level on a build of commit 9fc1559, whose layouts are those of 8063d23
byte for byte, each with its own output folder. Of the two commits
between, one changes the make files; the other lets a testbench run leave
the workload's throughput targets out with ``+no_targets``, which no
mutant run passes, so the draws judged the testbench of 8063d23. Mutants
that hang count as caught:

.. list-table::
   :header-rows: 1

   * - level, seed
     - DRC windows, markers
     - mutants, all / control
     - survivors
   * - slice, 2
     - 36 of 147, 0
     - 28 of 30 (93.3%) / 20 of 20 (one proved equivalent by the command)
     - 11, 25
   * - slice, 3
     - 36 of 147, 0
     - 26 of 30 (86.7%) / 18 of 20 (90%)
     - 9, 13, 16, 18, 91, 100
   * - top, 2
     - 287 of 1,431, 0
     - 25 of 30 (83.3%, FAIL: at least 85) / 19 of 20 (95%)
     - 0, 14, 20, 22, 24, 96
   * - top, 3
     - 287 of 1,431, 0
     - 28 of 30 (93.3%) / 16 of 20 (80%)
     - 2, 26, 95, 98, 103, 107

The top's draw with seed 2 fails the command's mutant check::

    FAIL  mutants      1 of 2 items passed, 7093 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The windows that the draws covered together, counted by
``checks/drc_windows.py`` from each run's window files (a window is known
by the common box of its layers), with the default draw of this run:

::

    .../signoff/cas_slice: 36 windows, 36 not in the runs before it
    .../cas_slice_seed2: 36 windows, 23 not in the runs before it
    .../cas_slice_seed3: 36 windows, 18 not in the runs before it
    together: 77 windows
    .../signoff/cas_sequencer: 287 windows, 287 not in the runs before it
    .../cas_sequencer_seed2: 287 windows, 105 not in the runs before it
    .../cas_sequencer_seed3: 287 windows, 88 not in the runs before it
    together: 480 windows

The draws overlap more than independent samples would, so the command's
draw seems to favour some windows; 70 slice windows and 951 top windows
have never been checked. The script fails on a folder without window files
(``FAIL /tmp: no drc/window*.gds``).

Survivors of the draws and what became of them. Earlier draws at the same
seeds, on a bench without the cases below, left also slice 95, 109 and
101; a mutant copy of the RTL was run on the new bench for each, and the
final draws above count all three as caught:

- slice 95 (seed 2), entry 20's state gate enable with ``~rst_n``
  inverted: the entry keeps its state through a core reset. The new case
  ``table_after_reset`` of the ``full`` run (every entry in use at the
  reset, then lanes to the same addresses) fails on it: "bank 0 got a
  request for address a9ef662600, which no accepted lane waits for".
- slice 109 (seed 2), counter 5 counting cycles with a credit: the ``axil``
  run now reads counter 5 before and after a span in which no bank runs
  short of credits, and fails on it: "counter 5 of slice 0 moved from 80 to
  81 while the slice held credits".
- slice 101 (seed 3), the ingress's readies of a full queue whose head
  leaves: the ports accept 97.90% of offers. The workload run now fails
  under the specification's 98% ("the ports accepted 7832 of 8000 offers,
  under 98%").
- slice 100 (seed 3), the table's group enable stuck at 1: proved
  equivalent (``make proofs``: the table, arbiter and queue proofs).
- slice 91 (seed 3), the successor term of the table's group enable
  inverted: not decided. Its proof from a reset
  (``make proof-table-widened-successor``) had no answer from either
  engine in 600 s each. Open.
- top 14 (seed 2), a register file's write enable pin tied to 1: proved
  equivalent in functional operation (``make proof-sram-write-pin``).
- slice 9 (seed 3), a register file's read enable pin tied to 1: proved
  equivalent in functional operation (``make proof-sram-read-pin``).
- top 0, 20, 22, 24 and 96 (seed 2) and slice 13 and 16 (seed 3): the
  order of retry heads (0, 13, 16, 22, 24), the table's room for the
  ingress (20) and the order of a port's egress slots (96). Each can change
  when a lane or a response is offered at the ports, by reasoning within
  what the specification allows; no test or proof for them. Open.
- slice 11 (seed 2), the statistics unit's any-event term; slice 25
  (seed 2), bit 4 of the lowest retry index; slice 18 (seed 3), the tail
  flag of entry 21; top 2 and 98 (seed 3), the state gate enables of
  entries 17 and 25 stuck at 0 and inverted; top 26 and 103 (seed 3), a
  successor's age match; top 95 (seed 3), slice 6's credit-wait count
  held at 0; top 107 (seed 3), the busy term of the age stamps. Not
  analysed; no test or proof for them. Open.

Global routing
--------------

The router's final congestion report of the global routing stage (both
tables in ``tools/README.rst``): the slice ends with no overflow; the top
ends 778 tracks over the adjusted capacity on 778 gcell edges (M2 148, M4
411, M6 218, M7 1), in the band's middle around (255, 246) um, with 0.3% of
the die above what detailed routing can fill and free tracks on each of
those edges; after the stage's repairs the top's routes stood 1,184 tracks
over. Detailed routing then ended with no violation at both levels, as in
every routed run since 005.

Placed cells by kind
--------------------

From the routed databases (``make cell-kinds-<level>``,
``checks/cell_kinds.tcl``); the sign-off command's placed count leaves taps,
end caps and macros out:

.. list-table::
   :header-rows: 1

   * - kind
     - slice
     - top
   * - synthesized logic
     - 18,968
     - 17,318
   * - flops
     - 8,949
     - 3,378
   * - clock gates
     - 214
     - 32
   * - tie cells
     - 300
     - 35
   * - timing repair buffers and inverters
     - 7,994
     - 14,243
   * - hold buffers
     - 3,323
     - 11,708
   * - port buffers
     - 496
     - 3,186
   * - design repair buffers
     - 47
     - 3,624
   * - clock tree buffers
     - 1,012
     - 304
   * - placed, as the sign-off command counts them
     - 41,303
     - 53,828
   * - taps and end caps
     - 2,284
     - 16,442
   * - register files / hardened slices
     - 4
     - 8
   * - fill and decap (not counted)
     - 46,034
     - 148,899

The block places 8 x 41,303 + 53,828 = 384,252 cells against the
specification's plan of about 208,000; synthesis gives 8 x 28,531 + 19,957
= 248,205. Layout adds 12,872 repair, hold, port and clock tree cells to
each slice (45% of its 28,531 synthesized cells) and 33,065 to the top
(166% of its 19,957), most of them timing repair and hold buffers. Of the
top's 16,442 taps and end caps, 14,206 are end caps, most of them at the
ends of the short rows in the channels between the slices. Where the top's
hold buffers stand has not been analysed.

Hand-off
--------

``make handoff`` wrote both levels' folders and ``SHA256SUMS`` (copied to
``runs/020-handoff.sha256``, 34 files). Every file but the SDCs has the
checksum that it has in ``runs/016-handoff.sha256``. Each level's folder
now holds two SDCs written from the routed database to read alone
(``flow/handoff_sdc.tcl``) in place of the project's four (the two modes,
the port budgets and the grade's derates).

Each level's folder was then read alone, a fresh OpenSTA session a mode and
corner, with the kit's Liberty, the register file's view, the netlist and
SPEF, the delivered SDC and at the top the slices' delivered views
(``checks/handoff_timing.tcl``). Worst slacks in ps, beside the sign-off's
(``report.json``), and the mean clock latency of the level's registers
(at the top the top's flops and the eight slice views)::

    cas_slice      func   ff  setup       110.7      109.3     +1.4
    cas_slice      func   ff  hold          6.6        6.7     -0.1
    cas_slice      func   ff  latency     220.3 ps mean over 8953 registers
    cas_slice      func   ss  setup         9.3       10.9     -1.6
    cas_slice      func   ss  hold         18.3       18.3     +0.0
    cas_slice      func   ss  latency     375.4 ps mean over 8953 registers
    cas_slice      func   tt  setup        73.9       72.8     +1.1
    cas_slice      func   tt  hold         10.2       10.3     -0.1
    cas_slice      func   tt  latency     276.1 ps mean over 8953 registers
    cas_slice      shift  ff  setup      7113.5     7113.7     -0.2
    cas_slice      shift  ff  hold          6.6        6.7     -0.1
    cas_slice      shift  ff  latency     220.3 ps mean over 8953 registers
    cas_slice      shift  ss  setup      6904.6     6908.9     -4.3
    cas_slice      shift  ss  hold         18.3       18.3     +0.0
    cas_slice      shift  ss  latency     375.4 ps mean over 8953 registers
    cas_slice      shift  tt  setup      7042.0     7042.9     -0.9
    cas_slice      shift  tt  hold         10.2       10.3     -0.1
    cas_slice      shift  tt  latency     276.1 ps mean over 8953 registers
    cas_sequencer  func   ff  setup       276.1      272.9     +3.2
    cas_sequencer  func   ff  hold          5.1        6.1     -1.0
    cas_sequencer  func   ff  latency     342.8 ps mean over 3386 registers
    cas_sequencer  func   ss  setup        22.4       23.6     -1.2
    cas_sequencer  func   ss  hold         20.7       20.7     +0.0
    cas_sequencer  func   ss  latency     591.4 ps mean over 3386 registers
    cas_sequencer  func   tt  setup       195.2      191.6     +3.6
    cas_sequencer  func   tt  hold         14.1       13.7     +0.4
    cas_sequencer  func   tt  latency     432.8 ps mean over 3386 registers
    cas_sequencer  shift  ff  setup      7049.8     7048.3     +1.5
    cas_sequencer  shift  ff  hold          4.8        5.4     -0.6
    cas_sequencer  shift  ff  latency     342.8 ps mean over 3386 registers
    cas_sequencer  shift  ss  setup      6758.7     6757.1     +1.6
    cas_sequencer  shift  ss  hold         20.7       20.7     +0.0
    cas_sequencer  shift  ss  latency     591.4 ps mean over 3386 registers
    cas_sequencer  shift  tt  setup      6948.8     6948.0     +0.8
    cas_sequencer  shift  tt  hold         14.1       13.7     +0.4
    cas_sequencer  shift  tt  latency     432.8 ps mean over 3386 registers

The slice's slacks lie within 4.3 ps of the sign-off's and the top's
within 3.6 ps: the sign-off extracts its own parasitics and picks the
reference pin at the one corner that it times, while the session reads the
delivered SPEF, and the delivered SDC names the pin nearest the mean at SS
and FF together. The check's fault case, the slice's own functional SDC in
place of the delivered one, failed as it must::

    TARGET handoff_sdc sdc/cas_slice.func.sdc FAIL

Not covered
-----------

- The DRC deck's windows outside the three draws.
- Slice mutant 91 of seed 3 (undecided proof) and top mutants 0, 20, 22,
  24 and 96 of seed 2 (no test).
- The workload's port acceptance on the four-state simulator's random
  stream of seed 1 is 97.41%, under the 98% target (98.36% on the bench
  check's stream); the four-state workload run, as ``make sim`` runs it, fails there.
- The top's global routing overflow above.

The routed top, byte for byte that of runs 016 and 017:

.. image:: pictures/top_routed_020.png
   :width: 640
