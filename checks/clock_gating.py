#!/usr/bin/env python3
# Share of flops behind clock gates

import argparse
import collections
import sys
import time

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--gate", required=True, help="clock-gate cell")
    parser.add_argument("--minimum", type=float, required=True, help="least share in percent")
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--list", type=int, default=20, help="flops listed per module")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    started = time.time()

    # Read the cells and the netlist
    cells = {}
    for path in arguments.lib:
        netlist.read_liberty(path, cells)
    if arguments.gate not in cells:
        netlist.fail(f"clock-gate cell {arguments.gate} is not in the Liberty files")
    print(f"gating: reading {' '.join(arguments.netlists)}", flush=True)
    try:
        modules = netlist.read_verilog(arguments.netlists)
        design = netlist.Design(modules, arguments.top, cells, arguments.black_box)
    except netlist.NetlistError as error:
        netlist.fail(str(error))
    print(f"gating: {len(design.leaves)} cells in {arguments.top}", flush=True)

    # Walk back from each flop's clock pin over buffers and inverters
    gated = 0
    ungated = collections.defaultdict(list)
    sources = collections.Counter()
    flops = 0
    for path, cell, pins in design.leaves:
        clock_pin = design.cells[cell].get("flop_clock")
        if not clock_pin:
            continue
        flops += 1
        clock_pin = clock_pin.lstrip("!")
        if clock_pin not in pins:
            netlist.fail(f"{path} ({cell}) has no connection on its clock pin {clock_pin}")
        source = trace(design, cells, pins[clock_pin], arguments.gate)
        if source == "gate":
            gated += 1
            continue
        sources[source] += 1
        module = path.rsplit(".", 1)[0] if "." in path else "(top)"
        ungated[module].append(path)

    if flops == 0:
        netlist.fail("no flop found in the netlist")

    # Report the share and the ungated flops by module
    share = 100.0 * gated / flops
    print(f"gating: {flops} flops, {gated} behind a {arguments.gate}, {flops - gated} ungated")
    for source, count in sources.most_common():
        print(f"gating: {count} ungated flops clocked from {source}")
    for module in sorted(ungated, key=lambda name: -len(ungated[name])):
        names = ungated[module]
        print(f"ungated {module}: {len(names)}")
        for name in sorted(names)[:arguments.list]:
            print(f"    {name}")
        if len(names) > arguments.list:
            print(f"    ... {len(names) - arguments.list} more")
    print(f"gating: {share:.2f}% of flops behind clock gates, at least {arguments.minimum:.2f}% required "
          f"({time.time() - started:.1f} s)")
    if share < arguments.minimum:
        print("GATING FAIL")
        sys.exit(1)
    print("GATING PASS")


def trace(design, cells, bit, gate):
    net = design.find(bit)
    for step in range(64):
        if net.startswith("'"):
            return f"constant {net[1:]}"
        drivers = design.drivers.get(net, [])
        if not drivers:
            return f"undriven net {net}"
        if len(drivers) > 1:
            return f"net {net} with {len(drivers)} drivers"
        kind, where, pin = drivers[0]
        if kind == "port":
            return f"port {where}"
        path, cell, pins = design.leaves[where]
        if cell == gate:
            return "gate"
        shape = netlist.buffer_kind(cells[cell]) if cell in cells else None
        if shape is None:
            return f"cell {cell}"
        net = design.find(pins[shape[1]])
    return "a chain of more than 64 buffers"


if __name__ == "__main__":
    main()
