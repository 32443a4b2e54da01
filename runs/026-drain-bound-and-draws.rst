Run 026: the slow drain's bound on a bad input, and draws of seeds 2 and 3
==========================================================================

Run 026 changes only the testbench. Release 1.4 (commit cb70216, run 025)
left three checks open: the wait bound of the slow-cluster run had never
failed on a bad input, and neither the mutant draws with other seeds nor
the DRC draws beyond the default had been run on the mended table and its
layouts. The RTL and the layouts are those of run 025, and so are the
layout pictures (``runs/pictures/``, files ending in ``_025``).

The drain bound
---------------

The slow-cluster run at the end of ``+test=rsp_stall`` changes its slow
port, BACKOFF, AGE_LIMIT and latencies every 3,000 cycles, and on the
table of commit 35c8903, before the mend, its longest wait stayed near
3,300 cycles against a bound of 7,436. A scratch copy of the bench ran the
same traffic alone, after a power-up reset, with other epoch lengths and
seeds. Of 45 runs on the old table (epochs of 3,000 to 30,000 cycles, one
or two slow slices, up to seven seeds each), one went over the bound:
epochs of 15,000 cycles at seed 2. A scratch monitor there counted the
cycles in which slice 6 found no oldest eligible head and fell back to the
lowest entry: none in the first epoch, and from 177 to 441 in each later
1,000 cycles once port 1 drained slowly into slice 6 (BACKOFF 0, AGE_LIMIT
45), with 22 to 24 of the table's entries held. Fourteen more runs with
BACKOFF held at 0 stayed below 500 cycles of wait. In the failing run the
heads left from the first epoch, with BACKOFF 255, met the slowly draining
port of the second; that this is what starves the old table was not shown
beyond these runs.

Commit e31941d adds ``+test=drain`` (the slow drain alone) and the
plusarg ``+drain_epoch``, and ``tests/cases/faults/table_stamp_order.patch``
turns the table back into that of 35c8903. ``make -j2
check-drain-bound-fault`` (commit 719e43e) builds the bench on each table
and runs ``+test=drain +drain_epoch=15000 +seed=2``::

    slow drain: 28859 lanes, 0 over the bound of 7436 cycles, longest wait 3270 cycles (lane 642 (port 0 tag 007b addr 7a5a040fc8), accepted at cycle 880, 3 NACKs)
    slow drain: 46613 lanes, 5 over the bound of 7436 cycles, longest wait 8897 cycles (lane 12362 (port 3 tag 0c8c addr 37ce132da8), accepted at cycle 16294, 3 NACKs)
    slow drain bound fails on the table of 35c8903 and holds on the own table

The first line is the table as committed, the second the old one, which
fails on the bound alone. The bound check is therefore seen to fail on a
bad input. The judged run keeps its epochs of 3,000 cycles, and it still
does not fail on the old table: this fault case shows that the check can
fail, not that the judged run would catch a starving table. The two builds
take about 13 minutes each, so the case runs outside CI.

Draws of seeds 2 and 3
----------------------

``signoff run --only mutants --seed N`` at both levels, each in a copy of
the tree. On the bench of 719e43e, whose idle past-band cases filled all
26 entries in place of the first 16, the top's draw of seed 2 left
survivor 14 alone, where the bench of 26f4b7e had also left 24 (a promoted
successor's overdue flag dropped, entry 18 of slice 7) and 101 (the state
gate of entry 20 shut in the cycles of its age event, so the flag never
sets while the head waits idle); both sit above entry 15. But the top's
default draw then left 104 (a lane read back from the link macro never
marked overdue, entry 14 of slice 4), which the 16-entry cases catch. With
that mutant on, every lane of slice 4 was at the bank 124 cycles after the
credits came back, within the bound: a lane that is not aged can still
find a cycle without a fresh lane in the flood (an explanation from these
figures, not traced cycle by cycle). Commit 71963fe runs the cases at both
sizes, 8 pairs with the bound of 100 cycles as before and 13 pairs with a
bound of 130. On that bench the latest lane of the 13-pair cases reached
the bank exactly 130 cycles after the credits came back (slice 5, second
call), with no margin, so commit 64544f7 sets their bound to 160
cycles; mutant 24 of seed 2 reached the bank at 200 and 227 cycles, and
101 fails on the bank protocol. The latest lane of the 8-pair cases is at
46 cycles.

The top's draw of seed 3 first stopped before any mutant: its run without
a mutant failed ``reset_xfer`` on the RTL as the mutant flow reads it::

    ERROR 5237.500 ns cycle 4190: counter 0 of slice 2 went back from 4 to 3

A counter read answered at cycle 3,517 was judged at 3,524, two cycles
after a core reset began, and recorded in the epoch after the reset, so
the next read of the new count looked like a count that went back. The
bench's bookkeeping was wrong, not the RTL. 71963fe counts such a read in
the epoch before the reset, and the run then passes.

On the bench of 71963fe:

.. list-table::
   :header-rows: 1

   * - level, seed
     - all
     - control
     - survivors
   * - top, default
     - 29 of 30, one more proved equivalent
     - 20 of 20
     - 8 (proved, ``make proofs``)
   * - top, 2
     - 29 of 30, one set aside
     - 20 of 20
     - 14 (proved)
   * - top, 3
     - 30 of 30
     - 20 of 20, one more proved equivalent
     - none
   * - slice, default
     - 30 of 30
     - 19 of 20
     - 104 (proved)
   * - slice, 2
     - 30 of 30
     - 20 of 20, one more proved equivalent
     - none
   * - slice, 3
     - 29 of 30
     - 18 of 20, one set aside
     - 9 and 100 (proved), 90 (proof open)

On the bench of 64544f7 the default draws of both levels and the top's
draw of seed 2 were run again and leave the same survivors (top 8, slice
104, top 14); the slice's draws of seeds 2 and 3 and the top's of seed 3
were not run again. Coverage on the bench of 71963fe: 605 of 605 lines and
185 of 185 branches at the top, 409 of 409 and 106 of 106 at the slice.
The twelve runs pass in the four-state simulator (``make sim``) on the
benches of 71963fe and 5cd0ca5. The mend renumbered the draws: the slice's
mutant 90 of seed 3, which inverts the successor term of the table's group
enable, is the one named 91 before it, and the top's draw of seed 3 no
longer holds the busy term's mutant (107 before the mend). The proofs of
both stay open (``make proofs-open``), as run 025 found.

DRC draws
---------

``signoff run --only drc --seed N`` on the layouts of run 025 (the same
GDS, byte for byte): seeds 2 and 3 at the slice, in 256 s each, and seed 2
at the top, in 1,357 s, each with no marker beyond the rules that stock
blocks break too. ``checks/drc_windows.py`` counts the windows that these
and the release run's default draws cover together: 78 of the slice's 147
(24 and 18 new) and 395 of the top's 1,431 (108 new).

CI (``.ci/run``) passed from a fresh clone of f3ee67c with an empty home
folder in 36 minutes 15 seconds, beside the top's DRC draw, and from one of
5cd0ca5, the last commit that changes the bench or a make file, in 33
minutes 34 seconds.

Not run
-------

``make signoff``: no RTL, constraint or layout file changed after release
1.4. The top's DRC draws of further seeds.
