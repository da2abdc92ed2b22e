#!/usr/bin/env python3
"""Power of a signed-off run by class and by unit, from sign-off's per-instance power.

Reads power/instances.tsv of a sign-off output folder and the run's final netlist. Macros and
registers belong to the unit in their name. A combinational or buffer cell belongs to the unit
whose registers or macros its output reaches first, by majority, so that repair buffers and the
flattened logic are counted with the unit they serve. Clock tree cells and clock gates form the
clock network. Leakage is a class of its own, so the other classes hold internal and switching
power only.
"""
import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "L_HI", "L_LO"}
CLOCK_PREFIXES = ("clkbuf", "clkload", "clkdly", "clkbranch", "clkroot", "delaybuf")
UNITS = ["u_lane_0", "u_lane_1", "u_lane_2", "u_lane_3", "u_solver", "u_sequencer", "u_ingest",
         "u_formatter", "u_weights", "u_bank_pair_0", "u_bank_pair_1", "u_bank_pair_2",
         "u_bank_pair_3", "u_cov0", "u_cov1", "u_dac_pipe", "u_reset_sync"]


def unit_of(name):
    name = name.lstrip("\\")
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "_") or name == unit:
            return unit
    return None


def macro_class(name):
    if re.match(r"\\?u_bank_pair_\d\.u_bank_[ab]\.u_macro", name):
        return "sample banks"
    if re.match(r"\\?u_cov[01]\.u_macro", name):
        return "C0 and C1"
    if re.match(r"\\?u_weights\.u_w[01]\.u_macro", name):
        return "W0 and W1"
    return None


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        name = name.strip()
        cells[name] = cell
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", body, re.S):
            for net in re.findall(r"\\\S+|[\w\[\]\.$]+", nets.strip("{}")):
                if pin in OUTPUT_PINS:
                    drives[name].append(net)
                else:
                    loads[net].append(name)
    return cells, drives, loads


def is_sequential(cell):
    return bool(re.search(r"df|dl|lgcp", cell))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="sign-off output folder of the run")
    parser.add_argument("netlist", help="the run's final netlist")
    args = parser.parse_args()
    with open(f"{args.signoff_out}/report.json") as stream:
        report = json.load(stream)
    total_mw = report["checks"]["power"]["figures"]["power_mw"]["value"]

    power = {}
    with open(f"{args.signoff_out}/power/instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"].lstrip("\\")] = (row["cell"], float(row["internal_w"]) +
                                                  float(row["switching_w"]), float(row["leakage_w"]))
    cells, drives, loads = read_netlist(args.netlist)
    cells = {name.lstrip("\\"): cell for name, cell in cells.items()}
    drives = {name.lstrip("\\"): nets for name, nets in drives.items()}
    loads = {net: [name.lstrip("\\") for name in names] for net, names in loads.items()}

    # Unit of each combinational cell: the units its output reaches first
    memo = {}

    def reach(name, depth=0):
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        found = collections.Counter()
        for net in drives.get(name, []):
            for load in loads.get(net, []):
                cell = cells.get(load, "")
                unit = unit_of(load)
                if macro_class(load) or is_sequential(cell):
                    found[unit or "other"] += 1
                elif depth < 40:
                    found.update(reach(load, depth + 1))
        memo[name] = found
        return found

    classes = collections.Counter()
    units = collections.Counter()
    leakage = 0.0
    for name, (cell, dynamic, leak) in power.items():
        leakage += leak
        if cell.startswith("sg13g2_fill") or cell == "sg13g2_antennanp":
            kind, unit = "filler and diodes", "none"
        elif macro_class(name):
            kind, unit = macro_class(name), unit_of(name) or "other"
        elif name.startswith(CLOCK_PREFIXES) or "lgcp" in cell:
            kind, unit = "clock network", "clock tree"
        elif is_sequential(cell):
            kind, unit = "registers", unit_of(name) or "other"
        else:
            kind = "combinational logic"
            unit = unit_of(name)
            if unit is None:
                counts = reach(name)
                unit = counts.most_common(1)[0][0] if counts else "ports"
        classes[kind] += max(dynamic, 0.0)
        units[unit] += max(dynamic, 0.0)
    total = sum(classes.values()) + leakage

    print("class                       mW      share")
    for kind, value in classes.most_common():
        print(f"{kind:24} {value * 1e3:8.2f} {value / total:9.1%}")
    print(f"{'leakage':24} {leakage * 1e3:8.2f} {leakage / total:9.1%}")
    print(f"{'total':24} {total * 1e3:8.2f}")
    print(f"sign-off's figure {total_mw:.2f} mW, difference {total * 1e3 - total_mw:+.3f} mW")
    print()
    print("unit (leakage aside)        mW      share")
    for unit, value in units.most_common():
        print(f"{unit:24} {value * 1e3:8.2f} {value / total:9.1%}")


if __name__ == "__main__":
    sys.exit(main())
