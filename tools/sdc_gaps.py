#!/usr/bin/env python3
"""Fail on what check_setup of laypnr finds in every mode: an endpoint, port or clock pin that no mode times."""

import re
import sys
from collections import defaultdict


def gaps(path):
    found = defaultdict(set)
    kind = None
    for line in open(path):
        header = re.match(r"Warning: There (?:is|are) \d+ (.*?)\.?$", line.strip())
        if header:
            kind = re.sub(r"\b(endpoint|port|pin|loop|clock)s\b", r"\1", header[1])
        elif line.startswith(" ") and kind:
            found[kind].add(line.strip())
        elif line.strip():
            kind = None
            found["other"].add(line.strip())
    return found


modes = [gaps(path) for path in sys.argv[1:]]
failed = False
for kind in sorted(set().union(*modes)):
    common = set.intersection(*(mode.get(kind, set()) for mode in modes))
    for name in sorted(common):
        print(f"{kind}: {name}")
        failed = True
sys.exit(1 if failed else 0)
