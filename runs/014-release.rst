Release run after the shared fault rule
=======================================

Commit f493bd6 gave the bad-input runs of the own checks one shared rule
and took the DEF's units from the DEF, and commit 6ab4126 changed only
run records. A clean checkout of commit 6ab4126 with an empty build folder
then ran ``make signoff`` in 54 minutes 10 seconds at four threads a tool,
and ``make handoff`` in 9 minutes 29 seconds. Both ended with exit code 0.
Other jobs ran on the machine meanwhile (a testbench build and eight
workload runs), which these times include.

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
are byte for byte those of run 013, and the hand-off's SHA256SUMS equal
those of run 013, so the figures of run 011 hold for this commit.

The slice's timing views are written one corner a session, and they
differ as they must. Over the 630 rising-edge output arcs of the routed
slice's views, the smallest entry of each arc's rise table lies between
368 and 542 ps at SS, 274 and 386 ps at TT and 222 and 297 ps at FF, so
the FF view does not carry the slow clock-to-output.

The CI command (``.ci/run``) passed from a fresh clone of commit e604686,
which changes only documents after 6ab4126, with an empty home folder in
11 minutes 37 seconds.

Not covered, as in run 011: the surviving mutants 104 (slice) and 8 (top),
and the DRC deck's windows outside the sample that the command draws.

The routed top is that of run 011, byte for byte.

.. image:: pictures/top_routed_011.png
   :width: 600
