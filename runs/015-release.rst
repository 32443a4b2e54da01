Release run with the mutant proofs
==================================

Commit 3e3cb27 added the equivalence proofs of the two surviving mutants
(``make proofs``) and put them into CI, and the commits up to b68aad6
changed only documents. Neither touches the RTL, the constraints or the
layout flow. A clean checkout of commit b68aad6 with an empty build folder
then ran ``make signoff`` in 56 minutes 8 seconds at four threads a tool,
and ``make handoff`` in 10 minutes 55 seconds. Both ended with exit code 0.

::

    SIGNOFF PASS cas_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cas_sequencer: 31 passed; not applicable: frozen, antenna, rebuilt
    flat timing at ss: setup WNS 22.4 ps, hold WNS 9.6 ps
    flat timing at ff: setup WNS 262.8 ps, hold WNS 4.4 ps
    checks-targets: 18 passed, 0 failed
    bad input, must fail: TARGET slvt_share_pct 90.3 32 FAIL
    bad input, must fail: TARGET slice_start_utilization_pct 97.6 54 FAIL
    bad input, must fail: TARGET slice_channel_um 14.048 12 FAIL
    bad input, must fail: TARGET derate_late_cell 1.0500 1.092 FAIL
    bad input, must fail: TARGET idle_power_pct 100.0 15 FAIL

The final DEFs, netlists, SPEFs, databases and GDS files of both levels
are byte for byte those of run 014, and the hand-off's SHA256SUMS equal
those of run 014, so the figures of run 011 hold for this commit.

The CI command (``.ci/run``) passed from a fresh clone of commit c5dc785,
which differs from b68aad6 only in the specification, with an empty home
folder in 17 minutes 31 seconds. Its proof step printed::

    proof table_survivor: PASS proved by dprove (Networks are equivalent.  Time =    38.34 sec)
    proof ingress_survivor: PASS proved by dprove (Networks are equivalent.  Time =   105.64 sec)
    proof table_survivor: PASS differs by dprove (Output 0 of miter "miter" was asserted in frame 1.)
    proof ingress_survivor: PASS differs by dprove (Output 0 of miter "miter" was asserted in frame 1. Time =     0.14 sec)

The first two are the surviving mutants 104 (slice) and 8 (top), proved
equivalent at the ports of their unit; the last two are the fault cases,
mutants of the same units that differ, for which a counterexample has to
be found. The command's mutant run still counts 104 and 8 as survivors.

Not covered, as in run 011: the DRC deck's windows outside the sample that
the command draws.

The routed top is that of run 011, byte for byte.

.. image:: pictures/top_routed_011.png
   :width: 600
