#!/usr/bin/env python3
"""Two abstract LEFs of one block compared: outline, site, pins with their shapes, and obstructions.

Prints what differs and exits 0; exits 1 when a file cannot be read or holds no macro.
"""

import argparse
import re
import sys


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_lef: FAIL: {error}")
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"compare_lef: FAIL: {path} holds no macro")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE (.+?) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+)", pin.group(2))
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, line))
        pins[pin.group(1)] = (direction.group(1) if direction else None, tuple(sorted(shapes)))
    obstructions = {}
    obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                x1, y1, x2, y2 = map(float, line.split()[1:5])
                count, area = obstructions.get(layer, (0, 0.0))
                obstructions[layer] = (count + 1, area + (x2 - x1) * (y2 - y1))
    return name, size.group(1) if size else None, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()
    old_name, old_size, old_pins, old_obs = parse(arguments.old)
    new_name, new_size, new_pins, new_obs = parse(arguments.new)
    print(f"macro: {old_name} -> {new_name}" + (" (same)" if old_name == new_name else " (DIFFERS)"))
    print(f"size: {old_size} -> {new_size}" + (" (same)" if old_size == new_size else " (DIFFERS)"))
    only_old = sorted(set(old_pins) - set(new_pins))
    only_new = sorted(set(new_pins) - set(old_pins))
    changed = sorted(pin for pin in set(old_pins) & set(new_pins) if old_pins[pin] != new_pins[pin])
    print(f"pins: {len(old_pins)} -> {len(new_pins)}; only earlier {len(only_old)}, only later {len(only_new)}, "
          f"direction or shapes changed {len(changed)}")
    for pin in (only_old + only_new + changed)[:20]:
        print(f"  {pin}")
    print("obstructions by layer (rectangles, um2):")
    for layer in sorted(set(old_obs) | set(new_obs)):
        a = old_obs.get(layer, (0, 0.0))
        b = new_obs.get(layer, (0, 0.0))
        mark = "" if a == b else "  (differs)"
        print(f"  {layer:<6} {a[0]:>6} {a[1]:>12.3f} -> {b[0]:>6} {b[1]:>12.3f}{mark}")


if __name__ == "__main__":
    main()
