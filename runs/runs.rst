Runs
====

A build of both levels from an empty build folder at commit 68375b4 gave
final DEFs and netlists byte for byte equal to those judged in runs 005 and
006, so their figures hold for that commit. Run 009 did the same for the
layouts of runs 007 and 008, GDS included.

One row a deciding run. Timing is at SS with the grade's derates and
uncertainty; hold is the worst of SS and FF where routed. Slack and overflow
of placed runs are with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells / area
   * - :doc:`001-trial-synthesis`
     - slice
     - 9193bb8
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 31,161 cells, 5,754 um2 (TABLE_DEPTH 32)
   * - :doc:`002-slice-placed`
     - slice
     - c0b2dd4
     - detailed placement
     - +36.8
     - 0
     - n/a
     - 0.0985 (placement)
     - n/a
     - 35,476 cells, 58.6% utilization
   * - :doc:`003-top-placed`
     - top
     - e23276c
     - detailed placement
     - -147.4
     - -2,984
     - n/a
     - 0.0994 (placement)
     - n/a
     - 39,500 own cells
   * - :doc:`004-slice-signoff-first`
     - slice
     - 4e87505
     - GDS, whole sign-off
     - -3.4
     - -3.4
     - +8.1
     - not recorded
     - 0
     - 44,206 cells, 64.9%
   * - :doc:`005-slice-signoff`
     - slice
     - a6fbdb8
     - GDS, whole sign-off
     - -3.4
     - -3.4
     - +8.1
     - not recorded
     - 0
     - 44,206 cells, 64.9%
   * - :doc:`006-top-routed`
     - top
     - 612f432
     - GDS, timing and layout sign-off
     - -35.4
     - -682
     - +5.4
     - not recorded
     - 0 router violations; DRC not run
     - 53,946 own cells, 76.5%
   * - :doc:`007-slice-lvt-tree`
     - slice
     - badb63d
     - GDS, whole sign-off, PASS
     - +10.9
     - 0
     - +6.7
     - not recorded
     - 0
     - 41,303 cells, 62.9%
   * - :doc:`008-top-signoff`
     - top
     - 305b793
     - GDS, whole sign-off, PASS
     - +16.0
     - 0
     - +8.4
     - not recorded
     - 0
     - 60,638 own cells, 76.8%
   * - :doc:`009-release`
     - both
     - 175d388, 309df9e
     - empty build to GDS, whole sign-off of both levels, PASS
     - +10.9 / +16.0
     - 0
     - +6.7 / +8.4
     - not recorded
     - 0
     - as 007 and 008
   * - :doc:`010-release-final`
     - both
     - 220a46c
     - empty build to GDS, whole sign-off of both levels, PASS
     - +10.9 / +16.0
     - 0
     - +6.7 / +8.4
     - not recorded
     - 0
     - as 007 and 008
   * - :doc:`011-return-queue`
     - top
     - fec9d21
     - GDS, whole sign-off of both levels, PASS
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - not recorded
     - 0
     - slice as 007; 53,828 own cells, 76.5%
   * - :doc:`012-release`
     - both
     - 3eb02d1
     - empty build to GDS, whole sign-off of both levels, PASS
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - not recorded
     - 0
     - as 011
   * - :doc:`013-release-faults`
     - both
     - 26f6e6f
     - empty build to GDS, whole sign-off of both levels with the fault cases, PASS
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - not recorded
     - 0
     - as 011
   * - :doc:`014-release`
     - both
     - 6ab4126
     - empty build to GDS, whole sign-off of both levels with the fault cases, PASS
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - not recorded
     - 0
     - as 011
   * - :doc:`015-release`
     - both
     - b68aad6
     - empty build to GDS, whole sign-off of both levels with the fault cases, PASS
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - not recorded
     - 0
     - as 011
   * - :doc:`016-release-new-host`
     - both
     - 86d8e38
     - empty build to GDS on a new host, whole sign-off of both levels with the fault cases, PASS
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - not recorded
     - 0
     - as 011
   * - :doc:`017-release`
     - both
     - 2060418
     - empty build to GDS, whole sign-off, FAIL on the top's fault case (patch not found)
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - not recorded
     - 0
     - as 011
   * - :doc:`017-release`
     - both
     - 2534a30
     - empty build to GDS, whole sign-off of both levels with the fault cases, PASS
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - not recorded
     - 0
     - as 011
   * - :doc:`020-release-1.0`
     - both
     - 8063d23
     - empty build to GDS, whole sign-off of both levels at the release bars with the fault cases, PASS;
       hand-off read alone
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - 0 / 778 tracks over the adjusted capacity at global routing (none after detailed routing)
     - 0
     - placed 41,303 / 53,828 (by kind in the record)
   * - :doc:`021-release-1.1`
     - both
     - c41f24a
     - empty build to GDS (layouts those of 020), whole sign-off of both levels at the release bars with the
       fault cases, PASS; testbench answers the other draws' survivors
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - as 020
     - 0
     - as 020
   * - :doc:`022-release-1.2`
     - both
     - 88f7340
     - empty build to GDS (layouts those of 020), whole sign-off of both levels at the release bars with the
       fault cases, PASS; head order and aged flags tried in every table entry
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - as 020
     - 0
     - as 020
   * - :doc:`023-proofs-and-draws`
     - both
     - 8f13516
     - empty build to GDS (layouts those of 020), whole sign-off of both levels at the release bars with the
       fault cases, PASS; not a release (the four-state simulator fails the new successor case's coverage);
       slice mutant 91 proved; DRC draws of seeds 4 to 9 (slice) and 4 to 7 (top) on the layouts of 022
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - as 020
     - 0 in 120 / 736 windows
     - as 020
   * - :doc:`024-release-1.3`
     - both
     - 354bde5
     - empty build to GDS (layouts those of 020), whole sign-off of both levels at the release bars with the
       fault cases, PASS; the bench's queues kept right under Verilator, the successor flood covering every
       entry; DRC draws of seeds 10 to 13 (slice) and 8 to 10 (top) on the layouts of 020
     - +10.9 / +23.6
     - 0
     - +6.7 / +5.4
     - as 020
     - 0 in 129 / 881 windows
     - as 020
   * - :doc:`025-release-1.4`
     - both
     - cb70216
     - empty build to GDS with the mended table (order and age of heads past 512 busy cycles), whole
       sign-off of both levels at the release bars with the fault cases, PASS (lock compared in the
       project's checkout); top global routing at a layer adjustment of 0.15
     - +9.8 / +13.7
     - 0
     - +7.2 / +7.6
     - 1 / 151 tracks over the adjusted capacity at global routing (none after detailed routing)
     - 0 in 36 / 287 windows
     - placed 39,924 / 55,447
   * - :doc:`026-drain-bound-and-draws`
     - both
     - 71963fe
     - testbench only (layouts those of 025): the slow drain's bound fails on the table before the mend in its
       fault case; mutant draws of the default seed and seeds 2 and 3 at both levels, with the idle past-band
       cases in every entry and the counter-read bookkeeping across a core reset mended
     - as 025
     - as 025
     - as 025
     - as 025
     - as 025
     - as 025
