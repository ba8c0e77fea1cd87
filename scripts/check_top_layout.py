#!/usr/bin/env python3
"""Holds the top's layout (its DEF) to the floorplan that the plan states.

- the outline is about 2:1 (between 1.8 and 2.2)
- the four partitions stand in a row at one height, u_quad0 at the west to
  u_quad3 at the east, with plain channels of more than 0 and at most 30 um
- the feed points in the sign-off power file are exactly the crossings of the
  chip's TopMetal2 straps (scripts/power_sources.py) with the top's TopMetal1
  straps of the same net

usage: check_top_layout.py DEF PARTITION_LEF POWER_TOML [-o REPORT]

Every check that cannot be made (a missing file, partition or line) fails.
"""
import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_sources  # noqa: E402

PARTITIONS = ["u_quad0", "u_quad1", "u_quad2", "u_quad3"]
RATIO = (1.8, 2.2)
CHANNEL_MAX = 30.0


def partition_size(lef, name="bpc_quad"):
    text = open(lef).read()
    found = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+) ;" % name, text, re.S)
    if not found:
        raise ValueError(f"{lef} gives no SIZE for {name}")
    return float(found.group(1)), float(found.group(2))


def placements(path):
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / scale for v in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    found = {}
    for name in PARTITIONS:
        match = re.search(r"^\s*- %s bpc_quad \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)" % re.escape(name),
                          text, re.M)
        if match:
            found[name] = (int(match.group(1)) / scale, int(match.group(2)) / scale, match.group(3))
    return die, found


def power_points(path):
    points = {}
    for line in open(path):
        match = re.match(r"sources\.(\w+) = \[(.*)\]\s*$", line)
        if match:
            points[match.group(1)] = sorted(
                (float(x), float(y)) for x, y in re.findall(r'\["TopMetal1", ([-\d.]+), ([-\d.]+)\]', match.group(2)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("partition_lef")
    parser.add_argument("power_toml")
    parser.add_argument("-o", "--report", default="build/bpc_top/reports/check_top_layout.rpt")
    parser.add_argument("--pitch", type=float, default=149.76)
    args = parser.parse_args()

    results = []

    def result(name, ok, detail):
        results.append((name, "pass" if ok else "FAIL", detail))

    for path in (args.def_file, args.partition_lef, args.power_toml):
        if not os.path.isfile(path):
            result("files", False, f"{path} is missing")
    if not results:
        die, found = placements(args.def_file)
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        result("outline", RATIO[0] <= ratio <= RATIO[1], f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1")
        try:
            size = partition_size(args.partition_lef)
        except ValueError as error:
            size = None
            result("partition size", False, str(error))
        missing = [name for name in PARTITIONS if name not in found]
        result("partitions placed", not missing, "missing " + " ".join(missing) if missing else "4 of 4")
        if size and not missing:
            xs = [found[name][0] for name in PARTITIONS]
            ys = {found[name][1] for name in PARTITIONS}
            result("partition order", xs == sorted(xs), "west to east " + " ".join(f"{x:.2f}" for x in xs))
            result("partition row", len(ys) == 1, "y " + " ".join(f"{y:.2f}" for y in sorted(ys)))
            channels = [xs[i + 1] - xs[i] - size[0] for i in range(3)]
            ok = all(0 < c <= CHANNEL_MAX + 1e-6 for c in channels)
            result("channels", ok, " ".join(f"{c:.2f}" for c in channels) + f" um, at most {CHANNEL_MAX}")
        with tempfile.TemporaryDirectory() as scratch:
            expected_file = os.path.join(scratch, "expected.toml")
            sys.argv = ["power_sources.py", args.def_file, expected_file, "--pitch", str(args.pitch)]
            try:
                with open(os.devnull, "w") as quiet:
                    stdout, sys.stdout = sys.stdout, quiet
                    try:
                        power_sources.main()
                    finally:
                        sys.stdout = stdout
                expected = power_points(expected_file)
            except SystemExit as error:
                expected = None
                result("feed points", False, str(error))
        if expected is not None:
            given = power_points(args.power_toml)
            for net in power_sources.NETS:
                want, have = expected.get(net, []), given.get(net, [])
                extra = sorted(set(have) - set(want))
                lost = sorted(set(want) - set(have))
                detail = f"{len(have)} given, {len(want)} crossings"
                if extra:
                    detail += f", {len(extra)} off a crossing (first {extra[0]})"
                if lost:
                    detail += f", {len(lost)} crossings without a point (first {lost[0]})"
                result(f"feed points {net}", bool(want) and not extra and not lost, detail)

    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    failed = sum(1 for r in results if r[1] != "pass")
    with open(args.report, "w") as handle:
        handle.write(f"Top layout against the floorplan plan, generated by scripts/check_top_layout.py from {args.def_file}\n")
        for name, verdict, detail in results:
            handle.write(f"{verdict:4s}  {name}: {detail}\n")
        handle.write(f"{'FAIL' if failed else 'PASS'}: {failed} of {len(results)} checks failed\n")
    print(open(args.report).read(), end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
