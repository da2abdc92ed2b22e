#!/usr/bin/env python3
"""Hand-off views of dbf against the routed block: LEF pins against the GDS, the view SDCs standing alone,
and port timing through the Liberty and the netlist against the flat block in each mode."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SESSION = os.path.join(ROOT, "scripts", "check_views.tcl")
STANDIN = os.path.join(ROOT, "tests", "views", "dbf_standin.v")

CORNERS = ["slow", "typ", "fast"]
SESSION_SECONDS = 900

# The model's checks are single values, taken at the edge that the sign-off driver gives each input,
# and the top level computes that driver's delay into the port's lumped capacitance instead of its
# RC net. On runs t3q and e3 every port below 30 fF agrees within 11 ps. beam_ready on t3q, whose
# 1.4 mm net to its buffer is 258 fF, is 24 to 70 ps off, which the margin is meant to catch.
MARGIN_PS = 20.0

GROUPS = [
    ("elem_*", "input", re.compile(r"^elem_(valid|cfg|data\[\d+\])$")),
    ("elem_ready", "output", re.compile(r"^elem_ready$")),
    ("beam_*", "output", re.compile(r"^beam_(valid|data\[\d+\]|index\[\d+\]|status\[\d+\])$")),
    ("beam_ready", "input", re.compile(r"^beam_ready$")),
    ("dac_in", "input", re.compile(r"^dac_in\[\d+\]$")),
    ("dac_out", "output", re.compile(r"^dac_out\[\d+\]$")),
    ("scan_in", "input", re.compile(r"^scan_in\[\d+\]$")),
    ("scan_out", "output", re.compile(r"^scan_out\[\d+\]$")),
]
SCAN_ENABLE = ("scan_en", "input", re.compile(r"^scan_en$"))

# Each mode's Liberty views, their corners and port groups. scan_en is held by case analysis in
# functional mode and is timed in shift mode only.
MODES = {
    "func": {"prefix": "dbf", "corners": CORNERS, "groups": GROUPS},
    "shift": {"prefix": "dbf_shift", "corners": ["slow", "fast"], "groups": GROUPS + [SCAN_ENABLE]},
}

# A view SDC must stand alone: these commands read files, and a word that begins with / or ~ is a
# path outside the views.
FILE_COMMANDS = re.compile(r"(?:^|[\[;{])\s*(source|include|load|open|exec|read_\w+)\s+([^\];}]*)")
ABSOLUTE_PATH = re.compile(r"(?:^|[\s{\"\[])([/~][\w.~/-][^\s\]}\"]*)")

# IHP SG13G2 stream layers: drawing, pin and label purposes
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_PURPOSE = 2
LABEL_PURPOSE = 25
BOUNDARY = (189, 4)

OBSTRUCTED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SUPPLIES = {"VDD", "VSS"}

failures = []
notes = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL {message}")


def stop(message):
    print(f"check_views: FAIL {message}")
    sys.exit(1)


# LEF against GDS

def read_lef(path):
    """Size, pins as {name: [(layer, rect)]} and obstruction layers of the one macro in the file."""
    pins = {}
    obstructions = set()
    layers = set()
    size = None
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                section = "pin"
                pins[pin] = []
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
                layers.add(layer)
                if section == "obs":
                    obstructions.add(layer)
            elif words[0] == "RECT" and section == "pin":
                pins[pin].append((layer, round_rect(words[1:5])))
    if size is None:
        stop(f"{path} has no macro SIZE")
    return size, pins, obstructions, layers


def round_rect(values):
    x1, y1, x2, y2 = (round(float(value), 3) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_gds(path):
    """Labels as {name: [(layer, x, y)]}, pin boxes as {layer: set of rects} and the outline."""
    try:
        import klayout.db as kdb
    except ImportError:
        stop("the klayout Python module is missing; run with $PYTHON_EXE")
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    names = {number: name for name, number in GDS_LAYERS.items()}
    labels = {}
    boxes = {}
    outline = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            box = top.shapes(index).each().__next__().bbox()
            outline = round_rect([box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu])
        if info.layer not in names:
            continue
        layer = names[info.layer]
        for shape in top.shapes(index).each():
            if info.datatype == LABEL_PURPOSE and shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append((layer, round(text.x * dbu, 3), round(text.y * dbu, 3)))
            elif info.datatype == PIN_PURPOSE and shape.is_box():
                box = shape.box
                boxes.setdefault(layer, set()).add(
                    round_rect([box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu]))
    return labels, boxes, outline


def inside(x, y, rect):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def check_pins(lef_path, gds_path):
    size, pins, obstructions, layers = read_lef(lef_path)
    labels, boxes, outline = read_gds(gds_path)

    # Outline and layers
    if outline is None:
        fail("the GDS has no boundary shape")
    elif outline != (0.0, 0.0, size[0], size[1]):
        fail(f"LEF size {size[0]} x {size[1]} um differs from the GDS boundary {outline}")
    if "TopMetal2" in layers:
        fail("the LEF uses TopMetal2, which belongs to the top level")
    if obstructions != OBSTRUCTED:
        fail(f"LEF obstructions on {', '.join(sorted(obstructions))}, not on {', '.join(sorted(OBSTRUCTED))}")

    # Signal pins: the label names the pin, and the pin box under it is the LEF's rectangle
    signals = sorted(name for name in pins if name not in SUPPLIES)
    matched = 0
    for name in signals:
        shapes = pins[name]
        found = labels.get(name, [])
        if not found:
            fail(f"pin {name} of the LEF has no label in the GDS")
            continue
        if len(shapes) != 1 or len(found) != 1:
            fail(f"pin {name} has {len(shapes)} LEF shapes and {len(found)} GDS labels, one of each expected")
            continue
        layer, rect = shapes[0]
        gds_layer, x, y = found[0]
        under = [box for box in boxes.get(gds_layer, ()) if inside(x, y, box)]
        if gds_layer != layer:
            fail(f"pin {name} is on {layer} in the LEF and on {gds_layer} in the GDS")
        elif rect not in under:
            where = under[0] if under else f"a label at ({x}, {y}) without a pin box"
            fail(f"pin {name} on {layer}: LEF {rect}, GDS {where}")
        else:
            matched += 1
    for name in sorted(set(labels) - set(pins)):
        fail(f"GDS label {name} has no pin in the LEF")

    # Supply pins: every TopMetal1 pin box of the GDS, and each label inside its own supply
    supply_rects = {}
    for name in sorted(SUPPLIES):
        if name not in pins:
            fail(f"the LEF has no supply pin {name}")
            continue
        off_layer = sorted({layer for layer, _ in pins[name] if layer != "TopMetal1"})
        if off_layer:
            fail(f"supply pin {name} has shapes on {', '.join(off_layer)}, not only TopMetal1")
        supply_rects[name] = {rect for _, rect in pins[name]}
        for layer, x, y in labels.get(name, []):
            if layer != "TopMetal1" or not any(inside(x, y, rect) for rect in supply_rects[name]):
                fail(f"GDS label {name} at ({x}, {y}) on {layer} lies on no {name} pin of the LEF")
    lef_supply = set().union(*supply_rects.values()) if supply_rects else set()
    gds_supply = boxes.get("TopMetal1", set())
    if lef_supply != gds_supply:
        fail(f"supply pins: {len(lef_supply - gds_supply)} LEF rectangles are not GDS pin boxes, "
             f"{len(gds_supply - lef_supply)} GDS pin boxes are not in the LEF")
    print(f"check_views: {matched} of {len(signals)} signal pins match the GDS by name, layer and place; "
          f"{len(gds_supply)} supply pin boxes on TopMetal1")


# View SDCs

def check_sdc(path, folder):
    """Every file that the SDC names must lie in the views folder."""
    name = os.path.basename(path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            code = line.split(";#")[0]
            for command, argument in FILE_COMMANDS.findall(code):
                words = [word.strip('{}"') for word in argument.split() if not word.startswith("-")]
                target = words[-1] if words else ""
                if target.startswith(("/", "~")):
                    continue
                inside = os.path.realpath(os.path.join(folder, target)).startswith(os.path.realpath(folder) + os.sep)
                if not target or "$" in target or "[" in target or not inside:
                    fail(f"{name} line {number}: {command} names {target or 'no file'} outside the views folder")
            for found in ABSOLUTE_PATH.findall(code):
                fail(f"{name} line {number} names {found} outside the views folder")


# Port timing

def run_session(side, mode, corner, environment, build, threads):
    report = os.path.join(build, f"{side}_{mode}_{corner}.txt")
    log = os.path.join(build, f"{side}_{mode}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, VIEWS_SIDE=side, VIEWS_CORNER=corner, VIEWS_REPORT=report, **environment)
    tool = ["sta", "-no_splash"] if side == "netlist" else ["openroad"]
    command = tool + ["-no_init", "-exit", "-threads", str(threads), SESSION]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        stop(f"{side} session in {mode} mode at {corner} timed out after {SESSION_SECONDS} s, see {log}")
    with open(log) as handle:
        lines = handle.readlines()
    if result.returncode != 0 or not os.path.isfile(report):
        errors = [line.strip() for line in lines if "Error" in line or "ERROR" in line]
        stop(f"{side} session in {mode} mode at {corner} failed: " + ("; ".join(errors[:2]) or f"see {log}"))

    # The view SDC must read without a message where the block is whole.
    if side != "standin":
        reading = False
        for line in lines:
            if "check_views: SDC begins" in line:
                reading = True
            elif "check_views: SDC ends" in line:
                reading = False
            elif reading and re.search(r"\b(Warning|Error|ERROR|WARNING)\b", line):
                fail(f"{side} session in {mode} mode at {corner}: {line.strip()}")
    if side == "netlist" and not notes:
        unknown = {found for line in lines
                   for found in re.findall(r"\.spef line \d+, instance (\S+?):\S+ not found", line)}
        if unknown:
            notes.append(unknown)
            print(f"check_views: note: {len(unknown)} instances of the SPEF are not in "
                  f"{os.path.basename(environment['VIEWS_NETLIST'])}, and their pins load no net there")

    slacks = {}
    with open(report) as handle:
        for line in handle:
            name, setup, hold = line.split()
            slacks[name] = (finite(setup), finite(hold))
    return slacks


def finite(text):
    value = float(text)
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def reference_arrival(liberty):
    """Early and late clock arrival, in ns, from which the view's comment says the budgets count."""
    with open(liberty) as handle:
        head = handle.read(4096)
    found = re.search(r"the one nearest the mean arrival, (-?[0-9.]+) ns early and (-?[0-9.]+) ns late", head)
    if not found:
        stop(f"{liberty} states no reference clock arrival in its comment")
    return found.group(1), found.group(2)


def pin_capacitances(liberty):
    """Capacitance of each pin of the view, in pF."""
    with open(liberty) as handle:
        text = handle.read()
    return {name: float(value) for name, value in
            re.findall(r'pin\("([^"]+)"\) \{\s*direction : \w+;\s*capacitance : ([0-9.eE+-]+);', text)}


def worst(slacks, ports, index):
    values = [slacks[name][index] for name in ports if slacks.get(name, (None, None))[index] is not None]
    return min(values) if values else None


def check_timing(args, build):
    rows = []
    for mode, view in MODES.items():
        sdc = os.path.join(args.views, f"{args.revision}_{mode}.sdc")
        for corner in [corner for corner in args.corners if corner in view["corners"]]:
            liberty = os.path.join(args.views, f"{view['prefix']}_{corner}.lib")
            hold_view = os.path.join(args.views, f"{view['prefix']}_{corner}_min.lib")
            spef = os.path.join(args.spef_dir, f"{corner}.spef")
            if not os.path.isfile(spef):
                stop(f"missing {spef}")
            early, late = reference_arrival(liberty)
            capacitances = pin_capacitances(liberty)
            common = {"VIEWS_DIR": args.views, "VIEWS_SDC": sdc}
            flat = run_session("flat", mode, corner, dict(common, VIEWS_ODB=args.odb, VIEWS_SPEF=spef),
                               build, args.threads)
            netlist = run_session("netlist", mode, corner, dict(common, VIEWS_NETLIST=args.netlist, VIEWS_SPEF=spef),
                                  build, args.threads)
            standin = run_session("standin", mode, corner, dict(
                common, VIEWS_LEF=os.path.join(args.views, "dbf.lef"), VIEWS_LIB=liberty, VIEWS_LIB_MIN=hold_view,
                VIEWS_STANDIN=STANDIN, VIEWS_EARLY=early, VIEWS_LATE=late), build, args.threads)

            for group, direction, pattern in view["groups"]:
                ports = sorted(name for name in flat if pattern.match(name))
                if not ports:
                    stop(f"the flat block has no ports in group {group}")
                for index, check in enumerate(("setup", "hold")):
                    timed = [name for name in ports if flat[name][index] is not None]
                    if not timed:
                        continue
                    flat_worst = worst(flat, timed, index)
                    found = {}
                    for side, slacks in (("netlist", netlist), ("views", standin)):
                        missing = [name for name in timed if slacks.get(name, (None, None))[index] is None]
                        if missing:
                            fail(f"{mode} {corner} {check}: {len(missing)} {group} ports have no {check} timing "
                                 f"through the {side}, first {missing[0]}")
                        found[side] = worst(slacks, timed, index)
                    differences = {side: None if value is None else (value - flat_worst) * 1000.0
                                   for side, value in found.items()}
                    verdict = "ok"
                    for side, difference in differences.items():
                        if difference is None or abs(difference) <= args.margin_ps:
                            continue
                        verdict = "FAIL"
                        note = ""
                        if side == "views" and direction == "input":
                            largest = max(capacitances.get(name, 0.0) for name in timed) * 1000.0
                            note = f"; largest pin capacitance in the group {largest:.0f} fF"
                        verb = "gives" if side == "netlist" else "give"
                        fail(f"{mode} {corner} {check} {group}: the {side} {verb} {found[side]:.3f} ns against the "
                             f"flat block's {flat_worst:.3f} ns ({difference:+.1f} ps, margin {args.margin_ps:.0f} ps"
                             f"{note})")
                    rows.append((mode, corner, group, check, flat_worst, found["netlist"], found["views"],
                                 differences["netlist"], differences["views"], verdict))

    def number(value, width, digits):
        return f"{value:{width}.{digits}f}" if value is not None else f"{'-':>{width}}"

    print(f"  {'mode':<5} {'corner':<6} {'ports':<11} {'check':<5} {'flat ns':>8} {'netlist':>8} {'diff ps':>8} "
          f"{'views ns':>9} {'diff ps':>8}")
    for mode, corner, group, check, flat_worst, netlist_worst, views_worst, netlist_diff, views_diff, verdict in rows:
        print(f"  {mode:<5} {corner:<6} {group:<11} {check:<5} {flat_worst:8.3f} {number(netlist_worst, 8, 3)} "
              f"{number(netlist_diff, 8, 1)} {number(views_worst, 9, 3)} {number(views_diff, 8, 1)}  {verdict}")


def expected_views(revision):
    names = ["dbf.lef", "dbf_scan.def", f"{revision}_func.sdc", f"{revision}_shift.sdc"]
    for view in MODES.values():
        for corner in view["corners"]:
            names += [f"{view['prefix']}_{corner}.lib", f"{view['prefix']}_{corner}_min.lib"]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with dbf.lef, the Liberty views of each mode and the view SDCs")
    parser.add_argument("--odb", required=True, help="routed database of the run")
    parser.add_argument("--gds", required=True, help="GDS of the run")
    parser.add_argument("--netlist", required=True, help="netlist of the run, read in plain sta with the view SDCs")
    parser.add_argument("--spef-dir", required=True, help="folder with <corner>.spef")
    parser.add_argument("--revision", default="dbf", help="the views' SDCs are REVISION_func.sdc and REVISION_shift.sdc")
    parser.add_argument("--build", required=True, help="folder for the sessions' reports and logs")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--margin-ps", type=float, default=MARGIN_PS)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.corners = args.corners.split(",")

    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not installed")
    if not os.environ.get("PDK_ROOT"):
        stop("PDK_ROOT is not set")
    for path in (os.path.join(args.views, "dbf.lef"), args.odb, args.gds, STANDIN):
        if not os.path.isfile(path):
            stop(f"missing {path}")
    args.views, args.odb, args.gds, args.netlist, args.spef_dir = (
        os.path.abspath(path) for path in (args.views, args.odb, args.gds, args.netlist, args.spef_dir))
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    check_pins(os.path.join(args.views, "dbf.lef"), args.gds)

    before = len(failures)
    missing = [name for name in expected_views(args.revision) if not os.path.isfile(os.path.join(args.views, name))]
    for name in missing:
        fail(f"missing view {name} in {args.views}")
    for mode in MODES:
        path = os.path.join(args.views, f"{args.revision}_{mode}.sdc")
        if os.path.isfile(path):
            check_sdc(path, args.views)
    if len(failures) > before:
        stop(f"the views of {args.views} are incomplete or name files outside, so their timing is not checked")
    if not os.path.isfile(args.netlist):
        stop(f"missing {args.netlist}")
    check_timing(args, build)

    if failures:
        count = f"{len(failures)} problem" + ("s" if len(failures) > 1 else "")
        print(f"check_views: FAIL {count} in the views of {args.views}")
        sys.exit(1)
    print(f"check_views: PASS {args.views}: pins match the GDS, the SDCs stand alone, and port slacks through "
          f"the netlist and the Liberty lie within {args.margin_ps:.0f} ps of the flat block's in "
          f"{' and '.join(MODES)} mode at {', '.join(args.corners)}")


if __name__ == "__main__":
    main()
