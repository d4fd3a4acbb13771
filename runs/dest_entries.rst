Destination-table size
======================

The statement of work plans 64 destination-table entries per port and
accepts 32 to 128 after trial synthesis, with the size chosen so that one
partition comes nearest 16,000 cells. The partition was synthesized at the
slow corner with the project's synthesis script for each size below (the
build folder copies of the package differ only in ``DEST_ENTRIES``).

.. list-table::
   :header-rows: 1

   * - ``DEST_ENTRIES``
     - partition cells
     - distance from 16,000
   * - 32
     - 15,437
     - 563
   * - 48
     - 15,875
     - 125
   * - 52
     - 16,011
     - 11
   * - 56
     - 16,207
     - 207
   * - 64
     - 16,446
     - 446
   * - 128
     - 19,122
     - 3,122

Each entry costs about 32 cells between 32 and 64 entries and about 42
above, so 52 entries were chosen. Head flits with a destination ID of 52 or
more are discarded and counted as route errors. The top's own logic does
not depend on the table size, and it synthesized to 17,765 cells in the
first trial.
