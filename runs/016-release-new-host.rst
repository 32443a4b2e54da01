Release run on a new host
=========================

A new host with 15 cores and 47 GB, on which nothing had been built, ran
the release from a fresh clone of commit 86d8e38 with an empty build
folder. The tool versions are those in ``tools/README.rst``. ``make
signoff`` took 1 hour 8 minutes at four threads a tool, while CI ran beside
it for its first 20 minutes, and ``make handoff`` took 11 minutes 14
seconds. Both ended with exit code 0.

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

The builds of earlier runs are not on this host, so the files could not
be compared byte for byte with run 015. The sign-off figures were compared
instead. Setup and hold slack, cell counts, areas, wire length,
IR drop and the bench figures equal those of runs 007 and 011, as do the
flat timing, the slice latencies against the band and every own target
figure. Of the figures compared, only the slice's total power moved, 16.58 mW
against the 16.66 mW in ``runs/signoff.csv`` from run 007. The slice's
power is taken with the activity of the top-level bench, which changed
with the return queue fix of run 011. That run renewed only the slice's
bench rows, so its power row stayed that of run 007. That cause was not
checked by a run. The command's record check passed,
within its 2% band, and a run of the bench and power checks with
``--record`` on this build then renewed the slice's power row to 16.58 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - this run
   * - setup slack at SS, slice / top
     - +10.9 / +23.6 ps
     - +10.9 / +23.6 ps
   * - hold slack at FF, slice / top
     - +6.7 / +5.4 ps
     - +6.7 / +5.4 ps
   * - static IR drop, slice / top
     - 0.131% / 0.911%
     - 0.131% / 0.911%
   * - wire length, slice / top
     - 264,203 / 873,748 um
     - 264,203 / 873,748 um
   * - idle power, slice / top's own cells
     - 12.2% / 14.1%
     - 12.2% / 14.1%

The slice's timing views were checked against the rule that each corner's
view must be written in a session of its own, because with several corners
loaded a fast view takes the slow delays and hides hold misses at the top.
The flow already writes one corner a session. The smallest clock-to-output
delay in each view of this run is 221 ps at FF, 274 ps at TT and 366 ps at
SS, so the fast view has fast delays. Hold at the top read from the views
(+5.4 ps at FF) and hold in the flat run over both netlists (+4.4 ps at FF)
differ by 1 ps.

The CI command (``.ci/run``) passed from another fresh clone of 86d8e38
with an empty home folder in 20 minutes 3 seconds, beside the sign-off
run. Its four proofs passed as in run 015. CI passed again from a fresh
clone of 570109e, which adds this record, alone on the host in 16 minutes
54 seconds.

The hand-off's checksum list held its own name with the hash of an empty
file, because the list was written while its folder was being read.
Commit bb74a90 leaves it out. ``make handoff`` at that commit, run again
on the same build (11 minutes 48 seconds, exit code 0), gave the other 38
checksums unchanged. ``runs/016-handoff.sha256`` is that list, as ``make
handoff`` wrote it, so that a later release can be compared byte for byte.

Not covered, as in run 011: the DRC deck's windows outside the sample that
the command draws.

The picture is this run's routed top (``final.png`` from ``flow/picture.tcl``),
scaled to 600 pixels wide with ImageMagick (``convert -resize 600x -colors 64``).

.. image:: pictures/top_routed_016.png
   :width: 600
