#!/usr/bin/env python3
"""Hold the block abstract to the database that it was written from."""
import argparse
import sys

from lef_text import ReadError, read_database, read_lef

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"


def edge(die, box):
    x0, y0, x1, y1 = die
    edges = [name for name, touches in (("west", box[0] == x0), ("east", box[2] == x1),
                                        ("south", box[1] == y0), ("north", box[3] == y1)) if touches]
    return "+".join(edges) or "inside"


def pin_edges(die, shapes):
    return sorted({edge(die, box) for _, box in shapes})


def pin_layers(shapes):
    return sorted({layer for layer, _ in shapes})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--database", required=True, help="dump of scripts/views_db.tcl")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        database = read_database(args.database)
    except (OSError, ReadError) as error:
        print(f"lef: FAIL read: {error}")
        return 1

    failures = []

    def expect(group, condition, message):
        if not condition:
            failures.append((group, message))

    # outline
    die = database["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    expect("outline", lef["class"] == "BLOCK", f"class {lef['class']}, not BLOCK")
    expect("outline", lef["size"] == (round(width, 3), round(height, 3)),
           f"size {lef['size']}, database die {width:.3f} x {height:.3f}")
    expect("outline", die[:2] == (0, 0), f"database die starts at {die[:2]}")
    expect("outline", lef["foreign"] is not None and lef["foreign"][1:] == (0, 0), f"foreign {lef['foreign']}")
    expect("outline", lef["origin"] in (None, (0, 0)), f"origin {lef['origin']}")

    # pin names
    ports = dict(database["pins"])
    for name, supply in database["supplies"].items():
        ports[name] = {"direction": "INOUT", "use": supply["use"], "shapes": supply["shapes"]}
    extra = sorted(set(lef["pins"]) - set(ports))
    missing = sorted(set(ports) - set(lef["pins"]))
    expect("names", not extra, f"{len(extra)} pins that the database lacks: {' '.join(extra[:8])}")
    expect("names", not missing, f"{len(missing)} ports without a pin: {' '.join(missing[:8])}")

    # each pin against its port
    for name in sorted(set(lef["pins"]) & set(ports)):
        pin, port = lef["pins"][name], ports[name]
        expect("direction", pin["direction"] == port["direction"],
               f"{name}: {pin['direction']} in the LEF, {port['direction']} in the database")
        expect("use", pin["use"] == port["use"], f"{name}: {pin['use']} in the LEF, {port['use']} in the database")
        expect("layer", pin_layers(pin["shapes"]) == pin_layers(port["shapes"]),
               f"{name}: {pin_layers(pin['shapes'])} in the LEF, {pin_layers(port['shapes'])} in the database")
        if port["use"] in ("POWER", "GROUND"):
            expect("layer", pin_layers(pin["shapes"]) == [SUPPLY_LAYER],
                   f"{name}: supply pin on {pin_layers(pin['shapes'])}, not {SUPPLY_LAYER}")
        else:
            expect("edge", pin_edges(die, pin["shapes"]) == pin_edges(die, port["shapes"]),
                   f"{name}: {pin_edges(die, pin['shapes'])} in the LEF, "
                   f"{pin_edges(die, port['shapes'])} in the database")
        expect("shape", sorted(set(pin["shapes"])) == sorted(set(port["shapes"])),
               f"{name}: {len(pin['shapes'])} shapes differ from the database's {len(port['shapes'])}")

    # obstructions
    covered = {layer for layer, _ in lef["obstructions"]}
    expect("obstruction", set(SIGNAL_LAYERS) <= covered,
           f"no obstruction on {sorted(set(SIGNAL_LAYERS) - covered)}")
    expect("obstruction", SUPPLY_LAYER not in covered, f"obstruction on {SUPPLY_LAYER} over the supply pins")

    by_edge = {}
    for name, port in database["pins"].items():
        key = (pin_edges(die, port["shapes"])[0], pin_layers(port["shapes"])[0])
        by_edge[key] = by_edge.get(key, 0) + 1
    print(f"lef: {args.lef} against {args.database}")
    print(f"lef: outline {width:.3f} x {height:.3f} um, {len(database['pins'])} signal pins "
          f"({', '.join(f'{count} {side} {layer}' for (side, layer), count in sorted(by_edge.items()))}), "
          f"supply {' '.join(sorted(database['supplies']))}")
    groups = ["outline", "names", "direction", "use", "layer", "edge", "shape", "obstruction"]
    for group in groups:
        found = [message for failed, message in failures if failed == group]
        if found:
            print(f"lef: FAIL {group} ({len(found)})")
            for message in found[:20]:
                print(f"lef: FAIL {group} {message}")
        else:
            print(f"lef: PASS {group}")
    print("lef: FAIL" if failures else "lef: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
