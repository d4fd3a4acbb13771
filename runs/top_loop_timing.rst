Allocation loop at the top
==========================

The first top placement used the first top RTL and stand-in partition
views. The top's logic band came out 82 um tall and 3,887 um wide from the
54% figure alone, and the allocation loop was spread along all of it.

.. code-block:: text

   u_alloc_ctrl.queue_entry[101] -> u_alloc_ctrl.request[12]
   arrival 21.07 ns over 53 stages: 17.4 ns in cells, 3.6 ns in wires, 23 repair buffers
   placed WNS -14.143 ns, TNS -6714.9 ns

The cause was placement, not only logic depth: the synthesized loop was
within 0.165 ns of the period at ideal wires. The loop's cells (about 63% of
the top's own area, found by grouping every cell by the registers that it
feeds) were fenced at the centre of the logic band, 885 x 359 um at 50%
density, with each pair's crossbar strip beside the fence. Placement then
met timing, but global-route parasitics showed the high-fanout loop nets
(``valid_q`` and ``request`` bits, 0.15 to 0.19 pF) and the crossbar
select registers, each of which drove 68 AND-OR gates.

The RTL was then changed without changing any cycle: each allocator got
its own copy of the request registers, the output arbiters compare inputs
pairwise from priority pointers kept decoded, the compare and legality
checks are split by output, and each crossbar select is held in four
copies of 17 loads. All bench runs gave the same results, and a
side-by-side simulation of the old and new RTL matched every top output in
every run. Synthesis spends all spare time on area, so the top is now
synthesized with its setup aimed 2.0 ns short of the period.

.. list-table::
   :header-rows: 1

   * - run
     - worst clk slack, ideal wires (ns)
     - top cells
   * - first RTL, synthesized at the period
     - -1.705
     - 17,622
   * - new RTL, synthesized at the period
     - -1.532
     - 18,139
   * - first RTL, synthesized 3 ns short, timed at the period
     - -0.108
     - not recorded
   * - new RTL, synthesized 3 ns short, timed at the period
     - +1.239
     - 20,507

.. list-table::
   :header-rows: 1

   * - placement of the top
     - placed WNS (ns)
     - WNS at global route (ns)
     - overflow
   * - first RTL, unfenced, stand-in views
     - -14.143
     - not run
     - not run
   * - first RTL, loop fenced, stand-in views
     - +0.169
     - -1.567
     - 0

The placement with the new RTL and the real partition views is in the run
table.
