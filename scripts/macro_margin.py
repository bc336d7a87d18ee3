#!/usr/bin/env python3
"""Hold the memories' corner slack to zero or more, except where a row of the
pending list names the item.

Each log holds lines "macro ITEM VALUE" from macro_corners.tcl, in ps, with
ITEM as CHECK/SIDE/CORNER (setup/from_macro/SS, hold/to_macro/FF). A pending
row whose key is "macro_corners/ITEM", with * as a wildcard, lets a negative
item through and is printed. A row that covers no miss fails, so that a
mended item leaves the list, and so do a log without figures and a "macro"
line that does not parse.

usage: macro_margin.py PENDING LOG...
"""

import fnmatch
import re
import sys

OWN = "macro_corners/"
ITEMS = ("setup/from_macro/SS", "setup/to_macro/SS", "hold/from_macro/SS", "hold/to_macro/SS",
         "hold/from_macro/FF", "hold/to_macro/FF")
FIGURE = re.compile(r"^macro ((?:setup|hold)/(?:from|to)_macro/(?:SS|FF)) (-?\d+\.\d)$")


def pending_rows(path, problems):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"no pending list: {error}")
        return rows
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if not fields[0].startswith(OWN):
            continue
        if len(fields) < 2:
            problems.append(f"pending row without a reason: {line}")
        rows.append((fields[0][len(OWN):], line))
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    pending, logs = sys.argv[1], sys.argv[2:]
    problems = []
    rows = pending_rows(pending, problems)
    figures = {}

    for log in logs:
        try:
            lines = open(log).read().splitlines()
        except OSError as error:
            problems.append(f"no log {log}: {error}")
            continue
        found = 0
        for line in lines:
            if line.startswith("FAIL"):
                problems.append(f"{log} ends in a failure: {line}")
            if not re.match(r"macro\b", line):
                continue
            match = FIGURE.match(line)
            if not match:
                problems.append(f"{log}: unparsed line: {line}")
                continue
            item, value = match.group(1), float(match.group(2))
            if item in figures:
                problems.append(f"{log}: {item} given twice")
            figures[item] = value
            found += 1
        if not found:
            problems.append(f"{log} holds no macro figures")

    for item in ITEMS:
        if item not in figures:
            problems.append(f"no figure for {item}")

    failures = 0
    for item, value in sorted(figures.items()):
        listed = [line for key, line in rows if fnmatch.fnmatchcase(item, key)]
        if value < 0 and listed:
            verdict = "PENDING"
        elif value < 0:
            verdict = "FAIL"
            failures += 1
        else:
            verdict = "PASS"
        print(f"{verdict:8} {item:20} {value:8.1f}")
        for line in listed if value < 0 else []:
            print(f"         listed: {line}")
    for key, line in rows:
        if not any(fnmatch.fnmatchcase(item, key) and value < 0 for item, value in figures.items()):
            problems.append(f"pending row covers no miss, remove it: {line}")
    for problem in problems:
        print(f"FAIL     {problem}")
    failures += len(problems)
    print(f"macro margin: {'FAIL' if failures else 'PASS'} ({len(figures)} figures, {failures} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
