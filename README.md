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

![Routed top (T7), 4.31 x 2.35 mm: four partitions along the south edge, the routing band above them and the allocation loop at the centre of the logic band](runs/frymburk_rtr_route.png)

**Both levels give SIGNOFF PASS**: the partition `rtr_port_pair` in run P8
and the top `frymburk_rtr` in run T7, each a whole run of the sign-off
command on the layouts built from commit `4373970`. `make signoff` in a clean
checkout of commit `f1a355f`, whose layouts are the same, rebuilt both levels
and gave SIGNOFF PASS at both, record check included, in 34 minutes on 8
threads.
The project's own checks pass on those layouts, including the scan shift
through all ten chains and the memory BIST on the final netlists, apart from
two listed in `signoff/pending`: the top's own flops are 86.4% gated against
95% (the whole router is at 98.3%), and nine logic cells sit in the routing
band. The run table is [runs/runs.rst](runs/runs.rst).

**RTL freeze**: the RTL is frozen at commit `863f2c1`. A later RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the sources of commit `4373970` (partition run P8, top run
T7, the own checks on those layouts, and CI) unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| throughput, permutation of all eight ports | at least 999 per mille | 1000 | bench `workload`, sign-off T7 |
| head-flit latency without contention | at most 8 cycles | 7 | bench `workload`, sign-off T7 |
| RTL line and branch coverage | at least 90% | 99.1% and 97.5% | sign-off T7, CI |
| mutants caught at the top, all modules and control | 85% and 70% | 90% and 90% | sign-off T7, CI |
| partition size | about 16,000 cells | 16,008 (52 table entries) | partition synthesis, runs/dest_entries.rst |
| top's own logic after synthesis | about 16,000, at most 32,000 | 19,108 | sign-off T7 |
| setup and hold, every mode and corner | at least 0 | partition +0.125 and +0.119 ns, top +0.542 and +0.119 ns | sign-off P8, T7 |
| flat setup and hold across the hierarchy | at least 0 | func +0.520 ns (slow) and +0.122 ns (fast); shift passes | `make check-flat-timing` |
| skew at the port registers | within 0.5 ns of the mean (func) | top's own within 0.063 ns (sign-off); flat over both levels, 1,160 on `clk` within 0.119 ns of their mean (spread 0.222 ns) | sign-off T7, `make check-flat-timing` |
| static IR drop at the workload's power | partition 1.0%, top 0.6% | 0.154% and 0.286% | sign-off P8, T7 |
| standard-cell power, idle and two ports busy | at most 15% and 40% of full load | 4.8% and 29.0% (6.4, 38.9 and 134.4 mW, estimates) | `make check-power-workloads` |
| DRC and LVS | clean, no waiver | clean at both levels (the top without the kit's extra rules, which each partition passes) | sign-off P8, T7 |
| partition utilization | 52% | 53.4% with fill and ties (sign-off) | P8 |
| top's own logic over its placeable area | 54% | 53.1% routed, 38.6% placed | `make top-utilization` on T7 |
| flops behind clock gates | at least 95% | 98.31% whole router; top's own 86.42% (open) | `make check-gating-chip`, `check-gating-frymburk_rtr` |
| SRAM enables only on access cycles | in the three workloads | no fault in any of the 16 macros | `make check-sram-enables` |
| scan chains | ten, one clock domain each | 2 x 2,332 and 2,333 per partition; 1,820 (`clk`) and 95 (`axi_clk`) at the top; all shift on the final netlists | `make check-scan-frymburk_rtr` |
| netlists equal to the RTL | proved | proved at both levels | sign-off P8, T7 (equiv), CI (`equivalence-rtr_port_pair`) |

## Status

Closed:

* The specification, interface page, review table and integration notes
  (`doc/`), and two protocol models (`make model`) whose two findings are
  fixed and covered by bench runs.
* RTL of both levels at full size, and a self-checking testbench written from
  the interface page with a reference model. All eleven runs pass on the RTL
  and, in both levels' sign-off, on the synthesized and final netlists.
* Both levels from RTL to GDS: scan, clock trees, routing, antenna repair,
  fill cells and the routed ECO, with the hand-off views (`make handoff`:
  GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each level).
* SIGNOFF PASS at both levels (P8, T7), and every own script run on the
  final layouts (doc/checks.rst).

Open:

* `check-gating-frymburk_rtr`: the top's own flops are 86.42% gated, because
  the register file and the AXI4-Lite slave keep enables that synthesis did
  not turn into gates. The requirement is met for the router as a whole
  (98.31%).
* `top-utilization`: nine logic cells that the routed ECO legalized into the
  routing band remain there, against the floorplan's own rule that the band
  holds only repeaters and diodes.
* The top's wings above the crossbar strips stay empty apart from the grid
  and the north wires, about 1.15 mm2 of die (doc/specification.rst, Floorplan
  of the top).
* Neither level has active or metal fill. The sign-off command checks the
  kit's density rules only when asked; a DRC run of the partition with them
  turned on (from a configuration that was not kept) failed 12 of them: the
  global and windowed minimum density of Activ and Metal1 to Metal5, and
  TM2.c. Fill is needed before tape-out. Current density in the top's feeds
  and taps is not checked.
* The power figures are estimates: typical corner, typical SRAM Liberty and a
  simulation without delays. Flat timing uses the flow's extraction and has
  no typical corner.
* An upstream that dies mid-packet and stays down keeps its output VC owned
  until that input sends a head again (review table, M3); no fix is adopted.

## Using the repository

The sign-off command `signoff` is a tool that the project needs, and only
its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are in
[tools/README.rst](tools/README.rst). OpenROAD and KLayout draw the
pictures and merge the GDS, OpenROAD checks the routed top's antennas ahead
of its antenna stage, and `make model` needs the Debian package `rumur`.

The test command, which CI runs, is

    make ci

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make ci` | function, coverage and mutants at the top, the partition's bench, the partition through stitched placement with its floorplan, scan and equivalence checks, both levels' constraints before routing, and the own checks with their bad cases (about 10 minutes) |
| `make model` | the two protocol models, outside CI |
| `make gds-rtr_port_pair views-rtr_port_pair` | the partition from synthesis to GDS and its views (about two minutes) |
| `make top-gds` | the top from synthesis to GDS on the partition's views (about four minutes) |
| `make handoff` | both levels' GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff` |
| `make check-netlists` | the own netlist checks (doc/checks.rst) |
| `make check-routed` | the netlist checks, flat timing and the power workloads on the routed layouts |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, and every own check with its bad case |

`build/` is a working folder; link it to a cache folder to keep it between
checkouts. Each make call gives unchanged sources their recorded dates back,
so only stages whose inputs changed in content run again.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model and protocol models |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout stages in Tcl, pin order, floorplan check |
| `tools/` | synthesis script and everything that names a tool |
| `checks/`, `tests/` | the project's own netlist checks and their bad cases |
| `signoff/`, `designs/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records, report excerpts, pictures |
