Run 023: sign-off of commit 8f13516, proofs and further draws
=============================================================

Commit 8f13516 changes only the testbench, the proofs, the specification's
text and a counting script after release 1.2 (commit 88f7340, run 022). A
clean checkout of 8f13516 under ``/work``, with an empty build folder, ran
``make signoff`` in 1 hour 16 minutes 46 seconds at four threads a tool,
and it ended with exit code 0::

    SIGNOFF PASS cas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cas_sequencer: 31 passed; not applicable: frozen, antenna, rebuilt

Both runs used ``--release``. Every figure of both reports equals run
022's, except the wall time of the RTL simulation. The final DEF, GDS,
netlist and parasitics of both levels, and the synthesized netlists, are
byte for byte those of runs 020 to 022. CI (``.ci/run``) passed from a
fresh clone of 8f13516 with an empty home folder in 39 minutes 19 seconds,
and at f15c343, which holds the new proofs without the new case, in 33
minutes 39 seconds.

8f13516 is not a release. ``make sim``, the twelve runs in the four-state
simulator, fails run ``hot_nack`` on the new case's coverage check (next
section), and the check is right there.

Testbench
---------

``successor_stamps`` (run ``hot_nack``) tries the successors' age compare.
It floods four slices at a time at an AGE_LIMIT of 0 and a bank latency of
19. Every 5 to 13 cycles a lane repeats the address of the lane accepted
22 cycles before it (24 where that lane loses its fresh cycle). The bank
then answers the first lane at the edge before the second is aged, and the
second lane is promoted in the cycle in which it ages. Each judged second
lane must reach the bank at exactly max(R+6, t+AGE_LIMIT+8) under Age and
order. In every slice 139 of 140 second lanes are judged, and all pass.

The limit is 0 for a reason. A promoted head is not eligible in the cycle
after its promotion, so a flag set one cycle early cannot show at the
ports. At a limit of 1 or more, stamp bit 0 held at 0 in the compare would
therefore go unseen. At a limit of 0 the lane is linked only one cycle
before it ages, so a compare that would match earlier never matches.

A scratch copy of the table (not committed) held one successor stamp bit
of one entry at 0 or 1 in its compare. The variant was chosen by plusargs
in one build. ``hot_nack`` ran under Verilator for each of the 26 x 10 x 2
= 520 variants, and all 520 failed with timing errors of the new case.
298 of the 520 had passed the bench before, among them every variant of
bits 0 to 2 and bit 3 held at 1. The scratch build read the case's
constants from plusargs, set to the committed values. ``hot_nack`` grows
from 13,459 to 15,965 cycles under Verilator, and the twelve runs from
78,464 to 80,970.

The case's coverage check does not hold. It asks that every entry of every
slice hold judged lanes, promoted in their aging cycle, with both values of
every stamp bit. The four-state simulator fails it in every slice, with 19
of 26 entries short, for example::

    successor stamps: slice 0 leaves stamp bits at one value in entries (entry:bits seen) 0:3c7 1:305 2:22d 3:3f3 4:2ff 5:1ff 7:39f 8:257 9:11b 10:105 11:26b 13:19f 14:002 18:3df 19:3fb 20:33f 21:3b9 23:2ff 25:2ff

A scratch copy of the bench printed the lanes that the case judged in
slice 0. The lists from the two simulators are identical, and a recount of
them by hand-written script gives exactly the bits above. Entry 14 of slice
0, for example, holds two such lanes. The Verilator build passes the check, because the per-entry queues of offsets
come out wrong there: entry 14 of slice 0 held 459 offsets where the case
recorded two. So the Verilator bench, and with it the sign-off's bench
check, passes a coverage check that fails. The flood is too short, or too
sparse in pairs, to cover every entry. The timing checks of the case stand,
and so do the 520 scratch failures, which were all timing errors. Neither
the case nor the storage was changed in this run.

The fault is Verilator's (5.046 on this machine). Pushing to an element of
an array of queues with an index that changes in a loop fills the wrong
queues. In a ten-line module, ``one[n % 3].push_back(n)`` for n from 0 to
5, after one push each to elements 1 and 2, gave sizes 4, 5 and 6 where 2,
3 and 3 are right. Pushes with a constant index came out right. The bench
keeps such arrays in several cases (``age_stamps`` and ``order_shuffled``
among them), so under Verilator their bookkeeping can be wrong. The
four-state simulator passes every other run and case, and is the
reference for them until the bench avoids the construct. The case's commit
message (449420d) states full coverage, which is wrong.

Slice mutant 91
---------------

Mutant 91 of the slice draw with seed 3 inverts the successor term of the
hot table's group clock-gate enable. From an arbitrary common state the
two tables differ, since with a valid successor and no valid entry the
mutant's enable falls; the earlier target therefore ran from a reset, with
a free lane input, and was not decided. A free lane input breaks the
reset states' rule that every valid successor has a valid entry.
At two entries the model checker found a difference in frame 6 of a run
from reset: a lane arrives while the lane ahead of it waits for an entry,
overwrites its address and is linked, through the same-address term, to
the entry that ``last_entry`` still names, which is not valid. In the
slice the ingress offers no lane while the table's lane waits
(``head_valid`` is the queue's pop, gated by ``lane_stall``), so the new
proof takes the lane from ``slice_ingress`` as written, resets both copies
in the first cycle, and asserts three invariants of the table as written:
a valid successor or a refill belongs to a valid entry, the spare entry is
not valid, and the entry found through the same-address term is valid.

.. list-table::
   :header-rows: 1

   * - target (``make proofs``)
     - table depth
     - expected
     - result
   * - ``proof-table-widened-successor``
     - 26
     - proved
     - proved by the sequential equivalence engine in 99 s
   * - ``proof-table-widened-successor-fault`` (valid-entry term of the
       enable tied to 0)
     - 26
     - differs
     - counterexample in frame 32
   * - ``proof-table-widened-successor-unheld`` (lane input free, no
       invariants)
     - 2
     - differs
     - counterexample in frame 6

The same proof with the ingress left out and 26 entries got no answer from
the sequential engine in 160 s, and the run was stopped. ``make proofs``
passed with all 19 targets, serially, on commit 22243ed's sources, and
again in both CI runs above. The specification's hot table
section now states that the table relies on the ingress's hold.

Top mutant 107 stays proved at four entries only. Its 26-entry miter ran
the SMT checker's one-step induction with Yices and with Z3, and its
two-step base case with Yices, three hours each side by side: none of the
three gave an answer, and each was stopped at the time limit. The
bit-level one-step induction of the same miter's AIGER model returned
undecided within a second, at four entries too, where the SMT induction
proves it, so it says nothing about the miter.

DRC windows
-----------

Six slice seeds (4 to 9) and four top seeds (4 to 7) ran ``signoff run --seed N --only drc`` on the release 1.2 build, each with
its own ``--out``. Every run passed with no marker outside the rules that
stock blocks break too. The windows that all draws covered together,
counted by ``checks/drc_windows.py`` with the default draw of run 022 and
the draws with seeds 2 and 3 of run 020::

    cas_slice (147 windows)
      .../signoff/cas_slice: 36 windows, 36 not in the runs before it
      .../cas_slice_seed2: 36 windows, 23 not in the runs before it
      .../cas_slice_seed3: 36 windows, 18 not in the runs before it
      .../cas_slice_seed4: 36 windows, 18 not in the runs before it
      .../cas_slice_seed5: 36 windows, 9 not in the runs before it
      .../cas_slice_seed6: 36 windows, 5 not in the runs before it
      .../cas_slice_seed7: 36 windows, 4 not in the runs before it
      .../cas_slice_seed8: 36 windows, 4 not in the runs before it
      .../cas_slice_seed9: 36 windows, 3 not in the runs before it
      together: 120 windows
    cas_sequencer (1,431 windows)
      .../signoff/cas_sequencer: 287 windows, 287 not in the runs before it
      .../cas_sequencer_seed2: 287 windows, 105 not in the runs before it
      .../cas_sequencer_seed3: 287 windows, 88 not in the runs before it
      .../cas_sequencer_seed4: 287 windows, 74 not in the runs before it
      .../cas_sequencer_seed5: 287 windows, 61 not in the runs before it
      .../cas_sequencer_seed6: 287 windows, 67 not in the runs before it
      .../cas_sequencer_seed7: 287 windows, 54 not in the runs before it
      together: 736 windows

Each slice draw took 11 to 16 minutes and each top draw 1 hour 44
minutes to 1 hour 57 minutes, at two threads. The draws keep returning to
the same windows, so 27 slice windows and 695 top windows remain
unchecked. Seed 8 drew a
window beside a register file in which no layer holds 1,000 shapes, which
stopped the count; the script now keys such a window by its layers of at
least half the shapes of its densest one, and the keys of all other
windows are unchanged (the runs of run 020 count as before).

.. list-table::
   :header-rows: 1

   * - DRC windows covered
     - run 022
     - run 023
   * - slice, of 147
     - 77
     - 120
   * - top, of 1,431
     - 480
     - 736

Hand-off
--------

``make handoff`` ran in the clone of release 1.2 on its build of run 022
in 17 minutes 22 seconds and ended with exit code 0. Its 34 files hold
the sums of ``runs/023-handoff.sha256`` (the ``SHA256SUMS`` that the
target writes). 28 equal those of run 020 (``runs/020-handoff.sha256``):
every layout, view, netlist, parasitics file and SDC of both levels. The
six power reports differ in their bytes, because the workload's VCD was
written by a later testbench; they give the idle shares of runs 020 to 022
(12.2% and 14.1%)::

    TARGET idle_power_pct 12.2 15 PASS
    TARGET idle_power_pct 14.1 15 PASS

The hand-off timing check read each level's folder alone in a fresh timing
session a mode and corner, and its fault case failed as it must::

    TARGET handoff_sdc sdc/cas_slice.func.sdc FAIL

Views
-----

The sign-off command's notes on closing (version 1.6d) warn that a
block's timing views written with several corners loaded give the fast
view the slow clock-to-output. The flow writes each view in a session of
its own with one corner loaded (``flow/views.tcl``), and the slice views
of run 022 differ as they should: the first value of the first
clock-to-output table reads 455.3 ps at SS, 329.9 ps at TT and 258.9 ps at
FF. The top is signed off on flat timing of both netlists in any case. No item is pending on a
``tool:`` reason.

Not covered
-----------

- ``make sim`` fails run ``hot_nack`` on the coverage of
  ``successor_stamps``, which the Verilator bench passes wrongly. The case
  needs a longer or denser flood, and the bench a storage for its offsets
  that both simulators keep alike.
- The bench's other arrays of queues filled in loops, which Verilator
  mishandles, were not reviewed.
- 27 slice and 695 top DRC windows.
- Top 107 at the slice's table depth, and without its two assumptions.
- The top's global routing overflow of run 020.

The routed top, byte for byte that of run 020:

.. image:: pictures/top_routed_020.png
   :width: 640
