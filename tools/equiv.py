#!/usr/bin/env python3
"""Proves a level's last netlist equal to its RTL with eqcheck, in functional mode."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CELL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")
SCAN_OUT = "scan_out"


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def plain_copy(source, folder):
    """eqcheck reads inputs below its working folder, so libraries are copied there unpacked."""
    target = folder / source.name.removesuffix(".gz")
    data = source.read_bytes()
    target.write_bytes(gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data)
    return target


def without_scan_out(netlist, target):
    """A copy of the netlist whose scan outputs are plain wires, as in the reference."""
    text = netlist.read_text()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port.lstrip("\\") != SCAN_OUT)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
    if count != 1:
        raise SystemExit(f"equiv: {netlist} declares no {SCAN_OUT} output")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--synth", type=Path, required=True, help="the synthesized netlist")
    parser.add_argument("--netlist", type=Path, required=True, help="the last netlist of the layout")
    parser.add_argument("--blackboxes", default="")
    parser.add_argument("--block-libs", default="")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900, help="seconds for the proof")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    design = json.loads(options.design.read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {reset["port"]: 0 if reset["active"] == "low" else 1
              for reset in [design["reset"]] + design.get("more_resets", [])}
    blocks = options.blackboxes.split()

    # eqcheck refuses paths through symbolic links, so it runs in the real folder.
    out = options.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    inputs = out / "in"
    inputs.mkdir(parents=True)

    libraries = []
    lib_dir = options.platform / "lib" / "NLDM"
    for flavor in ("RVT", "LVT"):
        for group in CELL_GROUPS:
            libraries.append(sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))[0])
    libraries += [lib_dir / f"{sram}.lib" for sram in SRAMS]
    libraries += [Path(lib) for lib in options.block_libs.split()]
    copies = [plain_copy(lib, inputs) for lib in libraries]

    # REFERENCE
    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", options.level, "-o", str(reference),
               "--findings", str(out / "findings.txt"), "--remove-port", SCAN_OUT, "--threads", str(options.threads)]
    for lib in copies:
        command += ["--lib", str(lib)]
    for block in list(SRAMS) + blocks:
        command += ["--blackbox", block]
    command += [str(Path(path).resolve()) for path in design["files"]]
    began = time.time()
    if run(command, out / "ref.log") != 0:
        print(f"equiv {options.level}: the reference was not written, see {out / 'ref.log'}")
        return 1
    print(f"equiv {options.level}: reference written in {time.time() - began:.0f} s")

    # An x of the RTL (a read past the end of a list, say) may be any value in the netlist.
    kinds = {line.split()[0] for line in (out / "findings.txt").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    # TWO PROOFS
    # The RTL against the synthesized netlist, with registers free, and the synthesized
    # netlist against the layout's, register by register. The layout keeps every register
    # name, so the second proof is quick, where the RTL against the layout's netlist in one
    # job ran out of time at the partition.
    without_scan_out(options.synth, inputs / "synth.v")
    without_scan_out(options.netlist, inputs / "netlist.v")
    libraries_line = "liberty_files: [" + ", ".join(f"'in/{lib.name}'" for lib in copies) + "]"
    common = [
        libraries_line,
        "clock: [" + ", ".join(clocks) + "]",
        "constants: {scan_en: 0}",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
    ]
    synthesis_job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/synth.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {options.level}",
        f"verilog_design2_top: {options.level}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "reset: {" + ", ".join(f"{port}: {level}" for port, level in resets.items()) + "}",
        "reset_cycles: 8",
    ] + common
    # Several clocks: crossings and glitches are left to the crossings check of sign-off.
    if len(clocks) > 1:
        synthesis_job.append("control_rule: off")
    # The chains read flop outputs that synthesis left unread, which the control rule would
    # take for new readers of reset and clock-gate registers; scan_en holds them off.
    layout_job = [
        "input_paths: ['in/synth.v', 'in/netlist.v']",
        f"verilog_design1_top: {options.level}",
        f"verilog_design2_top: {options.level}",
        "registers: paired",
        "control_rule: off",
    ] + common

    passed = True
    for name, lines in (("synthesis", synthesis_job), ("layout", layout_job)):
        job = f"{name}.yaml"
        (out / job).write_text("\n".join(lines + [f"report_json: {name}.json", f"log_file: {name}.log"]) + "\n")
        began = time.time()
        status = run(["eqcheck", "--config", job], out / f"{name}.run.log", cwd=out)
        os.system(f"tail -2 {out / (name + '.run.log')} | cut -c1-400")
        verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, f"refused or failed (exit {status})")
        print(f"equiv {options.level} {name}: {verdict} after {time.time() - began:.0f} s")
        passed &= status == 0
    print(f"equiv {options.level}: {'PASS' if passed else 'FAIL'}, RTL to {options.synth} to {options.netlist}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
