# ============================================================================
# scan_shift.py
# Scan shift simulation of a routed level's chains
# ============================================================================

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.MULTILINE)
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MODELS = "tb/models"
ICG_TEMPLATE = "ICGx1_ASAP7_75t_R"


def fail(message):
    print(f"SCAN-SHIFT: FAIL, {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as source:
        return source.read()


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cells_used(texts):
    used = set()
    defined = set()
    for text in texts:
        used.update(name for name in INSTANCE.findall(text) if name not in KEYWORDS)
        defined.update(MODULE.findall(text))
    return used - defined


def unpack_libraries(libraries, folder):
    os.makedirs(folder, exist_ok=True)
    unpacked = {}
    for library in libraries:
        name = os.path.basename(library)
        if name.endswith(".gz"):
            name = name[:-3]
        target = os.path.join(folder, name)
        if not os.path.isfile(target) or os.path.getmtime(target) < os.path.getmtime(library):
            opener = gzip.open if library.endswith(".gz") else open
            with opener(library, "rb") as source, open(target, "wb") as copy:
                shutil.copyfileobj(source, copy)
        with open(target) as text:
            unpacked[target] = set(LIBERTY_CELL.findall(text.read()))
    return unpacked


def write_models(used, libraries, out):
    hand = {os.path.splitext(name)[0]: os.path.join(MODELS, name) for name in os.listdir(MODELS)}
    files = [hand[name] for name in sorted(used & hand.keys())]
    rest = used - hand.keys()

    # Other clock gate sizes take the hand-written gate's behaviour
    for name in sorted(cell for cell in rest if cell.startswith("ICG")):
        text = read(hand[ICG_TEMPLATE]).replace(ICG_TEMPLATE, name)
        path = os.path.join(out, f"{name}.sv")
        with open(path, "w") as model:
            model.write(text)
        files.append(path)
        rest.discard(name)

    # Physical cells have no pins and no Liberty
    physical = sorted(cell for cell in rest if cell.startswith(PHYSICAL))
    path = os.path.join(out, "physical.v")
    with open(path, "w") as model:
        for name in physical:
            model.write(f"module {name};\nendmodule\n")
    files.append(path)
    rest -= set(physical)

    # Functional models of the rest from the kit's Liberty
    unpacked = unpack_libraries(libraries, os.path.join(out, "lib"))
    needed = [lib for lib, cells in unpacked.items() if cells & rest]
    found = set().union(*(unpacked[lib] for lib in needed)) if needed else set()
    missing = rest - found
    if missing:
        fail(f"no model for {' '.join(sorted(missing))}")
    path = os.path.join(out, "cells.v")
    script = os.path.join(out, "cells.ys")
    with open(script, "w") as commands:
        for lib in needed:
            commands.write(f"read_liberty -ignore_miss_func {lib}\n")
        commands.write(f"select {' '.join(sorted(rest))}\n")
        commands.write(f"write_verilog -noattr -selected {path}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("cell models were not written")
    written = set(MODULE.findall(read(path)))
    if rest - written:
        fail(f"Liberty gave no function for {' '.join(sorted(rest - written))}")
    files.append(path)
    return files


# ----------------------------------------------------------------------------
# Expected chains
# ----------------------------------------------------------------------------

def record_lengths(record):
    lengths = {}
    for line in read(record).splitlines():
        fields = line.split()
        if len(fields) >= 3:
            lengths[int(fields[0])] = int(fields[2])
    return lengths


def expected_lengths(level_record, part_record, partitions):
    lengths = {}
    if part_record:
        part = record_lengths(part_record)
        for index in range(partitions):
            for chain, length in part.items():
                lengths[index * len(part) + chain] = length
    lengths.update(record_lengths(level_record))
    return lengths


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run_bench(command, out):
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the bench stopped, see {out}/run.log")
    return result.stdout


def simulate_icarus(bench, sources, out):
    start = time.time()
    binary = os.path.join(out, f"{bench}.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", bench] + sources
    with open(os.path.join(out, "iverilog.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the bench did not build, see {out}/iverilog.log")
    built = time.time()
    return run_bench(["vvp", "-n", binary], out), built - start, time.time() - built


def simulate(args, files, out):
    bench = f"{args.level}_scan_tb"
    sources = files + args.netlists + ["tests/scan/scan_check.sv", f"tests/scan/{bench}.sv"]
    if args.simulator == "icarus":
        return simulate_icarus(bench, sources, out)
    build = os.path.join(out, "verilator")
    shutil.rmtree(build, ignore_errors=True)

    start = time.time()
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
               "--x-initial", "unique", "--x-assign", "unique",
               "--timescale", "1ns/1ps", "--top-module", bench,
               "--Mdir", build, "-o", bench] + sources
    with open(os.path.join(out, "verilator.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the bench did not build, see {out}/verilator.log")
    built = time.time()

    # Flops start from random values, so nothing shows the pattern before
    # it has passed the whole chain
    command = [os.path.join(build, bench), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    return run_bench(command, out), built - start, time.time() - built


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge(output, expected, chains, flops, max_length):
    measured = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "SCAN":
            measured[int(fields[1])] = (fields[2], fields[3], int(fields[4]))

    faults = []
    print(f"{'Chain':>5}  {'Expected':>8}  {'Measured':>8}  {'Polarity':<8}  {'X':>3}  Result")
    for chain in range(chains):
        want = expected.get(chain)
        length, polarity, unknown = measured.get(chain, ("missing", "-", 0))
        if chain not in measured:
            verdict = "no result"
        elif length == "none":
            verdict = "no pattern, X" if unknown > 0 else "no pattern"
        elif unknown > 0:
            verdict = "X"
        elif want is None:
            verdict = "not in the chain record"
        elif int(length) != want:
            verdict = "wrong length"
        elif int(length) > max_length:
            verdict = "over the limit"
        else:
            verdict = "ok"
        if verdict != "ok":
            faults.append(f"chain {chain} {verdict}")
        print(f"{chain:>5}  {str(want):>8}  {length:>8}  {polarity:<8}  {unknown:>3}  {verdict}")

    total = sum(int(value[0]) for value in measured.values() if value[0].isdigit())
    print(f"Scan flops {flops}, measured over all chains {total}")
    if total != flops:
        faults.append(f"{flops - total} scan flops outside the measured chains")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["lrp_part", "lrp_top"])
    parser.add_argument("--netlist", dest="netlists", action="append", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--part-record")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, default=300)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    texts = [read(netlist) for netlist in args.netlists]
    files = write_models(cells_used(texts), args.libs.split(), args.out)
    expected = expected_lengths(args.record, args.part_record, args.partitions)

    # Each partition instance holds the partition netlist's flops once more
    flops = len(SCAN_FLOP.findall(texts[0]))
    if args.part_record:
        flops += args.partitions * sum(len(SCAN_FLOP.findall(text)) for text in texts[1:])

    output, build_time, run_time = simulate(args, files, args.out)
    faults = judge(output, expected, args.chains, flops, args.max_length)
    print(f"Build {build_time:.0f} s, shift {run_time:.0f} s")
    if faults:
        fail(", ".join(faults))
    print(f"SCAN-SHIFT: PASS, {args.level} {args.chains} chains")


if __name__ == "__main__":
    main()
