Antennas in the final GDS
=========================

The sign-off command reads the top's partitions through their LEF abstracts,
whose pins carry no antenna figures, so it does not see the antennas of the
nets that cross a partition's edge. The kit's antenna deck does read the
merged GDS, but it counts a net as protected once any diffusion joins it on
any layer. The driver of a net that crosses a partition's edge is such a
diffusion, and it can join the net on a higher metal only, after the lower
metals have been etched and have charged the gate.

``make check-antenna-gds`` therefore runs a copy of the kit's deck, written
into ``build/checks/antenna`` at run time, in which each layer's ratio counts
only while no diffusion is yet joined through the layers up to it. The four
lines that the copy changes are checked, so a new release of the kit's deck
that no longer takes the change fails the check instead of passing it.
``checks/antenna_report.py`` then reads the report, requires all 31 rules of
the layout rules' antenna section (SG13G2 Layout Rules, section 7.1) to have
run, and fails on any marker. A missing or truncated report fails as well,
because the deck exits 0 when it cannot write one.

Results
-------

The check ran on the final GDS of both levels of the main build, whose DEF
and GDS equal those of P14 and T14 and of the release run R6, bit for bit
(GDS SHA-256 ``294d04d5...69b3`` and ``6fae3e15...a732``). It ran once by
hand from a copy of the deck in ``/tmp`` and once through the make target,
with the same result::

   antenna rtr_port_pair: 31 rules read, 31 of them expected
   antenna rtr_port_pair: PASS, no marker in 31 rules
   antenna frymburk_rtr: 31 rules read, 31 of them expected
   antenna frymburk_rtr: PASS, no marker in 31 rules
   ANTENNA PASS

.. list-table::
   :header-rows: 1

   * - level
     - GDS
     - markers
     - time, peak memory
   * - ``rtr_port_pair``
     - final GDS of P14
     - none in 31 rules
     - 12.3 min, 1.8 GB
   * - ``frymburk_rtr``
     - merged GDS of T14, partitions included
     - none in 31 rules
     - 33.5 min, 3.7 GB

The deck runs mostly on one core whatever thread count it is given, so the
make target runs the two levels side by side.

Bad case
--------

``tests/cases/antenna_late_diode.py`` draws a 0.13 x 0.6 um gate whose net
runs 300 um on Metal2 (150 um2, a ratio of 1,926.7 against the limit of 200)
and reaches a diffusion only through Metal3 at the far end. The kit's deck
finds no marker in it, and the stricter copy reports Ant.b on Metal2 and on
every layer above, which ``make check-antenna-gds-bad-case`` requires. It
runs in CI with the other bad cases, in about ten seconds.

The release run R7, a clean checkout of ``f4b356c`` whose layouts are the
same files again, ran the make target inside ``make release`` with the same
result (runs/runs.rst).

Not checked
-----------

The check reports markers above the limits only, and gives no figure for
the margin below them.
