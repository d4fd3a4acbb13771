#!/usr/bin/env python3
# Four-state reset bench from the top's port list

import argparse
import fnmatch
import os
import re
import sys

PORT = re.compile(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="file that holds the top's module header")
    parser.add_argument("--exclude", action="append", default=[], help="outputs that may stay unknown (glob)")
    parser.add_argument("--hold", action="append", default=[], help="inputs held at a value, as GLOB=VALUE")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--settle", type=int, default=10, help="cycles after the reset release before checking")
    parser.add_argument("--cycles", type=int, default=400, help="cycles checked")
    parser.add_argument("--bench", required=True)
    arguments = parser.parse_args()

    # Read the ports from the module header
    text = re.sub(r"//[^\n]*", "", open(arguments.rtl).read())
    header = re.search(rf"\bmodule\s+{arguments.top}\b(.*?)\);", text, re.S)
    if not header:
        print(f"FAIL: no module {arguments.top} in {arguments.rtl}")
        sys.exit(1)
    ports = [(direction, int(msb) if msb else None, int(lsb) if lsb else None, name)
             for direction, msb, lsb, name in PORT.findall(header.group(1))]
    names = [port[3] for port in ports]
    for required in ("clk", "rst_n", "axi_clk", "axi_rst_n"):
        if required not in names:
            print(f"FAIL: {arguments.top} has no port {required}")
            sys.exit(1)
    holds = {}
    for hold in arguments.hold:
        pattern, value = hold.split("=")
        matched = fnmatch.filter(names, pattern)
        if not matched:
            print(f"FAIL: held input {pattern} matches no port of {arguments.top}")
            sys.exit(1)
        holds.update({name: value for name in matched})
    for pattern in arguments.exclude:
        if not fnmatch.filter(names, pattern):
            print(f"FAIL: excluded output {pattern} matches no port")
            sys.exit(1)
    checked = [port for port in ports if port[0] == "output"
               and not any(fnmatch.fnmatch(port[3], pattern) for pattern in arguments.exclude)]
    print(f"xprop: {len(ports)} ports, {len(checked)} control outputs checked, "
          f"{sum(port[0] == 'output' for port in ports) - len(checked)} data outputs left out")
    bits = []
    for direction, msb, lsb, name in checked:
        if msb is None:
            bits.append(name)
        else:
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    lines = []
    add = lines.append
    add("// Four-state reset bench")
    add("")
    add("`timescale 1ns / 1ps")
    add("")
    add("module xprop_tb;")
    add("")
    add(f"  localparam real PERIOD = {arguments.period};")
    add(f"  localparam int SETTLE = {arguments.settle};")
    add(f"  localparam int CYCLES = {arguments.cycles};")
    add(f"  localparam int OUTPUTS = {len(bits)};")
    add("")
    for direction, msb, lsb, name in ports:
        kind = "logic" if direction == "input" else "wire"
        span = f"[{msb}:{lsb}] " if msb is not None else ""
        add(f"  {kind} {span}{name};")
    add("")
    add(f"  {arguments.top} dut (")
    add(",\n".join(f"    .{name}({name})" for name in names))
    add("  );")
    add("")
    add("  // Hold the neighbours idle and alive")
    add("  initial begin")
    for direction, msb, lsb, name in ports:
        if direction != "input" or name in ("clk", "axi_clk", "rst_n", "axi_rst_n"):
            continue
        add(f"    {name} = {holds.get(name, chr(39) + '0')};")
    add("  end")
    add("")
    add("  // Run clk, and axi_clk at half its rate with aligned rising edges")
    add("  initial begin")
    add("    clk = 1'b0;")
    add("    axi_clk = 1'b0;")
    add("    forever begin")
    add("      #(PERIOD / 2.0);")
    add("      clk = 1'b1;")
    add("      axi_clk = ~axi_clk;")
    add("      #(PERIOD / 2.0);")
    add("      clk = 1'b0;")
    add("    end")
    add("  end")
    add("")
    add("  string output_name [OUTPUTS];")
    add("  int unknown_cycles [OUTPUTS];")
    add("  int first_unknown [OUTPUTS];")
    add("  logic unknown_now [OUTPUTS];")
    add("")
    add("  always_comb begin")
    for index, name in enumerate(bits):
        add(f"    unknown_now[{index}] = $isunknown({name});")
    add("  end")
    add("")
    add("  initial begin")
    for index, name in enumerate(bits):
        add(f"    output_name[{index}] = \"{name}\";")
    add("  end")
    add("")
    add("  // Reset both domains, release them together and watch the outputs")
    add("  initial begin")
    add("    int failed;")
    add("    rst_n = 1'b0;")
    add("    axi_rst_n = 1'b0;")
    add("    repeat (20) @(posedge clk);")
    add("    @(negedge clk);")
    add("    rst_n = 1'b1;")
    add("    axi_rst_n = 1'b1;")
    add("    $display(\"xprop: resets released at %0.1f ns\", $realtime);")
    add("    repeat (SETTLE) @(posedge clk);")
    add("    $display(\"xprop: checking %0d output bits for %0d cycles from %0.1f ns\", OUTPUTS, CYCLES, $realtime);")
    add("    for (int index = 0; index < OUTPUTS; index++) begin")
    add("      first_unknown[index] = -1;")
    add("    end")
    add("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    add("      @(negedge clk);")
    add("      for (int index = 0; index < OUTPUTS; index++) begin")
    add("        if (unknown_now[index] !== 1'b0) begin")
    add("          unknown_cycles[index]++;")
    add("          if (first_unknown[index] < 0) begin")
    add("            first_unknown[index] = cycle;")
    add("          end")
    add("        end")
    add("      end")
    add("      if (cycle % 100 == 0) begin")
    add("        $display(\"xprop: cycle %0d of %0d\", cycle, CYCLES);")
    add("      end")
    add("    end")
    add("    failed = 0;")
    add("    for (int index = 0; index < OUTPUTS; index++) begin")
    add("      if (unknown_cycles[index] != 0) begin")
    add("        $display(\"unknown output %s: %0d of %0d cycles, first at cycle %0d\", output_name[index],")
    add("          unknown_cycles[index], CYCLES, first_unknown[index]);")
    add("        failed++;")
    add("      end")
    add("    end")
    add("    if (failed != 0) begin")
    add("      $display(\"XPROP FAIL: %0d of %0d control output bits unknown after reset\", failed, OUTPUTS);")
    add("      $error(\"unknown control outputs\");")
    add("    end else begin")
    add("      $display(\"XPROP PASS: %0d control output bits known for %0d cycles\", OUTPUTS, CYCLES);")
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.bench)), exist_ok=True)
    with open(arguments.bench, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    print(f"xprop: wrote {arguments.bench}")


if __name__ == "__main__":
    main()
