#!/usr/bin/env python3
"""Standard cells that an ECO added, removed, resized or moved, against the base's count."""

import argparse
import os
import subprocess
import sys
import tempfile


def read_cells(path):
    cells = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 5:
                continue
            name, master, x, y, orient = fields
            cells[name] = (master, int(x), int(y), orient)
    return cells


def self_test():
    # 200 base cells: moving 8 of them (4%) passes, and 8 moves with one resize and one new buffer fail.
    base = [f"cell{i} sg13g2_nand2_1 {480 * i} 3780 R0" for i in range(200)]
    within = [line.replace(" 3780 ", " 7560 ") if i < 8 else line for i, line in enumerate(base)]
    over = within[:8] + [base[8].replace("nand2_1", "nand2_2")] + base[9:] + ["eco_buffer sg13g2_buf_4 0 0 R0"]
    broken = 0
    with tempfile.TemporaryDirectory() as folder:
        paths = {}
        for name, lines in (("base", base), ("within", within), ("over", over)):
            paths[name] = os.path.join(folder, f"{name}.txt")
            with open(paths[name], "w") as listing:
                listing.write("\n".join(lines) + "\n")
        for case, expected in (("within", 0), ("over", 1)):
            result = subprocess.run([sys.executable, os.path.abspath(__file__), paths["base"], paths[case]],
                                    capture_output=True, text=True)
            print(result.stdout, end="")
            if result.returncode != expected:
                print(f"SELF-TEST FAIL: the {case} case exited {result.returncode}, expected {expected}")
                broken += 1
            else:
                print(f"SELF-TEST PASS: the {case} case exited {expected}")
    return broken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", nargs="?", help="base listing: name, master, x, y and orientation a line")
    parser.add_argument("eco", nargs="?", help="ECO listing in the same form")
    parser.add_argument("--limit-pct", type=float, default=4.0,
                        help="most cells added, removed, resized or moved, in percent of the base's cells")
    parser.add_argument("--report", help="file for the figures")
    parser.add_argument("--self-test", action="store_true", help="count two made-up listings, one over the limit")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(1 if self_test() else 0)
    if not args.base or not args.eco:
        parser.error("a base and an ECO listing are needed")

    base = read_cells(args.base)
    eco = read_cells(args.eco)
    if not base:
        print(f"FAIL eco count: no cells in {args.base}")
        sys.exit(1)

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1:] != eco[name][1:])
    changed = set(added) | set(removed) | set(resized) | set(moved)
    limit = int(len(base) * args.limit_pct / 100)

    lines = [
        f"base_cells {len(base)}",
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"cells_changed {len(changed)}",
        f"limit {limit} ({args.limit_pct:g}% of the base)",
    ]
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines += [f"  {title} {name}" for name in names]
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    for line in lines[:7]:
        print(line)

    verdict = "PASS" if len(changed) <= limit else "FAIL"
    print(f"{verdict} eco count: {len(changed)} of {len(base)} standard cells added, removed, resized or moved "
          f"({100.0 * len(changed) / len(base):.2f}%), limit {limit}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
