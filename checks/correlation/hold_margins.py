#!/usr/bin/env python3
# Hold margins sized from the slack lost to extraction

import argparse
import math
import re
import sys

NEAR_CRITICAL_NS = 0.10
MARGIN_STEP = 0.01


def read_table(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"FAIL hold margins: can't read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[3] not in ("macro", "register"):
                raise SystemExit(f"FAIL hold margins: {path}:{number} can't be read: {line.strip()}")
            table[fields[0]] = (float(fields[2]), fields[3])
    if not table:
        raise SystemExit(f"FAIL hold margins: no endpoint in {path}")
    return table


def round_up(value):
    return math.ceil(round(value / MARGIN_STEP, 6)) * MARGIN_STEP


APPLIED_LINE = re.compile(r"memory hold: (\S+) repair margin (-?[0-9.]+) ns, memory margin (-?[0-9.]+) ns, "
                          r"clock hold uncertainty (-?[0-9.]+) ns, pin hold uncertainty (-?[0-9.]+) ns$")


def read_applied(stage, path):
    """Margin over the constraints that a stage's repair gave the memory inputs"""
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"FAIL hold margins: can't read {path}: {error}")
    found = None
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line.startswith(f"memory hold: {stage} repair margin"):
                continue
            match = APPLIED_LINE.match(line)
            if not match or found is not None:
                raise SystemExit(f"FAIL hold margins: {path}:{number} can't be read: {line}")
            repair, setting, clock, pin = (float(value) for value in match.groups()[1:])
            found = {"repair": repair, "setting": setting, "clock": clock, "pin": pin,
                     "applied": repair + pin - clock}
    if found is None:
        raise SystemExit(f"FAIL hold margins: {path} has no memory hold line of stage {stage}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of STAGE_MODE_CORNER.tsv tables")
    parser.add_argument("--stages", nargs="+", default=["cts", "route"])
    parser.add_argument("--scenes", nargs="+", default=["func_slow", "func_fast", "shift_slow", "shift_fast"])
    parser.add_argument("--carried", nargs="+", required=True, help="STAGE=NS and memory=NS, as the flow's settings give them")
    parser.add_argument("--applied", nargs="+", required=True, help="STAGE=REPORT, the memory hold report of each stage")
    parser.add_argument("--skip-removed", action="store_true",
                        help="skip stage endpoints missing from the extraction, as a change that ties pins removes them")
    args = parser.parse_args()

    carried = {}
    for entry in args.carried:
        name, _, value = entry.partition("=")
        try:
            carried[name] = float(value)
        except ValueError:
            raise SystemExit(f"FAIL hold margins: carried margin '{entry}' can't be read")
    for name in args.stages + ["memory"]:
        if name not in carried:
            raise SystemExit(f"FAIL hold margins: no carried margin for {name}")
    reports = dict(entry.partition("=")[::2] for entry in args.applied)
    for stage in args.stages:
        if not reports.get(stage):
            raise SystemExit(f"FAIL hold margins: no memory hold report for {stage}")

    # Take the memory inputs' margin from what each stage applied, not from the setting
    # A pin's hold uncertainty replaces the clock's, so the margin over the
    # constraints is the repair margin plus the pin's uncertainty less the clock's.
    failures = []
    memory = {}
    for stage in args.stages:
        applied = read_applied(stage, reports[stage])
        memory[stage] = applied["applied"]
        print(f"hold margins: memory inputs at {stage}: repair margin {applied['repair']:.3f} ns, pin hold uncertainty "
              f"{applied['pin']:.3f} ns with the clock's {applied['clock']:.3f} ns, so {memory[stage]:.3f} ns over the "
              f"constraints (setting {carried['memory']:.3f} ns)")
        if abs(applied["repair"] - carried[stage]) > 5e-4 or abs(applied["setting"] - carried["memory"]) > 5e-4:
            failures.append(f"the {stage} report's margins ({applied['repair']:.3f} and {applied['setting']:.3f} ns) "
                            f"are not the settings ({carried[stage]:.3f} and {carried['memory']:.3f} ns)")
        if abs(memory[stage] - carried["memory"]) > 5e-4:
            failures.append(f"memory inputs at {stage} carry {memory[stage]:.3f} ns over the constraints, not the setting's "
                            f"{carried['memory']:.3f} ns")
        if memory[stage] < carried[stage] - 5e-4:
            failures.append(f"memory inputs at {stage} carry {memory[stage]:.3f} ns, less than the stage's "
                            f"{carried[stage]:.3f} ns")
    sized = {}
    memory_loss = 0.0
    memory_where = ""
    last = args.stages[-1]
    for stage in args.stages:
        stage_loss = 0.0
        stage_where = ""
        for scene in args.scenes:
            estimated = read_table(f"{args.work}/{stage}_{scene}.tsv")
            extracted = read_table(f"{args.work}/extracted_{scene}.tsv")
            missing = [name for name in estimated if name not in extracted]
            if missing and args.skip_removed:
                print(f"hold margins: {stage} {scene}: {len(missing)} endpoints are not in the extracted table and are "
                      f"skipped as removed by the change, first {missing[0]}")
                for name in missing:
                    del estimated[name]
            elif missing:
                failures.append(f"{len(missing)} endpoints of {stage} {scene} are not in the extracted table, first {missing[0]}")
                continue
            registers = [value for value, kind in estimated.values() if kind == "register"]
            worst = min(registers)
            near = 0
            for name, (value, kind) in estimated.items():
                loss = value - extracted[name][0]

                # Only endpoints that repair left near their margin size it
                margin = memory[stage] if kind == "macro" else carried[stage]
                if value >= margin + NEAR_CRITICAL_NS:
                    pass
                elif kind == "macro":
                    if loss > memory_loss:
                        memory_loss, memory_where = loss, f"{name} ({stage} {scene})"
                else:
                    near += 1
                    if loss > stage_loss:
                        stage_loss, stage_where = loss, f"{name} ({scene})"

                # An endpoint that met the last stage's margin must meet hold after extraction
                met = memory[last] if kind == "macro" else carried[last]
                if stage == last and value >= met and extracted[name][0] < 0:
                    failures.append(f"{name} met the {last} margin of {met:.2f} ns ({value:.3f} ns) "
                                    f"and fails hold after extraction ({extracted[name][0]:.3f} ns) in {scene}")
            print(f"hold margins: {stage} {scene}: worst {worst:.3f} ns, {near} near-critical endpoints, "
                  f"extracted worst {min(v for v, _ in extracted.values()):.3f} ns")
        sized[stage] = round_up(max(stage_loss, 0.0))
        print(f"hold margins: {stage}: largest loss of a near-critical endpoint {stage_loss:.3f} ns at {stage_where}, "
              f"sized {sized[stage]:.2f} ns, carried {carried[stage]:.2f} ns")
    sized_memory = round_up(max(memory_loss, 0.0))
    print(f"hold margins: memory inputs: largest loss {memory_loss:.3f} ns at {memory_where}, "
          f"sized {sized_memory:.2f} ns, carried " + ", ".join(f"{memory[stage]:.2f} ns at {stage}" for stage in args.stages))

    for name, value in sized.items():
        if carried[name] < value - 1e-9:
            failures.append(f"{name} carries {carried[name]:.2f} ns, less than its sized {value:.2f} ns")
    for stage in args.stages:
        if memory[stage] < sized_memory - 5e-4:
            failures.append(f"memory inputs at {stage} carry {memory[stage]:.2f} ns, less than their sized {sized_memory:.2f} ns")
    for failure in failures:
        print(f"FAIL hold margins: {failure}")
    if failures:
        return 1
    print("PASS hold margins: every stage carries its sized margin, and no endpoint that met the last stage's "
          "margin fails hold after extraction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
