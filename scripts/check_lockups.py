#!/usr/bin/env python3
"""Fail unless every scan lockup latch of a netlist reaches scan inputs alone.

The equivalence proof reads each lockup latch as a buffer, which holds in
functional mode only if the latch's output, through any buffers and
inverters, ends on SI pins of scan flip-flops. Spare cells on the way are
passed too: a metal-only revision puts them between a chain and a scan input,
where they pass the chain while scan_en is high and hold it off otherwise.

usage: check_lockups.py NETLIST.v
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
OUTPUTS = {"Y", "Q", "QN", "GCLK"}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    loads = {}
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((cell, name, pin))

    latches = [name for name in instances if name.startswith("scan_lockup_")]
    if not latches:
        sys.exit("FAIL no scan lockup latch in the netlist")
    faults = 0
    for latch in latches:
        cell, pins = instances[latch]
        if "Q" not in pins:
            print(f"FAIL {latch} ({cell}) has no Q")
            faults += 1
            continue
        visit = [pins["Q"]]
        seen = set()
        ends = 0
        while visit:
            net = visit.pop()
            if net in seen:
                continue
            seen.add(net)
            for load_cell, load, pin in loads.get(net, []):
                if PASS_THROUGH.match(load_cell) or load.startswith("spare_"):
                    visit.append(instances[load][1].get("Y", ""))
                elif pin == "SI" and load_cell.startswith("SDF"):
                    ends += 1
                else:
                    print(f"FAIL {latch} reaches {load}/{pin} ({load_cell})")
                    faults += 1
        if ends == 0:
            print(f"FAIL {latch} reaches no scan input")
            faults += 1
    print(f"lockup latches: {'FAIL' if faults else 'PASS'} ({len(latches)} latches, {faults} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
