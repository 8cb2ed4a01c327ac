#!/usr/bin/env python3
# Equivalence of a netlist against the RTL

import argparse
import os
import re
import shutil
import subprocess
import sys
import time


def read_list(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if line and not line.startswith(("#", "//"))]


def libraries(memories):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    views = [os.path.join(kit, "sg13g2_sram", "lib", f"{name}_slow_1p08V_125C.lib") for name in memories]
    return cells + views


def strip_outputs(source, target, top, ports):
    """Copy a netlist with the named top outputs turned into inner wires."""
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"eqcheck_job: {source} lacks one of the ports {ports}")
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {source}")
    with open(target, "w") as handle:
        handle.write(text[:header.start()] + "module %s(%s);" % (top, ", ".join(kept)) + body)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def reset_levels(entries):
    levels = {}
    for entry in entries:
        name, _, level = entry.partition("=")
        if level not in ("0", "1"):
            sys.exit(f"eqcheck_job: reset {entry} is not written as NAME=0 or NAME=1")
        levels[name] = int(level)
    return levels


def main():
    parser = argparse.ArgumentParser(description="Prove a block's netlist equal to its RTL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the synthesis stages of that netlist")
    parser.add_argument("--files", required=True, help="the RTL file list")
    parser.add_argument("--top", required=True, help="the top module")
    parser.add_argument("--clocks", required=True, nargs="+", help="the clock ports")
    parser.add_argument("--resets", required=True, nargs="+", help="each reset port and its asserted level, NAME=0")
    parser.add_argument("--memories", nargs="*", default=[], help="the kit memories that the block instantiates")
    parser.add_argument("--scan-enable", required=True, help="the scan enable port, held at 0")
    parser.add_argument("--scan-outputs", required=True, nargs="+",
                        help="the scan output ports, which only the stitched netlist drives")
    parser.add_argument("--work", required=True, help="a folder for the job, outside any symbolic link")
    parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    resets = reset_levels(args.resets)

    # Lay out the job in the real folder, inputs one level below
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries(args.memories)

    # Write the reference without the scan outputs, which only the netlist drives
    sources = [os.path.abspath(path) for path in read_list(args.files)]
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads), "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for lib in libs:
        command += ["--lib", lib]
    for port in args.scan_outputs:
        command += ["--remove-port", port]
    print("eqcheck_job: writing the reference", flush=True)
    subprocess.run(command + sources, check=True)
    findings = read_list(os.path.join(inputs, "ref.findings"))
    loose = [line for line in findings if line.split()[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in loose:
        print(f"eqcheck_job: finding {line}")

    # Copy the netlist without the scan outputs, and its stages as hints
    strip_outputs(args.netlist, os.path.join(inputs, "net.v"), args.top, args.scan_outputs)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Write the job
    # Several clocks need control_rule off, so glitches and crossings are left to the crossing check.
    # The scan enable is held at 0 because the stitched chains are not in the RTL. Both designs start
    # from their resets, held asserted for a few ticks so that every reset synchronizer has run through.
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as handle:
        handle.write("input_paths:\n")
        handle.write("  - ['in/ref.v', 'in/ref.v.boxes']\n")
        handle.write("  - ['in/net.v', 'in/ref.v.boxes']\n")
        handle.write(f"verilog_design1_top: '{args.top}'\n")
        handle.write(f"verilog_design2_top: '{args.top}'\n")
        handle.write(f"liberty_files: {quoted(libs)}\n")
        handle.write("mode: replace\n")
        handle.write(f"golden_x: {'dont_care' if loose else 'free'}\n")
        handle.write("coarse_cells: true\n")
        handle.write(f"clock: {quoted(args.clocks)}\n")
        handle.write(f"constants: {{{args.scan_enable}: 0}}\n")
        handle.write("reset: {" + ", ".join(f"{name}: {level}" for name, level in resets.items()) + "}\n")
        handle.write("reset_cycles: 4\n")
        if len(args.clocks) > 1:
            handle.write("control_rule: off\n")
        handle.write("hints: ['in/stages']\n")
        handle.write(f"threads: {args.threads}\n")
        handle.write(f"budget_wall_s: {args.wall}\n")
        handle.write("report_json: report.json\n")
        handle.write("log_file: eqcheck.log\n")

    # Run the check; only exit 0 is a proof
    print(f"eqcheck_job: running in {work}", flush=True)
    start = time.time()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    seconds = time.time() - start
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"eqcheck_job: {verdict} (exit {result.returncode}) in {seconds:.0f} s")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
