#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance of a routed database.

Usage: layer_rc_fit.py SEGMENT_CSV [--tcl OUT]

SEGMENT_CSV is the flow's segment table (make write_segment_rc): one row per
routed wire segment with its layer, length (um), resistance (ohm) and
capacitance (fF) as extracted. Each layer's value per micron is the least
squares slope through the origin, so long segments weigh most. With --tcl
the set_layer_rc commands are written for the flow (kilohm and fF per um).
"""

import argparse
import collections
import csv
import sys

import numpy as np

PLATFORM = {
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("segments")
    parser.add_argument("--tcl")
    args = parser.parse_args()

    rows = collections.defaultdict(list)
    clock = []
    with open(args.segments) as stream:
        for row in csv.reader(stream):
            if not row or row[0].startswith("#"):
                continue
            net, kind, layer, length, resistance, capacitance = row
            rows[layer].append((float(length), float(resistance), float(capacitance)))
            if kind == "clock":
                clock.append((layer, float(length), float(resistance), float(capacitance)))
    if not rows:
        sys.exit("no segments read")

    fitted = {}
    print("layer  segments  length_um  R ohm/um (platform)  C fF/um (platform)  C residual rms fF")
    for layer in sorted(rows):
        data = np.array(rows[layer])
        length, resistance, capacitance = data[:, 0], data[:, 1], data[:, 2]
        weight = np.dot(length, length)
        r = np.dot(length, resistance) / weight
        c = np.dot(length, capacitance) / weight
        residual = np.sqrt(np.mean((capacitance - c * length) ** 2))
        platform = PLATFORM.get(layer, (float("nan"), float("nan")))
        print(f"{layer:5s} {len(data):9d} {length.sum():10.0f}  {r:8.2f} ({platform[0] * 1e3:6.2f})"
              f"  {c:8.4f} ({platform[1]:7.4f})  {residual:8.4f}")
        fitted[layer] = (r, c)

    # The flow's estimate gives every clock wire M5's values (set_wire_rc -clock)
    if clock:
        length = sum(row[1] for row in clock)
        low = sum(row[1] for row in clock if row[0] in ("M2", "M3"))
        print(f"clock wires: {len(clock)} segments, {length:.0f} um ({100 * low / length:.0f}% on M2 and M3),"
              f" {sum(row[2] for row in clock) / length:.2f} ohm/um and"
              f" {sum(row[3] for row in clock) / length:.4f} fF/um over all layers"
              f" (M5 in the platform: {PLATFORM['M5'][0] * 1e3:.2f} and {PLATFORM['M5'][1]:.4f})")
    else:
        print("clock wires: none in the table")

    missing = [layer for layer in PLATFORM if layer not in fitted]
    if missing:
        sys.exit(f"no segments on {' '.join(missing)}")
    if args.tcl:
        with open(args.tcl, "w") as out:
            for layer in PLATFORM:
                r, c = fitted[layer]
                out.write(f"set_layer_rc -layer {layer} -resistance {r / 1e3:.5e} -capacitance {c:.5e}\n")


if __name__ == "__main__":
    main()
