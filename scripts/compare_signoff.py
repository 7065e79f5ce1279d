#!/usr/bin/env python3
"""Figures of two sign-off reports (report.json) side by side, with those that moved.

A figure has moved when it differs by more than 1% of the earlier value, or, for a figure in
nanoseconds, by more than 1 ps. Figures present in only one report are listed as such.
"""

import argparse
import json
import sys


def load(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
        return report["figures"], report.get("verdict")
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"compare_signoff: FAIL: {path}: {error}")


def moved(name, old, new):
    if name.endswith("_ns"):
        return abs(new - old) > 0.001
    if old == 0:
        return new != 0
    return abs(new - old) > 0.01 * abs(old)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="the earlier report.json")
    parser.add_argument("new", help="the later report.json")
    parser.add_argument("--all", action="store_true", help="list every figure, not only those that moved")
    arguments = parser.parse_args()

    old, old_verdict = load(arguments.old)
    new, new_verdict = load(arguments.new)
    print(f"verdict: {old_verdict} -> {new_verdict}")
    print(f"{'figure':<44} {'earlier':>16} {'later':>16} {'change':>10}")
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            side = "earlier" if name in old else "later"
            print(f"{name:<44} only in the {side} report")
            continue
        a, b = old[name], new[name]
        if not isinstance(a, (int, float)) or not isinstance(b, (int, float)):
            if a != b:
                print(f"{name:<44} {str(a):>16} {str(b):>16}")
            continue
        if arguments.all or moved(name, a, b):
            change = f"{100 * (b - a) / a:+.1f}%" if a else ""
            if name.endswith("_ns"):
                change = f"{1000 * (b - a):+.1f} ps"
            print(f"{name:<44} {a:>16.6g} {b:>16.6g} {change:>10}")


if __name__ == "__main__":
    main()
