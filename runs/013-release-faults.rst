Release run with the fault cases of the own checks
==================================================

Every own script of the target checks now also runs on one deliberately
bad input, where it must fail, and the top's sign-off configuration plants
the return queue's room count as it stood before commit fec9d21, which the
testbench must catch. A clean checkout of commit 26f6e6f with an empty
build folder then ran ``make signoff`` in 46 minutes 58 seconds at four
threads a tool, and ``make handoff`` in 7 minutes 1 second. Both ended with
exit code 0.

::

    SIGNOFF PASS cas_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cas_sequencer: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  faults       1 of 1 items passed, 69 s
    flat timing at ss: setup WNS 22.4 ps, hold WNS 9.6 ps
    flat timing at ff: setup WNS 262.8 ps, hold WNS 4.4 ps
    checks-targets: 18 passed, 0 failed

The top's faults item reads ``caught by bench:run/test=rsp_stall``, with
the error ``full quota: lane 5408 (port 1 tag 06d9 addr a90ed063e0) did not
reach the bank before the head of slice 7 retired``.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result on the bad input
   * - SLVT share
     - the slice's netlist with every regular cell renamed to SLVT
     - 90.3% against 32, FAIL
   * - starting utilization
     - the synthesized cells counted twice
     - 97.6% against 54, FAIL
   * - channel widths
     - slice 7 moved 8 um further east
     - 14.048 um against 12, FAIL
   * - derates
     - a late cell derate of 1.05 after the grade set-up
     - 1.0500 against 1.092, FAIL
   * - idle power
     - the full-load window given as the idle one
     - 100.0% against 15, FAIL
   * - clock layers
     - the M5 runs of one slice trunk net moved to M3
     - FAIL on that net
   * - flat timing
     - 60 ps of hold uncertainty at FF
     - hold WNS -47.6 ps, FAIL (hold)
   * - scan chains, four-state reset
     - as before: a cut scan input, a held scan enable, an unreset
       ingress register
     - FAIL on each

The final DEFs, netlists, SPEFs and GDS files of both levels are byte for
byte those of run 012, and the hand-off's SHA256SUMS equal those of run
012, so the figures of run 011 hold for this commit.

Before this run, ``make handoff`` alone, without ``make signoff`` ahead of
it, ran from a clean checkout of commit 560271f with an empty build folder
in 13 minutes 19 seconds, and its SHA256SUMS also equal those of run 012.

The CI command (``.ci/run``) passed from a fresh clone of commit a767927,
which changes only documents after 26f6e6f, with an empty home folder in
11 minutes 47 seconds.

Not covered, as in run 011: the surviving mutants 104 (slice) and 8 (top),
and the DRC deck's windows outside the sample that the command draws.

The routed top is that of run 011, byte for byte.

.. image:: pictures/top_routed_011.png
   :width: 600
