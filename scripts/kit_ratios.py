#!/usr/bin/env python3
"""Print the corner ratios SS/TT and FF/TT of the kit's own cells, which the
macro corner session applies to the memories, whose Liberty files hold a
typical view only.

Cell delay is read from cell_rise and cell_fall of BUFx2 (A to Y) and of the
clock-to-output arc of DFFHQNx1; timing checks from the setup_rising and
hold_rising tables of DFFHQNx1 (CLK to D). Every table is read at its middle
index, in the RVT and the SRAM-threshold libraries. The chosen ratios are
printed as lines "chosen NAME VALUE".

usage: kit_ratios.py [LIBERTY...]
  with no files, the INVBUF and SEQ libraries under $PLATFORM_DIR/lib/NLDM
"""

import glob
import gzip
import os
import re
import sys

CORNERS = ("TT", "SS", "FF")
THRESHOLDS = {"RVT": "R", "SRAM": "SRAM"}
GROUPS = ("INVBUF", "SEQ")
NAME = re.compile(r"asap7sc7p5t_(INVBUF|SEQ)_(RVT|SRAM)_(TT|SS|FF)_nldm_\d+\.lib(\.gz)?$")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"\\]+')


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def library_files(arguments):
    if arguments:
        paths = arguments
    else:
        platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
        paths = []
        for group in GROUPS:
            for threshold in THRESHOLDS:
                for corner in CORNERS:
                    pattern = f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*"
                    found = sorted(glob.glob(pattern))
                    if len(found) != 1:
                        fail(f"{len(found)} files match {pattern}, expected exactly one")
                    paths.append(found[0])
    files = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no file {path}")
        match = NAME.search(os.path.basename(path))
        if not match:
            fail(f"{path} is not an INVBUF or SEQ library of RVT or SRAM at TT, SS or FF")
        key = match.group(1, 2, 3)
        if key in files:
            fail(f"{path} and {files[key]} are the same library")
        files[key] = path
    for group in GROUPS:
        for threshold in THRESHOLDS:
            for corner in CORNERS:
                if (group, threshold, corner) not in files:
                    fail(f"no {group} library of {threshold} at {corner}")
    return files


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def cell_text(text, cell, path):
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not match:
        fail(f"no cell {cell} in {path}")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    fail(f"cell {cell} in {path} is not closed")


# Groups become (name, args, attributes, children); a complex attribute such
# as values (...) is kept as a list of its arguments.
def parse_group(tokens, position, name, args, path):
    attributes = {}
    children = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return (name, args, attributes, children), position + 1
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            # the kit leaves out the semicolon after some simple attributes
            if position + 2 >= len(tokens) or tokens[position + 2] in "(){};:,":
                fail(f"no value for {token} in {name} of {path}")
            attributes[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            end = position + 2
            inner = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    inner.append(tokens[end].strip('"'))
                end += 1
            if end >= len(tokens):
                fail(f"unclosed ( after {token} in {path}")
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                child, position = parse_group(tokens, end + 1, token, inner, path)
                children.append(child)
            else:
                attributes[token] = inner
                position = end
            continue
        fail(f"unparsed token {token!r} in {name} of {path}")
    fail(f"group {name} in {path} is not closed")


def numbers(text, what, path):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        fail(f"unparsed number in {what} of {path}: {text!r}")


def middle(table, what, path):
    attributes = table[2]
    if "values" not in attributes:
        fail(f"no values in {what} of {path}")
    rows = [numbers(row, what, path) for row in attributes["values"]]
    if not rows or any(len(row) != len(rows[0]) for row in rows):
        fail(f"ragged values in {what} of {path}")
    for index, size in (("index_1", len(rows)), ("index_2", len(rows[0]))):
        if index in attributes and len(numbers(attributes[index][0], what, path)) != size:
            fail(f"{index} does not match the values in {what} of {path}")
    return rows[len(rows) // 2][len(rows[0]) // 2]


def table(cell_group, pin, related, timing_type, kind, what, path):
    for group in cell_group[3]:
        if group[0] != "pin" or group[1] != [pin]:
            continue
        for timing in group[3]:
            if timing[0] != "timing":
                continue
            attributes = timing[2]
            if attributes.get("related_pin") != related or attributes.get("timing_type") != timing_type:
                continue
            for child in timing[3]:
                if child[0] == kind:
                    return middle(child, what, path)
    fail(f"no {kind} table for {what} in {path}")


def cell_group(texts, files, key, cell):
    path = files[key]
    if path not in texts:
        texts[path] = read_text(path)
    body = cell_text(texts[path], cell, path)
    tokens = TOKEN.findall(body.replace("\\\n", " "))
    group, _ = parse_group(tokens + ["}"], 0, "cell", [cell], path)
    return group, path


# (kind of figure, library group, cell, pin, related pin, timing type, tables)
ARCS = (
    ("delay", "INVBUF", "BUFx2", "Y", "A", "combinational", ("cell_rise", "cell_fall")),
    ("delay", "SEQ", "DFFHQNx1", "QN", "CLK", "rising_edge", ("cell_rise", "cell_fall")),
    ("setup", "SEQ", "DFFHQNx1", "D", "CLK", "setup_rising", ("rise_constraint", "fall_constraint")),
    ("hold", "SEQ", "DFFHQNx1", "D", "CLK", "hold_rising", ("rise_constraint", "fall_constraint")),
)


def main():
    if any(argument.startswith("-") for argument in sys.argv[1:]):
        sys.exit(__doc__)
    files = library_files(sys.argv[1:])
    texts = {}
    ratios = {}

    for threshold, suffix in THRESHOLDS.items():
        for figure, group, base, pin, related, timing_type, kinds in ARCS:
            cell = f"{base}_ASAP7_75t_{suffix}"
            cells = {corner: cell_group(texts, files, (group, threshold, corner), cell) for corner in CORNERS}
            for kind in kinds:
                what = f"{cell} {related}->{pin} {timing_type} {kind}"
                value = {corner: table(cells[corner][0], pin, related, timing_type, kind, what, cells[corner][1])
                         for corner in CORNERS}
                line = f"{figure:5} {threshold:4} {what} TT {value['TT']:.4f} SS {value['SS']:.4f} FF {value['FF']:.4f}"
                # A check whose value is zero or negative at a corner is an
                # offset rather than a length, so no ratio of it scales the
                # memories' positive checks.
                if min(value.values()) <= 0:
                    print(f"{line} SS/TT none FF/TT none (not positive at every corner)")
                    continue
                for corner in ("SS", "FF"):
                    ratios.setdefault((figure, corner), []).append((value[corner] / value["TT"], f"{threshold} {what}"))
                print(f"{line} SS/TT {value['SS'] / value['TT']:.4f} FF/TT {value['FF'] / value['TT']:.4f}")

    # slow side at SS, fast side for delay at FF, and the hardest hold at
    # either corner
    choices = (
        ("MACRO_SS_DELAY", "delay", "SS", max, "largest"),
        ("MACRO_SS_SETUP", "setup", "SS", max, "largest"),
        ("MACRO_SS_HOLD", "hold", "SS", max, "largest"),
        ("MACRO_FF_DELAY", "delay", "FF", min, "smallest"),
        ("MACRO_FF_HOLD", "hold", "FF", max, "largest"),
    )
    for name, figure, corner, pick, word in choices:
        candidates = ratios.get((figure, corner))
        if not candidates:
            fail(f"no {figure} ratio at {corner}")
        ratio, source = pick(candidates)
        print(f"chosen {name} {ratio:.4f} {word} {corner}/TT {figure} ratio, {source}")


if __name__ == "__main__":
    main()
