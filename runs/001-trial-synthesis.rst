Trial synthesis of the slice
============================

The first synthesis of the full slice RTL (commit 9193bb8, slice flow of
c0b2dd4) counted cells against the 24,000 planned for a slice. The count
was taken at three table depths with the SS libraries and the grade's
constraints.

.. list-table::
   :header-rows: 1

   * - TABLE_DEPTH
     - cells
     - flops
     - cell area (um2)
   * - 16
     - 20,156
     - 7,140
     - 4,275
   * - 32
     - 31,161
     - 9,807
     - 5,754
   * - 48
     - 42,815
     - 12,729
     - 7,392

Each entry costs about 690 cells and 136 flops. The table entries (4,320
flops at 32) and the egress queue (2,560 flops) are the largest groups.

Decision
--------

TABLE_DEPTH was set to 26, the bank round trip of 20 cycles plus the six
cycles for which the table holds an entry beyond it. This is the smallest
depth the specification allows and the nearest to 24,000 cells (27,699
cells and 8,799 flops in the next synthesis). The slice's scan chains went
from 12 to 14, because 9,807 flops over 12 chains would be 818 a chain
against the limit of 700.

Not checked in this run: timing beyond synthesis's own estimate.
