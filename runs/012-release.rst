Release run at the mended return queue
======================================

A clean checkout of commit 3eb02d1 with an empty build folder ran ``make
signoff`` in 45 minutes 31 seconds at four threads a tool, and then ``make
handoff`` in 8 minutes 23 seconds. Both ended with exit code 0.

::

    SIGNOFF PASS cas_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cas_sequencer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing at ss: setup WNS 22.4 ps, hold WNS 9.6 ps
    flat timing at ff: setup WNS 262.8 ps, hold WNS 4.4 ps
    checks-targets: 13 passed, 0 failed

The final DEFs, netlists, SPEFs and GDS files of both levels are byte for
byte those of run 011, so its figures hold for this commit. The top's
record check passed against the figures that run 011 recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup SS / hold (worst corner)
     - +10.9 / +6.7 ps
     - +23.6 / +5.4 ps
   * - mutants, all and control
     - 100% and 95%
     - 96.7% and 100%
   * - SLVT share, idle power (own scripts)
     - 5.8%, 12.2%
     - 8.3%, 14.1%

The hand-off holds, for each level, the routed database, DEF, GDS, netlist,
SPEF, abstract, the three timing views, the constraints, the clock-layer
report and the idle-power report, and the grade set-up with its output.
Each timing view is written in a session with only its own corner loaded,
so the views differ as the corners do: the first clock-to-output entry of
the slice's views reads 455.3, 329.9 and 258.9 ps at SS, TT and FF, and
that of the top's views 569.5, 418.6 and 332.7 ps.

The CI command (``.ci/run``) passed from a fresh clone of the same commit
with an empty home folder in 13 minutes 43 seconds.

Mutants 104 (slice) and 8 (top) survive, as in run 011. The DRC deck ran
on the windows that the command draws.

The routed top is that of run 011, byte for byte.

.. image:: pictures/top_routed_011.png
   :width: 600
