#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |[\w$]+) \(\n(.*?)\n  \);", re.M | re.S)
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
OUTPUT = re.compile(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


def fail(message):
    print(f"reset: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, **options):
    try:
        with log.open("w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {timeout} s, see {log}")
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        for name, body in MODULE.findall(path.read_text()):
            outputs[name] = set(OUTPUT.findall(body))
    return outputs


def base_name(name):
    return name.lstrip("\\").split("$")[0]


def drop_reset(text, flop, reset_source, outputs):
    top = re.search(r"^module isq\(.*?^endmodule", text, re.M | re.S)
    if not top:
        fail("no module isq in the netlist")
    instances = []
    driver = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text, top.start(), top.end()):
        cell, name = match.group(1), match.group(2).strip()
        pins = {}
        for line in match.group(3).splitlines():
            pin = PIN.match(line)
            if pin:
                pins[pin.group(1)] = pin.group(2).strip()
        index = len(instances)
        instances.append((cell, name, pins, match.start(3), match.end(3)))
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = index
            else:
                loads[net].append((index, pin))

    def find(wanted):
        found = [i for i, entry in enumerate(instances) if base_name(entry[1]) == wanted and "CLK" in entry[2]]
        if len(found) != 1:
            fail(f"{len(found)} flip-flops named {wanted} in the netlist")
        return found[0]

    # reset tree: the synchronizer output and every buffer and inverter behind
    # it, with the value each net has while the reset is asserted. QN is low
    # then, because the synchronizer is set.
    source = instances[find(reset_source)]
    asserted = {source[2]["QN"]: 0}
    queue = [source[2]["QN"]]
    while queue:
        net = queue.pop()
        for index, pin in loads[net]:
            cell, _, pins, _, _ = instances[index]
            if cell.startswith(("BUF", "INV")) and "Y" in pins and pins["Y"] not in asserted:
                asserted[pins["Y"]] = asserted[net] ^ cell.startswith("INV")
                queue.append(pins["Y"])

    # nearest gates in front of the flip-flop's D pin that take the reset
    target = instances[find(flop)]
    frontier = {target[2]["D"]}
    seen = set(frontier)
    edits = []
    for depth in range(1, 9):
        following = set()
        for net in frontier:
            index = driver.get(net)
            if index is None:
                continue
            cell, _, pins, _, _ = instances[index]
            if cell not in outputs or any(pin.lower().endswith("clk") for pin in pins):
                continue
            for pin, input_net in pins.items():
                if pin in outputs[cell]:
                    continue
                if input_net in asserted:
                    edits.append((index, pin, 1 - asserted[input_net], depth))
                elif input_net not in seen:
                    seen.add(input_net)
                    following.add(input_net)
        if edits:
            break
        frontier = following
    if not edits:
        fail(f"no reset found within eight gates of the D pin of {flop}")

    # tie each reset pin to its released value
    pieces = []
    position = 0
    for index, pin, value, depth in sorted(edits, key=lambda edit: instances[edit[0]][3]):
        cell, name, pins, start, end = instances[index]
        body = text[start:end]
        body, count = re.subn(rf"(\.{pin}\()[^()]*(\))", rf"\g<1>1'b{value}\g<2>", body)
        if count != 1:
            fail(f"could not edit pin {pin} of {name}")
        pieces += [text[position:start], body]
        position = end
        output = next(net for p, net in pins.items() if p in outputs[cell])
        print(f"reset: fault {name} ({cell}) pin {pin} tied to {value}, {depth} gate(s) before "
              f"the D pin of {flop}, output drives {len(loads[output])} load(s)")
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--cells", type=Path, nargs="+", required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--drop-reset", metavar="FLOP")
    parser.add_argument("--reset-source", default="u_reset_core.rst")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.netlist, args.bench, *args.cells]:
        if not path.is_file():
            fail(f"missing {path}")
    args.build.mkdir(parents=True, exist_ok=True)
    build = args.build.resolve()

    netlist = args.netlist
    text = netlist.read_text()
    cells = len(re.findall(r"^\s*(?:\w+_ASAP7_75t_\w+|fakeregfile_64x64) ", text, re.M))
    print(f"reset: netlist {netlist}, {cells} cells")
    if args.drop_reset:
        netlist = build / "reset_fault.v"
        netlist.write_text(drop_reset(text, args.drop_reset, args.reset_source, output_pins(args.cells)))

    # simulation
    started = time.monotonic()
    run(["iverilog", "-g2012", "-o", str(build / "reset.vvp"), "-s", "isq_reset_tb", str(args.bench.resolve()),
         *[str(cell.resolve()) for cell in args.cells], str(netlist.resolve())], build / "iverilog.log", 1800)
    compiled = time.monotonic()
    run(["vvp", "-n", "reset.vvp"], build / "vvp.log", args.timeout, cwd=build)
    finished = time.monotonic()

    output = (build / "vvp.log").read_text()
    for line in output.splitlines():
        if line.startswith("reset:"):
            print(line)
    print(f"reset: compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")
    if "reset: PASS" in output:
        return
    if "reset: FAIL" not in output:
        fail("no result from the testbench")
    sys.exit(1)


if __name__ == "__main__":
    main()
