Release 1.4
===========

Release 1.4 is commit cb70216. It mends the hot table's head order and age
checks (commit 26ebbd9) and lays both levels out again from synthesis. A
clean checkout of cb70216 with an empty build folder ran ``make signoff``,
which built both levels to GDS and ran the whole sign-off, in 1 hour
7 minutes 45 seconds at four threads a tool, and it ended with exit code 0::

    SIGNOFF PASS cas_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cas_sequencer: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The checkout lay away from the locked limits, so the lock check had
nothing to compare; on the same files in the project's own checkout
``signoff run --only lock`` passed at both levels (2 of 2 items each).
CI (``.ci/run``) passed from fresh clones with an empty home folder at
3f293bf (28 minutes 52 seconds) and at 81d3eca (26 minutes 14 seconds),
which add bench cases only.

The defect
----------

Two defects broke the rules of Specification, Backoff and age, with legal
input. A promoted successor was ordered against every other head by its
10-bit stamp, as older when the difference modulo 1024 lay in 1 to 511, so
a successor that had waited 512 to 1023 busy cycles went behind younger
heads, and pairs ordered that way could leave the order without an oldest
head; the pick then took the lowest-numbered eligible entry, which under
load starves the heads of high entries. A lane read back from the link
macro was judged by the same modular age, so after 1,024 busy cycles it
looked young. And the aged flags were set only when a stamp equalled the
threshold, the counter less AGE_LIMIT, so when AGE_LIMIT fell the threshold
jumped past the heads whose age lay between the new and the old value.

The mend
--------

The table now keeps, for each head and successor, its excess over the
limit (the threshold less its stamp, a signed 10-bit number equal to its
age less AGE_LIMIT less two) and a sticky overdue flag, set when the excess
passes 512. A lane is aged while it is overdue or its excess is 0 or more,
so a lower AGE_LIMIT ages every head past it at w+4. A promoted successor
is ordered by its excess, behind every overdue head; an overdue one goes
behind the heads that were overdue before it. As the heads age, every
excess moves alike and heads become overdue oldest first, so the pair bits
always form one order and the fallback pick is gone. The busy counter and
the link word's stamp field are 20 bits, so a lane read back from the link
macro is judged by its full age. AGE_LIMIT is registered once more before
the threshold, so the stated edges (t+6, t+AGE_LIMIT+8, R+6, R+5+b, w+4)
are unchanged. The Specification, Age and order, states the mechanism and
the three cases among overdue lanes in which the order is not that of
acceptance.

Two consequences are visible at the ports. A head is aged only while its
age exceeds AGE_LIMIT, so a higher AGE_LIMIT leaves heads below it no
longer aged (the flag was sticky before). And the order is exact for heads
that are not overdue, which covers the cases of the defect, but not among
overdue lanes in the three cases named there.

The outline bounds the mend. The slice starts at 54% utilization in a die
of 12,386.7 um2 (goal 12,400), and the table before the mend started at
53.72%, which leaves about 34 um2 of start area, some 90 scan flops. An
order that is that of acceptance for every wait needs the order of all 128
lanes that a slice can hold, of which up to 102 wait in the link macro and
can only be read back one at a time: a rank for each retry-queue index
(about 900 flops and their update logic) or stamps wide enough for the
longest wait in every head and successor (52 flops for each bit). Neither
fits. The mend adds 52 overdue flags and ten counter bits, drops the 52
aged flags and the fallback pick, and turns the 52 equality compares into
subtractions. Slice synthesis of the text as committed, against other
widths of the counter and link-word stamp tried the same way (start
utilization, the specification's own check; each change of the text also
draws the cells anew, by some 20 um2 either way):

.. list-table::
   :header-rows: 1

   * - counter and link-word stamp
     - synthesized area (um2)
     - flops
     - start utilization
   * - before the mend (10 bits)
     - 5,758.5
     - 8,949
     - 53.72%
   * - 32 bits
     - 5,794.9
     - 8,979
     - 54.04%
   * - 24 bits
     - 5,790.6
     - 8,971
     - 54.00%
   * - 20 bits (committed)
     - 5,771.0
     - 8,967
     - 53.83%
   * - 16 bits
     - 5,791.4
     - 8,963
     - 54.00%

The testbench
-------------

The cases below go at the end of two existing runs, since the sign-off
command allows twelve runs. Each fails on the table before the mend (the
table and package of commit 35c8903 in a scratch copy of the file list, the
four-state simulator, seed 1) and passes after it:

.. list-table::
   :header-rows: 1

   * - case (run)
     - before the mend
     - after
   * - a successor promoted after 863 busy cycles beside 13 young retry
       heads, AGE_LIMIT 100 (``no_credit``)
     - bank sample at R+60 in all eight slices
     - R+6
   * - a successor of 791 busy cycles and a head of its stalled port
       accepted 635 cycles later (``no_credit``)
     - the younger head first in all eight slices
     - the successor first
   * - a third lane read back from the link macro after 862 busy cycles
       (``no_credit``)
     - R+48
     - R+6
   * - the same after 1,130 busy cycles (``no_credit``)
     - R+12
     - R+6
   * - ``order_wrapped``: the oldest of three heads whose stamps span more
       than 511, in a higher entry than another (``no_credit``)
     - the lowest entry picked
     - the oldest picked
   * - AGE_LIMIT written from 255 to 5 (slices 0 to 3) and 30 (4 to 7)
       with heads 70 to 82 cycles old (``rsp_stall``)
     - the first head at the bank 107 cycles after w
     - one a cycle from exactly w+8
   * - AGE_LIMIT returned to 64 by an AXI reset alone (``rsp_stall``)
     - 107 cycles after x
     - from exactly x+8
   * - 30,000 cycles with slowly draining ports, bound 7,436 cycles on
       every lane's wait (``rsp_stall``)
     - longest wait 3,257 cycles, none over the bound
     - longest 3,169, none over

Lines of the runs before the mend::

    ERROR 10304.375 ns cycle 8243: age order: lane 8391 (port 0 tag ...), promoted after 863 busy cycles beside 13 young retry heads, reached the bank at R+60, expected R+6
    ERROR 13941.875 ns cycle 11153: age order: lane 10266 (port 0 tag ...), read back from the link macro after 862 busy cycles, reached the bank at R+48, expected R+6
    ERROR 9151.875 ns cycle 7321: limit drop by AGE_LIMIT write of 5 at edge e = 7197: lane 6182 (...), head 0 of 11 in slice 0, reached the bank 107 cycles after e, expected 8
    BENCH FAIL: 40 errors        (no_credit)
    BENCH FAIL: 16 errors        (rsp_stall)

The slow-cluster run does not tell the two tables apart: its longest wait
is about the same on both, set by the NACKs and the chains, and heavier
variants (chains of 8 and 16, six NACKs a lane, a port that takes a
response once in 16 cycles) did not separate them either (12,955 against
12,728 cycles). Its bound has not been seen to fail: not on the table
before the mend, not on a scratch table that always picks the lowest
eligible entry (longest wait 3,334 cycles) and not on one whose aged heads
never go ahead of fresh lanes (3,322 cycles); both fail the lowered-limit
cases instead. A scratch table that kept the heads of entries 16 and up
behind all others broke the bank protocol at cycle 1,080 and never reached
the run. The bound check is a listed miss of the rule that a check is seen
to fail on a bad input. The starvation of the defect, with waits
over 30,000 cycles, is therefore covered by reasoning (the order always has
an oldest head) and by the order cases, not by this run.

Layout
------

The slice closed at the first run from synthesis (setup +9.8 ps at SS, hold
+7.2 ps, sign-off's figures). At the top, the first layout failed
sign-off's electrical check on two clock pins::

    fail slew/func/SS: 2 pins over; worst clkbuf_leaf_25_band_delay_3_0_out29380/A 0.1011 ns (at most 0.1), clkbuf_leaf_24_band_delay_3_0_out29380/A 0.101 ns (at most 0.1)

They are leaf buffers of slice 3's band tree, in the channels beside
slice 3, where the return crossbar's registers of slices 2 to 4 sit. Global
routing had ended 3,080 tracks over the adjusted capacity, every overfull
edge with free tracks, and took M6 over the band as full: the trunk to
those leaves went up M7 to the die's top edge, across there on M6 and down
again, 257 um of wire, and reached 136 ps of slew at global routing. Copies
of the leaf driver beside each channel (tried at the global routing stage,
not kept) moved the detour to the copies' feed, 85 to 96 ps. With the
layer adjustment at 0.15 in place of 0.25 (commit 5f7569f), global routing
ends 151 tracks over, no clock pin misses 60 ps at any stage, and the ECO
stage sees no slew or capacitance miss::

    slew over limit 0, capacitance over limit 0
    setup worst 21.0, total 0.0, endpoints 0
    hold worst 5.5, endpoints 0

Sign-off
--------

Both levels at the release bars (``signoff run --release``), the die-area
goals applicable; the slowest checks and the verdicts::

    signoff run signoff/cas_slice.toml --release --out build/signoff/cas_slice
    PASS  drc          3 of 3 items passed, 525 s
    PASS  gatesim      24 of 24 items passed, 593 s
    PASS  mutants      2 of 2 items passed, 687 s
    PASS  exceptions   3 of 3 items passed, 826 s
    PASS  record       22 of 22 items passed, 0 s
    signoff run signoff/cas_sequencer.toml --release --out build/signoff/cas_sequencer
    PASS  mutants      2 of 2 items passed, 1530 s
    PASS  drc          3 of 3 items passed, 1639 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 119 s
    PASS  record       22 of 22 items passed, 0 s

``runs/signoff.csv`` was written from sign-off runs of the checks that give
its figures, at each level with ``--record``, on the same layouts
(commit cb70216); the top's power stays at its value of run 024, because a
top run beside a partial slice run counts no slice power (14.89 mW), and
the release run's 149.50 mW lies within 0.1% of it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 024
     - run 025
   * - setup at SS, slice / top (ps)
     - +10.9 / +23.6
     - +9.8 / +13.7
   * - hold, worst of SS, TT and FF, slice / top (ps)
     - +6.7 / +5.4
     - +7.2 / +7.6
   * - flat timing, SS setup / FF hold (ps)
     - +22.4 / +4.4
     - +6.0 / +2.3
   * - synthesized cells, slice / top
     - 28,531 / 19,957
     - 28,611 / 19,904
   * - placed cells, slice / top
     - 41,303 / 53,828
     - 39,924 / 55,447
   * - slice starting utilization
     - 53.7%
     - 53.8%
   * - global routing, tracks over the adjusted capacity, slice / top
     - 0 / 778
     - 1 / 151
   * - power, slice / top with its slices (mW)
     - 16.81 / 149.63
     - 16.83 / 149.50
   * - static IR drop, slice / top
     - 0.132% / 0.923%
     - 0.132% / 0.924%
   * - clock slew at the registers, slice / top (ps)
     - 32.3 / 30.2
     - 31.5 / 30.9
   * - mutants of the default draw, all and control, slice / top
     - 100% and 95% / 96.7% and 100%
     - 100% and 90% / 90% and 80%
   * - SLVT share, slice / whole block
     - 5.8% / 8.3%
     - 8.4% / 10.7%
   * - idle power, slice / top's own cells
     - 12.2% / 14.1%
     - 14.3% / 14.2%

The workload's figures (98.59% accepted, 100% issued, fresh latency 6
cycles) and coverage (100% of lines and branches at both levels) are
unchanged. The DRC deck ran on the default draw only: 36 of the slice's
147 windows and 287 of the top's 1,431, with no marker; the other seeds'
windows, checked on the earlier layouts, were not run on these.

Flat timing (``make flat-timing``), the functional mode::

    flat timing at ss: 8 block instances
    setup WNS 6.0 ps, TNS 0.0 ps
    hold WNS 24.9 ps, TNS 0.0 ps
      u_slice4 615.9 ps (+14.0, 8971 registers)
    flat timing at ff: 8 block instances
    setup WNS 235.2 ps, TNS 0.0 ps
    hold WNS 2.3 ps, TNS 0.0 ps

In the shift mode only ``scan_en`` is judged (+6,789.9 / +93.8 ps at SS,
+7,054.1 / +46.9 ps at FF). The flat shift run at FF also reports a hold
WNS of -10.7 ps (TNS -122.1 ps) on the AXI read data outputs
(``axil_rdata[20]`` and others) against the scan clock: the flat run counts
the port budgets from the mean of every register of the design, the
slices' among them, where the top's sign-off, which judges those ports,
counts them from the top's own registers and passes them (+7.6 ps at FF).
``checks-targets`` passed 20 and failed none, each own check also failing
on its bad input as it must::

    TARGET slvt_share_pct 8.4 32 PASS
    TARGET slvt_share_pct 10.7 32 PASS
    TARGET slice_start_utilization_pct 53.8 54 PASS
    TARGET slice_channel_um 6.048 12 PASS
    TARGET idle_power_pct 14.3 15 PASS
    TARGET idle_power_pct 14.2 15 PASS
    checks-targets: 20 passed, 0 failed

``make handoff`` on the same build wrote the hand-off (checksums in
``runs/025-handoff.sha256``, written by that target) and read each level
from its folder alone in a fresh timing session a mode and corner. The
worst slacks lie within 4.3 ps of sign-off's at the slice and 6.0 ps at the
top::

    cas_slice      shift  ss  setup      6908.2     6912.5     -4.3
    cas_sequencer  func   ss  setup         9.2       13.7     -4.5
    cas_sequencer  func   tt  setup       171.3      177.3     -6.0
    cas_sequencer  shift  ff  hold          9.5        7.6     +1.9

Mutant draws
------------

The release run's default draws, with the bench of cb70216:

- slice: 100% (30 of 30) and 90% (18 of 20); survivors 92 (entry 6's
  successor overdue flag stuck at 0) and 104 (proved by ``make proofs``);
- top: 90% (27 of 30, one more proved equivalent) and 80% (16 of 20);
  survivors 8 (proved), 25, 30, 93, 95, 97 and 104, all in the new age
  logic of the table.

Commits 5296aa1 and 3f293bf add cases at the end of ``+test=full`` for
each survivor in the new logic: a successor promoted past an excess of 767
must still be aged, a head that waits idle through the overdue band must
still be aged, a successor whose excess is exactly 512 in its settle cycle
goes ahead of young heads, a lane read back from the link macro at an
excess of about 800, a lane kept in the link macro for 2,148 busy cycles
(the counter passing a multiple of 2,048), and a successor promoted at an
excess of 505 behind a head two cycles older. Each mutation, written into
a scratch copy of the table, fails ``+test=full`` in the four-state
simulator, and the table as committed passes; CI's mutant check of the
top's default draw on that bench leaves only survivor 8, and the slice's
default draw on it only survivor 104 (100% and 95%). Three of the
checks catch their mutant only in some entries and alignments (entries 0
to 15 for the idle cases, and about 121 of every 128 stamp alignments for
top 25).

The proofs of ``make proofs`` were brought to the new table (commit
e08da4a). Two give no answer on it and moved to ``make proofs-open``: the
successor widening of slice mutant 91 at 26 entries (the register
correspondence leaves 3,755 registers of the miter unmatched; 1,253 s) and
the busy term of top mutant 107 at four entries (no answer from the
induction in 15 minutes; it proves at two entries in 23 s). Their fault
cases still run in CI.

.. image:: pictures/top_routed_025.png
   :width: 480
