#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
WINDOW = 100


def fail(message):
    print(f"scan: FAIL {message}")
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


def cut_chain(text, chain, order):
    flops = [line.split(" ", 2)[2] for line in order if line.split(" ", 1)[0] == str(chain)]
    if not flops:
        fail(f"chain {chain} has no flip-flops to cut")
    position = len(flops) // 2
    name = flops[position].replace("\\", "")
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[\w$]+", name) else re.escape(name)
    match = re.search(rf"^ \w+ {escaped} \(.*?\);", text, re.M | re.S)
    if not match:
        fail(f"flip-flop {name} not found in the netlist")
    body, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", match.group(0))
    if count != 1:
        fail(f"flip-flop {name} has {count} SI pins")
    print(f"scan: fault chain {chain} cut at flip-flop {position + 1} of {len(flops)} ({name}), SI tied to 0")
    return text[:match.start()] + body + text[match.end():]


# shift and polarity at which scan_out repeats scan_in, over at least WINDOW cycles
def measure(inputs, outputs):
    cycles = len(inputs)
    for shift in range(cycles - WINDOW + 1):
        for polarity in "01":
            if all(outputs[i] in "01" and (outputs[i] != inputs[i - shift]) == (polarity == "1")
                   for i in range(shift, cycles)):
                return shift, int(polarity)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--cells", type=Path, nargs="+", required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--cut-chain", type=int)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in [args.odb, args.bench, *args.cells]:
        if not path.is_file():
            fail(f"missing {path}")
    args.build.mkdir(parents=True, exist_ok=True)
    build = args.build.resolve()
    started = time.monotonic()

    # netlist and chains from the placed database
    environment = dict(os.environ, SCAN_ODB=str(args.odb.resolve()), SCAN_OUT=str(build))
    run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
         str(Path(__file__).with_name("scan_shift.tcl"))], build / "openroad.log", 1800, env=environment)
    chains = {}
    for line in (build / "chains.txt").read_text().splitlines():
        chain, flops, latches, inversions, end = line.split(" ", 4)
        chains[int(chain)] = (int(flops), int(latches), int(inversions), end)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chains {sorted(chains)} in the database, not 0 to {CHAINS - 1}")
    broken = [chain for chain, entry in chains.items() if entry[3] != f"scan_out[{chain}]"]
    if broken:
        fail(f"chains {broken} do not reach their scan_out port in the database")

    netlist = build / "placed.v"
    if args.cut_chain is not None:
        order = (build / "chain_order.txt").read_text().splitlines()
        faulty = build / "placed_cut.v"
        faulty.write_text(cut_chain(netlist.read_text(), args.cut_chain, order))
        netlist = faulty
    written = time.monotonic()

    # shift
    cycles = max(entry[0] for entry in chains.values()) + WINDOW
    run(["iverilog", "-g2012", "-o", str(build / "scan.vvp"), "-s", "isq_scan_tb", str(args.bench.resolve()),
         *[str(cell.resolve()) for cell in args.cells], str(netlist)], build / "iverilog.log", 1800)
    compiled = time.monotonic()
    run(["vvp", "-n", "scan.vvp", f"+cycles={cycles}", f"+random={WINDOW}"], build / "vvp.log", args.timeout, cwd=build)
    finished = time.monotonic()

    lines = (build / "scan_stream.txt").read_text().split()
    inputs = lines[0::2]
    outputs = lines[1::2]
    if len(inputs) != cycles:
        fail(f"{len(inputs)} shift cycles recorded, not {cycles}")

    # compare
    failures = []
    for chain in range(CHAINS):
        flops, latches, inversions, _ = chains[chain]
        bit = CHAINS - 1 - chain
        found = measure([value[bit] for value in inputs], [value[bit] for value in outputs])
        expected = "inverting" if inversions % 2 else "non-inverting"
        if found is None:
            values = "/".join(sorted(set(value[bit] for value in outputs[flops:])))
            result = f"scan_in[{chain}] never reaches scan_out[{chain}], which reads {values} once the chain is full, FAIL"
            failures.append(chain)
        else:
            shift, polarity = found
            ok = shift + 1 == flops and polarity == inversions % 2
            result = f"measured {shift + 1} {'inverting' if polarity else 'non-inverting'}, {'PASS' if ok else 'FAIL'}"
            if not ok:
                failures.append(chain)
        latch_text = f", {latches} lockup latch" if latches else ""
        print(f"scan: chain {chain} {flops} flip-flops{latch_text}, {inversions} inversions ({expected}), {result}")

    print(f"scan: {cycles} shift cycles, netlist {written - started:.0f} s, compile {compiled - written:.0f} s, "
          f"simulation {finished - compiled:.0f} s")
    if failures:
        fail(f"chains {' '.join(map(str, failures))} broken")
    print("scan: PASS")


if __name__ == "__main__":
    main()
