#!/usr/bin/env python3
# Own checks on a change

import argparse
import re
import sys
from pathlib import Path

# Lines that each check prints once it has judged its input
RESULT_LINES = {
    "metal-only": [r"^digest: .*(PASS|FAIL)", r"^metal-only: (PASS|FAIL)|^FAIL metal-only: \d+ cells changed"],
    "counters": [r"^counters: (PASS|FAIL) prove", r"^counters: (PASS|FAIL) cover"],
    "floorplan": [r"^floorplan check: "],
    "scan": [r"^trace: (PASS|FAIL)", r"^scan_shift: (PASS|FAIL)"],
    "reset-x": [r"^reset_xcheck: rtl: (PASS|FAIL)", r"^reset_xcheck: netlist: (PASS|FAIL)"],
    "reset-domains": [r"^reset_domains: \d+ registers checked", r"^reset_domains: (PASS|FAIL)"],
    "ties": [r"^check: \d+ tie cells", r"^check: \d+ buffers and inverters"],
    "spares": [r"^check: \d+ spares, ", r"^check: \d+ spares changed"],
    "current-density": [r"^current_density: (PASS|FAIL)"],
    "coupling": [r"^coupling: PASS|^FAIL coupling: \d+ of \d+ nets"],
    "correlation": [r"^correlation: WNS ", r"^correlation: [0-9.]+% of long nets"],
    "margins": [r"^margins: extracted WNS ", r"^(PASS|FAIL) margins: "],
    "hold-margins": [r"^hold margins: cts: ", r"^hold margins: route: ", r"^hold margins: memory inputs: "],
    "views": [rf"^-\S+ .*{suffix}$" for suffix in (r"\.lef", r"_physical\.v", r"_shift_fast\.lib", r"_typ\.spef",
                                                  r"\.gds")],
    "lef": [r"^lef_check: (PASS|FAIL)"],
    "gds": [r"^gds_check: (PASS|FAIL)"],
    "sdc": [r"^sdc_check: (PASS|FAIL)"],
    "timing": [r"compare_model: largest difference"],
    "lef-equal": [r"^lef_equal: (PASS|FAIL)"],
}
FAILURE = re.compile(r"^FAIL\b|: FAIL\b|^\[ERROR|^Error\b|^ERROR\b")


def read_pending(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def judge(work, check, allowed, pending):
    status_file = work / f"{check}.status"
    log_file = work / f"{check}.log"
    if not status_file.exists() or not log_file.exists():
        return "FAIL", ["did not run (no status or log)"]
    try:
        status = int(status_file.read_text().strip())
    except ValueError:
        return "FAIL", [f"status file {status_file} can't be read"]
    lines = log_file.read_text(errors="replace").splitlines()
    patterns = RESULT_LINES.get(check)
    if patterns is None:
        return "FAIL", [f"no result lines are known for the check {check}"]

    shown = []
    missing = []
    for pattern in patterns:
        found = [line for line in lines if re.search(pattern, line)]
        if found:
            shown.extend(found)
        else:
            missing.append(pattern)
    failures = [line for line in lines if FAILURE.search(line)]
    notes = shown + [line for line in failures if line not in shown][:10]
    if missing:
        return "FAIL", notes + [f"no result line like '{pattern}' in {log_file}" for pattern in missing]
    if status == 0:
        if failures:
            return "FAIL", notes + [f"exit 0 with {len(failures)} failure lines"]
        return "PASS", notes

    # A check may fail on items listed as pending, or on an item that can't judge the change, alone
    kinds = set()
    for line in failures:
        matched = [entry for entry in allowed.get(check, []) if line.startswith(entry[2])]
        if not matched:
            return "FAIL", notes
        kind, reason, prefix = matched[0]
        if kind == "pending" and reason not in pending:
            return "FAIL", notes + [f"{reason} is no longer listed as pending"]
        kinds.add(kind)
        if kind == "pending":
            notes.append(f"fails on '{prefix}', listed as pending ({reason})")
        else:
            notes.append(f"fails on '{prefix}', which does not apply: {reason}")
    if not failures:
        return "FAIL", notes + [f"exit {status} without a failure line (see {log_file})"]
    return ("PENDING" if "pending" in kinds else "PARTIAL"), notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of CHECK.log and CHECK.status")
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--pending", help="list of pending items, one key a line")
    parser.add_argument("--allow", nargs="*", default=[], help="CHECK|KEY|PREFIX of a failure line listed as pending")
    parser.add_argument("--not-applicable", nargs="*", default=[],
                        help="CHECK|PREFIX|REASON of a failure line whose item can't judge the change")
    parser.add_argument("--name", default="eco-checks")
    args = parser.parse_args()

    work = Path(args.work)
    allowed = {}
    for entry in args.allow:
        fields = entry.split("|")
        if len(fields) != 3 or not all(fields):
            raise SystemExit(f"FAIL {args.name}: allowance '{entry}' is not CHECK|KEY|PREFIX")
        allowed.setdefault(fields[0], []).append(("pending", fields[1], fields[2]))
    for entry in args.not_applicable:
        fields = entry.split("|")
        if len(fields) != 3 or not all(fields):
            raise SystemExit(f"FAIL {args.name}: item '{entry}' is not CHECK|PREFIX|REASON")
        allowed.setdefault(fields[0], []).append(("not applicable", fields[2], fields[1]))
    pending = set()
    if args.allow:
        if not args.pending or not Path(args.pending).exists():
            raise SystemExit(f"FAIL {args.name}: no pending list to hold the allowances against")
        pending = read_pending(Path(args.pending))

    verdicts = {}
    for check in args.checks:
        verdict, notes = judge(work, check, allowed, pending)
        verdicts[check] = verdict
        print(f"{verdict:8} {check}")
        for note in notes:
            print(f"           {note}")

    def named(word):
        return [check for check, verdict in verdicts.items() if verdict == word]

    extra = ""
    if named("PENDING"):
        extra += f"; {len(named('PENDING'))} failed only on items listed as pending: {', '.join(named('PENDING'))}"
    if named("PARTIAL"):
        extra += f"; {len(named('PARTIAL'))} failed only on items that do not apply: {', '.join(named('PARTIAL'))}"
    if named("FAIL"):
        print(f"{args.name}: FAIL, {len(named('FAIL'))} of {len(verdicts)} checks failed: {', '.join(named('FAIL'))}{extra}")
        return 1
    print(f"{args.name}: PASS, {len(named('PASS'))} of {len(verdicts)} checks passed{extra}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
