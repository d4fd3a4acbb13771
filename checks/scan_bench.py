#!/usr/bin/env python3
# Scan shift bench from a stitched netlist

import argparse
import os
import random
import sys

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, as NAME=VALUE")
    parser.add_argument("--clock", action="append", required=True, help="shift clock input")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--margin", type=int, default=64, help="extra shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bench", required=True, help="bench to write")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        netlist.read_liberty(path, cells)
    print(f"scan: reading {' '.join(arguments.netlists)}", flush=True)
    try:
        modules = netlist.read_verilog(arguments.netlists)
        design = netlist.Design(modules, arguments.top, cells)
    except netlist.NetlistError as error:
        netlist.fail(str(error))
    top = design.top
    for name in ("scan_in", "scan_out"):
        if name not in top.direction:
            netlist.fail(f"{arguments.top} has no port {name}")
    chains = len(top.bits("scan_in"))
    if len(top.bits("scan_out")) != chains:
        netlist.fail("scan_in and scan_out differ in width")

    # Trace every chain from its input to its output
    scan_flops = {index for index, (path, cell, pins) in enumerate(design.leaves) if "SCD" in pins}
    plain_flops = [path for index, (path, cell, pins) in enumerate(design.leaves)
                   if cells[cell].get("flop_clock") and index not in scan_flops]
    print(f"scan: {len(design.leaves)} cells, {len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
    traced = []
    inverted = []
    on_chain = set()
    broken = False
    for chain in range(chains):
        length, inversion, fault = trace_chain(design, cells, chain, on_chain)
        if fault:
            print(f"scan: chain {chain} broken after {length} flops: {fault}")
            broken = True
            length = -1
        else:
            print(f"scan: chain {chain} traced through {length} flops"
                  + (" with an inversion" if inversion else ""))
        traced.append(length)
        inverted.append(inversion)
    missing = len(scan_flops - on_chain)
    if missing:
        print(f"scan: {missing} scan flops lie on no chain")
        broken = True

    # Give a broken chain its share of the flops that no chain reached, so the simulation judges it too
    open_chains = [chain for chain in range(chains) if traced[chain] < 0]
    remaining = len(scan_flops) - sum(length for length in traced if length > 0)
    for chain in open_chains:
        traced[chain] = remaining // len(open_chains)
        print(f"scan: chain {chain} expected to hold {traced[chain]} flops")

    # Write the bench
    longest = len(scan_flops) if broken else max(traced)
    window = longest + arguments.margin
    holds = {}
    for hold in arguments.hold:
        name, value = hold.split("=")
        holds[name] = int(value, 0)
    for name in list(holds) + arguments.clock:
        if top.direction.get(name) != "input":
            netlist.fail(f"{arguments.top} has no input {name}")
    write_bench(arguments, top, chains, traced, inverted, window, holds)
    print(f"scan: wrote {arguments.bench} for {chains} chains, {4 * window} shift cycles")
    if broken:
        print("SCAN TRACE FAIL")
        sys.exit(1)


# Follow a chain link by link: each flop's output must reach exactly one scan input or the chain's output port
def trace_chain(design, cells, chain, on_chain):
    end = design.find(f"scan_out[{chain}]")
    net = design.find(f"scan_in[{chain}]")
    inversion = 0
    length = 0
    while True:
        reached, parity = reachable(design, cells, net)
        targets = [(index, pin) for index, pin in reached if pin == "SCD"]
        if end in parity:
            if targets:
                return length, inversion, f"the link into scan_out[{chain}] also feeds {len(targets)} scan inputs"
            return length, inversion ^ parity[end], None
        if not targets:
            return length, inversion, f"no scan input after {describe(design, net)}"
        if len(targets) > 1:
            names = ", ".join(design.leaves[index][0] for index, pin in targets[:4])
            return length, inversion, f"{describe(design, net)} feeds {len(targets)} scan inputs ({names})"
        index = targets[0][0]
        if index in on_chain:
            return length, inversion, f"{design.leaves[index][0]} is reached twice"
        on_chain.add(index)
        inversion ^= reached[targets[0]]
        length += 1
        pins = design.leaves[index][2]
        if "Q" not in pins:
            return length, inversion, f"{design.leaves[index][0]} has no Q connection"
        net = design.find(pins["Q"])


# Loads reached from a net over buffers and inverters, with their inversion
def reachable(design, cells, net):
    reached = {}
    nets = {net: 0}
    pending = [net]
    while pending:
        current = pending.pop()
        parity = nets[current]
        for index, pin in design.loads.get(current, []):
            path, cell, pins = design.leaves[index]
            shape = netlist.buffer_kind(cells[cell])
            if shape and pin == shape[1] and shape[2] in pins:
                following = design.find(pins[shape[2]])
                if following not in nets:
                    nets[following] = parity ^ (shape[0] == "inverter")
                    pending.append(following)
            else:
                reached[(index, pin)] = parity
    return reached, nets


def describe(design, net):
    for kind, where, pin in design.drivers.get(net, []):
        if kind == "port":
            return f"port {where}"
        return f"{design.leaves[where][0]}/{pin}"
    return f"undriven net {net}"


def write_bench(arguments, top, chains, traced, inverted, window, holds):
    random.seed(arguments.seed)
    lines = []
    add = lines.append
    add("// Scan shift bench")
    add("")
    add("`timescale 1ns / 1ps")
    add("")
    add("module scan_tb;")
    add("")
    add(f"  localparam int CHAINS = {chains};")
    add(f"  localparam int WINDOW = {window};")
    add("  localparam int CYCLES = 4 * WINDOW;")
    add(f"  localparam real PERIOD = {arguments.period};")
    add("")
    for port in top.ports:
        width = len(top.bits(port))
        span = f"[{top.range[port][0]}:{top.range[port][1]}] " if port in top.range else ""
        kind = "logic" if top.direction[port] == "input" else "wire"
        add(f"  {kind} {span}{port};")
    add("")
    add(f"  {arguments.top} dut (")
    add(",\n".join(f"    .{port}({port})" for port in top.ports))
    add("  );")
    add("")
    add("  int expected [CHAINS] = '{" + ", ".join(str(length) for length in traced) + "};")
    add("  bit inverted [CHAINS] = '{" + ", ".join(str(bit) for bit in inverted) + "};")
    add("  bit stream [CHAINS][CYCLES];")
    add("  int measured [CHAINS];")
    add("  int compared [CHAINS];")
    add("  int mismatches [CHAINS];")
    add("  int unknown [CHAINS];")
    add("  int first_bad [CHAINS];")
    add("")
    add("  // Hold the test inputs, and keep every other input low")
    add("  initial begin")
    for port in top.ports:
        if top.direction[port] != "input" or port in arguments.clock or port == "scan_in":
            continue
        value = holds.get(port, 0)
        add(f"    {port} = {value if port in holds else chr(39) + '0'};")
    for clock in arguments.clock:
        add(f"    {clock} = 1'b0;")
    add("    scan_in = '0;")
    add("  end")
    add("")
    add("  // Run every shift clock at one period, rising edges aligned")
    add("  always begin")
    add("    #(PERIOD / 2.0);")
    add("    " + " ".join(f"{clock} = ~{clock};" for clock in arguments.clock))
    add("  end")
    add("")
    add("  // Zeros, a walking one, zeros, a random pattern and zeros, each one window long")
    add("  initial begin")
    add(f"    void'($urandom({arguments.seed}));")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add("      for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    add("        stream[chain][cycle] = (cycle == WINDOW) || (cycle >= 2 * WINDOW && cycle < 3 * WINDOW && $urandom_range(1));")
    add("      end")
    add("      measured[chain] = -1;")
    add("      first_bad[chain] = -1;")
    add("    end")
    add("  end")
    add("")
    add("  initial begin")
    add(f"    $display(\"scan: %0d chains, shift period %0.1f ns, %0d cycles\", CHAINS, PERIOD, CYCLES);")
    add("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    add(f"      @(negedge {arguments.clock[0]});")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        logic expected_bit;")
    add("        if (cycle > WINDOW && scan_out[chain] === (1'b1 ^ inverted[chain]) && measured[chain] < 0) begin")
    add("          measured[chain] = cycle - WINDOW;")
    add("        end")
    add("        if (expected[chain] >= 0 && cycle >= expected[chain]) begin")
    add("          expected_bit = stream[chain][cycle - expected[chain]] ^ inverted[chain];")
    add("          compared[chain]++;")
    add("          if ($isunknown(scan_out[chain])) begin")
    add("            unknown[chain]++;")
    add("          end")
    add("          if (scan_out[chain] !== expected_bit) begin")
    add("            mismatches[chain]++;")
    add("            if (first_bad[chain] < 0) begin")
    add("              first_bad[chain] = cycle;")
    add("            end")
    add("          end")
    add("        end")
    add("        scan_in[chain] = stream[chain][cycle];")
    add("      end")
    add("      if (cycle % 2000 == 0) begin")
    add("        $display(\"scan: cycle %0d of %0d\", cycle, CYCLES);")
    add("      end")
    add("    end")
    add("    report();")
    add("  end")
    add("")
    add("  // Report each chain's measured length against its traced length")
    add("  task automatic report();")
    add("    int failed;")
    add("    failed = 0;")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add("      bit bad;")
    add("      bad = measured[chain] != expected[chain] || expected[chain] < 0 || mismatches[chain] != 0 || compared[chain] == 0;")
    add("      $display(\"chain %0d: measured length %0d, expected %0d, %0d bits compared, %0d wrong, %0d unknown%s%s\",")
    add("        chain, measured[chain], expected[chain], compared[chain], mismatches[chain], unknown[chain],")
    add("        first_bad[chain] >= 0 ? $sformatf(\", first wrong at cycle %0d\", first_bad[chain]) : \"\",")
    add("        bad ? \" FAIL\" : \"\");")
    add("      failed += bad;")
    add("    end")
    add("    if (failed != 0) begin")
    add("      $display(\"SCAN FAIL: %0d of %0d chains\", failed, CHAINS);")
    add("      $error(\"scan shift failed\");")
    add("    end else begin")
    add("      $display(\"SCAN PASS: %0d chains\", CHAINS);")
    add("    end")
    add("    $finish;")
    add("  endtask")
    add("")
    add("endmodule")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.bench)), exist_ok=True)
    with open(arguments.bench, "w") as bench:
        bench.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
