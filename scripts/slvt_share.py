#!/usr/bin/env python3
"""Share of SLVT cells among the standard-cell instances of a DEF."""
import re
import sys

LIMIT = 0.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if vt and not PHYSICAL.match(master):
                counts[vt.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells in {path}")
        return 1
    share = counts["SL"] / total
    print(f"cells {total}  RVT {counts['R']}  LVT {counts['L']}  SLVT {counts['SL']}  "
          f"SLVT share {share:.1%} (limit {LIMIT:.0%})")
    if share > LIMIT:
        print("FAIL SLVT share over the limit")
        return 1
    print("PASS SLVT share")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py LAYOUT.def")
    sys.exit(main(sys.argv[1]))
