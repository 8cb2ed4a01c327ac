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


def needed_keys(hints):
    """Read the job keys that the hints ask for, from their comment lines."""
    keys = {}
    with open(os.path.join(hints, "hints.lec")) as handle:
        for line in handle:
            if not line.startswith("#"):
                break
            if "the job needs" in line:
                found = re.findall(r"(\w+): (\S+?)(?:,|$)", line.split("the job needs", 1)[1].strip())
                if not found:
                    sys.exit(f"eqcheck_job: can't read the line '{line.strip()}' of the hints")
                keys.update(found)
            elif not line.startswith("# generated-by"):
                print(f"eqcheck_job: hints say {line[1:].strip()}")
    return keys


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
    parser.add_argument("--hints", required=True, help="the synthesis hints of that netlist, with its stages")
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

    # Copy the netlist without the scan outputs, and its hints
    strip_outputs(args.netlist, os.path.join(inputs, "net.v"), args.top, args.scan_outputs)
    shutil.copytree(args.hints, os.path.join(inputs, "hints"))
    needed = needed_keys(args.hints)
    for key, value in needed.items():
        print(f"eqcheck_job: the hints need {key}: {value}")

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
        for key, value in needed.items():
            handle.write(f"{key}: {value}\n")
        handle.write("hints: ['in/hints']\n")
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
