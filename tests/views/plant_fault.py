#!/usr/bin/env python3
"""Deliberate test bug for the views check: dbf's LEF with one pin moved, a Liberty view with one arc removed,
a view missing, or a view SDC that sources the sign-off procedure."""

import argparse
import glob
import os
import re
import shutil
import sys


def copy_views(source, target):
    os.makedirs(target, exist_ok=True)
    files = [os.path.join(source, "dbf.lef")] + sorted(
        glob.glob(os.path.join(source, "dbf_*.lib")) + glob.glob(os.path.join(source, "*.sdc"))
        + glob.glob(os.path.join(source, "*.def")))
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"plant_fault: no {path}")
        if os.path.abspath(os.path.dirname(path)) != os.path.abspath(target):
            shutil.copy(path, target)


def move_pin(lef, pin, microns):
    with open(lef) as handle:
        text = handle.read()
    block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
    if not block:
        sys.exit(f"plant_fault: no pin {pin} in {lef}")

    def shift(found):
        x1, y1, x2, y2 = (float(value) for value in found.group(2).split())
        return f"{found.group(1)}{x1:g} {y1 + microns:g} {x2:g} {y2 + microns:g} ;"

    moved, count = re.subn(r"(RECT\s+)([-0-9. ]+?)\s*;", shift, block.group(0))
    if count != 1:
        sys.exit(f"plant_fault: pin {pin} has {count} rectangles, one expected")
    with open(lef, "w") as handle:
        handle.write(text[:block.start()] + moved + text[block.end():])
    print(f"plant_fault: moved pin {pin} of {lef} by {microns:g} um north")


def drop_arc(liberty, pin, timing_type):
    with open(liberty) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"plant_fault: no pin {pin} in {liberty}")
    end = closing_brace(text, text.index("{", start))
    group = re.search(r"\n\s*timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : %s;" % timing_type,
                      text[start:end])
    if not group:
        sys.exit(f"plant_fault: pin {pin} of {liberty} has no {timing_type} arc")
    first = start + group.start()
    last = closing_brace(text, text.index("{", first)) + 1
    with open(liberty, "w") as handle:
        handle.write(text[:first] + text[last:])
    print(f"plant_fault: removed the {timing_type} arc of {pin} from {liberty}")


def drop_view(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        sys.exit(f"plant_fault: no {path}")
    os.remove(path)
    print(f"plant_fault: removed {path}")


def source_outside(folder):
    found = sorted(glob.glob(os.path.join(folder, "*_func.sdc")))
    if len(found) != 1:
        sys.exit(f"plant_fault: {len(found)} functional SDCs in {folder}, one expected")
    with open(found[0]) as handle:
        lines = handle.readlines()
    lines.insert(1, "source /opt/signoff/sdc.tcl\n")
    with open(found[0], "w") as handle:
        handle.writelines(lines)
    print(f"plant_fault: {found[0]} sources /opt/signoff/sdc.tcl")


def closing_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("plant_fault: unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["moved-pin", "dropped-arc", "dropped-view", "outside-source"])
    parser.add_argument("source", help="views folder with dbf.lef, the Liberty views and the view SDCs")
    parser.add_argument("target", help="folder for the damaged copy; the source itself damages it in place")
    parser.add_argument("--pin", default="elem_data[5]")
    parser.add_argument("--view", default="dbf_slow", help="Liberty view that loses an arc, without .lib")
    parser.add_argument("--missing", default="dbf_shift_fast.lib", help="view removed by dropped-view")
    args = parser.parse_args()

    copy_views(args.source, args.target)
    if args.fault == "moved-pin":
        move_pin(os.path.join(args.target, "dbf.lef"), args.pin, 10.0)
    elif args.fault == "dropped-arc":
        drop_arc(os.path.join(args.target, f"{args.view}.lib"), args.pin, "setup_rising")
    elif args.fault == "dropped-view":
        drop_view(args.target, args.missing)
    else:
        source_outside(args.target)


if __name__ == "__main__":
    main()
