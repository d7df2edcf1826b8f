"""Error of an ECO round's estimate against the round's own extraction, by
endpoint (files of flow/eco_round.tcl in one folder).

The estimate is the round's timing after its changes and before routing: every
net that the round did not change on its extracted parasitics, the changed ones
estimated from placement. The error is estimate less extraction in ps, so above
zero the estimate was optimistic.
"""
import sys
from pathlib import Path

from setup_corr import read, stats

NEAR_PS = (100.0, 50.0)


def compare(folder, check, changed):
    estimate = read(folder / f"{check}_estimated.txt")
    extracted = read(folder / f"{check}_extracted.txt")
    missing = set(extracted) ^ set(estimate)
    if missing:
        sys.exit(f"eco_error: FAIL {len(missing)} {check} endpoints are timed in only one of the "
                 f"estimate and the extraction, e.g. {sorted(missing)[0]}")
    worst = min(extracted, key=lambda pin: extracted[pin][0])
    lowest = min(estimate, key=lambda pin: estimate[pin][0])
    print(f"{check}: {len(extracted)} endpoints; worst extracted {extracted[worst][0]:.1f} ps at {worst} "
          f"(estimate {estimate[worst][0]:.1f}); worst estimated {estimate[lowest][0]:.1f} ps at "
          f"{lowest} (extracted {extracted[lowest][0]:.1f})")
    print(f"  {'':34s}  count   mean    sd    p99    max")
    print(f"  {'every endpoint':34s} {stats([estimate[p][0] - extracted[p][0] for p in extracted])}")
    for bound in NEAR_PS:
        near = [p for p in extracted if extracted[p][0] < bound]
        print(f"  {f'extracted below {bound:.0f} ps':34s} "
              f"{stats([estimate[p][0] - extracted[p][0] for p in near])}")
        for kind in sorted({extracted[p][1] for p in near}):
            group = [p for p in near if extracted[p][1] == kind]
            print(f"  {f'    {kind}':34s} {stats([estimate[p][0] - extracted[p][0] for p in group])}")
        reached = [p for p in near if p in changed]
        print(f"  {'    in the fanout of a change':34s} "
              f"{stats([estimate[p][0] - extracted[p][0] for p in reached])}")
        others = [p for p in near if p not in changed]
        print(f"  {'    outside it':34s} {stats([estimate[p][0] - extracted[p][0] for p in others])}")


def main():
    folder = Path(sys.argv[1])
    changed = set((folder / "changed_endpoints.txt").read_text().split())
    if not changed:
        sys.exit(f"eco_error: FAIL {folder}/changed_endpoints.txt lists no endpoint")
    for check in ("setup", "hold"):
        compare(folder, check, changed)


if __name__ == "__main__":
    main()
