#!/usr/bin/env python3
"""Bad case for an equivalence check: turn one two-input NAND of a netlist into a NOR with the same pins.

The gate is the first sg13g2_nand2_1 in the netlist whose two inputs are both driven, through buffers and
inverters alone, by flip-flops whose instance names start with PREFIX. Choosing a gate next to registers that the
block's ports load within a few edges keeps the fault within a few edges of the reset, so that a search finds it
well within its budget. Writes the changed netlist to standard output and the gate's name to standard error;
exits 1 if no gate qualifies.

Usage: eq_gate_swap_reads.py --reads PREFIX NETLIST.v > CHANGED.v
"""
import argparse
import re
import sys

INSTANCE = re.compile(r'^(\s*)(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N'}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--reads', required=True, help='start of the names of the flip-flops that both inputs read')
    parser.add_argument('netlist')
    args = parser.parse_args()
    text = open(args.netlist).read()

    cells = []
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(2), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        cells.append((match, cell, name, pins))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, name, pins)

    def source(net):
        """The flip-flop that drives net through buffers and inverters, or None."""
        for _ in range(16):
            if net not in driver:
                return None
            cell, name, pins = driver[net]
            if re.match(r'sg13g2_(buf|inv)_\d+$', cell):
                net = pins.get('A')
                continue
            if re.match(r'sg13g2_s?df', cell):
                return name.lstrip('\\')
            return None
        return None

    for match, cell, name, pins in cells:
        if cell != 'sg13g2_nand2_1':
            continue
        sources = [source(pins.get('A')), source(pins.get('B'))]
        if all(s is not None and s.startswith(args.reads) for s in sources):
            start = match.start(2)
            sys.stdout.write(text[:start] + 'sg13g2_nor2_1' + text[start + len(cell):])
            print(f'{name}: sg13g2_nand2_1 turned into sg13g2_nor2_1; inputs from {sources[0]} and {sources[1]}',
                  file=sys.stderr)
            return 0
    print(f'no sg13g2_nand2_1 reads two flip-flops named {args.reads}*', file=sys.stderr)
    return 1


if __name__ == '__main__':
    sys.exit(main())
