#!/usr/bin/env python3
# Timing of two sets of constraints

import argparse
import math
import sys


def read_figures(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected three fields, found {len(fields)}: {line.strip()}")
            kind, item, value = fields
            if (kind, item) in figures:
                raise ValueError(f"{path}:{number}: {kind} {item} is listed twice")
            figures[(kind, item)] = value
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


def differ(reference, candidate, tolerance):
    first, second = number(reference), number(candidate)
    if first is None or second is None or math.isinf(first) or math.isinf(second):
        return reference != candidate, 0.0
    return abs(first - second) > tolerance, abs(first - second)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="figures with the project's constraints")
    parser.add_argument("candidate", help="figures with the constraints under test")
    parser.add_argument("--name", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference accepted, in ns")
    parser.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()
    name = arguments.name

    try:
        reference = read_figures(arguments.reference)
        candidate = read_figures(arguments.candidate)
    except (OSError, ValueError) as error:
        print(f"{name}: FAIL, {error}")
        sys.exit(1)

    # Show the summary figures of both
    failures = []
    for key in sorted(reference):
        kind, item = key
        if kind.startswith(("worst_", "tns_", "constrained_", "clock")):
            print(f"{name}: {kind} {item}: {reference[key]} against {candidate.get(key, 'missing')}")
    for check in ("setup", "hold"):
        count = reference.get(("constrained_endpoints", check), "0")
        if not count.isdigit() or int(count) == 0:
            failures.append(f"no endpoint is constrained for {check} with the reference constraints")

    # Compare every figure
    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    for kind, item in missing[:arguments.show]:
        print(f"    missing {kind} {item}")
    for kind, item in extra[:arguments.show]:
        print(f"    extra {kind} {item}")
    if missing:
        failures.append(f"{len(missing)} figures missing")
    if extra:
        failures.append(f"{len(extra)} figures not in the reference")
    largest = 0.0
    mismatches = []
    for key in sorted(set(reference) & set(candidate)):
        different, gap = differ(reference[key], candidate[key], arguments.tolerance)
        largest = max(largest, gap)
        if different:
            mismatches.append((gap if gap else math.inf, key))
    mismatches.sort(key=lambda mismatch: -mismatch[0])
    for _, (kind, item) in mismatches[:arguments.show]:
        print(f"    mismatch {kind} {item}: {reference[(kind, item)]} against {candidate[(kind, item)]}")
    if mismatches:
        failures.append(f"{len(mismatches)} figures differ by more than {arguments.tolerance} ns")
    compared = len(set(reference) & set(candidate))
    print(f"{name}: {compared} figures compared, largest difference {largest:.3g} ns")

    if failures:
        for failure in failures:
            print(f"{name}: {failure}")
        print(f"{name}: FAIL")
        sys.exit(1)
    print(f"{name}: PASS")


if __name__ == "__main__":
    main()
