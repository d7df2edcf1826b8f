"""Setup slack at the slow corner: the flow's estimate at global routing against
sign-off's extraction on the same final database (files of scripts/setup_corr.tcl).

Slacks are in ps, as the SDC gives them. The error is estimate less extraction: above zero the estimate was
optimistic, which is what a setup margin must cover. It is given over every
endpoint and over the near-critical ones (extracted slack below a bound), by
endpoint kind and by whether a macro launches the path, and the margin that
would cover the 99th percentile and the worst of the near-critical endpoints.
"""
import sys
from pathlib import Path

KINDS = ("register", "macro", "gate", "port", "scan")
NEAR_PS = (100.0, 50.0)


def read(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"setup_corr: FAIL {path} line {number} is not endpoint, slack, kind, start")
        try:
            slack = float(fields[1])
        except ValueError:
            sys.exit(f"setup_corr: FAIL {path} line {number}: slack {fields[1]!r}")
        slacks[fields[0]] = (slack, fields[2], fields[3])
    if not slacks:
        sys.exit(f"setup_corr: FAIL {path} has no endpoints")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def stats(values):
    if not values:
        return "       (none)"
    mean = sum(values) / len(values)
    sd = (sum((v - mean) ** 2 for v in values) / len(values)) ** 0.5
    return (f"{len(values):6d} {mean:6.1f} {sd:5.1f} {percentile(values, 0.99):6.1f} "
            f"{max(values):6.1f}")


def main():
    folder = Path(sys.argv[1])
    extracted = read(folder / "setup_extracted.txt")
    estimates = {
        "global route": read(folder / "setup_estimated.txt"),
        "global route, calibrated": read(folder / "setup_estimated_calibrated.txt"),
    }
    for name, estimate in estimates.items():
        missing = set(extracted) ^ set(estimate)
        if missing:
            sys.exit(f"setup_corr: FAIL {len(missing)} endpoints are timed in only one of "
                     f"extraction and '{name}', e.g. {sorted(missing)[0]}")

    worst = min(extracted, key=lambda pin: extracted[pin][0])
    print(f"Endpoints {len(extracted)}; worst extracted setup slack {extracted[worst][0]:.1f} ps "
          f"at {worst}")
    print("Estimate less extraction, ps: count, mean, sd, 99th percentile, max")
    for name, estimate in estimates.items():
        print(f"{name}:")
        print(f"  {'every endpoint':34s} {stats([estimate[p][0] - extracted[p][0] for p in extracted])}")
        for bound in NEAR_PS:
            near = [p for p in extracted if extracted[p][0] < bound]
            print(f"  {f'extracted below {bound:.0f} ps':34s} "
                  f"{stats([estimate[p][0] - extracted[p][0] for p in near])}")
            for kind in KINDS:
                for start in ("register", "macro", "port"):
                    group = [p for p in near if extracted[p][1] == kind and extracted[p][2] == start]
                    if group:
                        label = f"    {kind} from {start}"
                        print(f"  {label:34s} {stats([estimate[p][0] - extracted[p][0] for p in group])}")
        print(f"  worst endpoint: estimate {estimate[worst][0]:.1f} ps, extracted "
              f"{extracted[worst][0]:.1f} ps")
        lowest = min(estimate, key=lambda pin: estimate[pin][0])
        print(f"  worst estimated: {lowest} at {estimate[lowest][0]:.1f} ps, extracted "
              f"{extracted[lowest][0]:.1f} ps")
    calibrated = estimates["global route, calibrated"]
    near = [calibrated[p][0] - extracted[p][0] for p in extracted if extracted[p][0] < NEAR_PS[0]]
    if not near:
        sys.exit(f"setup_corr: FAIL no endpoint below {NEAR_PS[0]:.0f} ps to derive a margin from")
    print(f"setup_corr: margin to cover the calibrated estimate's error on endpoints below "
          f"{NEAR_PS[0]:.0f} ps: {percentile(near, 0.99):.1f} ps (99th percentile), "
          f"{max(near):.1f} ps (worst)")


if __name__ == "__main__":
    main()
