#!/usr/bin/env python3
# Abstract of a change against the release's

import argparse
import difflib
import re
import sys

SHOWN = 10


def read_lef(path, design):
    """Lines of a LEF with the section that each lies in, comment lines set apart."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL lef_equal: can't read {path}: {error}")
    lines = []
    comments = []
    section = "header"
    pins = 0
    for number, line in enumerate(text.splitlines(), 1):
        # Comment lines carry the writer's banner and nothing of the abstract
        if line.lstrip().startswith("#"):
            comments.append(line)
            continue
        words = line.split()
        if words[:1] == ["MACRO"]:
            section = f"MACRO {words[1]}" if len(words) > 1 else "MACRO"
        elif words[:1] == ["PIN"] and len(words) > 1:
            section = f"PIN {words[1]}"
            pins += 1
        elif words[:1] == ["OBS"]:
            section = "OBS"
        lines.append((number, section, line.rstrip()))
    if not any(section == f"MACRO {design}" for _, section, _ in lines):
        raise SystemExit(f"FAIL lef_equal: {path} holds no MACRO {design}")
    if not re.search(rf"^END {re.escape(design)}\s*$", text, re.M) or not re.search(r"^END LIBRARY", text, re.M):
        raise SystemExit(f"FAIL lef_equal: {path} ends before END {design} and END LIBRARY")
    return lines, comments, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the release's abstract")
    parser.add_argument("--result", required=True, help="the change's abstract")
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    reference, reference_comments, pins = read_lef(args.reference, args.design)
    result, result_comments, result_pins = read_lef(args.result, args.design)
    print(f"lef_equal: {args.reference}, {len(reference)} lines and {pins} pins")
    print(f"lef_equal: {args.result}, {len(result)} lines and {result_pins} pins")
    for path, comments in ((args.reference, reference_comments), (args.result, result_comments)):
        for line in comments:
            print(f"lef_equal: comment ignored in {path}: {line.strip()}")

    # Compare the remaining lines in order
    matcher = difflib.SequenceMatcher(None, [line for _, _, line in reference], [line for _, _, line in result],
                                      autojunk=False)
    differences = []
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag == "equal":
            continue
        for offset in range(max(i2 - i1, j2 - j1)):
            left = reference[i1 + offset] if i1 + offset < i2 else None
            right = result[j1 + offset] if j1 + offset < j2 else None
            differences.append((left, right))
    for left, right in differences[:SHOWN]:
        where = (left or right)[1]
        release = f"line {left[0]} '{left[2].strip()}'" if left else "no line"
        change = f"line {right[0]} '{right[2].strip()}'" if right else "no line"
        print(f"FAIL lef_equal: {where}: release {release}, change {change}")
    if differences:
        if len(differences) > SHOWN:
            print(f"lef_equal: {len(differences) - SHOWN} more lines differ")
        print(f"lef_equal: FAIL, {len(differences)} of {len(reference)} lines differ")
        return 1
    print(f"lef_equal: PASS, all {len(reference)} lines equal, {pins} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
