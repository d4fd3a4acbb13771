#!/usr/bin/env python3
# Antenna markers of a DRC report

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Rules of the SG13G2 Layout Rules (Rev. 0.4), section 7.1, as the kit's antenna deck names them
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for rule in "be" for layer in METALS]
         + [f"Ant.{rule}_{layer}" for rule in "df" for layer in VIAS])

# The ratio that each cumulative rule compares, by its layer
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    label = f"antenna {arguments.name}"

    # Read the report, which the deck writes only once every rule has run
    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"{label}: FAIL, no readable report ({error})")
        sys.exit(1)
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"{label}: FAIL, the report has no categories or items")
        sys.exit(1)
    names = [category.findtext("name") for category in categories.findall("category")]
    missing = [rule for rule in RULES if rule not in names]
    if missing:
        print(f"{label}: FAIL, {len(missing)} rules did not run: {' '.join(missing)}")
        sys.exit(1)

    # Count the markers of each rule, with the largest ratio of the cumulative ones
    markers = {}
    largest = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in names:
            print(f"{label}: FAIL, a marker names the unknown rule '{rule}'")
            sys.exit(1)
        markers[rule] = markers.get(rule, 0) + 1
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        wanted = CUMULATIVE.get(layer)
        for value in item.iter("value"):
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value.text or "")
            if match and match.group(1) == wanted:
                largest[rule] = max(largest.get(rule, 0.0), float(match.group(2)))

    print(f"{label}: {len(names)} rules read, {len(RULES)} of them expected")
    for rule in names:
        if rule in markers:
            ratio = f", largest ratio {largest[rule]:.1f}" if rule in largest else ""
            print(f"{label}: {rule}: {markers[rule]} markers{ratio}")
    total = sum(markers.values())
    if total:
        print(f"{label}: FAIL, {total} markers in {len(markers)} rules")
        sys.exit(1)
    print(f"{label}: PASS, no marker in {len(names)} rules")


if __name__ == "__main__":
    main()
