#!/usr/bin/env python3
"""Copies a routed DEF with one fault planted, for the negative run of the layout gate, and prints what it changed."""

import re
import sys


def statements(lines, start):
    """(first, last) line numbers of each '- NAME ...;' statement of the section opened at start."""
    index = start + 1
    while not lines[index].startswith("END "):
        if lines[index].lstrip().startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            yield first, index
        index += 1


def section(lines, name):
    for index, line in enumerate(lines):
        if line.startswith(name + " "):
            return index
    sys.exit(f"no {name} section")


def unrouted(lines):
    """The wiring of the first routed two-pin signal net goes."""
    for first, last in statements(lines, section(lines, "NETS")):
        text = "".join(lines[first:last + 1])
        if "+ ROUTED" not in text:
            continue
        head, wiring = text.split("+ ROUTED", 1)
        if "+ USE SIGNAL" not in head or head.count("( ") != 2 or re.search(r"\+ (?!ROUTED|SHAPE|MASK|RECT|VIRTUAL)", wiring):
            continue
        lines[first:last + 1] = [head.rstrip() + " ;\n"]
        return text.split()[1]
    sys.exit("no routed two-pin signal net")


def supply(lines):
    """The first cell's VDD pin moves onto a signal net of its own, since the special net takes every cell by a wildcard."""
    first, last = next(statements(lines, section(lines, "COMPONENTS")))
    cell = lines[first].split()[1]
    start = section(lines, "NETS")
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    lines.insert(end, f"    - gate_floating_supply ( {cell} VDD ) + USE SIGNAL ;\n")
    lines[start] = f"NETS {int(lines[start].split()[1]) + 1} ;\n"
    return cell


def macro(lines, lef):
    """Two copies of the LEF's macro: one loose and partly outside the core, and one fixed that overlaps it."""
    with open(lef) as source:
        text = source.read()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width = float(re.search(r"SIZE ([0-9.]+) BY", text).group(1))
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "".join(lines), re.M).group(1))
    width = round(width * units)

    # the core is the extent of the rows
    rows = [line.split() for line in lines if line.startswith("ROW ")]
    x_low = min(int(row[3]) for row in rows)
    y_low = min(int(row[4]) for row in rows)
    x_high = max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows)
    heights = sorted({int(row[4]) for row in rows})
    site_height = heights[1] - heights[0]
    site_width = int(rows[0][11])

    y = y_low + ((heights[-1] - y_low) // 2 // site_height) * site_height
    fixed_x = x_low + ((x_high - width - x_low) // site_width) * site_width
    loose_x = x_high - width // 2 + 1
    start = section(lines, "COMPONENTS")
    count = int(lines[start].split()[1])
    lines[start] = f"COMPONENTS {count + 2} ;\n"
    lines.insert(start + 1, f"    - gate_loose_macro {name} + PLACED ( {loose_x} {y + 1} ) N ;\n")
    lines.insert(start + 2, f"    - gate_fixed_macro {name} + FIXED ( {fixed_x} {y} ) N ;\n")
    return "gate_loose_macro gate_fixed_macro"


def main():
    kind, source, output = sys.argv[1:4]
    with open(source) as file:
        lines = file.readlines()
    if kind == "unrouted":
        changed = unrouted(lines)
    elif kind == "supply":
        changed = supply(lines)
    elif kind == "macro":
        changed = macro(lines, sys.argv[4])
    else:
        sys.exit(f"no fault {kind}")
    with open(output, "w") as file:
        file.writelines(lines)
    print(changed)


if __name__ == "__main__":
    main()
