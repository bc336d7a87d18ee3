#!/usr/bin/env python3
"""Hold the routed database's gate figures to zero, except where a row of the
pending list names the item.

Each log holds lines "gate ITEM VALUE" from route_gate.tcl. Slack items fail
when negative, the others when not zero. The router's DRC report counts its
markers. A pending row whose key is "route_gate/ITEM", such as
"route_gate/slack/hold/shift/FF" or "route_gate/routing/*" (with * as a
wildcard), lets the item through, and is printed. A row that covers no
miss fails, so that a mended item leaves the list.

usage: route_gate.py PENDING DRC_REPORT LOG...
"""

import fnmatch
import re
import sys

OWN = "route_gate/"


def pending_rows(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return rows
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        if key.startswith(OWN):
            rows.append((key[len(OWN):], line))
    return rows


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    pending, drc_report, logs = sys.argv[1], sys.argv[2], sys.argv[3:]
    rows = pending_rows(pending)
    figures = {}
    problems = []

    try:
        drc_text = open(drc_report).read()
        figures["routing/router_violations"] = len(re.findall(r"^\s*violation type", drc_text, re.M))
    except OSError as error:
        problems.append(f"no router DRC report: {error}")

    for log in logs:
        try:
            text = open(log).read()
        except OSError as error:
            problems.append(f"no log {log}: {error}")
            continue
        found = re.findall(r"^gate (\S+) (-?[\d.]+)$", text, re.M)
        if not found:
            problems.append(f"{log} holds no gate figures")
        if re.search(r"^FAIL", text, re.M):
            problems.append(f"{log} ends in a failure")
        for item, value in found:
            figures[item] = float(value)

    for (mode, corner) in (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")):
        for check in ("setup", "hold"):
            if f"slack/{check}/{mode}/{corner}" not in figures:
                problems.append(f"no {check} slack for {mode} at {corner}")
    for item in ("constraints", "macros", "supplies", "unrouted"):
        if item not in figures:
            problems.append(f"no figure for {item}")

    failures = 0
    for item, value in sorted(figures.items()):
        bad = value < 0 if item.startswith("slack/") else value != 0
        listed = [line for key, line in rows if fnmatch.fnmatchcase(item, key)]
        if bad and listed:
            verdict = "PENDING"
        elif bad:
            verdict = "FAIL"
            failures += 1
        else:
            verdict = "PASS"
        print(f"{verdict:8} {item:28} {value:g}")
        for line in listed if bad else []:
            print(f"         listed: {line}")
    for key, line in rows:
        if not any(fnmatch.fnmatchcase(item, key) and (value < 0 if item.startswith("slack/") else value != 0)
                   for item, value in figures.items()):
            problems.append(f"pending row covers no miss, remove it: {line}")
    for problem in problems:
        print(f"FAIL     {problem}")
    failures += len(problems)
    print(f"route gate: {'FAIL' if failures else 'PASS'} ({len(figures)} figures, {failures} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
