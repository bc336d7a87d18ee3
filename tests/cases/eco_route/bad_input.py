#!/usr/bin/env python3
"""Run the ECO route and its check on two wrong inputs built from a good run,
and pass only when each fails for the expected reason."""

import os
import re
import shutil
import subprocess
import sys

results = os.environ["RESULTS"]
stage = os.environ.get("STAGE", "9_route")
base_def = os.environ.get("ECO_BASE_DEF") or os.path.join(os.path.dirname(os.environ["ECO_BASE_REPORTS"]), "final.def")
work = os.path.join(results, "eco_route_bad")
with open(os.environ["ECO_NETS"]) as handle:
    names = [line.strip() for line in handle if line.strip()]


def expect_failure(title, code, lines, pattern, log):
    print(f"{title}: exit {code}, log {log}")
    for line in lines:
        print(f"  {line}")
    if code == 0 or not any(re.search(pattern, line) for line in lines):
        sys.exit(f"{title}: the check did not fail as expected ({pattern})")


def report_lines(text):
    return [line for line in text.splitlines() if line.startswith(("FAIL", "listed nets"))]


shutil.rmtree(work, ignore_errors=True)
os.makedirs(os.path.join(work, "reports"))

# a changed net left off the list: its wire is gone and nothing routes it
short_list = os.path.join(work, "nets.txt")
with open(short_list, "w") as out:
    out.write("\n".join(names[1:]) + "\n")
environment = dict(os.environ, RESULTS=work, REPORTS=os.path.join(work, "reports"), STAGE=stage,
                   ECO_NETS=short_list, ECO_BASE_NETS=short_list, ECO_BASE_DEF=base_def)
log = os.path.join(work, "unlisted.log")
with open(log, "w") as out:
    code = subprocess.call(f"{os.environ['PNR_RUN']} {os.environ['ECO_ROUTE']}", shell=True, env=environment,
                           stdout=out, stderr=subprocess.STDOUT)
with open(log) as handle:
    lines = report_lines(handle.read())
expect_failure(f"net {names[0]} left off the list", code, lines,
               rf"FAIL: net {re.escape(names[0])} differs from the base, though not listed", log)

# a held net's wire moved by one M2 track in the good result
with open(os.path.join(results, f"{stage}.def")) as handle:
    text = handle.read()
moved = re.compile(r"\n    - (\S+) [^;]*?\n      \+ ROUTED M2 \( (\d+) (\d+) \) \( (\d+) \* \)")
for match in moved.finditer(text, text.index("\nNETS ")):
    if match.group(1) not in names:
        break
name, x1, y, x2 = match.groups()
text = text[:match.start(2) - 2] + f"( {x1} {int(y) + 36} ) ( {x2} * )" + text[match.end(4) + 4:]
result = os.path.join(work, "moved.def")
with open(result, "w") as out:
    out.write(text)
reports = os.path.join(results, "reports")
command = ["python3", "scripts/def_splice.py", "check", "--start", f"{os.path.splitext(os.environ['STAGE_INPUT'])[0]}.def",
           "--result", result, "--base", base_def, "--nets", os.environ["ECO_NETS"],
           "--drc", os.path.join(reports, "route_drc.rpt"), "--drc", os.path.join(reports, "eco_route_check_drc.rpt"),
           "--wiring", os.path.join(reports, "eco_route_wiring.rpt")]
check = subprocess.run(command, capture_output=True, text=True)
lines = report_lines(check.stdout)
expect_failure(f"held net {name} moved", check.returncode, lines,
               rf"FAIL: net {re.escape(name)} changed, though not listed", result)
if any(line.startswith("FAIL: listed net") for line in lines):
    sys.exit("the moved held net failed a listed net too")
print("the check failed on both wrong inputs")
