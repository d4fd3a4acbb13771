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

![Routed top (T4), 4.33 x 2.28 mm: four partitions along the south edge, the routing band above them and the allocation loop at the centre of the logic band](runs/frymburk_rtr_route.png)

**The design is not signed off.** The partition `rtr_port_pair` gives
SIGNOFF PASS in its last whole run (P6). The top has reached GDS, but it has
had no whole sign-off run, and on the final partition views it misses setup
by 0.62 ns on crossbar paths.
The table gives what was measured and by which run; the run table is
[runs/runs.rst](runs/runs.rst).

## Targets and results

Figures come from commit `3efba09` (the partition's last sign-off run P6, the top's run T5 and CI) unless a row names an earlier run of the run table.

| target | limit | measured | run |
|---|---|---|---|
| throughput, permutation of all eight ports | at least 999 per mille | 1000 | bench `workload` (`make bench`) |
| head-flit latency without contention | at most 8 cycles | 7 | bench `workload` |
| RTL line and branch coverage | at least 90% | 99.1% and 97.5% | CI, `signoff run --only coverage` |
| mutants caught at the top, all modules and control | 85% and 70% | 90% and 90% | CI, `signoff run --only mutants` |
| partition size | about 16,000 cells | 16,008 (52 table entries) | partition synthesis, runs/dest_entries.rst |
| top's own logic after synthesis | about 16,000, at most 32,000 | 19,233 | top synthesis (T3) |
| placed timing within 5% of the period | -0.38 ns | partition +0.55, top +0.37 | P4, T3 |
| partition setup and hold, every corner and mode | at least 0 | +0.029 and +0.125 ns | partition sign-off (P6) |
| top setup and hold on the routed layout | at least 0 | -0.617 and +0.091 ns (T5); +0.510 and +0.074 on the first partition's views (T4) | sign-off slack group |
| partition static IR drop at the workload's power | at most 1.0% | 0.154% | partition sign-off (P6), fed at the strap ends |
| partition DRC and LVS | clean | clean (DRC with the extra rules, LVS) | partition sign-off (P6) |
| partition utilization | 52% | 51.5% (floorplan check), 53.3% (sign-off, with fill and ties) | P6 |
| top's own logic over its placeable area | 54% | 52.7% placed (T3), 66% after T4's routed ECO | T3, T4 |
| flops behind clock gates, whole router | at least 95% | 98.35% | `make check-gating-chip` |
| partition netlist equal to its RTL after scan and placement | proved | proved | CI, `make eqcheck-rtr_port_pair` |
| scan chains | ten, one clock domain each | 2 x 2,332 per partition; 1,820 (clk) and 95 (axi_clk) at the top | `make check-floorplan-rtr_port_pair`, `make check-scan-frymburk_rtr` |
| static IR drop at the top, idle and two-port power | 0.6%, 15% and 40% of full load | not measured | open |

## Status

Closed:

* The specification, interface page, review table and integration notes
  (`doc/`), and two protocol models (`make model`) whose two findings are
  fixed and covered by bench runs.
* RTL of both levels at full size, and a self-checking testbench written from
  the interface page with a reference model. All eleven runs pass on the RTL
  and, in the partition's sign-off, on its synthesized and final netlists.
* Both levels placed on their designed floorplans within 5% of the period;
  the partition routed to GDS with its views, and the top routed to GDS.

Open (each is a failing item of a sign-off run, or a target that no run
measures yet):

* The partition passes its own sign-off (run P6), but the top's `levels`
  check has not been run on it, since the top has had no whole run.
* The top has had no whole sign-off run. On the final partition views (T5)
  its clocks, placement, macros and routing groups pass; slack misses setup
  by 0.617 ns on 125 crossbar endpoints (`u_pair2/xin1_code[33]` to
  `u_pair0/xout0_code[33]`), electrical fails on 1,224 link ports that meet
  logic with no buffer (the pin strip has no rows) and on 9 partition scan
  outputs over the slew limit, and one net breaks an antenna rule. On the
  first partition's views (T4) the same scripts closed setup at +0.510 ns
  with 4,700 more repair cells. Fill, DRC, LVS, grid, IR drop, power and the
  `levels` check were not run at the top.
* The top's own logic fills 66% of its placeable area after the routed ECO,
  against 54%, and the cut wings of the logic band leave about 1 mm2 of die
  empty (runs/top_floorplan.rst).
* The top's own flops are 86.4% gated (the register file and AXI4-Lite
  slave), though the whole router reaches 98.35%.
* Power in the three workloads, flat timing across the hierarchy, and the
  scan and BIST simulations on the final top netlist have not been run.
* An upstream that dies mid-packet and stays down keeps its output VC owned
  until that input sends a head again (review table, M3); no fix is adopted.

## Using the repository

The sign-off command `signoff` is a tool that the project needs, and only
its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are in
[tools/README.rst](tools/README.rst). OpenROAD, KLayout and Verilator draw
the pictures and run the sign-off command's checks, and `make model` needs
the Debian package `rumur`.

The test command, which CI runs, is

    make ci

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make ci` | function, coverage and mutants at the top, the partition's bench, the partition through stitched placement with its floorplan, scan and equivalence checks, both levels' constraints before routing, and the own checks with their bad cases (about 17 minutes) |
| `make model` | the two protocol models, outside CI |
| `make gds-rtr_port_pair views-rtr_port_pair` | the partition from synthesis to GDS and its views (a few minutes) |
| `make top-gds` | the top from synthesis to GDS on the partition's views |
| `make check-netlists` | the own netlist checks (doc/checks.rst) |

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
