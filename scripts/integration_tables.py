#!/usr/bin/env python3
"""Tables of doc/integration.rst from the committed abstract and the bump sites.

Each table stands between '.. begin generated: NAME' and '.. end generated:
NAME'. With --check the document is compared and left as it is.
"""
import argparse
import re
import sys
import tomllib
from pathlib import Path

from check_lef import edge
from lef_text import read_lef

BUS = re.compile(r"^(.*)\[(\d+)\]$")
EDGE_ORDER = ["north", "south", "west", "east"]


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {cell}".rstrip())
    return lines


def outline_table(lef):
    width, height = lef["size"]
    counts = {}
    for pin in lef["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"][:1]:
            key = (edge((0, 0, width, height), box), layer)
            counts[key] = counts.get(key, 0) + 1
    rows = [["Outline", f"{width:.3f} x {height:.3f} um, origin at the lower-left corner", ""]]
    for (side, layer), count in sorted(counts.items(), key=lambda item: EDGE_ORDER.index(item[0][0])):
        rows.append([f"{side.capitalize()} edge", f"{count} pins", layer])
    rows.append(["Total", f"{sum(counts.values())} signal pins", ""])
    return list_table(["Item", "Value", "Layer"], rows, [20, 60, 20])


def pin_table(lef):
    width, height = lef["size"]
    groups = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = BUS.match(name)
        base = found.group(1) if found else name
        layer, box = pin["shapes"][0]
        side = edge((0, 0, width, height), box)
        along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
        group = groups.setdefault(base, {"bits": [], "side": set(), "layer": set(), "direction": set(),
                                         "use": set(), "along": []})
        group["bits"].append(int(found.group(2)) if found else None)
        group["side"].add(side)
        group["layer"].add(layer)
        group["direction"].add(pin["direction"].lower())
        group["use"].add(pin["use"].lower())
        group["along"].append(along)
    rows = []
    for base, group in sorted(groups.items(), key=lambda item: (EDGE_ORDER.index(sorted(item[1]["side"])[0]),
                                                                min(item[1]["along"]), item[0])):
        bits = group["bits"]
        port = f"``{base}[{max(bits)}:{min(bits)}]``" if bits[0] is not None else f"``{base}``"
        axis = "y" if sorted(group["side"])[0] in ("west", "east") else "x"
        span = f"{axis} {min(group['along']):.3f}" if len(bits) == 1 else \
            f"{axis} {min(group['along']):.3f} to {max(group['along']):.3f}"
        rows.append([port, "/".join(sorted(group["direction"])), str(len(bits)), "/".join(sorted(group["side"])),
                     "/".join(sorted(group["layer"])), span])
    return list_table(["Port", "Dir", "Pins", "Edge", "Layer", "Pin centres (um)"], rows, [28, 10, 8, 10, 10, 34])


def supply_table(lef):
    rows = []
    for name in ("VDD", "VSS"):
        pin = lef["pins"][name]
        shapes = sorted(pin["shapes"], key=lambda shape: shape[1][0])
        widths = sorted({round(box[2] - box[0], 3) for _, box in shapes})
        centres = [(box[0] + box[2]) / 2 for _, box in shapes]
        spans = sorted({(box[1], box[3]) for _, box in shapes})
        rows.append([f"``{name}``", pin["use"].lower(), "/".join(sorted({layer for layer, _ in shapes})),
                     f"{len(shapes)} straps, {'/'.join(f'{w:.3f}' for w in widths)} um wide, "
                     f"x {centres[0]:.3f} to {centres[-1]:.3f}, "
                     f"y {spans[0][0]:.3f} to {spans[0][1]:.3f}" + ("" if len(spans) == 1 else " and others")])
    return list_table(["Pin", "Use", "Layer", "Shapes"], rows, [10, 10, 10, 70])


def bump_table(bumps_path):
    # bumps sit on a 40 um grid that starts 20 um from the die's lower-left
    # corner (scripts/bump_sources.tcl). the source points of one bump lie on
    # one row, on the straps under its 16 um pad.
    sources = tomllib.loads(Path(bumps_path).read_text())["power"]["sources"]
    rows = []
    for net in ("VDD", "VSS"):
        sites = {}
        for layer, x, y in sources[net]:
            site = 20.0 + 40.0 * round((x - 20.0) / 40.0)
            sites.setdefault((y, site), []).append(x)
        by_row = {}
        for (y, site), points in sorted(sites.items()):
            by_row.setdefault(y, []).append(f"{site:.0f} ({len(points)})")
        for y, entries in sorted(by_row.items()):
            rows.append([f"``{net}``", f"{y:.0f}", ", ".join(entries)])
        layers = sorted({layer for layer, _, _ in sources[net]})
        rows.append([f"``{net}``", "total", f"{len(sites)} bumps, {len(sources[net])} source points on {'/'.join(layers)}"])
    return list_table(["Rail", "Row y (um)", "Bump x (um), with the source points on the straps under it"], rows,
                      [10, 14, 76])


LOAD_FF = 10.0
GROUPS = [("disp", "dispatch"), ("issue", "issue"), ("lsu", "load completion"), ("rob", "flush"),
          ("cfg", "register port"), ("jtag", "TAP"), ("scan", "scan"), ("test", "scan"), ("rst", "resets")]


def interface(pin):
    for prefix, name in GROUPS:
        if pin.startswith(prefix):
            return name
    return "other"


def at_load(index, values):
    # linear between the table's two loads around the port load
    for position in range(1, len(index)):
        if index[position] >= LOAD_FF or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            share = (LOAD_FF - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])


def read_model(path):
    figures = {}
    pin = related = kind = None
    index = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            found = re.match(r'pin\("([^"]+)"\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'related_pin : "([^"]+)";', line)
            if found:
                related = found.group(1)
                continue
            found = re.match(r"timing_type : (\w+);", line)
            if found:
                kind = found.group(1)
                continue
            found = re.match(r'index_1\("([^"]+)"\);', line)
            if found:
                index = [float(value) for value in found.group(1).split(",")]
                continue
            found = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line)
            if found:
                table = found.group(1)
                index = None
                continue
            found = re.match(r'values\("([^"]+)"\);', line)
            if found and table:
                values = [float(value) for value in found.group(1).split(",")]
                value = values[0] if len(values) == 1 else at_load(index, values)
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    key = (f"``{pin}``", pin, kind)
                else:
                    key = (interface(pin), related, kind)
                figures.setdefault(key, []).append(value)
                table = None
    return figures


def model_table(libs):
    corners = [corner for corner, _ in libs]
    models = {corner: read_model(path) for corner, path in libs}
    names = {"max_clock_tree_path": "clock insertion, latest", "min_clock_tree_path": "clock insertion, earliest",
             "setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output",
             "falling_edge": "clock to output, falling edge", "combinational": "through"}
    order = list(names)
    keys = sorted(set().union(*models.values()),
                  key=lambda key: (order.index(key[2]) > 1, key[0], order.index(key[2]), key[1]))
    rows = []
    for key in keys:
        row = [key[0], f"``{key[1]}``", names[key[2]]]
        for corner in corners:
            values = models[corner].get(key)
            worst = min(values) if key[2] == "min_clock_tree_path" else max(values)
            row.append(f"{worst:.1f}" if values else "")
        rows.append(row)
    return list_table(["Ports", "Related pin", "Arc", *[corner.upper() for corner in corners]], rows,
                      [22, 14, 28] + [12] * len(corners))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="views/isq.lef")
    parser.add_argument("--bumps", default="signoff/isq.bumps.toml")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--models", nargs="+", default=["ss=views/isq_ss.lib", "tt=views/isq_tt.lib",
                                                          "ff=views/isq_ff.lib"])
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    tables = {"outline": outline_table(lef), "pins": pin_table(lef), "supplies": supply_table(lef),
              "bumps": bump_table(args.bumps),
              "models": model_table([model.split("=", 1) for model in args.models])}

    text = Path(args.doc).read_text()
    for name, lines in tables.items():
        pattern = re.compile(rf"(\.\. begin generated: {name}\n).*?(\.\. end generated: {name}\n)", re.S)
        if not pattern.search(text):
            sys.exit(f"integration: FAIL no place for the {name} table in {args.doc}")
        text = pattern.sub(lambda found: found.group(1) + "\n" + "\n".join(lines) + "\n\n" + found.group(2), text)
    if args.check:
        if text != Path(args.doc).read_text():
            sys.exit(f"integration: FAIL tables of {args.doc} differ from {args.lef}; rerun scripts/integration_tables.py")
        print(f"integration: PASS tables of {args.doc} match {args.lef}")
        return
    Path(args.doc).write_text(text)
    print(f"integration: tables of {args.doc} written from {args.lef} and {args.bumps}")


if __name__ == "__main__":
    main()
