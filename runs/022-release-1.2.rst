Release 1.2
===========

Release 1.2 is commit 88f7340. It changes only the testbench, the
specification's verification section and the proofs after release 1.1
(commit c41f24a, run 021). A clean checkout of 88f7340 under ``/work``,
with an empty build folder, ran ``make signoff``, which built both levels
to GDS and ran the whole sign-off, in 1 hour 21 minutes 38 seconds at four threads a tool, and
ended with exit code 0. CI (``.ci/run``) passed from a fresh clone of
commit 88f7340 with an empty home folder in 35 minutes 55 seconds, and at
commit de3da7d, which adds only this record, the README's status and the
tool table, in 26 minutes 19 seconds.

Testbench
---------

Two cases replace chance with coverage that they check themselves. Each
checks a rule that the specification states, at the ports, and each was
seen to fail on the mutant that it answers (the mutant netlist of the
sign-off draw, built with the new bench) and on a bad input of its own
coverage check:

.. list-table::
   :header-rows: 1

   * - case (run)
     - rule checked
     - mutants caught (level, seed, number)
   * - ``promoted_order`` (``no_credit``)
     - with a credit for each waiting head, the heads reach the bank oldest
       first; every slice fills its 26 entries with chains whose promoted
       heads take their ages from the rows of a row-complete Latin square,
       so that every ordered pair of entries is adjacent in age once for
       each of the two branches that write the pair's order bit (52
       trials in seven rounds of the eight slices)
     - slice 3: 13
   * - ``age_stamps`` (``hot_nack``)
     - in a flood without an idle cycle, aged heads take ten of every 21
       issue cycles, never two in a row, and each reaches the bank at
       exactly t+AGE_LIMIT+8 after a fresh lane in the cycle before; every
       entry of every slice must see both values of every stamp bit in its
       age compare
     - top 2: 21

``promoted_order`` fails when a slice places its heads out of entry order,
since its trials then miss their pairs; with the spare entry taken from the
highest free entry instead of the lowest (a scratch copy of the RTL, not
committed) the run failed with 52 errors, of which the first shown were
such placement failures in the first trial of slices 0 to 2 (the log of
that scratch run was not kept). ``age_stamps`` fails when an entry
leaves a stamp bit at one value; a flood shortened from 700 to 150 cycles
failed so. Scratch copies of the table (not committed) failed the new cases in
every variant tried: either write branch of the order bit of six pairs of
entries held at 0 or at 1 (24 variants), and any head stamp bit of any
entry held at 0 or at 1 in its age compare (520 variants).

The twelve runs now take 78,464 cycles against 74,877 in run 021, 19.9
seconds of wall time together in the bench check of this run (24.4 s in
run 021, with the host under another load). The workload run is unchanged, and with it
every figure that follows its activity.

Proofs
------

``make proofs`` gains ``proof-table-busy`` and its fault case, for top
mutant 107 of the draw with seed 3 (the lane terms of the table's busy term
tied to 1, so that the busy-cycle counter also runs while the slice is
empty). The invariant lets the mutant's counter, threshold and every live
stamp run ahead by one offset and keeps every other register equal; the SMT
checker proves it by an induction of one cycle::

    proof busy_survivor: PASS proved by induction (Temporal induction successful.)
    proof busy_survivor: PASS differs by induction (Assert failed in busy_survivor: invariant_entries in step 1)

It is proved for a table of four entries only. At the slice's 26 entries
the bit-level engines gave no answer in 15 minutes each, and the induction
none in 25 minutes at eight entries. The proof also rests on two
assumptions that it does not check: a bank response names a valid entry,
and a refill reads the link word written in the same busy period. The
mutant is therefore still open.

Sign-off
--------

Both levels at the release bars (``signoff run --release``), the die-area
goals applicable::

    signoff run signoff/cas_slice.toml --release --out build/signoff/cas_slice
    PASS  bench        15 of 15 items passed, 440 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/cas_sequencer.toml --release --out build/signoff/cas_sequencer
    PASS  bench        15 of 15 items passed, 244 s
    PASS  mutants      2 of 2 items passed, 890 s
    PASS  drc          3 of 3 items passed, 1890 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 129 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cas_sequencer: 31 passed; not applicable: frozen, antenna, rebuilt

The final DEFs, netlists, GDS files and SPEFs and the synthesized netlists
of both levels are byte for byte those of run 021, and so of run 020
(sha256 compared). Every figure of the sign-off reports, among them the
slacks, power, IR drop, coverage and the workload's figures, equals that of
run 021, and ``runs/signoff.csv`` needed no change (the record check
passed).

The flat timing across the levels (SS setup +22.4 ps, FF hold +4.4 ps;
``scan_en`` +6,767.2 / +95.9 ps at SS and +7,044.4 / +53.7 ps at FF) and
its fault cases, the clock layer checks and ``checks-targets`` (18 passed,
0 failed) gave the lines of run 021 to the last digit.

``make sim`` ran the twelve runs of commit 88f7340's testbench in the
four-state simulator outside ``make signoff``, and every run passed, the
new cases among them; the workload there reads ``FIGURE port_accept_pct
98.36``, as in run 021.

Mutant draws
------------

``signoff run --seed N --only mutants`` ran at seeds 2 and 3 at each level
on this build, each with its own output folder; the DRC windows of these
draws are those of run 020, since the layouts did not change.

.. list-table::
   :header-rows: 1

   * - level, seed
     - run 021, all / control
     - run 022, all / control
     - survivors in run 022
   * - slice, 2
     - 100% / 100%
     - 100% / 100% (one proved equivalent by the command)
     - none
   * - slice, 3
     - 93.3% / 90%
     - 96.7% / 90%
     - 9, 91, 100
   * - top, 2
     - 93.3% / 100%
     - 96.7% / 100%
     - 14
   * - top, 3
     - 100% / 95%
     - 100% / 95%
     - 107
   * - slice, default
     - 100% / 95%
     - 100% / 95%
     - 104
   * - top, default
     - 96.7% / 100%
     - 96.7% / 100%
     - 8

Slice 9 and 100, top 14, slice 104 and top 8 are proved equivalent by the
project's proofs. Top 107 is proved only at four entries, as above. Slice
91 (the successor term of the table's group enable inverted) is still
undecided. Its equivalence needs a reachable-state invariant, that a valid
successor belongs to a valid entry, and that invariant does not hold of the
table alone: a lane that arrives while the previous lane stalls can match a
stale last entry. The slice's ingress never offers a lane then, so a proof
of the invariant needs that as an assumption (a reading of the RTL, not
checked by a tool).

Not covered
-----------

- The DRC deck's windows outside the three draws of run 020.
- Top 107 at the slice's table depth, and slice 91.
- The successors' aged compare. By a reading of the rules, a successor's
  flag set one cycle early cannot show at a port for an AGE_LIMIT of 1 or
  more; other faults of that compare need a case that places a head's
  answer one or three cycles before the successor's flag edge in every
  entry. Neither was run.
- Several settings of ``order_shuffled`` and ``order_wrapped`` were chosen
  against the mutant netlists (run 021); ``promoted_order`` does not depend
  on them.
- The top's global routing overflow of run 020.
- ``make handoff`` was not run again (layouts identical to run 020's).

The routed top, byte for byte that of run 020:

.. image:: pictures/top_routed_020.png
   :width: 640
