#!/usr/bin/env python3
"""Holds the hand-off views of popa_fdp to the die and to each other."""

import argparse
import re
import shutil
import sys
from pathlib import Path

DIE_UM = (2330.40, 1553.58)
SUPPLY_LAYER = "TopMetal1"
LIBERTY = {"slow": "popa_fdp_slow_1p08V_125C.lib", "fast": "popa_fdp_fast_1p32V_m40C.lib"}
LEF = "popa_fdp.lef"
PIN_ORDER = "popa_fdp_pin_order.txt"
VIEWS = ["popa_fdp.gds", LEF, *LIBERTY.values(), "popa_fdp.v", "popa_fdp_pwr.v", "popa_fdp.spef",
         "popa_fdp.func.sdc", "popa_fdp.shift.sdc", PIN_ORDER]
EDGES = ["notch", "top"]


class ViewError(Exception):
    pass


def read_lef(path):
    """Macro name, size, obstructed layers and, per pin, its use and its port rectangles by layer."""
    macro, size, pins, obstructed = None, None, {}, set()
    pin, layer, in_obstructions = None, None, False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "rects": []}
        elif words[0] == "OBS":
            pin, in_obstructions = None, True
        elif in_obstructions and words[0] == "LAYER":
            obstructed.add(words[1])
        elif in_obstructions and words == ["END"]:
            in_obstructions = False
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["rects"].append((layer, *map(float, words[-4:])))
    if macro is None or size is None:
        raise ViewError(f"{path.name}: no MACRO with a SIZE")
    return macro, size, pins, obstructed


def liberty_tree(text):
    """Liberty groups as {'type', 'args', 'attrs', 'groups'}; complex attributes keep their arguments."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"type": kind, "args": args, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name, following = token, tokens[position + 1]
            if following == ":":
                node["attrs"][name] = tokens[position + 2].strip('"')
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif following == "(":
                end = tokens.index(")", position)
                values = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    node["attrs"][name] = values
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ViewError(f"unexpected '{token} {following}'")
        if kind != "file":
            raise ViewError(f"{kind} group not closed at the end of the file")
        return node

    root = group("file", [])
    if len(root["groups"]) != 1 or root["groups"][0]["type"] != "library":
        raise ViewError("no single library group")
    return root["groups"][0]


def read_liberty(path):
    """Cell name, signal and supply pin names (buses expanded) and, per pin, the tables of its arcs from clk."""
    library = liberty_tree(path.read_text())
    buses = {}
    for node in library["groups"]:
        if node["type"] == "type":
            low, high = sorted((int(node["attrs"]["bit_from"]), int(node["attrs"]["bit_to"])))
            buses[node["args"][0]] = range(low, high + 1)
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path.name}: {len(cells)} cells, expected one")
    cell = cells[0]
    pins, arcs = set(), {}
    supplies = {node["args"][0] for node in cell["groups"] if node["type"] == "pg_pin"}

    def add_pin(name, node):
        pins.add(name)
        for timing in (g for g in node["groups"] if g["type"] == "timing"):
            if timing["attrs"].get("related_pin") != "clk" or timing["attrs"].get("timing_type") != "rising_edge":
                continue
            for table in (g for g in timing["groups"] if g["type"] in ("cell_rise", "cell_fall")):
                values = [float(v) for row in table["attrs"]["values"] for v in row.split(",")]
                arcs.setdefault(name, {})[table["type"]] = values

    for node in cell["groups"]:
        if node["type"] == "pin":
            add_pin(node["args"][0], node)
        elif node["type"] == "bus":
            name = node["args"][0]
            bits = buses.get(node["attrs"].get("bus_type"))
            if bits is None:
                raise ViewError(f"{path.name}: bus {name} has no known bus_type")
            for bit in bits:
                add_pin(f"{name}[{bit}]", node)
            for member in (g for g in node["groups"] if g["type"] == "pin"):
                add_pin(member["args"][0], member)
    return cell["args"][0], pins, supplies, arcs


def read_pin_order(path):
    edges = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        edge, name, layer, x, y = line.split()
        edges.setdefault(edge, []).append((name, layer, float(x), float(y)))
    return edges


def check_lef(folder, failures):
    macro, size, pins, obstructed = read_lef(folder / LEF)
    if macro != "popa_fdp":
        failures.append(f"LEF macro is {macro}, not popa_fdp")
    if any(abs(a - b) > 0.005 for a, b in zip(size, DIE_UM)):
        failures.append(f"LEF size {size[0]} x {size[1]} um differs from the die {DIE_UM[0]} x {DIE_UM[1]} um")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins:
            failures.append(f"LEF has no {supply} pin")
            continue
        layers = {rect[0] for rect in pins[supply]["rects"]}
        if pins[supply]["use"] != use or layers != {SUPPLY_LAYER}:
            failures.append(f"LEF {supply} is USE {pins[supply]['use']} on {sorted(layers)}, "
                            f"expected USE {use} on {SUPPLY_LAYER}")
    if "TopMetal2" in obstructed:
        failures.append("LEF obstructs TopMetal2, which the chip routes over the block")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        failures.append("LEF has no signal pins")
    return signals


def check_liberty(folder, signals, failures):
    arcs = {}
    for corner, name in LIBERTY.items():
        cell, pins, supplies, arcs[corner] = read_liberty(folder / name)
        if cell != "popa_fdp":
            failures.append(f"{name}: cell {cell}, not popa_fdp")
        if supplies != {"VDD", "VSS"}:
            failures.append(f"{name}: supply pins {sorted(supplies)}, expected VDD and VSS")
        if pins != set(signals):
            failures.append(f"{name}: pins differ from the LEF's signal pins, only in Liberty "
                            f"{sorted(pins - set(signals))[:5]}, only in LEF {sorted(set(signals) - pins)[:5]}")
    outputs = sorted(name for name in signals if name.startswith("res_data["))
    if not outputs:
        failures.append("LEF has no res_data pins to compare the corners on")
    for name in outputs:
        slow, fast = arcs["slow"].get(name), arcs["fast"].get(name)
        if not slow or not fast or slow.keys() != fast.keys():
            failures.append(f"{name}: clk arcs missing at {'slow' if not slow else 'fast'}")
            continue
        for table in slow:
            if len(slow[table]) != len(fast[table]) or any(s <= f for s, f in zip(slow[table], fast[table])):
                failures.append(f"{name}: clk {table} at slow {slow[table][:3]} is not slower than fast "
                                f"{fast[table][:3]}")


def check_pin_order(folder, signals, failures):
    edges = read_pin_order(folder / PIN_ORDER)
    for edge in EDGES:
        if not edges.get(edge):
            failures.append(f"pin order: the {edge} edge is empty")
    for edge, places in edges.items():
        for name, layer, x, y in places:
            rects = [r for r in signals.get(name, {"rects": []})["rects"] if r[0] == layer]
            if not any(abs((r[1] + r[3]) / 2 - x) < 0.01 and abs((r[2] + r[4]) / 2 - y) < 0.01 for r in rects):
                failures.append(f"pin order: {name} on {layer} at ({x}, {y}) is no LEF pin there")
    top = edges.get("top", [])
    if any(abs(y - DIE_UM[1]) > 1.0 for _, _, _, y in top):
        failures.append("pin order: a top-edge pin lies below the die's top")
    if len({x for _, _, x, _ in edges.get("notch", [])}) > 1:
        failures.append("pin order: the notch pins are not on one vertical edge")


def run(folder):
    folder = Path(folder)
    failures = []
    missing = [name for name in VIEWS if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    failures += [f"{name} is missing or empty" for name in missing]
    checks = [
        ("popa_fdp.v", lambda text: "module popa_fdp" in text),
        ("popa_fdp_pwr.v", lambda text: "module popa_fdp" in text),
        ("popa_fdp.spef", lambda text: text.startswith("*SPEF") and '*DESIGN "popa_fdp"' in text[:4000]),
        ("popa_fdp.func.sdc", lambda text: "create_clock" in text),
        ("popa_fdp.shift.sdc", lambda text: "create_clock" in text),
    ]
    for name, looks_right in checks:
        if name not in missing and not looks_right((folder / name).read_text(errors="replace")):
            failures.append(f"{name} does not look like its kind")
    if "popa_fdp.gds" not in missing and (folder / "popa_fdp.gds").read_bytes()[:4] != b"\x00\x06\x00\x02":
        failures.append("popa_fdp.gds has no GDSII header")
    if LEF in missing:
        return failures
    try:
        signals = check_lef(folder, failures)
        if not set(LIBERTY.values()) & set(missing):
            check_liberty(folder, signals, failures)
        if PIN_ORDER not in missing:
            check_pin_order(folder, signals, failures)
    except (ViewError, ValueError, KeyError, IndexError) as error:
        failures.append(f"a view could not be read: {error!r}")
    return failures


def write_sample(folder):
    """A small, consistent view set: three signal pins, the supplies and both corners."""
    folder.mkdir(parents=True, exist_ok=True)
    pins = {"clk": ("INPUT", "Metal2", (828.86, 1552.58, 829.06, 1553.58)),
            "det_data[0]": ("INPUT", "Metal3", (1397.24, 43.16, 1398.24, 43.36)),
            "res_data[0]": ("OUTPUT", "Metal2", (922.46, 1552.58, 922.66, 1553.58))}
    lef = ["VERSION 5.8 ;", "MACRO popa_fdp", "  CLASS BLOCK ;", f"  SIZE {DIE_UM[0]} BY {DIE_UM[1]} ;"]
    for name, (direction, layer, rect) in pins.items():
        lef += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                f"      LAYER {layer} ;", "        RECT  %s %s %s %s ;" % rect, "    END", f"  END {name}"]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                f"      LAYER {SUPPLY_LAYER} ;", "        RECT  20 15 23.2 1538 ;", "    END", f"  END {name}"]
    lef += ["  OBS", "    LAYER Metal1 ;", "      RECT 0 0 10 10 ;", "  END", "END popa_fdp", "END LIBRARY"]
    (folder / LEF).write_text("\n".join(lef) + "\n")
    for corner, scale in (("slow", 2.0), ("fast", 1.0)):
        (folder / LIBERTY[corner]).write_text(f"""library (popa_fdp_{corner}) {{
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type ("det_data") {{ base_type : array; data_type : bit; bit_width : 1; bit_from : 0; bit_to : 0; }}
  cell ("popa_fdp") {{
    pin("clk") {{ direction : input; clock : true; }}
    pg_pin("VDD") {{ pg_type : primary_power; voltage_name : "VDD"; }}
    pg_pin("VSS") {{ pg_type : primary_ground; voltage_name : "VSS"; }}
    bus("det_data") {{ bus_type : det_data; direction : input; }}
    pin("res_data[0]") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{ index_1("0.001, 0.1"); values("{scale * 1.0},{scale * 1.2}"); }}
        cell_fall(template_1) {{ index_1("0.001, 0.1"); values("{scale * 1.1},{scale * 1.3}"); }}
      }}
    }}
  }}
}}
""")
    (folder / PIN_ORDER).write_text("# edge pin layer x_um y_um\n"
                                    "notch  det_data[0]      Metal3   1397.74     43.26\n"
                                    "top    clk              Metal2    828.96   1553.08\n"
                                    "top    res_data[0]      Metal2    922.56   1553.08\n")
    (folder / "popa_fdp.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58")
    (folder / "popa_fdp.v").write_text("module popa_fdp (clk);\nendmodule\n")
    (folder / "popa_fdp_pwr.v").write_text("module popa_fdp (clk, VDD, VSS);\nendmodule\n")
    (folder / "popa_fdp.spef").write_text('*SPEF "ieee 1481-1999"\n*DESIGN "popa_fdp"\n')
    for mode in ("func", "shift"):
        (folder / f"popa_fdp.{mode}.sdc").write_text("create_clock -name clk -period 7.5 [get_ports {clk}]\n")


def selftest(folder):
    """A consistent sample passes, and each broken copy of it fails for its own reason."""
    folder = Path(folder)
    cases = ["good", "lef_pin_dropped", "corners_swapped", "supply_on_metal5", "top_edge_empty"]
    for case in cases:
        shutil.rmtree(folder / case, ignore_errors=True)
    good = folder / "good"
    write_sample(good)
    failures = run(good)
    print(f"selftest: sample views, {len(failures)} failures {failures[:2]}")
    passed = not failures

    def broken(name, change, expected):
        copy = folder / name
        shutil.copytree(good, copy)
        change(copy)
        found = [f for f in run(copy) if expected in f]
        print(f"selftest: {name}: {'rejected' if found else 'ACCEPTED'} {found[:1]}")
        return bool(found)

    def drop_lef_pin(copy):
        text = (copy / LEF).read_text()
        (copy / LEF).write_text(re.sub(r"  PIN det_data\[0\]\n.*?  END det_data\[0\]\n", "", text, flags=re.S))

    def swap_corners(copy):
        slow, fast = (copy / LIBERTY["slow"]), (copy / LIBERTY["fast"])
        text = slow.read_text()
        slow.write_text(fast.read_text())
        fast.write_text(text)

    def supply_on_metal5(copy):
        text = (copy / LEF).read_text()
        (copy / LEF).write_text(text.replace(f"LAYER {SUPPLY_LAYER} ;", "LAYER Metal5 ;", 1))

    def empty_top_edge(copy):
        lines = (copy / PIN_ORDER).read_text().splitlines(keepends=True)
        (copy / PIN_ORDER).write_text("".join(line for line in lines if not line.startswith("top")))

    passed &= broken("lef_pin_dropped", drop_lef_pin, "pins differ from the LEF's signal pins")
    passed &= broken("corners_swapped", swap_corners, "is not slower than fast")
    passed &= broken("supply_on_metal5", supply_on_metal5, "expected USE POWER on TopMetal1")
    passed &= broken("top_edge_empty", empty_top_edge, "the top edge is empty")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", metavar="FOLDER", help="show that broken copies of a sample view set fail")
    parser.add_argument("views", nargs="?", help="the views folder written by the flow")
    args = parser.parse_args()
    if args.selftest:
        if not selftest(args.selftest):
            print("selftest: FAIL, the check passed a broken view set or failed a sound one")
            return 1
        print("selftest: PASS")
        return 0
    if not args.views:
        parser.error("give the views folder")
    failures = run(args.views)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views check: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
