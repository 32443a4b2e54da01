Release run after the fault patches moved
=========================================

Commit 2060418 moved the two fault patches of the project's own test
inputs into ``tests/cases/faults``. A clean checkout of that commit with
an empty build folder ran ``make signoff`` in 40 minutes 49 seconds at four
threads a tool. It failed at the top's fault check::

    SIGNOFF PASS cas_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    ERROR faults       0 of 1 items passed, 1 s
            error return_space_cast: patch: there is no file tests/faults/return_space_cast.patch
    SIGNOFF FAIL cas_sequencer (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt

The commit held the moved files but not the two lines that name them, in
the top's sign-off configuration and in the reset check's fault case. CI
had passed on it, because CI runs neither of these fault cases. Commit
2534a30 changed the two paths. Every other check of the command passed in
that run. The make stopped at the failure, so the flat timing and the own
checks did not run on that build. Its final DEFs, netlists, SPEFs,
databases and GDS files of both levels were byte for byte those of run
016.

A clean checkout of commit 2534a30 with an empty build folder then ran
``make signoff`` in 1 hour 9 minutes 17 seconds at four threads a tool,
while the earlier build's hand-off ran beside it for its first minutes.
It ended with exit code 0::

    SIGNOFF PASS cas_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    PASS  faults       1 of 1 items passed, 119 s
    SIGNOFF PASS cas_sequencer: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    flat timing at ss: setup WNS 22.4 ps, hold WNS 9.6 ps
    flat timing at ff: setup WNS 262.8 ps, hold WNS 4.4 ps
    PASS check-reset-x-fault
    checks-targets: 18 passed, 0 failed
    bad input, must fail: TARGET slvt_share_pct 90.3 32 FAIL
    bad input, must fail: TARGET slice_start_utilization_pct 97.6 54 FAIL
    bad input, must fail: TARGET slice_channel_um 14.048 12 FAIL
    bad input, must fail: TARGET derate_late_cell 1.0500 1.092 FAIL
    bad input, must fail: TARGET idle_power_pct 100.0 15 FAIL

The final DEFs, netlists, SPEFs, databases and GDS files of both levels
are byte for byte those of run 016, so the figures of run 011 hold for
this commit. The reset check's fault case found the unreset register
(``unknown: cl0_req_ready at 195 edges``), as it must.

``make handoff`` then ran on the same build in 13 minutes 30 seconds and
ended with exit code 0. Its ``SHA256SUMS`` list of 38 files equals
``runs/016-handoff.sha256`` line for line.

The lock check is reported as not applicable in both runs, because the
clones stood outside the project's usual checkout, where the locked limits
are found. In the usual checkout at 2534a30, ``signoff run --only lock``
passed at both levels (2 of 2 items each).

The CI command (``.ci/run``) passed from a fresh clone of commit 93520fa,
which adds this record, with an empty home folder in 18 minutes 19
seconds.

Slice power
-----------

Run 016 found the slice's total power at 16.58 mW against 16.66 mW in run
007 and left the cause unchecked. The slice's power is taken with the
activity of the top-level bench, which includes the return queue. A copy
of commit 2060418 with the fault patch ``return_space_cast`` applied,
which restores the return queue's room count as it was before commit
fec9d21, was given the routed slice of the run at 2060418. ``signoff run
--only power`` on it gave::

    PASS  power        3 of 3 items passed, 448 s
    figures: power_mw=16.658

The same slice with the bench as committed gives 16.582 mW. The change
from run 007 therefore follows from the return queue's fix, through the
bench's activity, and not from the slice's layout.

Not covered, as in run 011: the DRC deck's windows outside the sample that
the command draws.

The routed top is that of run 016, byte for byte.

.. image:: pictures/top_routed_016.png
   :width: 600
