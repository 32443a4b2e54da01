Release 1.1
===========

Release 1.1 is commit c41f24a. It changes only the testbench after
release 1.0 (commit 8063d23, run 020): new directed cases answer the
mutants of the draws with seeds 2 and 3 that survived, and the cluster
port and bank models draw independent random streams. A clean checkout of
c41f24a under ``/work``, with an empty build folder, built both levels to
GDS in 353 seconds (``make finish-cas_slice finish-cas_sequencer``, at
commit e62e549, which differs from c41f24a only in the testbench), and
``make signoff`` then ran on that build in 1 hour 9 minutes 11 seconds at four
threads a tool and ended with exit code 0. CI (``.ci/run``) passed from a fresh
clone of commit c41f24a with an empty home folder in 41 minutes 54 seconds. CI passed too at commit 018c5f9,
which follows it (25 minutes 10 seconds).

Commit 018c5f9, after the release, only lets the aged and young successor
cases share one generator of their lane floods; the ``hot_nack`` run prints
the same lines in the same cycles as at c41f24a.

Testbench
---------

Every case below checks a rule that the specification states, at the
ports, and each was seen to fail on the mutant that it answers (the
mutant netlist of the sign-off draw, built with the new bench):

.. list-table::
   :header-rows: 1

   * - case (run)
     - rule checked
     - mutants caught (level, seed, number)
   * - ``order_shuffled`` (``no_credit``)
     - with credits handed back one at a time, each goes to the oldest
       waiting head; heads are shuffled against their entries and some are
       promoted successors
     - top 2: 22, 24; slice 3: 16
   * - ``order_wrapped`` (``no_credit``)
     - stamps that leave no oldest head: the lowest-numbered entry is
       picked
     - slice 2: 25; top 2: 0 (its two-hot pick returns a lane before its
       bank answer)
   * - ``credit_wait_count`` (``no_credit``)
     - counter 5 adds exactly a credit-waiting lane's cycles
     - top 3: 95
   * - ``table_room`` (``full``)
     - with a spare and one more free entry, 22 lanes handed over by edge
       12 of a four-port burst; new addresses at t+6 and R+6
     - top 2: 20; top 3: 2, 98
   * - ``quiet_full_queue`` (``full``)
     - counter 7 adds one a cycle while the retry queue is full and
       nothing else happens
     - slice 2: 11
   * - ``young_successors`` (``hot_nack``)
     - a successor promoted before it is aged reaches the bank at
       t+AGE_LIMIT+8
     - top 3: 26, 103; top 2: 22 (which ``order_shuffled`` catches too)
   * - ``odd_backoff_pairs`` (``same_address``)
     - a lane linked behind a head NACKed once at an odd BACKOFF and then
       retired, in every entry
     - slice 3: 18
   * - ``egress_rotation`` (``rsp_stall``)
     - a stalled port's lanes from another slice return as a rotation of
       their slot order, for every port and slice
     - top 2: 96

The four-state simulator seeds every instance of a module alike, so its
four cluster ports had offered to the same banks in step, and the
workload's port acceptance read 97.41% there in run 020. Each port and
bank model now reseeds its own stream from its index in its first cycle
(``tools/README.rst`` gives the test that showed it). The workload run now
reads::

    FIGURE port_accept_pct 98.59            (bench check, seed 1)
    FIGURE port_accept_pct 98.36            (four-state simulator, seed 1)

and 98.11% to 98.59% over seeds 1 to 8 in the bench check's simulator.
The twelve runs take 74,877 cycles against 66,206 in run 020, 24.4 seconds
of wall time together on the loaded host (the bench check's logs).

Sign-off
--------

Both levels at the release bars (``signoff run --release``), the die-area
goals applicable::

    signoff run signoff/cas_slice.toml --release --out build/signoff/cas_slice
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 364 s
    PASS  gatesim      24 of 24 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 1013 s
    PASS  drc          3 of 3 items passed, 900 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cas_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/cas_sequencer.toml --release --out build/signoff/cas_sequencer
    PASS  gatesim      24 of 24 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 809 s
    PASS  drc          3 of 3 items passed, 1656 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 92 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cas_sequencer: 31 passed; not applicable: frozen, antenna, rebuilt

The flat timing (SS setup +22.4 ps, FF hold +4.4 ps; ``scan_en`` +6,767.2 /
+95.9 ps at SS and +7,044.4 / +53.7 ps at FF) and its fault cases, the clock
layer checks and ``checks-targets`` (18 passed, 0 failed) gave the figures
of run 020 to the last digit. Figures that follow the workload's activity
moved with the new streams:

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 021
   * - port_accept_pct, bench check / four-state simulator
     - 98.36 / 97.41
     - 98.59 / 98.36
   * - power at TT, slice / top (mW)
     - 16.58 / 147.85
     - 16.81 / 149.63
   * - static IR drop, slice / top VSS
     - 0.131% / 0.911%
     - 0.132% / 0.923%
   * - mutants of the default draw, slice / top (all, control)
     - 100%, 95% / 96.7%, 100%
     - 100%, 95% / 96.7%, 100%

``runs/signoff.csv`` was renewed for these figures by ``signoff run
--only bench,power,ir --record`` at each level on the same build.

The final DEFs, netlists, GDS files and SPEFs of both levels are byte for
byte those of run 020 (sha256 compared), so every layout figure and the
hand-off of run 020 (``runs/020-handoff.sha256``) hold for release 1.1.

Mutant draws
------------

``signoff run --seed N --only mutants`` ran at seeds 2 and 3 at each level
on commit c41f24a, each with its own output folder; the DRC windows of
these draws are those of run 020, since the layouts did not change.

.. list-table::
   :header-rows: 1

   * - level, seed
     - run 020, all / control
     - run 021, all / control
     - survivors in run 021
   * - slice, 2
     - 93.3% / 100%
     - 100% (30 of 30) / 100% (one proved equivalent by the command)
     - none
   * - slice, 3
     - 86.7% / 90%
     - 93.3% / 90%
     - 9, 13, 91, 100
   * - top, 2
     - 83.3% (FAIL) / 95%
     - 93.3% / 100%
     - 14, 21
   * - top, 3
     - 93.3% / 80%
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

The survivors:

- slice 9 and 100, top 14, slice 104 and top 8: proved equivalent by the
  project's proofs (``make proofs``).
- slice 91 (the successor term of the table's group enable inverted): no
  answer from either engine in 900 s from a reset. A proof from any state
  in which every successor belongs to a valid entry, with that invariant
  checked at each step, found a counterexample in one step: the invariant
  alone is not inductive, and the stronger one it needs was not found.
  Open.
- slice 13 (the settle order of entries 5 and 22 when entry 22 settles):
  not equivalent. A head in entry 5 must be the oldest waiting head while a
  successor promoted in entry 22 is the next oldest; ``order_shuffled``
  never places them so. Open.
- top 21 (seed 2, bit 0 of entry 17's head stamp stuck at 0 in slice 5's
  aged match): caught in run 020 and not now. It ages a head with an odd
  stamp one cycle early, and the reseeded streams no longer put such a
  head in entry 17 of slice 5 in an aged-timing case. Open, found by this
  run.
- top 107 (the busy term of the age counter's gate enable stuck at 1):
  the counter then also counts cycles in which the table's group clock
  runs while no lane holds a stamp, and every use of the counter is a
  difference of stamps taken in busy cycles, so by reasoning no port can
  show it. No proof. Open.

Not covered
-----------

- The DRC deck's windows outside the three draws of run 020.
- The survivors above marked open.
- Several settings of ``order_shuffled`` and ``order_wrapped`` (the
  rotation by slice, the successor stride, six lone heads) were chosen
  against the mutant netlists, and the entry that ``order_wrapped``
  reaches follows from the table's state after the earlier part of
  ``no_credit``. The checks follow only the specification's rules, but
  another change to that run can move the entries and let slice 25 of
  seed 2 survive again.
- The top's global routing overflow of run 020.
- ``make handoff`` was not run again.

The routed top, byte for byte that of run 020:

.. image:: pictures/top_routed_020.png
   :width: 640
