#!/usr/bin/env python3
# Scan shift preparation and report

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CHAIN_LINE = re.compile(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
FLOP_LINE = re.compile(r"flop (\d+) (\d+) (\S+)$")
RESULT_LINE = re.compile(r"scan: chain (\d+) (\S+) (\d+) flops (pass|FAIL)\b(.*)$")
SUMMARY_LINE = re.compile(r"^scan: (\d+) passed, (\d+) failed$")


def say(message):
    print(f"scan-shift: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def read_chains(path):
    if not path.is_file():
        fail(f"no chain list at {path}")
    chains = {}
    flops = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{path} does not begin with its header line")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        chain = CHAIN_LINE.match(line)
        flop = FLOP_LINE.match(line)
        if chain:
            index, clock, length, port_in, port_out = chain.groups()
            index = int(index)
            if int(port_in) != index or int(port_out) != index:
                fail(f"{path}:{number}: chain {index} is not on scan_in[{index}] and scan_out[{index}]")
            if index in chains:
                fail(f"{path}:{number}: chain {index} is listed twice")
            chains[index] = (clock, int(length))
            flops[index] = []
        elif flop:
            index, position, name = int(flop.group(1)), int(flop.group(2)), flop.group(3)
            if index not in flops or position != len(flops[index]):
                fail(f"{path}:{number}: flop out of order: {line}")
            flops[index].append(name)
        else:
            fail(f"{path}:{number}: line not understood: {line}")
    if not chains:
        fail(f"{path} lists no chains")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chain indices are not 0 to {len(chains) - 1}")
    for index, (clock, length) in chains.items():
        if len(flops[index]) != length:
            fail(f"{path}: chain {index} declares {length} flops and lists {len(flops[index])}")
        if length == 0:
            fail(f"{path}: chain {index} is empty")
    return chains, flops


def port_width(netlist_text, name):
    match = re.search(rf"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?{name}\s*;", netlist_text, re.M)
    if not match:
        match = re.search(rf"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?{name}\s*;", netlist_text, re.M)
    if not match:
        return 0
    if match.group(1) is None:
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def instance_pattern(name):
    return re.compile(rf"^\s*(\S+)\s+(?:\\{re.escape(name)}|{re.escape(name)})\s*\(", re.M)


def kit_libraries():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {flavour} slow-corner Liberty file in the kit, found {len(found)}")
            libraries.append(found[0])
    return libraries


def liberty_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def clock_gate_model(cell):
    return (
        f"module {cell} (CLK, ENA, SE, GCLK);\n"
        "  input CLK;\n"
        "  input ENA;\n"
        "  input SE;\n"
        "  output GCLK;\n"
        "  reg IQ;\n"
        "  always @(CLK or ENA or SE)\n"
        "    if (!CLK)\n"
        "      IQ = ENA | SE;\n"
        "  assign GCLK = CLK & IQ;\n"
        "endmodule\n"
    )


# The models have no delays. Their flops update with nonblocking assignments, so a deep clock tree cannot make a
# flop take the new value of the flop ahead of it.
def build_models(out_dir, used_cells, bare_cells):
    libraries = kit_libraries()
    models = out_dir / "cells.v"
    say(f"cell models from {len(libraries)} Liberty files")
    commands = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    commands += f" write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("yosys could not turn the Liberty files into models")
    text = models.read_text()
    modelled = set(re.findall(r"^module (\S+?)\(", text, re.M))

    # Model the clock gates, whose state table Yosys leaves out
    # The kit gates are latch_posedge_precontrol cells, so the test enable is ORed in ahead of the latch.
    gates = []
    for library in libraries:
        for cell, kind in re.findall(r"cell \((\w+)\)\s*\{[^{}]*?clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", liberty_text(library)):
            if cell in modelled:
                continue
            if kind != "latch_posedge_precontrol":
                if cell in used_cells:
                    fail(f"{cell} is a {kind} clock gate, which has no model here")
                continue
            gates.append(clock_gate_model(cell))
            modelled.add(cell)

    # Give cells without pins, such as taps and fillers, empty models
    empty = sorted((bare_cells & used_cells) - modelled)
    modelled.update(empty)
    with models.open("a") as handle:
        handle.write("".join(gates))
        handle.write("".join(f"module {cell} ();\nendmodule\n" for cell in empty))
    say(f"{len(modelled)} cell models, {len(gates)} of them clock gates and {len(empty)} without pins")

    missing = sorted(used_cells - modelled)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    return models


def cut_copy(netlist_text, chains, flops, out_dir):
    index = max(chains, key=lambda chain: (chains[chain][1], -chain))
    position = chains[index][1] // 2
    name = flops[index][position]
    match = instance_pattern(name).search(netlist_text)
    if not match:
        fail(f"flop {name} is not in the netlist")
    end = netlist_text.index(");", match.end())
    body = netlist_text[match.start():end]
    cut_body, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", body)
    if count != 1:
        fail(f"flop {name} has no single SI connection to cut")
    broken = out_dir / "rfc_cut.v"
    broken.write_text(netlist_text[:match.start()] + cut_body + netlist_text[end:])
    (out_dir / "cut.txt").write_text(f"{index} {position} {name}\n")
    say(f"copy with the scan input of chain {index} cut at flop {position} ({name})")
    return broken


def prepare(args):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.tab", "chain_count", "files.f", "cut.txt", "rfc_cut.v", "sim.log", "sim.status"):
        (out_dir / stale).unlink(missing_ok=True)

    # Read the chain list
    chains, flops = read_chains(Path(args.chains))
    total = sum(length for _, length in chains.values())
    say(f"{args.chains}: {len(chains)} chains, {total} flops, "
        f"{min(length for _, length in chains.values())} to {max(length for _, length in chains.values())} a chain")

    # Hold the netlist to the chain list
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")
    netlist_text = netlist.read_text()
    for port in ("scan_in", "scan_out"):
        width = port_width(netlist_text, port)
        if width != len(chains):
            fail(f"{netlist} has {width} {port} pins for {len(chains)} chains")
    instances = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", netlist_text, re.M):
        instances[name] = cell
    bare_cells = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(\s*\)\s*;", netlist_text, re.M))
    absent = [name for names in flops.values() for name in names if name not in instances]
    if absent:
        fail(f"{len(absent)} listed flops are not in the netlist, the first is {absent[0]}")
    say(f"{netlist}: every listed flop is present, {len(instances)} instances")

    # Build the cell models
    macros = sorted(glob.glob(str(ROOT / "tb" / "macros" / "*.v")))
    macro_names = {Path(path).stem for path in macros}
    used_cells = set(instances.values()) - macro_names - {"module"}
    models = build_models(out_dir, used_cells, bare_cells)

    # Cut one chain in a copy, to see the check fail
    if args.cut:
        netlist = cut_copy(netlist_text, chains, flops, out_dir)

    # Write the chain table and the file list
    with (out_dir / "chains.tab").open("w") as handle:
        for index in sorted(chains):
            clock, length = chains[index]
            handle.write(f"{index} {clock} {length}\n")
    (out_dir / "chain_count").write_text(f"{len(chains)}\n")
    files = [models, *macros, netlist.resolve(), ROOT / "tb" / "rfc_scan_tb.sv"]
    (out_dir / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    say(f"ready in {out_dir}")


def report(args):
    out_dir = Path(args.out)
    table = out_dir / "chains.tab"
    log = out_dir / "sim.log"
    if not table.is_file():
        fail(f"no chain table at {table}")
    if not log.is_file():
        fail(f"no simulation log at {log}")
    expected = {}
    for line in table.read_text().splitlines():
        index, clock, length = line.split()
        expected[int(index)] = (clock, int(length))

    # Collect the testbench's verdict on each chain
    results = {}
    summary = None
    for line in log.read_text(errors="replace").splitlines():
        result = RESULT_LINE.match(line)
        if result:
            index, clock, length, verdict, detail = result.groups()
            results[int(index)] = (clock, int(length), verdict, detail.strip(" ,"))
        elif SUMMARY_LINE.match(line):
            summary = line

    # Tabulate every chain of the list
    problems = []
    failed = set()
    print(f"{'chain':>5}  {'clock':<5}  {'length':>6}  result")
    for index in sorted(expected):
        clock, length = expected[index]
        if index not in results:
            print(f"{index:>5}  {clock:<5}  {length:>6}  no result")
            problems.append(f"chain {index} has no result in the log")
            continue
        seen_clock, seen_length, verdict, detail = results[index]
        if (seen_clock, seen_length) != (clock, length):
            problems.append(f"chain {index} was run as {seen_clock} {seen_length}, not {clock} {length}")
        print(f"{index:>5}  {clock:<5}  {length:>6}  {verdict} {detail}".rstrip())
        if verdict != "pass":
            failed.add(index)
    if summary is None:
        problems.append("the testbench did not finish")
    status = args.status
    if status == 124:
        problems.append("the simulation timed out")
    elif status not in (0, 1) or (status == 1 and not failed):
        problems.append(f"the simulator ended with exit code {status}")

    # Expect exactly the cut chain to fail in a broken copy
    cut = out_dir / "cut.txt"
    if cut.is_file():
        index, position, name = cut.read_text().split()
        if problems:
            for problem in problems:
                say(problem)
            fail("the run on the cut copy did not complete")
        if failed != {int(index)}:
            fail(f"the cut copy should fail chain {index} alone, and failed {sorted(failed) or 'none'}")
        say(f"chain {index}, cut at flop {position}, failed as it must")
        say("PASS (expected failure seen)")
        return

    for problem in problems:
        say(problem)
    passed = sum(1 for index in expected if index in results and index not in failed)
    say(f"{passed} of {len(expected)} chains passed")
    if problems or failed:
        say("FAIL")
        sys.exit(1)
    say("PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("--netlist", required=True)
    prepare_command.add_argument("--chains", required=True)
    prepare_command.add_argument("--out", required=True)
    prepare_command.add_argument("--cut", action="store_true")
    report_command = commands.add_parser("report")
    report_command.add_argument("--out", required=True)
    report_command.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
