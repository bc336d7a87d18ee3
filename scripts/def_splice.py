#!/usr/bin/env python3
"""Splice the routed nets of a metal-only ECO into its edited DEF, and check
the result against the DEF that the ECO started from."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")
HELD_LAYERS = {"V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    with open(path, "rb") as handle:
        return handle.read().decode("ascii").splitlines(keepends=True)


def section(lines, name):
    """Line range of a section, from its header to its END line."""
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name}\b", line):
            start = index
        elif start is not None and line.startswith(f"END {name}"):
            return start, index + 1
    if start is None:
        return None
    fail(f"section {name} has no end")


def entries(lines, name):
    """Each net of a section as its name and line range."""
    bounds = section(lines, name)
    if bounds is None:
        return {}, None
    first, last = bounds
    found = {}
    index = first + 1
    while index < last - 1:
        match = ENTRY.match(lines[index])
        if not match:
            fail(f"{name} line {index + 1} starts no net")
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
        if match.group(1) in found:
            fail(f"net {match.group(1)} appears twice in {name}")
        found[match.group(1)] = (index, end + 1)
        index = end + 1
    return found, bounds


def connections(text):
    """An entry without its wiring, blanks folded."""
    text = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return " ".join(text.replace(";", " ").split())


def wiring(text):
    parts = re.split(r"\+\s*(?=(?:ROUTED|FIXED|COVER|NOSHIELD)\b)", text, maxsplit=1)
    return " ".join(parts[1].replace(";", " ").split()) if len(parts) > 1 else ""


def read_nets(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{path} lists no net")
    return names


def via_layers(lines):
    """Layers of each via that the DEF or the kit names."""
    layers = {
        "VIA12": {"M1", "V1", "M2"}, "VIA23": {"M2", "V2", "M3"}, "VIA34": {"M3", "V3", "M4"},
        "VIA45": {"M4", "V4", "M5"}, "VIA56": {"M5", "V5", "M6"}, "VIA67": {"M6", "V6", "M7"},
        "VIA78": {"M7", "V7", "M8"}, "VIA89": {"M8", "V8", "M9"}, "VIA9Pad": {"M9", "V9", "Pad"},
    }
    bounds = section(lines, "VIAS")
    if bounds is None:
        return layers
    text = "".join(lines[bounds[0] + 1:bounds[1] - 1])
    for chunk in text.split(";"):
        match = ENTRY.match(chunk.strip("\n"))
        if match:
            layers[match.group(1)] = set(re.findall(r"\b(?:M\d|V\d|Pad)\b", chunk))
    return layers


def splice(arguments):
    edit = read_lines(arguments.edit)
    routed = read_lines(arguments.routed)
    names = read_nets(arguments.nets)

    # the vias of both files must agree, since only the edited file's are kept
    edit_vias = section(edit, "VIAS")
    routed_vias = section(routed, "VIAS")
    if (edit_vias and edit[slice(*edit_vias)]) != (routed_vias and routed[slice(*routed_vias)]):
        fail("the routed DEF and the edited DEF define other vias")

    edit_nets, _ = entries(edit, "NETS")
    routed_nets, _ = entries(routed, "NETS")
    replace = {}
    for name in names:
        if name not in edit_nets:
            fail(f"net {name} is not in {arguments.edit}")
        if name not in routed_nets:
            fail(f"net {name} is not among the routed nets")
        old = "".join(edit[slice(*edit_nets[name])])
        new = "".join(routed[slice(*routed_nets[name])])
        if wiring(old):
            fail(f"net {name} still has wiring in {arguments.edit}")
        if connections(old) != connections(new):
            fail(f"net {name} has other connections in the routed DEF")
        replace[edit_nets[name][0]] = (edit_nets[name][1], routed[slice(*routed_nets[name])])

    with open(arguments.output, "wb") as out:
        index = 0
        while index < len(edit):
            if index in replace:
                end, lines = replace[index]
                out.write("".join(lines).encode("ascii"))
                index = end
            else:
                out.write(edit[index].encode("ascii"))
                index += 1
    print(f"spliced {len(replace)} nets into {arguments.output}")


def count_drc(path):
    """Violations in a report of the router."""
    try:
        with open(path) as handle:
            return len(re.findall(r"^violation type", handle.read(), re.MULTILINE))
    except OSError:
        fail(f"no router report {path}")


def held_elements(text, vias):
    """Wiring elements of a net that lie on or reach the held layers."""
    found = []
    for element in re.split(r"\b(?:ROUTED|NEW)\s+", wiring(text))[1:]:
        words = element.split()
        via = re.search(r"\)\s*([A-Za-z_]\w*)", element)
        if words[0] in HELD_LAYERS or (via and vias.get(via.group(1), set()) & HELD_LAYERS):
            found.append(" ".join(words))
    return sorted(found)


class Def:
    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.nets, self.bounds = entries(self.lines, "NETS")
        if self.bounds is None:
            fail(f"{path} has no NETS section")
        self.special = section(self.lines, "SPECIALNETS")

    def entry(self, name):
        return "".join(self.lines[slice(*self.nets[name])])

    def special_lines(self):
        return self.special and self.lines[slice(*self.special)]


def check(arguments):
    start = Def(arguments.start)
    result = Def(arguments.result)
    names = read_nets(arguments.nets)
    listed = set(names)
    vias = via_layers(start.lines)
    faults = []

    # every line outside the entries of the listed nets
    if start.lines[:start.bounds[0] + 1] != result.lines[:result.bounds[0] + 1]:
        line = next((index for index, (old, new) in enumerate(zip(start.lines, result.lines)) if old != new),
                    min(len(start.lines), len(result.lines)))
        faults.append(f"the lines ahead of NETS differ from line {line + 1} on")
    if start.lines[start.bounds[1]:] != result.lines[result.bounds[1]:]:
        faults.append("the lines after NETS differ")
    if start.special_lines() != result.special_lines():
        faults.append("SPECIALNETS differ")
    if set(start.nets) != set(result.nets):
        faults.append(f"the net names differ: {sorted(set(start.nets) ^ set(result.nets))[:10]}")
    others = [name for name in sorted(set(start.nets) & set(result.nets))
              if name not in listed and start.entry(name) != result.entry(name)]
    for name in others[:10]:
        faults.append(f"net {name} changed, though not listed")
    if len(others) > 10:
        faults.append(f"{len(others)} nets changed in all that are not listed")

    # the listed nets: same pins, routed, below the held layers
    routed = 0
    for name in names:
        if name not in result.nets or name not in start.nets:
            faults.append(f"listed net {name} is missing")
            continue
        text = result.entry(name)
        if connections(start.entry(name)) != connections(text):
            faults.append(f"listed net {name} has other connections than in the start")
        held = held_elements(text, vias)
        if held:
            faults.append(f"listed net {name} has wire on held layers: {held[0]}")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections(text).split("+")[0]))
        if wiring(text):
            routed += 1
        elif pins >= 2:
            faults.append(f"listed net {name} is unrouted")

    # The held masks are compared against the routed block before the edit
    # too, since an edit that destroys a wire reaching V6 or above changes
    # them, and the start DEF no longer shows it.
    if arguments.base:
        base_listed = set(read_nets(arguments.base_nets)) if arguments.base_nets else listed
        base = Def(arguments.base)
        if base.special_lines() != result.special_lines():
            faults.append("SPECIALNETS differ from the base")
        differ = []
        for name in sorted(base.nets):
            old = base.entry(name)
            if name not in result.nets:
                if held_elements(old, vias):
                    faults.append(f"net {name} is gone, and with it wire on held layers")
                continue
            new = result.entry(name)
            if name not in base_listed and old != new:
                differ.append(name)
            elif held_elements(old, vias) != held_elements(new, vias):
                faults.append(f"net {name} has other wire on held layers than in the base")
        for name in sorted(base_listed - listed):
            if name in result.nets and not wiring(result.entry(name)) and \
                    len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections(result.entry(name)).split("+")[0])) >= 2:
                faults.append(f"net {name}, changed since the base, is unrouted")
        for name in differ[:10]:
            faults.append(f"net {name} differs from the base, though not listed")
        if len(differ) > 10:
            faults.append(f"{len(differ)} nets in all differ from the base that are not listed")

    # opens and dead ends by metal
    if not arguments.wiring:
        faults.append("no wiring check given")
    else:
        with open(arguments.wiring) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 2 and words[1] in listed:
                    faults.append(f"listed net {words[1]}: {line.strip()}")

    drc = {path: count_drc(path) for path in arguments.drc}
    for path, count in drc.items():
        if count:
            faults.append(f"{count} violations in {path}")

    print(f"listed nets {len(names)}, routed {routed}, other nets changed {len(others)}, "
          f"violations {sum(drc.values())}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("only the listed nets differ; SPECIALNETS and the layers from V6 up are unchanged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    join = commands.add_parser("splice", help="put the routed nets into the edited DEF")
    join.add_argument("--edit", required=True)
    join.add_argument("--routed", required=True)
    join.add_argument("--nets", required=True)
    join.add_argument("--output", required=True)
    compare = commands.add_parser("check", help="compare the result with the start")
    compare.add_argument("--start", required=True)
    compare.add_argument("--result", required=True)
    compare.add_argument("--nets", required=True)
    compare.add_argument("--base", help="routed DEF before the edit")
    compare.add_argument("--base-nets", help="all nets that the edits since the base changed (default: --nets)")
    compare.add_argument("--drc", action="append", required=True, help="router report, once each")
    compare.add_argument("--wiring", help="listing of check_wiring -verbose")
    arguments = parser.parse_args()
    if arguments.command == "splice":
        splice(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
