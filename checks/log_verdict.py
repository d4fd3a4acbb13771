#!/usr/bin/env python3
# Verdict on a simulation log

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--name", required=True)
    parser.add_argument("--require", action="append", default=[], help="pattern that must match a line")
    parser.add_argument("--forbid", action="append", default=[], help="pattern that must match no line")
    parser.add_argument("--at-least", nargs=2, action="append", default=[], metavar=("COUNT", "PATTERN"))
    parser.add_argument("--show", type=int, default=5, help="lines shown for each pattern")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"{arguments.name}: FAIL, no log ({error})")
        sys.exit(1)
    if not lines:
        print(f"{arguments.name}: FAIL, the log {arguments.log} is empty")
        sys.exit(1)

    # Count each pattern and show its first lines
    failures = []
    def matches(pattern):
        expression = re.compile(pattern)
        return [line for line in lines if expression.search(line)]
    for pattern in arguments.require:
        if not matches(pattern):
            failures.append(f"no line matches '{pattern}'")
    for count, pattern in arguments.at_least:
        found = matches(pattern)
        if len(found) < int(count):
            failures.append(f"{len(found)} lines match '{pattern}', at least {count} required")
    for pattern in arguments.forbid:
        found = matches(pattern)
        if found:
            failures.append(f"{len(found)} lines match '{pattern}'")
            for line in found[:arguments.show]:
                print(f"    {line}")

    if failures:
        for failure in failures:
            print(f"{arguments.name}: {failure}")
        print(f"{arguments.name}: FAIL")
        sys.exit(1)
    print(f"{arguments.name}: PASS")


if __name__ == "__main__":
    main()
