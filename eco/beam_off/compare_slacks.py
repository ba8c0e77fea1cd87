#!/usr/bin/env python3
"""Holds the ECO to release 1.1's endpoint slacks: no endpoint of the start
may lose more than the allowance where it ends below the floor."""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("max", "min"):
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            slacks[(fields[0], fields[1])] = float(fields[2])
    if not any(key[0] == "max" for key in slacks) or not any(key[0] == "min" for key in slacks):
        sys.exit(f"{path}: no setup or no hold slacks")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--allowance", type=float, default=0.020, help="ns an endpoint may lose")
    parser.add_argument("--floor", type=float, default=0.150, help="ns of slack below which a loss counts")
    args = parser.parse_args()

    start = read_slacks(args.start)
    final = read_slacks(args.final)
    missing = sorted(key for key in start if key not in final)
    losses = []
    for key, before in start.items():
        after = final.get(key)
        if after is not None and after < args.floor and before - after > args.allowance:
            losses.append((after - before, key, before, after))
    losses.sort()

    lines = [f"# endpoint slacks of the ECO against its start, written by eco/beam_off/compare_slacks.py",
             f"endpoints: {len(start)} at the start, {len(final)} after the ECO, {len(missing)} of the start missing",
             f"losses over {args.allowance:.3f} ns ending below {args.floor:.3f} ns: {len(losses)}"]
    for check in ("max", "min"):
        name = "setup, slow" if check == "max" else "hold, fast"
        before = min(value for key, value in start.items() if key[0] == check)
        after = min(value for key, value in final.items() if key[0] == check)
        lines.append(f"worst {name}: {before:+.3f} ns at the start, {after:+.3f} ns after the ECO")
    for change, (check, endpoint), before, after in losses[:20]:
        lines.append(f"  {check} {endpoint}: {before:+.3f} -> {after:+.3f} ns ({change:+.3f})")
    largest = sorted((final[key] - before, key, before, final[key]) for key, before in start.items() if key in final)
    lines.append("largest losses, counted or not:")
    for change, (check, endpoint), before, after in largest[:5]:
        lines.append(f"  {check} {endpoint}: {before:+.3f} -> {after:+.3f} ns ({change:+.3f})")
    for check, endpoint in missing[:20]:
        lines.append(f"  missing {check} {endpoint}")
    failed = bool(losses or missing)
    lines.append("FAIL" if failed else "PASS")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
