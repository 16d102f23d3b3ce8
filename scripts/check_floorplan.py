#!/usr/bin/env python3
"""Holds a placed popa_fdp DEF, the flow's figures and the final layout to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef"))
SRAM_VIEWS = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
LEFS = [PLATFORM / "sg13g2_stdcell.lef", PLATFORM / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
        SRAM_VIEWS / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]

# Floorplan name, the instance that fills it, and its DEF orientation (N is R0, FS is MX)
MACROS = {"u_acc0": (r"u_bank_a/u_sram_even/", "FS"), "u_acc1": (r"u_bank_a/u_sram_odd/", "N"),
          "u_acc2": (r"u_bank_b/u_sram_even/", "FS"), "u_acc3": (r"u_bank_b/u_sram_odd/", "N"),
          "u_res": (r"(^|/)u_res/", "N"), "u_tbl": (r"(^|/)u_tbl/", "FS")}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MIN_HALO_UM = 20.0
UTILIZATION_PCT = (48.0, 52.0)
CLUSTER_SHARE_PCT = 40.0
CLUSTER_DENSITY_PCT = 55.0
CHAIN_CLOCKS = ["clk"] * 7 + ["cmd_clk"]


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = path.read_text()
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            masters.setdefault("sites", {})[name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s*\n\s*DIRECTION (\w+)", body))
            masters[name] = {"size": (float(size[1]), float(size[2])), "pins": pins}
    return masters


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}", text, re.M | re.S)
    return found[1] if found else ""


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    points = [(float(x) / scale, float(y) / scale) for x, y in
              re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S)[1])]
    design = {"scale": scale, "die": points, "components": {}, "pins": {}, "nets": {},
              "regions": {}, "groups": {}, "special": [], "rows": []}
    for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        design["rows"].append((site, float(x) / scale, float(y) / scale, int(count) * float(step) / scale))
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS"), re.M):
        design["components"][name] = {"master": master, "status": status, "x": float(x) / scale,
                                      "y": float(y) / scale, "orient": orient}
    for entry in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not layer or not place:
            design["pins"][name] = {"layer": None, "use": use[1] if use else "SIGNAL"}
            continue
        x0, y0, x1, y1 = (float(value) / scale for value in layer.groups()[1:])
        px, py = float(place[1]) / scale, float(place[2]) / scale
        # Pin shapes are given relative to the pin's origin, turned by its orientation.
        corners = [rotate(x0, y0, place[3]), rotate(x1, y1, place[3])]
        xs, ys = [px + c[0] for c in corners], [py + c[1] for c in corners]
        design["pins"][name] = {"layer": layer[1], "use": use[1] if use else "SIGNAL",
                                "box": (min(xs), min(ys), max(xs), max(ys))}
    for entry in re.split(r"^\s*- ", section(text, "NETS"), flags=re.M)[1:]:
        name = entry.split()[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        routed = re.findall(r"(?:ROUTED|NEW) (\w+)", entry)
        design["nets"][name] = {"pins": [(unescape(c), p) for c, p in connections if not c.lstrip("-").isdigit()],
                                "layers": set(routed)}
    for entry in re.split(r"^\s*- ", section(text, "REGIONS"), flags=re.M)[1:]:
        corners = [float(v) / scale for v in re.findall(r"-?\d+", entry.split("+")[0])]
        design["regions"][entry.split()[0]] = [tuple(corners[i:i + 4]) for i in range(0, len(corners), 4)]
    for entry in re.split(r"^\s*- ", section(text, "GROUPS"), flags=re.M)[1:]:
        words = entry.replace(";", " ").split()
        region = words.index("+") if "+" in words else len(words)
        design["groups"][words[0]] = {"members": [unescape(w) for w in words[1:region]],
                                      "region": words[words.index("REGION") + 1] if "REGION" in words else None}
    for layer, width, body in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)(.*?)(?=\bNEW\b|;)", section(text, "SPECIALNETS"), re.S):
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", body)]
        if len(points) == 2 and "SHAPE STRIPE" in body:
            half = int(width) / 2
            (x0, y0), (x1, y1) = points
            box = (min(x0, x1) - (half if y0 == y1 else half), min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            design["special"].append((layer, tuple(v / scale for v in box)))
        elif points:
            design["special"].append((layer, None))
    design["components"] = {unescape(k): v for k, v in design["components"].items()}
    return design


def unescape(name):
    return name.replace("\\", "")


def rotate(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x), "FN": (-x, y), "FS": (x, -y),
            "FE": (y, x), "FW": (-y, -x)}[orient]


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_macros(design, masters, check):
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13")}
    check.expect(len(macros) == 6, f"expected six SRAMs, found {len(macros)}")
    by_role = {}
    for role, (pattern, _) in MACROS.items():
        found = [name for name in macros if re.search(pattern, name)]
        if check.expect(len(found) == 1, f"{role}: expected one SRAM, found {len(found)}"):
            by_role[role] = found[0]
    for role, name in by_role.items():
        macro = macros[name]
        check.expect(macro["orient"] in ("N", "FS"), f"{name} stands in {macro['orient']}, which is neither R0 nor MX")
        check.expect(macro["orient"] == MACROS[role][1], f"{name} stands in {macro['orient']}, the floorplan wants {MACROS[role][1]}")
        check.expect(macro["status"] in ("FIXED", "FIRM"), f"{name} is not fixed")
    return {name: footprint(macros[name], masters) for name in macros}


def die_geometry(design):
    points = design["die"]
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    return width, height, inner[0] if len(inner) == 1 else None


def check_outline(design, figures, check):
    width, height, corner = die_geometry(design)
    if not check.expect(corner is not None and len(design["die"]) == 6, "the die is not an L with one inner corner"):
        return width, height, (width, 0.0)
    notch_x, notch_y = corner
    check.expect(abs(width / height - 1.5) < 0.01, f"die bounding box is {width:.1f} x {height:.1f} um, not 1.5:1")
    check.expect(abs((width - notch_x) / width - 0.4) < 0.01 and abs(notch_y / height - 0.4) < 0.01,
                 f"the notch is {width - notch_x:.1f} x {notch_y:.1f} um, not 40% of each side")
    check.expect(not any(x > notch_x and y < notch_y for x, y in design["die"]), "the notch is not at the lower right")
    return width, height, corner


def check_halos(design, masters, macro_boxes, figures, check):
    halo = figures["halo_um"]
    check.expect(halo >= MIN_HALO_UM, f"halo of {halo} um is below {MIN_HALO_UM}")
    intruders = []
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13"):
            continue
        box = footprint(component, masters)
        for macro, (x0, y0, x1, y1) in macro_boxes.items():
            if overlaps(box, (x0 - halo + 0.001, y0 - halo + 0.001, x1 + halo - 0.001, y1 + halo - 0.001)):
                intruders.append(f"{name} in the halo of {macro}")
    check.expect(not intruders, f"{len(intruders)} cells in SRAM halos, such as {intruders[:3]}")


def edge_of(box, width, height, notch):
    x0, y0, x1, y1 = box
    if abs(y1 - height) < 0.01:
        return "top"
    if abs(x0) < 0.01:
        return "left"
    if abs(x1 - notch[0]) < 0.01 and y1 <= notch[1]:
        return "notch"
    if abs(y0) < 0.01:
        return "bottom"
    if abs(x1 - width) < 0.01:
        return "right"
    return "inside"


def wanted_edge(pin):
    if pin.startswith("det_"):
        return "notch"
    if pin.startswith("res_") or pin in ("clk", "rst_n"):
        return "top"
    if pin.startswith(("cmd_", "scan_")):
        return "left"
    return None


def check_pins(design, width, height, notch, figures, check):
    low, high = figures["signal_layers"].split("-")
    allowed = SIGNAL_LAYERS[SIGNAL_LAYERS.index(low):SIGNAL_LAYERS.index(high) + 1]
    check.expect(set(allowed) <= set(SIGNAL_LAYERS), f"signal layers {figures['signal_layers']} go above Metal5")
    for name, pin in design["pins"].items():
        bare = re.sub(r"\[\d+\]$", "", name)
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] in (None, figures["supply_pin_layer"]) and figures["supply_pin_layer"] == "TopMetal1",
                         f"supply pin {name} is on {pin['layer']}")
            continue
        if not check.expect(pin["layer"] in allowed, f"{name} is on {pin['layer']}"):
            continue
        edge = edge_of(pin["box"], width, height, notch)
        check.expect(edge == wanted_edge(bare), f"{name} is on the {edge} edge, wanted {wanted_edge(bare)}")


def check_supplies(design, macro_boxes, check):
    layers = {layer for layer, _ in design["special"]}
    check.expect("TopMetal2" not in layers, "the grid uses TopMetal2, which belongs to the chip")
    loose = [box for layer, box in design["special"] if layer == "Metal5" and box and
             not any(box[0] >= m[0] - 0.01 and box[2] <= m[2] + 0.01 and box[1] >= m[1] - 0.01 and box[3] <= m[3] + 0.01
                     for m in macro_boxes.values())]
    check.expect(not loose, f"{len(loose)} Metal5 stripes lie outside the SRAMs, such as {loose[:2]}")
    wired = {layer for net in design["nets"].values() for layer in net["layers"]}
    check.expect(wired <= set(SIGNAL_LAYERS), f"signal wires on {sorted(wired - set(SIGNAL_LAYERS))}")


def check_cluster(design, figures, check):
    boxes = design["regions"].get(figures["cluster_region"])
    if not check.expect(boxes, "the fit cluster region is missing"):
        return
    core_area = polygon_area(list(zip(figures["core_outline_um"][::2], figures["core_outline_um"][1::2])))
    region = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    share = 100 * (region[2] - region[0]) * (region[3] - region[1]) / core_area
    check.expect(share <= CLUSTER_SHARE_PCT, f"the fit cluster's box is {share:.1f}% of the core")
    group = [g for g in design["groups"].values() if g["region"] == figures["cluster_region"]]
    if check.expect(len(group) == 1 and group[0]["members"], "no group of cells belongs to the fit cluster region"):
        outside = [name for name in group[0]["members"] if name in design["components"] and not any(
            b[0] <= design["components"][name]["x"] < b[2] and b[1] <= design["components"][name]["y"] < b[3] for b in boxes)]
        check.expect(not outside, f"{len(outside)} fit-cluster cells lie outside the region, such as {outside[:3]}")
        for unit in ("u_fit/u_regfile/", "u_fit/u_fma/", "u_fit/u_mul/", "u_fit/u_operand/"):
            check.expect(any(name.startswith(unit) for name in group[0]["members"]), f"no cell of {unit} in the cluster")
    check.expect(figures["cluster_density_pct"] <= CLUSTER_DENSITY_PCT,
                 f"fit cluster density {figures['cluster_density_pct']}% at first placement")
    low, high = UTILIZATION_PCT
    check.expect(low <= figures["utilization_pct"] <= high,
                 f"utilization {figures['utilization_pct']}% at first placement, wanted 50%")


def check_final_cluster(design, figures, check):
    """Bounding box of the fit cluster's cells on the final layout, where the fence is gone."""
    units = ("u_fit/u_regfile/", "u_fit/u_fma/", "u_fit/u_mul/", "u_fit/u_operand/")
    # Repair buffers take their net's hierarchy, even on a wire that leaves the cluster
    cells = [c for name, c in design["components"].items() if unescape(name).startswith(units)
             and not re.match(r"sg13g2_(buf|tie|antenna|fill|decap)", c["master"])]
    if not check.expect(cells, "no fit-cluster cell in the final layout"):
        return
    core_area = polygon_area(list(zip(figures["core_outline_um"][::2], figures["core_outline_um"][1::2])))
    xs = [c["x"] for c in cells]
    ys = [c["y"] for c in cells]
    share = 100 * (max(xs) - min(xs)) * (max(ys) - min(ys)) / core_area
    print(f"final fit cluster: {len(cells)} cells in x {min(xs):.1f} to {max(xs):.1f} um, "
          f"y {min(ys):.1f} to {max(ys):.1f} um, {share:.1f}% of the core")
    check.expect(share <= CLUSTER_SHARE_PCT, f"the fit cluster's box on the final layout is {share:.1f}% of the core")


def row_boxes(design, masters):
    return [(x, y, x + length, y + masters["sites"][site][1]) for site, x, y, length in design["rows"]]


def density(design, masters, rows, boxes):
    """Cell area over row area inside the boxes, counting each cell by its center."""
    room = sum(max(0.0, min(r[2], b[2]) - max(r[0], b[0])) * max(0.0, min(r[3], b[3]) - max(r[1], b[1]))
               for r in rows for b in boxes)
    used = 0.0
    for component in design["components"].values():
        if component["master"].startswith("RM_IHPSG13"):
            continue
        x0, y0, x1, y1 = footprint(component, masters)
        if any(b[0] <= (x0 + x1) / 2 < b[2] and b[1] <= (y0 + y1) / 2 < b[3] for b in boxes):
            used += (x1 - x0) * (y1 - y0)
    return 100 * used / room if room else 0.0


def report_densities(design, masters, macro_boxes, figures, check):
    """Density of the fit cluster and of the two channels, and the densest 100 um square."""
    rows = row_boxes(design, masters)
    if not check.expect(rows, "the DEF has no rows"):
        return
    halo = figures["halo_um"]
    named = {}
    for role, (pattern, _) in MACROS.items():
        named.update({role: box for name, box in macro_boxes.items() if re.search(pattern, name)})
    if all(role in named for role in ("u_acc0", "u_acc1", "u_acc2", "u_acc3")):
        left = min(b[0] for b in rows)
        lower = (left, named["u_acc0"][3] + halo, max(b[2] for b in rows), named["u_acc1"][1] - halo)
        upper = (left, named["u_acc2"][3] + halo, named["u_acc2"][2] + halo, named["u_acc3"][1] - halo)
        print(f"density: lower channel {density(design, masters, rows, [lower]):.1f}%, "
              f"upper channel {density(design, masters, rows, [upper]):.1f}%")
    if design["regions"].get(figures["cluster_region"]):
        cluster = density(design, masters, rows, design["regions"][figures["cluster_region"]])
        print(f"density: fit cluster {cluster:.1f}% (flow: {figures['cluster_density_pct']}%)")
    squares = {}
    for component in design["components"].values():
        if not component["master"].startswith("RM_IHPSG13"):
            x0, y0, x1, y1 = footprint(component, masters)
            key = (int((x0 + x1) / 200), int((y0 + y1) / 200))
            squares[key] = squares.get(key, 0.0) + (x1 - x0) * (y1 - y0)
    # Squares with less than a fifth of their area in rows (SRAM edges, the notch) are left out.
    squares = {key: area for key, area in squares.items() if density_room(rows, key) >= 2000}
    peak = max(squares, key=lambda key: squares[key] / density_room(rows, key))
    print(f"density: densest 100 um square at ({peak[0] * 100}, {peak[1] * 100}) um holds "
          f"{100 * squares[peak] / density_room(rows, peak):.1f}%")


def density_room(rows, key):
    box = (key[0] * 100.0, key[1] * 100.0, key[0] * 100.0 + 100, key[1] * 100.0 + 100)
    return sum(max(0.0, min(r[2], box[2]) - max(r[0], box[0])) * max(0.0, min(r[3], box[3]) - max(r[1], box[1])) for r in rows)


def check_scan(design, masters, check):
    loads = {}
    for net, body in design["nets"].items():
        for component, pin in body["pins"]:
            loads[(component, pin)] = net
    members = {net: body["pins"] for net, body in design["nets"].items()}
    flops = {name for name, c in design["components"].items() if c["master"].startswith("sg13g2_sdf")}

    def clock_of(component):
        net = loads.get((component, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for c, pin in members[net] if c == "PIN"]
            if ports:
                return ports[0]
            drivers = [(c, p) for c, p in members[net] if c != "PIN" and
                       masters[design["components"][c]["master"]]["pins"].get(p) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            cell, _ = drivers[0]
            master = design["components"][cell]["master"]
            net = loads.get((cell, "CLK" if "gcp" in master else "A"))
        return None

    def onward(net):
        """Scan inputs and ports that a net reaches, through the buffers that repair may have put on it."""
        found, waiting, seen = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for cell, pin in members[current]:
                if cell == "PIN" or pin == "SCD":
                    found.append((cell, pin))
                elif design["components"][cell]["master"].startswith("sg13g2_buf") and pin == "A":
                    waiting.append(loads.get((cell, "X")))
        return found

    chained = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        reached = onward(loads.get(("PIN", f"scan_in[{index}]")))
        order = []
        while ("PIN", f"scan_out[{index}]") not in reached:
            following = [c for c, p in reached if p == "SCD"]
            if not check.expect(len(following) == 1, f"chain {index}: {len(following)} scan inputs follow {order[-1] if order else 'scan_in'}"):
                break
            order.append(following[0])
            if not check.expect(following[0] not in chained, f"chain {index} loops at {following[0]}"):
                break
            chained.add(following[0])
            reached = onward(loads.get((following[0], "Q")))
        if not check.expect(order, f"chain {index} does not run from scan_in to scan_out"):
            continue
        strangers = [flop for flop in order if clock_of(flop) != clock]
        check.expect(not strangers, f"chain {index} holds {len(strangers)} flops not on {clock}, such as {strangers[:2]}")
        last = members[loads[(order[-1], "Q")]]
        functional = [(c, p) for c, p in last if c != "PIN" and p != "SCD"]
        check.expect(not (functional and all(c in flops and p == "D" for c, p in functional)),
                     f"chain {index} ends on {order[-1]}, whose output only feeds another flop's D (a synchronizer stage)")
    check.expect(chained == flops, f"{len(flops - chained)} scan flops are on no chain")


def run(def_path, figures_path):
    masters = read_lef(LEFS)
    design = read_def(def_path)
    figures = json.loads(Path(figures_path).read_text())
    check = Check()
    width, height, notch = check_outline(design, figures, check)
    macro_boxes = check_macros(design, masters, check)
    check_halos(design, masters, macro_boxes, figures, check)
    check_pins(design, width, height, notch, figures, check)
    check_supplies(design, macro_boxes, check)
    check_cluster(design, figures, check)
    report_densities(design, masters, macro_boxes, figures, check)
    check_scan(design, masters, check)
    return check.failures


def run_final(def_path, figures_path):
    figures = json.loads(Path(figures_path).read_text())
    check = Check()
    check_final_cluster(read_def(def_path), figures, check)
    return check.failures


def selftest(folder):
    """A small DEF whose u_tbl stands in R90 must fail."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    names = ["u_bank_a/u_sram_even", "u_bank_a/u_sram_odd", "u_bank_b/u_sram_even", "u_bank_b/u_sram_odd",
             "u_result/u_res", "u_fit/u_tbl"]
    orients = ["FS", "N", "FS", "N", "N", "W"]
    components = "".join(
        f"- {name}/u_sram RM_IHPSG13_1P_256x{32 if 'tbl' in name else 64}_c2_bm_bist + FIXED ( 20000 {20000 + 150000 * i} ) {o} ;\n"
        for i, (name, o) in enumerate(zip(names, orients)))
    (folder / "bad.def").write_text(
        "VERSION 5.8 ;\nDESIGN popa_fdp ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        "DIEAREA ( 0 0 ) ( 0 1000000 ) ( 1500000 1000000 ) ( 1500000 400000 ) ( 900000 400000 ) ( 900000 0 ) ;\n"
        f"COMPONENTS 6 ;\n{components}END COMPONENTS\nEND DESIGN\n")
    (folder / "bad.json").write_text(json.dumps({
        "core_outline_um": [10, 10, 890, 10, 890, 410, 1490, 410, 1490, 990, 10, 990], "halo_um": 20.0,
        "utilization_pct": 50.0, "cluster_region": "fit_cluster", "cluster_density_pct": 50.0,
        "signal_layers": "Metal2-Metal5", "supply_pin_layer": "TopMetal1"}))
    failures = run(folder / "bad.def", folder / "bad.json")
    turned = [f for f in failures if "neither R0 nor MX" in f]
    print(f"selftest: {len(failures)} failures on a DEF with u_tbl turned R90, among them: {turned[:1]}")
    (folder / "spread.def").write_text(
        "VERSION 5.8 ;\nDESIGN popa_fdp ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        "DIEAREA ( 0 0 ) ( 0 1000000 ) ( 1500000 1000000 ) ( 1500000 400000 ) ( 900000 400000 ) ( 900000 0 ) ;\n"
        "COMPONENTS 2 ;\n- u_fit/u_fma/a sg13g2_inv_1 + PLACED ( 20000 20000 ) N ;\n"
        "- u_fit/u_regfile/b sg13g2_inv_1 + PLACED ( 1400000 950000 ) N ;\nEND COMPONENTS\nEND DESIGN\n")
    spread = [f for f in run_final(folder / "spread.def", folder / "bad.json") if "final layout" in f]
    print(f"selftest: a final layout with the cluster spread over the die gives {spread[:1]}")
    return bool(turned) and bool(spread)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", metavar="FOLDER", help="show that a macro turned R90 fails")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("figures", nargs="?", help="first_placement.json written by the flow")
    parser.add_argument("--final", metavar="DEF", help="the final layout, for the cluster's box")
    args = parser.parse_args()
    if args.selftest:
        if not selftest(args.selftest):
            print("selftest: FAIL, the check passed a macro turned R90")
            return 1
        print("selftest: PASS")
        return 0
    if not args.def_file or not args.figures:
        parser.error("give a DEF and the flow's figures")
    failures = run(args.def_file, args.figures)
    if args.final:
        failures += run_final(args.final, args.figures)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
