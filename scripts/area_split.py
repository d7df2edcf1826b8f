#!/usr/bin/env python3
"""Hold buffers by the class of endpoint that they serve, and how far the
flow's estimates of hold slack lie from extraction.

Usage: area_split.py SPLIT_DIR

SPLIT_DIR holds what scripts/area_split.tcl wrote: the hold buffers with
their endpoints, and the hold slack of every endpoint at the fast corner
from extraction, from the flow's estimates and with the hold buffers taken
out. A buffer belongs to the class of the endpoint that had the least slack
without buffers, since that one needed it. An endpoint whose worst hold path
starts at a receive-port pin counts as a receive-port input.
"""

import collections
import os
import re
import sys

import numpy as np

CLASSES = [
    "scan hop in one group",
    "scan hop between groups",
    "macro data",
    "macro address and enable",
    "receive-port inputs",
    "register file",
    "logic",
]
ESTIMATES = [
    ("placement", "placement"),
    ("global route", "estimated"),
    ("global route, calibrated", "estimated_calibrated"),
]
MACRO_PIN = re.compile(r"/(wdata_in|wmask_in|wd_in|raddr_in|waddr_in|addr_in|wen_in|ren_in|we_in|ce_in)")


def load_slacks(path):
    slacks, starts = {}, {}
    with open(path) as stream:
        for line in stream:
            pin, slack, start = line.rstrip("\n").split("\t")
            slacks[pin] = float(slack)
            starts[pin] = start
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks, starts


def pin_kind(pin):
    if MACRO_PIN.search(pin):
        return "macro inputs"
    return {"SI": "scan inputs", "D": "data inputs"}.get(pin.rsplit("/", 1)[-1])


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    extracted, _ = load_slacks(os.path.join(folder, "hold_extracted.txt"))
    unrepaired, starts = load_slacks(os.path.join(folder, "hold_unrepaired.txt"))
    estimates = {}
    for title, name in ESTIMATES:
        path = os.path.join(folder, f"hold_{name}.txt")
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")
        estimates[title] = load_slacks(path)[0]

    classes = collections.defaultdict(lambda: {"buffers": 0, "area": 0.0, "endpoints": set()})
    cells = collections.Counter()
    with open(os.path.join(folder, "hold_buffers.txt")) as stream:
        for line in stream:
            name, cell, area, *ends = line.rstrip("\n").split("\t")
            cells[cell] += 1
            worst = None
            for end in ends:
                pin, kind = end.rsplit("|", 1)
                if kind == "port" or pin not in unrepaired:
                    continue
                if kind == "logic" and re.match(r"rx\d_", starts.get(pin, "")):
                    kind = "receive-port inputs"
                if worst is None or unrepaired[pin] < worst[0]:
                    worst = (unrepaired[pin], pin, kind)
            if worst is None:
                sys.exit(f"hold buffer {name} serves no timed endpoint")
            entry = classes[worst[2]]
            entry["buffers"] += 1
            entry["area"] += float(area)
            entry["endpoints"].add(worst[1])

    print("Hold buffers by cell: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items())))
    print()
    print("Hold buffers by class. Slack in ps at the fast corner: before repair (placement estimate,")
    print("no margin), and the estimate less extraction on the repaired database (mean, sd, max).")
    header = f"{'class':26s} {'buffers':>7s} {'um2':>7s} {'ends':>5s}   before: min median <0"
    for title, _ in ESTIMATES:
        header += f" | {title}"
    print(header)
    totals = [0, 0.0]
    for name in CLASSES:
        entry = classes.get(name)
        if not entry:
            print(f"{name:26s} {0:7d} {0.0:7.1f}")
            continue
        pins = sorted(pin for pin in entry["endpoints"] if pin in extracted)
        before = np.array([unrepaired[pin] for pin in pins])
        line = (f"{name:26s} {entry['buffers']:7d} {entry['area']:7.1f} {len(pins):5d}"
                f"   {before.min():7.1f} {np.median(before):7.1f} {int((before < 0).sum()):4d}")
        for title, _ in ESTIMATES:
            error = np.array([estimates[title][pin] - extracted[pin] for pin in pins])
            line += f" | {error.mean():5.1f} {error.std():4.1f} {error.max():5.1f}"
        print(line)
        totals[0] += entry["buffers"]
        totals[1] += entry["area"]
    other = set(classes) - set(CLASSES)
    if other:
        sys.exit(f"unknown classes: {other}")
    print(f"{'total':26s} {totals[0]:7d} {totals[1]:7.1f}")

    print()
    print("Every endpoint: estimate less extraction in ps (mean, sd, 99th percentile, max)")
    for title, _ in ESTIMATES:
        kinds = collections.defaultdict(list)
        for pin, slack in extracted.items():
            kind = pin_kind(pin)
            if kind and pin in estimates[title]:
                kinds[kind].append(estimates[title][pin] - slack)
        line = f"{title:26s}"
        for kind in ("scan inputs", "data inputs", "macro inputs"):
            error = np.array(kinds[kind])
            line += (f" | {kind} {len(error):5d}: {error.mean():5.1f} {error.std():4.1f}"
                     f" {np.percentile(error, 99):5.1f} {error.max():5.1f}")
        print(line)


if __name__ == "__main__":
    main()
