#!/usr/bin/env python3
"""Write an SDC with the project's own sourced files inlined, so that one file
records the constraints a stage used. Sources outside the project stay as
they are."""
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def inline(path, out, depth=0):
    if depth > 8:
        sys.exit(f"sources nested too deep at {path}")
    with open(path) as stream:
        for line in stream:
            match = SOURCE.match(line)
            if match and not os.path.isabs(match.group(1)) and os.path.isfile(match.group(1)):
                out.write(f"# from {match.group(1)}\n")
                inline(match.group(1), out, depth + 1)
            else:
                out.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: flatten_sdc.py TOP.sdc OUT.sdc")
    with open(sys.argv[2], "w") as out:
        inline(sys.argv[1], out)
