# frymburk-rtr

frymburk-rtr is an eight-port crossbar router for the network chip of a
radiation-tolerant spacecraft, built on IHP SG13G2 at 133 MHz (7.518 ns).
Flits arrive and leave as 64-bit SEC-DED codewords that the router checks at
ingress and egress but never corrects. Each input buffers 128 flits per
virtual channel in two 2-port 256x32 SRAMs, and two identical switch
allocators run in lockstep: a cycle in which their grants differ is aborted
and replayed. The block is four hardened port-pair partitions
(`rtr_port_pair`, two ports and four SRAMs each) under one top
(`frymburk_rtr`) that holds both allocators, the crossbar, the AXI4-Lite
register file and BIST control.

![Routed top (T17), 4.31 x 2.32 mm: four partitions along the south edge, the routing band above them and the allocation loop at the centre of the logic band](runs/frymburk_rtr_route.png)

**Sign-off**: the partition `rtr_port_pair` gives SIGNOFF PASS in its whole
runs P15 and P16, on the RTL that frees the output VCs of packets that lose
their tail and clears the output registers through their data path (before
it in P14, and under the release bars in R3 to R8); P16 ran again on a
build that gave P15's layout bit for bit. The top `frymburk_rtr` is not
signed off: its die is 10.02 mm2 against the specification's 9.0 mm2, a
goal that stands open in `signoff/pending`. In the whole run T17, with the
kit's main, extra and density rules on the filled GDS, the top passes every
other check of the sign-off command (`SIGNOFF OPEN`), as T15 and T16 did on
the layout before it. Under the release bars, which admit no open item, the
top failed on that goal alone in R4 to R8; R8, `make release` in a clean
checkout of `7285216`, built the layouts of P15 and T17 bit for bit, passed
the release bars at the partition and every own check and bad case, and
failed only the die-area goal at the top, in 83 minutes on 8 threads. The
repairs and their runs are in
[runs/repairs.rst](runs/repairs.rst).

**Releases**: both are taken without sign-off of the top. Five outlines were
tried against the die-area goal, and none met it with timing closed
(runs/top_outline.rst). The requirements keep a target that three
well-founded attempts have missed listed with its best figure and cause, and
let the hand-off and the release go on from the best routed database.

* **1.1** is the tag `v1.1`, the last release, made before the repairs of
  P15 and T17: the layouts of P14 and
  T14, whose partition ECO shortens the hold pads on paths short of setup.
  R6, `make release` in a clean checkout of `17aac01`, built both levels
  to the same DEF and GDS files as P14 and T14, bit for bit, passed the
  release bars at the partition and every own check and bad case, and
  failed only the die-area goal at the top, in 115 minutes on 8 threads.
  The tagged commit holds the sources and record of `17aac01` and adds the
  README, the documents' figures, the records of T14 and R6 and the new
  figures in the reason of the pending row `top-utilization-whole`.
* **1.0** is the tag `v1.0`: the sources of `b1c9104` and the records of its
  release run R5, which built the layouts of P13 and T13 bit for bit, passed
  the release bars at the partition and every own check and bad case, and
  failed only the die-area goal at the top.

R3 to R5 are `make release` in clean checkouts of `547fea3`, `5601423` and
`b1c9104`: each built both levels to the same DEF and GDS files as P13 and
T13, bit for bit, in 52 to 62 minutes on 8 threads, and every own check and
bad case passed. R6 took longer on a replaced machine, where the top's DRC
alone took 55 minutes. R7, `make release` in a clean checkout of `f4b356c`,
whose call also runs the antenna check of the final GDS, built the same
files as R6 again, passed the release bars at the partition and every own
check and bad case, and failed only the die-area goal at the top, in 134
minutes. The run table is [runs/runs.rst](runs/runs.rst).

## Targets and results

Figures come from the layouts of runs P15 and T17 (partition final DEF
`998f068d...`, top final DEF `c9e85603...`), which a build of `8c9e097`
gave, from the whole sign-off runs P16 and T17 on them, and from the own
checks on that build (`make check-routed` and the bad cases), unless a row
names another run.

| target | limit | measured | run |
|---|---|---|---|
| throughput, permutation of all eight ports | at least 999 per mille | 1000 | bench `workload`, sign-off T17 |
| head-flit latency without contention | at most 8 cycles | 7 | bench `workload`, sign-off T17 |
| RTL line and branch coverage | at least 90% | 99.1% and 97.6% | sign-off T17, CI |
| mutants caught at the top, all modules and control | 85% and 70% | 90% and 100% | sign-off T17, CI |
| partition size | about 16,000 cells | 16,023 (52 table entries) | sign-off P15, runs/dest_entries.rst |
| top's own logic after synthesis | about 16,000, at most 32,000 | 19,612 | sign-off T17 |
| partition die | at most 1,850,000 um2 | 1,800,465 um2 (1,063.20 x 1,693.44 um) | sign-off P15 |
| top die | at most 9,000,000 um2, about 2 to 1 | 10,017,039 um2 (4,308.96 x 2,324.70 um, 1.85 to 1), open | sign-off T17, runs/top_outline.rst |
| setup and hold, every mode and corner | at least 0 | partition +0.086 and +0.127 ns, top +0.231 and +0.052 ns | sign-off P16, T17 |
| flat setup and hold across the hierarchy | at least 0 | func +0.229 ns (slow) and +0.105 ns (fast); shift passes | `make check-flat-timing` |
| skew at the port registers | within 0.5 ns of the mean (func) | flat over both levels, 1,160 on `clk` within 0.138 ns of their mean (spread 0.266 ns) | `make check-flat-timing` |
| static IR drop at the workload's power | partition 0.6%, top 1.0% | 0.143% and 0.271% | sign-off P16, T17 |
| current density in the supply grids | the kit's DC limits | worst element at 16.0% of its limit (a partition TopVia1 array); the top's tap stubs at up to 8.4% | `make check-current-density` |
| standard-cell power, idle and two ports busy | at most 15% and 40% of full load | 4.6% and 28.9% (5.9, 37.0 and 127.9 mW, estimates) | `make check-power-workloads` |
| DRC and LVS | clean, no waiver | clean at both levels with fill and the kit's main, extra and density rules | sign-off P16, T17 |
| antennas, a diffusion credited only on the layers that already join it to the gate | no marker | none at either level in the 31 antenna rules | `make check-antenna-gds`, runs/antenna.rst |
| timing with the fill as grounded wires | at least 0 | partition +0.031 ns, top +0.033 ns (setup, flow's extraction) | `make fill-timing-rtr_port_pair`, `make fill-timing-frymburk_rtr`, runs/fill.rst |
| partition utilization | 52% | 52.7% with tie cells (sign-off) | P15 |
| top's own logic, 54% | over its placeable rows; over the die less partitions, channels and routing band | placed 45.6%, routed 51.7%; 22.3% (open) | `make top-utilization` on the placed and, with `TOP_UTILIZATION_DB=build/frymburk_rtr/final.odb`, the routed layout of T17 |
| flops behind clock gates | at least 95% | 98.56% of the top's own, 99.24% of the whole router | `make check-gating-frymburk_rtr`, `check-gating-chip` |
| SRAM enables only on access cycles | in the three workloads | no fault in any of the 16 macros | `make check-sram-enables` |
| scan chains | ten, one clock domain each | 2,334 and 2,335 per partition; 1,852 (`clk`) and 95 (`axi_clk`) at the top; all shift on the final netlists | `make check-scan-frymburk_rtr` |
| netlists equal to the RTL | proved | proved at both levels | sign-off P16, T17 (equiv, rtl), CI (`equivalence-rtr_port_pair`), `make equivalence-frymburk_rtr` on T17 |
| cells that drive nothing | none (every cell serves the function) | none at either level | `make check-dead-cells` |

## Status

Closed:

* The specification, interface page, review table and integration notes
  (`doc/`), and two protocol models (`make model`) whose two findings are
  fixed and covered by bench runs. The interface page gives the outcome
  wherever two requests can meet on one address or resource.
* RTL of both levels at full size, and a self-checking testbench written from
  the interface page with a reference model. All twelve entries of its run
  list pass on the RTL and, in both levels' sign-off, on the synthesized and
  final netlists (P16, T17).
* Packets that lose their tail: the output VC of a packet that ends without
  its tail, by a falling `alive` of any length, a head that arrives while it
  is open, or a BIST start once the senders' stop time has run out, is freed
  once that input VC holds no flit and forwards no packet, and counted in
  ORPHAN_COUNT, also while its port's transmit side is busy. Bench runs
  hold a BIST start with a packet open, two short upstream resets and a
  discarded head to that rule (`bist_open_packet`, `short_resets`,
  `discarded_head`; runs/repairs.rst gives what they found before the
  repair).
* Reset outputs: the registers that drive the link and AXI4-Lite outputs take
  the reset through their data path, so a reset reaches those pins only at a
  clock edge, on timed paths; the flat check fails on any output reached
  through a set or clear. The top's reset pins are asynchronous, bounded to
  their synchronizers and examined by the sign-off crossing check.
* The register file and the AXI4-Lite slave run behind clock gates of their
  own: 98.56% of the top's own flops are gated.
* Both levels from RTL to GDS with active and metal fill: scan, clock trees,
  routing, antenna repair, the routed ECO, and an antenna stage that also
  lifts any logic out of the routing band. The hand-off views (`make
  handoff`) are GDS, LEF, Liberty at three corners, netlist, SPEF, an SDC for
  each mode that stands alone, and the link-pin order, for each level.
* SIGNOFF PASS of the partition (P15 and P16; before it P14 and P13, and
  under the release bars in R3 to R7 on earlier layouts); the top passing
  every check of the sign-off command but the open die-area goal, in a
  whole run with the kit's extra rules (T17); and every own script and bad
  case run on the layouts of P15 and T17 in the main build
  (doc/checks.rst), as on earlier layouts in clean checkouts (R3 to R7).
  CI passed in a clean clone of `54e2538` with an empty home folder (6.5
  minutes). A CI run of `212b899` on another machine had failed at the
  partition's equivalence bad case, which gave no answer (exit 2): its
  fault, in a queue's pointer compare, shows only with 16 or more flits
  queued and took the search 540 s on the build machine; the bad case now turns a NAND that
  reads the read-back address register, found in 26 s (doc/checks.rst).
* Timing with the fill's capacitance: with the fill squares as grounded
  wires the flow's extraction keeps +0.031 ns in the partition and +0.033 ns
  at the top (P15, T17; runs/fill.rst and runs/repairs.rst). The top's
  constraints limit slew to 0.75 ns, as the partition's do, and its ECO
  sizes cells on wires scaled as sign-off reads them until 0.25 ns is in
  hand, because the fill costs up to 0.19 ns on the crossbar's nets into
  the partitions. On P13 three partition paths through
  a hold pad had missed by up to 5 ps; the routed ECO now shortens such pads
  (runs/partition_signoff.rst, P14).
* No cell that drives nothing at either level (`make check-dead-cells`,
  also on the partition's placement in CI).
* Antennas in the final GDS of both levels, the top's with the partitions
  merged in, by a copy of the kit's antenna deck that credits a diffusion
  only on the layers where the wiring already joins it to the gate: no
  marker (`make check-antenna-gds` on the layouts of P15 and T17).
  The sign-off command reads the partitions as abstracts without antenna
  figures, and the kit's own deck passes a gate whose driver joins its net
  only on a higher metal; the check's bad case is such a gate.
* The top's routed netlist proved equal to its RTL, with the partitions as
  boxes compared at their pins (`make equivalence-frymburk_rtr`, on T17's
  layout; its bad case is caught). The sign-off command's `rtl` check of the
  top passes too, but notes that 3 of its 7,818 compare points,
  `u_csr.counter_value[177]` to `[179]` (bits 1 to 3 of the ORPHAN_COUNT
  counter), rest on 20,000 random cycles rather than a proof (T17); the own
  check's proof, which compares the top's outputs and the partitions' pins
  with the registers unpaired, rests on no random cycles.

Open:

* `frymburk_rtr:goals:die_area_um2`: the top is 10.02 mm2 against 9.0 mm2.
  Its loop fence must stand above the routing band that the partitions'
  north pins need. Three outlines within 9.0 mm2 failed at global route. A
  fourth, with each partition's north pins in one group, pairs 0 and 2
  mirrored, the fence on the partitions' free edges and a feed-through
  channel in each partition, routes at 8.99 mm2 but misses setup by 0.151 ns
  in the flow at best (commits d21cbd0 and a355331). Built from a clean
  checkout of its last scripts (fa00d12), its partition gives SIGNOFF PASS
  (P10, setup +0.065 ns), but the top, synthesized against that partition's
  views, did not complete detailed routing. Attempt 5 (commit eea1cee)
  routes that top without violations once the top's TopMetal1 straps are
  narrowed to free Metal2 and Metal4, but setup stays 0.95 ns short in the
  flow, and between two netlists of one RTL this outline's slack moves by
  0.8 ns. About 1,600 nets cross the middle of its die, where the router
  counts about 1,660 tracks. It is not adopted; runs/top_outline.rst,
  attempts 4 and 5, says what remains to try. Its section *Partition area*
  adds that the input ports' slot stores, 3,072 of a partition's 4,665
  flops, take about 40% of its standard-cell area with their tie cells,
  and estimates that holding them in macros would bring the die to about
  8.1 mm2 with the kept top; that is a change of the architecture, which was
  not made.
* `top-utilization-whole`: the top's own logic fills 22.3% of the die less
  the partitions, channels and routing band against the requirements' 54%,
  because the rows beside the fence above the crossbar strips are blocked.
  Over its placeable rows it fills 51.7% when routed (T17; 56.1% in T15,
  whose routed repair aimed at 0.7 ns of setup margin).
* Releases 1.0 (`v1.0`) and 1.1 (`v1.1`) are not signed off at the top:
  R5 to R7 fail the release bars there on the open die-area goal alone.
  They hold the RTL before the repairs of P15 and T17; R8, on the repaired
  design, fails the same bars on the same goal and was not tagged.
* The top's mutant draw leaves three survivors (T9 to T17), analysed on the
  review page: none changes anything at the pins or registers. The fourth
  of T8's draw, a BIST write on entry, is now caught by the bench's SRAM
  model. The partition's draw in P15 left three: two gate enables that only
  hold gates open (power only) and the previous `alive` read inverted,
  which ends a packet one edge late. `short_resets` now times that freeing
  to the exact edge, and the whole run P16, on P15's layout and that bench,
  catches it and leaves the two gate enables (29 of 30 and 19 of 20 control
  mutants, 96.7% and 95%).
* The bench's SRAM model checks the datasheet's rule of no access one cycle
  around a change of `BIST_EN` (`make check-sram-bist-enable`) with the
  reading that the BIST collar meets, an access at the change edge or the
  edge before it. A stricter reading that also bars the next edge fails the
  collar, whose first March write follows its one quiet cycle.
* A credit pulse at a count of 128 that meets a spend is taken as a credit
  rather than counted as excess (doc/integration.rst, Known limits).
* The bench checks that a BIST start ends the packets still open after the
  senders' stop time, that the test then runs and that their output VCs are
  freed, but not the edge at which they are ended; only the freeing after a
  falling `alive` is timed to the edge. The protocol models hold only the
  freeing by a later head, and none of the new ways of freeing.
* The power figures are estimates: typical corner, typical SRAM Liberty and a
  simulation without delays. Flat timing uses the flow's extraction and has
  no typical corner. The IR drop is measured at the sign-off power figure
  (104.6 mW in T17), which is below that of the full-load window (257.0 mW).
  Scaled by current to 1.25 times the window's figure, the two levels' drops
  add to about 1.27% against the requirements' 2%, an estimate that was not
  run as an IR analysis (doc/specification.rst, *Power grid*).
* Sign-off timing does not include the fill, because the sign-off command
  extracts the DEF; the fill is timed only in the flow's extraction, as
  grounded wires (`make fill-timing-rtr_port_pair`, `make
  fill-timing-frymburk_rtr`), and flat timing with the fill was not run.
  The partition's worst sign-off path in P15 is the register-port request
  `rb_req` to the common clock gate (+0.086 ns); the next ones run through
  hold pads (`xout1_code[56]` to `u_out_port1.tx_code[56]`, +0.105 ns),
  which cannot be shortened within the hold margin of 0.1 ns.

## Using the repository

The sign-off command `signoff` is a tool that the project needs, and only
its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are in
[tools/README.rst](tools/README.rst), with the two that draw the pictures,
write and fill the GDS, list the routed top's antenna pins, write the
hand-off constraints and check the final GDS for antennas. `make model`
needs the Debian package `rumur`.

The test command, which CI runs, is

    make ci

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make ci` | function, coverage and mutants at the top, the partition's bench, the partition through stitched placement with its floorplan, scan and equivalence checks, both levels' constraints before routing, and the own checks with their bad cases (about 17 minutes on four threads a job) |
| `make model` | the two protocol models, outside CI |
| `make gds-rtr_port_pair views-rtr_port_pair` | the partition from synthesis to filled GDS and its views (about four minutes) |
| `make top-gds` | the top from synthesis to filled GDS on the partition's views (about twelve minutes); run it after the partition's targets, in a make call of its own, because the top's synthesis reads the partition's timing view when it exists |
| `make handoff` | both levels' GDS, LEF, Liberty, netlist, SPEF, hand-off SDC and link-pin order in `build/handoff` |
| `make top-growth` | the top's cell growth by stage, kind and place |
| `make fill-timing-rtr_port_pair`, `make fill-timing-frymburk_rtr` | each level's routed timing with its fill squares as grounded wires, against the same layout without them |
| `make check-netlists` | the own netlist checks (doc/checks.rst) |
| `make check-routed` | the netlist checks, flat timing, the power workloads, the hand-off constraints, the current density, the dead-cell check, the top's equivalence and the antennas in the final GDS on the routed layouts |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, and every own check with its bad case |
| `make release` | the same with the sign-off command's release bars |

`build/` is a working folder; link it to a cache folder to keep it between
checkouts. Each make call gives unchanged sources their recorded dates back,
so only stages whose inputs changed in content run again.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model and protocol models |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout stages in Tcl, fill, pin order, floorplan check |
| `tools/` | synthesis script and everything that names a tool |
| `checks/`, `tests/` | the project's own checks and their bad cases |
| `scripts/` | source dates, the growth report and the congestion map |
| `signoff/`, `designs/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records, report excerpts, pictures |
