Active and metal fill
=====================

Neither level had active or metal fill, and a DRC run of the partition with
the kit's density rules failed 12 of them: the global and windowed minima of
Activ and Metal1 to Metal5 (AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h) and
TM2.c. Both levels now get fill in their GDS step, and both sign-off
configurations run the density rules (``[decks] density = true``).

Method
------

The GDS step of each level streams the routed layout to ``unfilled.gds`` as
before, and ``flow/fill.py`` then writes ``final.gds`` with the fill as plain
squares in the level's own top cell, on each layer's filler datatype (22).
The squares are floating: nothing connects to them. Widths, spaces and
density windows are those of the SG13G2 Layout Rules, sections 5.6, 5.16 to
5.18, 5.22, 5.23, 5.25 and 5.26.

A layer is filled where the level's own area lies under the rule's global
minimum. The area that may take fill is the die, less every shape of the
level at the filler's space to it, less the outline of each block (the SRAMs
in the partition, the partitions in the top) on the layers that the block
draws or fills. Activ filler also keeps 1 um off both sides of each well edge
and off every placed cell, because sign-off allows no device layer over a
cell. The area is filled with squares of the largest filler width at the
filler space, then with squares of the smallest width in what is left, each
placed one grid step inside the area and then moved onto the 5 nm drawing
grid. One square of each pair closer than the filler space, which two passes
can leave where they meet, is dropped. Where a layer passes the middle of its
density window, small squares are dropped first, since they sit in the narrow
gaps beside the wires, and then large ones. TopMetal1 lies within its window
at both levels and gets no fill, and so does the top's own TopMetal2.

The top's TopMetal2 pairs cross each partition within 30 um of its north and
south edges (``TOP_PDN_INSET`` and one pair of straps), so the partition's own
TopMetal2 fill stays out of those bands. The top fills only its own area
around the partitions, whose fill comes along with their GDS. The GDS step
takes about 3 minutes for the partition and 5 for the top.

Density
-------

Global densities from the fill script's logs on the layouts of P14 and T14;
the top's figures include the partitions' fill.

.. list-table::
   :header-rows: 1

   * - layer (window, %)
     - partition before
     - partition after
     - top before
     - top after
   * - Activ (35 to 55)
     - 33.75
     - 36.45
     - 31.45
     - 39.02
   * - Metal1 (35 to 60)
     - 25.46
     - 43.20
     - 35.47
     - 44.28
   * - Metal2 (35 to 60)
     - 13.90
     - 38.83
     - 29.48
     - 41.37
   * - Metal3 (35 to 60)
     - 16.77
     - 40.36
     - 33.42
     - 42.48
   * - Metal4 (35 to 60)
     - 18.81
     - 37.63
     - 29.31
     - 39.50
   * - Metal5 (35 to 60)
     - 8.59
     - 47.50
     - 38.58
     - 46.56
   * - TopMetal1 (25 to 70)
     - 29.16
     - 29.16
     - 28.88
     - 28.88
   * - TopMetal2 (25 to 70)
     - 0.00
     - 47.50
     - 45.61
     - 45.61

Activ has little room at either level, since its filler may only go between
the cells, in the core margin and around the macros: the partition reaches
36.45% against the minimum of 35%. Metal2 to Metal4 of the partition take all
the fill that fits.

DRC
---

Three faults of the fill were found by the kit's decks and mended:

* The first partition run failed the filler space (47 pairs on Metal2, 29 on
  Metal3, 9 on Metal4) where two fill passes met; one square of each such
  pair is now dropped.
* The top filled its own TopMetal2 over the partitions, because a partition's
  TopMetal2 holds only fill, which the drawing layer's outline did not see;
  TopMetal2 reached 81.65% against the maximum of 70% (TM2.d). A block's
  outline now covers its filler too.
* The whole run T8 failed ``metal3_filler_Offgrid`` on 26,825 squares in the
  channels between the partitions (107,300 markers): the fill placer picks
  each polygon's origin for the best packing, which can fall between grid
  points. The squares are now moved onto the grid, and a count of both final
  GDS finds no filler shape off it.

The partition passed the kit's main, extra and density rules in its whole run
P9, and on its GDS with the squares on the grid the main and density rules
in the release run R1, whose bars leave out the extra rules above 10,000
cells, and all three again in a DRC run alone (P9d, ``--only drc``, 906 s,
no marker). The top's GDS with the
squares on the grid passed the main and density rules in R1, in the partial run T8d every deck that ran found no marker, but the first
part of the extra rules was killed for memory and not run again. The
whole runs P14 and T14 ran the main, extra and density rules on the filled
GDS of both levels and found no marker (2,027 s and 4,014 s).

Timing with fill
----------------

``make fill-timing-rtr_port_pair`` loads the level's ``final.odb``, extracts
and times it as the top's extraction does (the kit's rules, capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one), then adds the
level's own fill squares from ``final.gds`` as the wires of a grounded net
and extracts and times it again. Grounded fill takes more capacitance from a
wire than the floating fill of the mask does, so the slack found is a lower
bound. ``make fill-timing-frymburk_rtr`` takes the same steps on the top's
final layout with its own fill, and its run on the layout of T8 gave the
same figures as the first run from a make call on the command line. Setup
is read at the slow corner and hold at the fast one, without OCV.

.. list-table::
   :header-rows: 1

   * - figure
     - partition without fill
     - partition with fill
     - top without fill
     - top with fill
   * - fill squares
     - 0
     - 925,725
     - 0
     - 1,811,560
   * - setup WNS, slow (ns)
     - +0.050
     - +0.024
     - +0.403
     - +0.167
   * - hold WNS, fast (ns)
     - +0.108
     - +0.115
     - +0.122
     - +0.123
   * - setup TNS, slow (ns)
     - 0
     - 0
     - 0
     - 0

These are the layouts of P14 and T14. At the top the crossbar paths into the
partitions' ``xout`` pins are the worst with and without the fill: the path
into ``u_pair1/xout0_code[51]`` keeps +0.167 ns of its +0.409 ns with
grounded fill. In the partition the worst path without the fill runs from
the crossbar input ``xout0_code[56]`` through a hold pad into the output
register ``u_out_port0.tx_code[56]`` (+0.050 ns, +0.037 ns with the fill),
and with the fill the worst endpoint is the enable of the common clock gate
``u_gate_common.u_cell`` (+0.024 ns).

On the layouts of P13 and T13 the same targets gave +0.010 and -0.005 ns in
the partition, where three paths through a hold pad into
``u_out_port1.tx_code`` missed by up to 5 ps (TNS -0.007 ns) with the fill,
and +0.456 and +0.174 ns at the top. The routed ECO of P14 shortened those
pads (runs/partition_signoff.rst, P14). On the layouts of P9 and T8 the
targets gave +0.148 and +0.148 ns in the partition and +0.381 and +0.136 ns
at the top.

Not checked
-----------

* Sign-off timing with fill: the sign-off command extracts the DEF, which
  holds no fill, so its setup figures at both levels do not include the
  fill's load. The top was timed with the partitions' views, which hold no fill
  either, and flat timing with fill was not run.
* The floating fill itself was not extracted: it is counted as grounded.
