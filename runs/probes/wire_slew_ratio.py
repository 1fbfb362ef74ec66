#!/usr/bin/env python3
"""Probe, not part of the flow: compares two files of runs/probes/net_slews.tcl,
one on the global-route estimate and one on sign-off's extraction of the same
design after routing. For each net, d is what the wire adds to the slew: the
square root of the difference of the squares of the worst load's slew and the
driver's. Prints the ratio of the extraction's d to the estimate's by load
count, the nets over the limit in the extraction, and which of them a rule of
route_post.tcl's form would list. Recorded in the run record, "Slew at the end
of run Q's global route".

usage: wire_slew_ratio.py ESTIMATE EXTRACTION [LIMIT_PS] [FACTORS]
       FACTORS as in GRT_WIRE_SLEW_FACTORS, e.g. "2 1.25 4 1.5 8 1.7 100000 2.0"
"""
import math
import sys


def read(path):
    nets = {}
    with open(path) as file:
        for line in file:
            name, loads, driver, worst = line.split()
            nets[name] = (int(loads), float(driver), float(worst))
    if not nets:
        sys.exit(f"no nets in {path}")
    return nets


def wire(driver, worst):
    return math.sqrt(max(worst * worst - driver * driver, 0.0))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    estimate, extraction = read(sys.argv[1]), read(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) > 3 else 100.0
    words = (sys.argv[4] if len(sys.argv) > 4 else "2 1.25 4 1.5 8 1.7 100000 2.0").split()
    factors = [(int(words[i]), float(words[i + 1])) for i in range(0, len(words), 2)]

    def factor(loads):
        for most, value in factors:
            if loads <= most:
                return value
        sys.exit(f"no factor for {loads} loads")

    rows = []
    for name, (loads, drv_e, worst_e) in estimate.items():
        if name not in extraction:
            continue
        _, drv_x, worst_x = extraction[name]
        rows.append((name, loads, drv_e, worst_e, drv_x, worst_x, wire(drv_e, worst_e), wire(drv_x, worst_x)))
    print(f"{len(rows)} nets in both files")
    for low, high in ((1, 1), (2, 2), (3, 4), (5, 8), (9, 10**9)):
        group = [r for r in rows if low <= r[1] <= high and r[6] > 30]
        if not group:
            continue
        ratio = sorted(r[7] / r[6] for r in group)
        print(f"loads {low}-{high if high < 10**9 else 'more'}: {len(group)} nets with d over 30 ps; "
              f"extraction/estimate median {ratio[len(ratio) // 2]:.2f}, "
              f"99th percentile {ratio[int(0.99 * len(ratio))]:.2f}, largest {ratio[-1]:.2f}")
    over = [r for r in rows if r[5] > limit]
    listed = [r for r in rows if r[2] < limit and r[3] > r[2]
              and math.sqrt(r[2] ** 2 + (factor(r[1]) * r[6]) ** 2) > limit]
    names = {r[0] for r in listed}
    print(f"{len(over)} nets over {limit:g} ps in the extraction; the rule lists {len(listed)} nets")
    for r in over:
        tag = "listed" if r[0] in names else ("driver over the limit" if r[2] >= limit else "not listed")
        print(f"  {r[0]}: {r[1]} loads, estimate {r[2]:.1f} -> {r[3]:.1f} ps, "
              f"extraction {r[4]:.1f} -> {r[5]:.1f} ps, d {r[6]:.1f} and {r[7]:.1f} ps: {tag}")


if __name__ == "__main__":
    main()
