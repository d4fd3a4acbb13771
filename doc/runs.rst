Run records
===========

Each run of the flow that decided something has a short record in the
``runs`` folder of the repository, with the failing paths or report lines, the
diagnosis, the fix and the figures before and after. The records are plain
reStructuredText and are read there. The specification cites them by title.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - record
     - what it decided
   * - Destination-table size
     - ``DEST_ENTRIES`` of 52, which brings the partition to 16,011 cells
   * - Partition macro layout at global route
     - turned macro columns with a 10 um halo, kept over an unturned stack
   * - Allocation loop at the top
     - the loop fence, the replicated request and crossbar select registers,
       and synthesis of the top aimed 2 ns short of the period
   * - Top floorplan against the 54% target
     - the logic band at the fence's height over a central column only, with
       blocked wings, a fence density of 0.48 and a growth of 1.16
   * - Top timing at global route
     - setup repair on the routes limited to failing paths, and the resets
       built as buffer trees
   * - Top power grid
     - the TopMetal2 pair inside the partitions, joined to the band by feeds,
       and the ten taps
