#!/usr/bin/env python3
# ============================================================================
# pin_table.py : chest_top pin and strap tables from its DEF
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out_file")
args = parser.parse_args()


def fail(message):
    sys.exit(f"pin_table: {message}")


def microns(value):
    return f"{value / units:.3f}"


# ----------------------------------------------------------------------------
# Header and pins section
# ----------------------------------------------------------------------------

units = None
die = None
declared = None
entries = []
current = None
in_pins = False

try:
    handle = open(args.def_file)
except OSError as error:
    fail(f"cannot read {args.def_file}: {error.strerror}")

with handle:
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if not in_pins:
            if match := re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text):
                units = int(match.group(1))
            elif match := re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text):
                die = tuple(int(value) for value in match.groups())
            elif match := re.fullmatch(r"PINS (\d+) ;", text):
                declared = int(match.group(1))
                in_pins = True
            continue

        if text == "END PINS":
            break

        # One pin: a name line, then its ports, layers and placements
        if match := re.fullmatch(r"- (\S+) \+ NET (\S+)((?: \+ \S+(?: \S+)?)*)", text):
            current = {"name": match.group(1), "special": "SPECIAL" in match.group(3),
                       "direction": None, "shapes": [], "places": []}
            if direction := re.search(r"\+ DIRECTION (\S+)", match.group(3)):
                current["direction"] = direction.group(1)
            entries.append(current)
        elif current is None:
            fail(f"line {number}: pin data before any pin: {text}")
        elif text == "+ PORT":
            current["places"].append(None)
        elif match := re.fullmatch(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            current["shapes"].append((match.group(1), len(current["places"]) - 1,
                                      *(int(value) for value in match.groups()[1:])))
        elif match := re.fullmatch(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
            if match.group(4) != "N":
                fail(f"line {number}: pin {current['name']} is turned ({match.group(4)})")
            if not current["places"]:
                fail(f"line {number}: pin {current['name']} is placed outside a port")
            current["places"][-1] = (int(match.group(2)), int(match.group(3)))
        else:
            fail(f"line {number}: not understood in PINS: {text}")
    else:
        fail("no END PINS" if in_pins else "no PINS section")

if units is None or die is None:
    fail("no UNITS or DIEAREA ahead of the PINS section")
if len(entries) != declared:
    fail(f"PINS declares {declared} pins, {len(entries)} read")

# ----------------------------------------------------------------------------
# Shapes in die coordinates
# ----------------------------------------------------------------------------

signals = {}
supplies = {}
for entry in entries:
    if not entry["shapes"] or None in entry["places"]:
        fail(f"pin {entry['name']} has no shape or no place")
    boxes = []
    for layer, port, x0, y0, x1, y1 in entry["shapes"]:
        x, y = entry["places"][port]
        boxes.append((layer, x + x0, y + y0, x + x1, y + y1))
    if entry["special"]:
        supplies[entry["name"]] = boxes
        continue

    if len(boxes) != 1:
        fail(f"signal pin {entry['name']} has {len(boxes)} shapes")
    layer, x0, y0, x1, y1 = boxes[0]
    if y0 > die[1]:
        fail(f"signal pin {entry['name']} is not on the south edge (y = {microns(y0)} um)")
    if entry["direction"] not in ("INPUT", "OUTPUT"):
        fail(f"signal pin {entry['name']} has direction {entry['direction']}")
    port = re.sub(r"\[\d+\]$", "", entry["name"])
    group = signals.setdefault(port, {"direction": entry["direction"], "centres": [], "layers": set()})
    if group["direction"] != entry["direction"]:
        fail(f"bits of {port} differ in direction")
    group["centres"].append((x0 + x1) // 2)
    group["layers"].add(layer)

if not signals:
    fail("no signal pins")
for name in ("VDD", "VSS"):
    if name not in supplies:
        fail(f"no supply pin {name}")

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


pin_rows = []
for port, group in sorted(signals.items(), key=lambda item: (min(item[1]["centres"]), item[0])):
    pin_rows.append([f"``{port}``", {"INPUT": "in", "OUTPUT": "out"}[group["direction"]],
                     len(group["centres"]), microns(min(group["centres"])), microns(max(group["centres"])),
                     ", ".join(sorted(group["layers"]))])
every_centre = [centre for group in signals.values() for centre in group["centres"]]

strap_rows = []
for name in ("VDD", "VSS"):
    layers = sorted({box[0] for box in supplies[name]})
    widths = sorted({box[3] - box[1] for box in supplies[name]})
    if len(layers) != 1 or len(widths) != 1:
        fail(f"{name} straps differ in layer or width: {layers}, {[microns(width) for width in widths]}")
    centres = sorted((box[1] + box[3]) // 2 for box in supplies[name])
    pitches = sorted({right - left for left, right in zip(centres, centres[1:])})
    if len(pitches) != 1:
        fail(f"{name} straps stand at {len(pitches)} different pitches")
    bottom = min(box[2] for box in supplies[name])
    top = max(box[4] for box in supplies[name])
    strap_rows.append([name, layers[0], len(centres), microns(widths[0]), microns(pitches[0]),
                       f"{microns(centres[0])} to {microns(centres[-1])}", f"{microns(bottom)} to {microns(top)}"])

lines = [
    f".. Generated by scripts/pin_table.py from the final DEF of chest_top ({args.def_file}).",
    f"   Do not edit: python3 scripts/pin_table.py {args.def_file} {args.out_file} writes it again.",
    "",
    f"The following table gives the {len(every_centre)} signal pins by port, in the order of each port's",
    f"westmost pin. Every pin lies on the south edge (y = 0), between x = {microns(min(every_centre))} and",
    f"{microns(max(every_centre))} um, and x is the centre of its shape.",
    "",
]
lines += table(["Port", "Dir", "Pins", "West x (um)", "East x (um)", "Layers"], pin_rows)
lines += [
    "",
    "The following table gives the supply pins, which are the straps of the top's mesh on its upper",
    "layer, each running over the die's full height.",
    "",
]
lines += table(["Supply", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres x (um)", "Span y (um)"],
               strap_rows)

with open(args.out_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"pin_table: {len(every_centre)} signal pins in {len(pin_rows)} ports, "
      f"{sum(row[2] for row in strap_rows)} supply straps, written to {args.out_file}")
