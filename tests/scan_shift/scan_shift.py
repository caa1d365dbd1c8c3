#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist and checks it at scan_out."""

import argparse
import gzip
import os
import re
import signal
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CELL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
CLOCKS = ("core_clk", "reg_clk")
RESETS = ("core_rst_n", "reg_rst_n")
SHIFT_PERIOD_NS = 10


def cell_models(platform, out):
    """Cell modules from the slow Liberty views, and clock gates, which Liberty leaves without a function."""
    models = out / "cells.v"
    lib_dir = platform / "lib" / "NLDM"
    views = []
    for flavor in ("RVT", "LVT"):
        for group in CELL_GROUPS:
            source = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_2*.lib*"))[0]
            target = out / "lib" / source.name.removesuffix(".gz")
            target.parent.mkdir(parents=True, exist_ok=True)
            data = source.read_bytes()
            target.write_bytes(gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data)
            views.append(target)
    script = "read_liberty -ignore_miss_func " + " ".join(str(view) for view in views)
    script += f"; write_verilog -noattr {models}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)

    gates = sorted({name for view in views for name in re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", view.read_text())})
    with open(out / "clock_gates.v", "w") as handle:
        for name in gates:
            handle.write(f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

""")
    for view in views:
        view.unlink()
    return [models, out / "clock_gates.v"]


def ports(netlist, top):
    """Direction and width of each port of the netlist's module TOP."""
    text = netlist.read_text()
    body = re.search(rf"\bmodule\s+{top}\b.*?\bendmodule\b", text, re.S)
    if not body:
        raise SystemExit(f"scan_shift: {netlist} has no module {top}")
    found = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body.group(0), re.M):
        bits = 1
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            bits = abs(high - low) + 1
        for name in names.split(","):
            found[name.strip()] = (direction, bits)
    return found


def scan_flops(netlist, top):
    """Scan flops in module TOP, each block counted with its own netlist."""
    text = netlist.read_text()
    body = re.search(rf"\bmodule\s+{top}\b.*?\bendmodule\b", text, re.S).group(0)
    return len(re.findall(r"^\s*SDF\w+\s+\S+\s*\(", body, re.M)), body


def testbench(top, port_list, cycles, seed, path):
    chains = port_list["scan_in"][1]
    lines = [f"module scan_shift_tb;", f"  logic clock = 1'b0;", f"  logic [{chains - 1}:0] scan_in, scan_out;"]
    connections = []
    for name, (direction, bits) in port_list.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            lines.append(f"  wire [{bits - 1}:0] out_{name};")
            connections.append(f".{name}(out_{name})")
        elif name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in RESETS:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({bits}'d0)")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines += [
        f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;",
        "  integer handle, cycle;",
        "  initial begin",
        f"    void'($urandom({seed}));",
        '    handle = $fopen("shift.txt", "w");',
        "    scan_in = '0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        f"      for (int chain = 0; chain < {chains}; chain++) scan_in[chain] = 1'($urandom);",
        "      @(posedge clock);",
        "      #1;",
        '      $fwrite(handle, "%h %h\\n", scan_in, scan_out);',
        "    end",
        "    $fclose(handle);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def chain_delay(inputs, outputs, chain, limit):
    """Number of flops and polarity with which OUTPUTS repeat INPUTS, or None."""
    cycles = len(inputs)
    sent = [(value >> chain) & 1 for value in inputs]
    seen = [(value >> chain) & 1 for value in outputs]
    for length in range(1, limit + 1):
        shift = length - 1
        for polarity in (0, 1):
            if all(seen[cycle] == sent[cycle - shift] ^ polarity for cycle in range(shift, cycles)):
                return length, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the netlist's top module")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--block", type=Path, action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--limit", type=int, default=500, help="flops a chain")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-minutes", type=int, default=20)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    out = options.out
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    began = time.time()

    # SOURCES
    port_list = ports(options.netlist, options.level)
    if "scan_in" not in port_list or "scan_out" not in port_list:
        raise SystemExit(f"scan_shift: {options.level} has no scan_in and scan_out ports")
    chains = port_list["scan_in"][1]
    flops, body = scan_flops(options.netlist, options.level)
    for block in options.block:
        block_name = re.search(r"\bmodule\s+(\w+)", block.read_text()).group(1)
        copies = len(re.findall(rf"^\s*{block_name}\s+\S+\s*\(", body, re.M))
        flops += copies * scan_flops(block, block_name)[0]
    models = cell_models(options.platform, out)
    macros = sorted(str(path) for path in (ROOT / "tb" / "macros").glob("fakeram*.v"))
    cycles = 2 * options.limit + 64
    testbench(options.level, port_list, cycles, options.seed, out / "scan_shift_tb.sv")

    # BUILD AND RUN
    sources = [str(path) for path in models] + macros + [str(options.netlist)] + [str(path) for path in options.block]
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique", "-j", str(options.threads),
                "--build-jobs", "1", "--top-module", "scan_shift_tb", "-Mdir", str(out / "obj"), "-o", "shift"]
    makefile = ["-f", "Vscan_shift_tb.mk"]
    # Each block is verilated and compiled once, as a library that all its copies share.
    if options.block:
        control = out / "blocks.vlt"
        names = [re.search(r"\bmodule\s+(\w+)", block.read_text()).group(1) for block in options.block]
        control.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in names))
        verilate += ["--hierarchical", str(control)]
        makefile = ["-f", "Vscan_shift_tb_hier.mk", "hier_build"]
    verilate += sources + [str(out / "scan_shift_tb.sv")]

    # Verilation runs as its own step with one make job, and only the compile is parallel. The generated
    # hierarchical makefile gives a block's two outputs one recipe, so a parallel make verilates every
    # block twice at once, into the same files.
    compile = ["make", "-C", str(out / "obj"), "-j", str(options.threads)] + makefile
    # One short run: an unoptimized model builds several times faster.
    compile += ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
    deadline = time.time() + options.build_minutes * 60
    with open(out / "build.log", "w") as log:
        for command in (verilate, compile):
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                status = process.wait(timeout=max(deadline - time.time(), 1))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                print(f"scan_shift: FAIL, the model did not build within {options.build_minutes} minutes")
                return 1
            if status != 0:
                print(f"scan_shift: FAIL, the model did not build, see {out / 'build.log'}")
                return 1
    built = time.time()
    with open(out / "run.log", "w") as log:
        command = [str((out / "obj" / "shift").resolve()), "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"]
        if subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"scan_shift: FAIL, the simulation stopped, see {out / 'run.log'}")
            return 1

    # CHECK
    inputs, outputs = [], []
    for line in (out / "shift.txt").read_text().split("\n"):
        if line.strip():
            sent, seen = line.split()
            inputs.append(int(sent, 16))
            outputs.append(int(seen, 16))
    if len(inputs) != cycles:
        print(f"scan_shift: FAIL, {len(inputs)} of {cycles} cycles were recorded")
        return 1

    failures = 0
    total = 0
    lengths = []
    with open(out / "chains.txt", "w") as table:
        for chain in range(chains):
            found = chain_delay(inputs, outputs, chain, 2 * options.limit)
            if found is None:
                failures += 1
                print(f"scan_shift: FAIL, chain {chain} does not return its pattern at scan_out[{chain}] "
                      f"within {2 * options.limit} flops")
                table.write(f"{chain} broken\n")
                continue
            length, polarity = found
            if length > options.limit:
                failures += 1
                print(f"scan_shift: FAIL, chain {chain} shifts through {length} flops, over the limit of {options.limit}")
            total += length
            lengths.append(length)
            table.write(f"{chain} {length} {'inverted' if polarity else 'direct'}\n")
    if failures == 0 and total != flops:
        failures += 1
        print(f"scan_shift: FAIL, the chains hold {total} flops and the netlist has {flops} scan flops")

    print(f"scan_shift: {options.level}, {chains} chains, {total} of {flops} scan flops, "
          f"longest {max(lengths) if lengths else 0}, {cycles} shift cycles; "
          f"build {built - began:.0f} s, run {time.time() - built:.0f} s")
    if failures:
        print(f"scan_shift: FAIL, {failures} faults")
        return 1
    print(f"scan_shift: PASS, every chain shifts its pattern to scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
