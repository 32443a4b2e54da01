Release 1.3
===========

Release 1.3 is commit 354bde5. After release 1.2 (commit 88f7340, run 022)
and commit 8f13516 (run 023) it changes only the testbench, the reference
model, the own checks (one new, in CI and ``make signoff``) and the
documents. A clean checkout of 354bde5 under
``/work``, with an empty build folder, ran ``make signoff``, which built both
levels to GDS and ran the whole sign-off, in 1 hour 9 minutes 36 seconds at four threads
a tool, and it ended with exit code 0::

    SIGNOFF PASS cas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cas_sequencer: 31 passed; not applicable: frozen, antenna, rebuilt

CI (``.ci/run``) passed from a fresh clone of 354bde5 with an empty home
folder in 32 minutes 36 seconds.

The bench under Verilator
-------------------------

Verilator 5.046, which builds the sign-off's bench (the bench check and
the mutant runs), gets two queue forms wrong. Each shows in a module of a
few lines; the four-state simulator gives the right values in each:

.. list-table::
   :header-rows: 1

   * - form, in a loop over n from 0 to 7
     - Verilator
     - four-state simulator
   * - ``int a[3][$]; a[n % 3].push_back(n);`` (sizes)
     - 7, 8, 6
     - 3, 3, 2
   * - the same push in a package function called with ``n % 3``
     - 1, 1, 1
     - 3, 3, 2
   * - the same through a class handle, ``w[n % 3].items.push_back(n)``
     - 7, 8, 6
     - 3, 3, 2
   * - ``e[n % 3][n / 3] = n`` on three queues of three
     - ``{2,5,6} {2,5,7} {2,5,8}``
     - ``{0,3,6} {1,4,7} {2,5,8}``
   * - a ``ref`` argument bound to ``r[n % 3]``, pushed in the function
     - 7, 8, 6
     - 3, 3, 2
   * - ``q = {5}; q = q[1:$];`` (size)
     - 1
     - 0

A change in place of an element of an array of queues selected by an index
that is not a constant thus reaches the wrong queues (the printed contents
look as if the pushes gathered in one queue that was then written to the
element), and a queue slice that should be empty returns the last element
(Verilator's queue slice, read in its runtime header, clamps a start past
the end to the last element). Reading such elements, passing them to an
input or output argument, and assigning one whole (``a[k] = {a[k], n}``, or
a local copy that is changed and written back) gave the right values in
both simulators. Verilator's issue tracker holds reports of the first form
("Variable index into queue array"; "Array-of-Queues push_back() method
doesn't work as expected").

The bench and the reference model used the first form in 22 places: the
port scripts' push, the model's push and take of waiting lanes, and 19 in
the directed cases (pushes, clears, one sort and one insert). Commit
5f4a0b3 assigns such elements whole everywhere, and the model takes a
waiting lane from a local copy. A first version took it as a slice, and
under Verilator six runs then failed, each first with a lane "issued ahead
of 1 older lanes of its port", from the second fault above; that version
was not committed.

``checks/bench_queues.py`` reads the bench, the model and the two own
testbenches and fails on the forms: a queue method that changes its queue
through a select with an index that is not a constant (an upper-case
parameter or a literal counts as constant), a write to an element of an
element of a declared array of queues through such an index, a queue
passed by ``ref``, and a slice that ends at ``$``. ``make
check-bench-queues`` runs in CI and among ``make signoff``'s own checks.
On the sources before 5f4a0b3 it reports the 22 places, and its fault
target fails, as it must, on three bad inputs (the scripts' push as a
method, a flood's push as a write to an element, the model's take as a
slice).

What the change did, with the flood still at 1,200 cycles:

.. list-table::
   :header-rows: 1

   * - simulator
     - run logs against those before the change
   * - four-state
     - all twelve byte-identical (``hot_nack`` failing its coverage check as
       before)
   * - Verilator
     - the eleven other than ``hot_nack`` identical apart from wall time;
       ``hot_nack`` now fails its coverage check with the same 19 short
       entries in each slice as the four-state simulator, where it passed
       before

So no result of the other eleven runs had rested on the wrong queues, and
the coverage of ``successor_stamps`` was the only one that had.

The successor flood
-------------------

``successor_stamps`` (run ``hot_nack``) now floods for 4,800 cycles (commit
00c07f8). The lengths tried in the four-state simulator, slice 0:

.. list-table::
   :header-rows: 1

   * - flood (cycles)
     - second lanes judged
     - entries short of a stamp-bit value
   * - 1,200
     - 139 of 140
     - 19
   * - 2,400
     - 283 of 283
     - 5 (8, 9, 10, 13, 14)
   * - 3,600
     - 425 of 425
     - 1 (10: bit 1 and bit 9; its nine lanes hold only residues 1 and 2
       modulo 4)
   * - 4,800
     - 572 of 572
     - none
   * - 6,000
     - 718 of 718
     - none

At 4,800 cycles every slice judges 572 second lanes and every entry holds
both values of every stamp bit, in both simulators::

    successor stamps slice 0: 572 of 572 second lanes judged, entries 3ffffff, stamp bits 3ff with both values in every entry

``hot_nack`` grows from 15,965 to 23,177 cycles, and the twelve runs from
80,970 to 88,182 (45.0 s of wall time together under Verilator on a host
under other load). Commit 354bde5 then moves the two floods' per-slice
coverage into one function and turns ten ``foreach`` loops that named an
element inside the loop brackets into counted loops; all twelve logs stay
the same in both simulators, and the four-state simulator's warnings about
those loops are gone.

Scratch variants
----------------

The scratch copies of the table (not committed) hold one stamp bit of one
entry at 0 or at 1 in an age compare, chosen by plusargs in one build:
26 entries x 10 bits x 2 values = 520 variants each. They ran ``hot_nack``
with the bench of 00c07f8, whose logs equal 354bde5's (the four-state runs
of the successor build had the model's take still written as a slice,
which gives that simulator's twelve logs byte for byte as the local copy
does):

.. list-table::
   :header-rows: 1

   * - compare held
     - four-state simulator
     - Verilator
   * - successor stamp
     - 520 of 520 fail
     - 520 of 520 fail, each with exact-issue errors of ``successor_stamps``
   * - head stamp
     - 520 of 520 fail
     - not run

The bench shows only its first errors and counts the rest, so which case
failed first is not known for every variant: of the successor variants in
the four-state simulator, 519 show exact-issue errors of
``successor_stamps``, and one (entry 20, bit 8 at 1) shows errors of the
AGE_LIMIT 4 case and too few judged lanes. Of the head-stamp variants, 333
show timing errors of ``age_stamps``, and the others errors of earlier
cases of the run. The control runs, with no bit held, passed: in both
simulators for the successor build, in the four-state simulator for the
head-stamp build. Run 023's 520 failures were Verilator runs of the bench with
the wrong queues; these replace them.

Sign-off
--------

Both levels at the release bars (``signoff run --release``), the die-area
goals applicable::

    signoff run signoff/cas_slice.toml --release --out build/signoff/cas_slice
    PASS  bench        15 of 15 items passed, 188 s
    PASS  drc          3 of 3 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 644 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/cas_sequencer.toml --release --out build/signoff/cas_sequencer
    PASS  bench        15 of 15 items passed, 207 s
    PASS  mutants      2 of 2 items passed, 852 s
    PASS  drc          3 of 3 items passed, 1605 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 120 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cas_sequencer: 31 passed; not applicable: frozen, antenna, rebuilt

Against run 022, the two reports differ only in the check times, in the
RTL simulation's wall time (13.6 s against 16.6 s at the slice, 14.6 s
against 17.9 s at the top) and in the lowest share of a run for which
``core_rst_n`` is low (0.114% at the slice and 0.104% at the top, against
0.197% and 0.178%), because ``hot_nack`` is longer; every other figure,
among them the slacks, power, IR drop, coverage, the default mutant draw
and the workload's figures, is equal, and
``runs/signoff.csv`` needed no change (the record check passed). The final
DEFs, netlists, GDS files and SPEFs and the synthesized netlists of both
levels are byte for byte those of run 022, and so of run 020 (sha256
compared). The flat timing reports of both modes and corners are byte for
byte those of run 022 (SS setup +22.4 ps, FF hold +4.4 ps; ``scan_en``
+6,767.2 / +95.9 ps at SS and +7,044.4 / +53.7 ps at FF), and
``checks-targets`` passed 20 and failed none: the 18 of run 022 and the
bench queue check with its fault target::

    PASS check-bench-queues
        TARGET bench queues: PASS 8 files, 4 queue changes through selects, all through constant indexes
    PASS check-bench-queues-fault
        bad input, must fail: TARGET bench queues: FAIL on all three bad inputs, as it must
    checks-targets: 20 passed, 0 failed

``make sim``, the twelve runs in the four-state simulator, passed on the
same checkout after ``make signoff``; the workload there reads ``FIGURE
port_accept_pct 98.36``, as in run 022.

Mutant draws
------------

``signoff run --seed N --only mutants`` ran at seeds 2 and 3 at each level
on this build with the new bench, each with its own output folder. Every
draw gave the scores and survivors of run 022:

.. list-table::
   :header-rows: 1

   * - level, seed
     - all / control
     - survivors
   * - slice, 2
     - 100% / 100% (one proved equivalent by the command)
     - none
   * - slice, 3
     - 96.7% / 90%
     - 9, 91, 100
   * - top, 2
     - 96.7% / 100%
     - 14
   * - top, 3
     - 100% / 95%
     - 107
   * - slice, default (release run)
     - 100% / 95%
     - 104
   * - top, default (release run)
     - 96.7% / 100%
     - 8

All but top 107 are proved equivalent by the project's proofs (``make
proofs``); top 107 only at four entries and under two assumptions.

DRC windows
-----------

Four more slice seeds (10 to 13) ran ``signoff run --seed N --only drc``
on the release 1.2 build, whose layouts are those of this run, each with
its own ``--out``, and each passed with no marker outside the rules that
stock blocks break too. Counted by ``checks/drc_windows.py`` together with
the draws of runs 020, 022 and 023::

    .../drc24/slice_s10: 36 windows, 3 not in the runs before it
    .../drc24/slice_s11: 36 windows, 4 not in the runs before it
    .../drc24/slice_s12: 36 windows, 2 not in the runs before it
    .../drc24/slice_s13: 36 windows, 0 not in the runs before it
    together: 129 windows

So 129 of the slice's 147 windows have been checked. Three top seeds (8
to 10) ran the same way on this run's build, each passed with no marker
outside those rules, and together with the draws of runs 020, 022 and 023::

    .../drc24/top_s8: 287 windows, 58 not in the runs before it
    .../drc24/top_s9: 287 windows, 42 not in the runs before it
    .../drc24/top_s10: 287 windows, 45 not in the runs before it
    together: 881 windows

So 881 of the top's 1,431 windows have been checked (736 after run 023).
The first start of these three draws died when the disk filled up; they
were run again from empty output folders.

Not covered
-----------

- The other directed cases were not reviewed one by one for the queue
  faults; the check rules the forms out, and their logs did not change.
- Top mutant 107 at the slice's table depth, and without its two
  assumptions. In this run the project's induction proof at eight entries
  (``make proof-table-busy BUSY_DEPTH=8``, 7,200 s budget) gave no answer,
  and the bit-level PDR engine on the 26-entry miter of run 023 reached
  frame 2 in 7,200 s and stopped undecided.
- The DRC windows outside the draws (18 of the slice's 147 and 550 of the
  top's 1,431).
- The top's global routing overflow of run 020.
- ``make handoff`` was not run again (layouts identical to run 020's).
- The head-stamp variants under Verilator.

The routed top, byte for byte that of run 020:

.. image:: pictures/top_routed_020.png
   :width: 640
