"""Summarize the kit's density run: each violated rule with its markers and the worst ratio against its limit."""

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir", type=pathlib.Path)
    args = parser.parse_args()

    reports = sorted(args.run_dir.glob("*_density.lyrdb"))
    if len(reports) != 1:
        raise SystemExit(f"density: expected one report in {args.run_dir}, found {len(reports)}")
    root = ElementTree.parse(reports[0]).getroot()
    rules = [category.findtext("name") for category in root.iter("category") if category.findtext("name")]
    items = root.find("items")
    if not rules or items is None:
        raise SystemExit(f"density: {reports[0]} has no rules or no item list")

    found = {}
    for item in items:
        rule = item.findtext("category", "").strip("'")
        if rule not in rules:
            raise SystemExit(f"density: marker of unknown rule {rule}")
        texts = " ".join(value.text or "" for value in item.iter("value"))
        ratio = re.search(r"ratio_percent\s*:\s*([\d.]+)", texts)
        limit = re.search(r"limit_percent\s*:\s*([\d.]+) \((\w+)\)", texts)
        entry = found.setdefault(rule, {"markers": 0, "ratios": [], "limit": None})
        entry["markers"] += 1
        if ratio:
            entry["ratios"].append(float(ratio.group(1)))
        if limit:
            entry["limit"] = f"{limit.group(1)}% {limit.group(2)}"

    for rule in rules:
        if rule in found:
            entry = found[rule]
            ratios = entry["ratios"]
            span = f", ratio {min(ratios):.2f} to {max(ratios):.2f}%" if ratios else ""
            print(f"FAIL {rule}: {entry['markers']} markers{span}, limit {entry['limit']}")
    print(f"density: {len(rules)} rules, {len(found)} violated, {sum(entry['markers'] for entry in found.values())} markers")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
