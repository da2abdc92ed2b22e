#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a routed block's extracted parasitics.

Reads the routed DEF (wire length per layer and via count per cut layer of each signal net) and
the nominal SPEF of the same database (total capacitance and the sum of resistances of each
net), fits both by non-negative least squares, and prints the fit against the flow's estimate.
With --tcl it writes the set_layer_rc file that placement and global-route repair use.
"""
import argparse
import re
import sys

import numpy as np

METALS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def read_def(path):
    units = None
    nets = {}
    name = None
    layer_lengths = None
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                layer_lengths = dict.fromkeys(METALS + CUTS, 0.0)
                layer_lengths["use"] = "SIGNAL"
                nets[name] = layer_lengths
            if name is None:
                continue
            use = re.search(r"\+ USE (\w+)", text)
            if use:
                layer_lengths["use"] = use.group(1)
            if text.startswith("- "):
                if text.endswith(";"):
                    name = None
                continue
            if name is None:
                continue
            for piece in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
                words = piece.replace(";", " ").split()
                if not words or "RECT" in words:
                    continue
                layer = words[0]
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
                vias = [word for word in words[1:] if word.startswith("Via")]
                for via in vias:
                    cut = via.split("_")[0]
                    if cut in layer_lengths:
                        layer_lengths[cut] += 1
                if layer not in layer_lengths or len(points) < 2:
                    continue
                x, y = float(points[0][0]), float(points[0][1])
                for px, py in points[1:]:
                    nx = x if px == "*" else float(px)
                    ny = y if py == "*" else float(py)
                    layer_lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
                    x, y = nx, ny
            if text.endswith(";"):
                name = None
    return nets


def read_spef(path):
    names = {}
    totals = {}
    section = None
    current = None
    cap_scale = 1.0
    res_scale = 1.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1])
                totals[current] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                else:
                    section = None
            elif section == "res" and current is not None and line.strip():
                totals[current][1] += float(line.split()[3]) * res_scale
    return totals


def fit(columns, target):
    # Non-negative least squares by active set on a handful of columns
    solution, *_ = np.linalg.lstsq(columns, target, rcond=None)
    active = list(range(columns.shape[1]))
    while (solution < 0).any():
        active = [index for index, value in zip(active, solution) if value > 0]
        solution, *_ = np.linalg.lstsq(columns[:, active], target, rcond=None)
    full = np.zeros(columns.shape[1])
    full[active] = solution
    return full


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--tcl", help="write set_layer_rc commands here")
    parser.add_argument("--run", default="", help="run name for the generated file's header")
    parser.add_argument("--corner", action="append", default=[],
                        help="NAME=SCALE: a corner and its capacitance scale, repeatable")
    parser.add_argument("--min-length", type=float, default=20.0,
                        help="nets shorter than this (um) are left out of the fit")
    args = parser.parse_args()

    nets = read_def(args.def_file)
    totals = read_spef(args.spef_file)
    rows, caps, resistances = [], [], []
    sums = {}
    matched = 0
    for name, lengths in nets.items():
        key = name.replace("\\", "")
        if key not in totals:
            key = name
            if key not in totals:
                continue
        matched += 1
        length = sum(lengths[m] for m in METALS)
        use = "clock" if lengths["use"] == "CLOCK" else "signal"
        total = sums.setdefault(use, [0.0, 0.0, 0.0])
        total[0] += length
        total[1] += totals[key][0]
        total[2] += totals[key][1]
        if length < args.min_length:
            continue
        rows.append([lengths[m] for m in METALS] + [lengths[c] for c in CUTS])
        caps.append(totals[key][0])
        resistances.append(totals[key][1])
    if len(rows) < 100:
        sys.exit(f"fit_layer_rc: only {len(rows)} nets matched between DEF and SPEF")
    matrix = np.array(rows)
    caps = np.array(caps)
    resistances = np.array(resistances)

    # Capacitance per um of each layer (vias carry none in the fit), resistance per um and per cut
    print(f"nets in DEF {len(nets)}, in SPEF {len(totals)}, matched {matched}")
    averages = {use: (total[2] / total[0], total[1] / total[0]) for use, total in sums.items()}
    for use, (res, cap) in averages.items():
        print(f"{use} nets, vias included: {res:.4f} ohm/um, {cap * 1e15:.4f} fF/um over {sums[use][0]:.0f} um")
    cap_fit = fit(matrix[:, :len(METALS)], caps)
    res_fit = fit(matrix, resistances)
    predicted = matrix[:, :len(METALS)] @ cap_fit
    error = np.abs(predicted - caps) / caps
    print(f"nets fitted: {len(rows)}, capacitance error median {np.median(error):.1%}, "
          f"90th percentile {np.percentile(error, 90):.1%}")
    predicted = matrix @ res_fit
    error = np.abs(predicted - resistances) / np.maximum(resistances, 1e-3)
    print(f"resistance error median {np.median(error):.1%}, 90th percentile {np.percentile(error, 90):.1%}")
    share = matrix[:, :len(METALS)].sum(axis=0)
    print("layer    length share   C fF/um   R ohm/um")
    for index, metal in enumerate(METALS):
        print(f"{metal:8} {share[index] / share.sum():12.1%} {cap_fit[index] * 1e15:9.4f} {res_fit[index]:10.4f}")
    for index, cut in enumerate(CUTS):
        print(f"{cut:8} {'':12} {'':9} {res_fit[len(METALS) + index]:10.4f} ohm per cut")

    if args.tcl:
        corners = [item.split("=") for item in args.corner]
        with open(args.tcl, "w") as stream:
            stream.write(f"# Generated by scripts/fit_layer_rc.py from the extracted parasitics of run {args.run}.\n")
            stream.write("# Units are the Liberty's (kohm and pF per um, kohm per cut). The slow and fast\n")
            stream.write("# corners scale every capacitance as the extraction does.\n")
            stream.write(f"foreach {{corner scale}} {{{' '.join(f'{name} {scale}' for name, scale in corners)}}} {{\n")
            stream.write("  if {[sta::find_scene $corner] eq \"NULL\"} {\n")
            stream.write("    continue\n")
            stream.write("  }\n")
            for index, metal in enumerate(METALS):
                stream.write(f"  set_layer_rc -corner $corner -layer {metal} -resistance {res_fit[index] / 1e3:.5e} "
                             f"-capacitance [expr {{{cap_fit[index] * 1e12:.5e} * $scale}}]\n")
            for index, cut in enumerate(CUTS):
                stream.write(f"  set_layer_rc -corner $corner -via {cut} "
                             f"-resistance {res_fit[len(METALS) + index] / 1e3:.5e}\n")
            for use, (res, cap) in sorted(averages.items()):
                stream.write(f"  set_wire_rc -corner $corner -{use} -resistance {res / 1e3:.5e} "
                             f"-capacitance [expr {{{cap * 1e12:.5e} * $scale}}]\n")
            stream.write("}\n")

if __name__ == "__main__":
    main()
