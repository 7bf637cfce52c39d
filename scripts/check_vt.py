#!/usr/bin/env python3
# =============================================================================
# check_vt.py
# SLVT share of a level's gate-level netlist
# =============================================================================

import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

DESCRIPTION = """\
Counts the standard-cell instances of one flat gate-level netlist by threshold
voltage and fails when the SLVT share is over the limit.

Every instance of an ASAP7 standard cell (MASTER_ASAP7_75t_VT) is counted,
tie cells included. Its Vt is the suffix of the name (SL, L or R).

Not counted:
  macros and hardened blocks   fakeram7_* and tsb_part, and any --macro PATTERN
  physical-only cells          TAPCELL*, FILLER* and DECAP* masters

flow/scripts/report.tcl counts placed cells the same way, leaving out blocks
and taps, and a placed level holds no fill or decap. Fill is added at the
finish stage in all three Vts and would move the final figure away from the
placement figure if it were counted.

The check fails on a missing or unreadable file, a statement that it can't
parse, a netlist with more or fewer than one module or with no standard cell,
and on any other master (an _SRAM cell, an unknown macro), whose Vt it can't
tell.
"""

DEFAULT_MACROS = ["fakeram7_*", "tsb_part"]
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
VTS = ["SL", "L", "R"]
CELL_NAME = re.compile(r"(.+)_ASAP7_75t_([A-Za-z]+)")

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam",
}

TOKEN = re.compile(
    r"""
      \s+
    | //[^\n]*
    | /\*.*?\*/
    | \(\*.*?\*\)
    | `[^\n]*
    | (?P<word>\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*|[()\[\]{},;.:#=])
    """,
    re.VERBOSE | re.DOTALL,
)
CLOSING = {"(": ")", "[": "]", "{": "}"}


class ParseError(Exception):
    def __init__(self, offset, message):
        super().__init__(message)
        self.offset = offset


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
# Positions are character offsets into the text, turned into line numbers
# only for a message.
def statements(text):
    """Yields (offset, words) for each statement, split at ';' and endmodule."""
    words = []
    first = None
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError(position, f"unexpected text {text[position:position + 20]!r}")
        position = match.end()
        word = match.group("word")
        if word is None:
            continue
        if first is None:
            first = match.start()
        if word == ";":
            if not words:
                raise ParseError(first, "empty statement")
            yield first, words
            words, first = [], None
        elif word == "endmodule":
            if words:
                raise ParseError(first, f"statement without ';' before endmodule: {' '.join(words[:4])}")
            yield first, [word]
            first = None
        else:
            words.append(word)
    if position != len(text):
        raise ParseError(position, f"unexpected text {text[position:position + 20]!r}")
    if words:
        raise ParseError(first, f"statement without ';' at the end of the file: {' '.join(words[:4])}")


def is_identifier(word):
    return word[0] == "\\" or word[0].isalpha() or word[0] == "_"


def skip_group(words, position, offset):
    """Returns the index after the bracket that closes the one at position."""
    stack = []
    while position < len(words):
        word = words[position]
        if word in CLOSING:
            stack.append(CLOSING[word])
        elif word in CLOSING.values():
            if not stack or stack.pop() != word:
                raise ParseError(offset, f"unbalanced '{word}'")
            if not stack:
                return position + 1
        position += 1
    raise ParseError(offset, "unclosed bracket")


def parse_instances(words, offset):
    """MASTER [#(...)] NAME (...) [, NAME (...)] as (master, name) pairs."""
    def word(position):
        if position >= len(words):
            raise ParseError(offset, f"instance statement ends early: {' '.join(words[:4])}")
        return words[position]

    master = word(0)
    if not is_identifier(master):
        raise ParseError(offset, f"not an instance: {' '.join(words[:4])}")
    position = 1
    if word(position) == "#":
        if word(position + 1) != "(":
            raise ParseError(offset, f"parameters of {master} not in brackets")
        position = skip_group(words, position + 1, offset)

    instances = []
    while True:
        name = word(position)
        if not is_identifier(name):
            raise ParseError(offset, f"{master} has no instance name: {' '.join(words[:4])}")
        if word(position + 1) == "[":
            raise ParseError(offset, f"instance array {name} is not read")
        if word(position + 1) != "(":
            raise ParseError(offset, f"{master} {name} has no connection list")
        position = skip_group(words, position + 1, offset)
        instances.append((master, name))
        if position == len(words):
            return instances
        if words[position] != ",":
            raise ParseError(offset, f"unexpected '{words[position]}' after {master} {name}")
        position += 1


def read_netlist(text):
    """Returns {module: [(master, name), ...]} of every module in the text."""
    modules = {}
    current = None
    current_offset = None
    for offset, words in statements(text):
        head = words[0]
        if head == "module":
            if current is not None:
                raise ParseError(offset, f"module inside module {current}")
            if len(words) < 2 or not is_identifier(words[1]):
                raise ParseError(offset, "module without a name")
            current, current_offset = words[1], offset
            if current in modules:
                raise ParseError(offset, f"module {current} defined twice")
            modules[current] = []
        elif head == "endmodule":
            if current is None:
                raise ParseError(offset, "endmodule without module")
            current = None
        elif current is None:
            raise ParseError(offset, f"statement outside a module: {' '.join(words[:4])}")
        elif head not in DECLARATIONS:
            modules[current].extend(parse_instances(words, offset))
    if current is not None:
        raise ParseError(current_offset, f"module {current} has no endmodule")
    return modules


# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------
def classify(master, macros):
    """One of the VTS, 'macro', 'physical' or 'unknown'."""
    if any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
        return "macro"
    match = CELL_NAME.fullmatch(master)
    if match is None:
        return "unknown"
    if match.group(1).startswith(PHYSICAL_PREFIXES):
        return "physical"
    return match.group(2) if match.group(2) in VTS else "unknown"


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", type=Path, help="flat gate-level Verilog, optionally gzipped")
    parser.add_argument("--max-slvt-pct", default="35", help="highest passing SLVT share in percent (default 35)")
    parser.add_argument("--macro", action="append", default=[], metavar="PATTERN",
                        help="another master that is not a standard cell (glob)")
    args = parser.parse_args()

    try:
        limit = Fraction(args.max_slvt_pct)
    except ValueError:
        print(f"FAIL --max-slvt-pct {args.max_slvt_pct!r} is not a number")
        sys.exit(1)

    # Netlist
    try:
        data = args.netlist.read_bytes()
        if args.netlist.suffix == ".gz":
            data = gzip.decompress(data)
        text = data.decode("utf-8")
        modules = read_netlist(text)
    except (OSError, EOFError, UnicodeDecodeError) as error:
        print(f"FAIL {args.netlist}: can't be read: {error}")
        sys.exit(1)
    except ParseError as error:
        line = text.count("\n", 0, error.offset) + 1
        print(f"FAIL {args.netlist}: not parsed at line {line}: {error}")
        sys.exit(1)
    if len(modules) != 1:
        print(f"FAIL {args.netlist}: {len(modules)} modules where one flat module is read")
        sys.exit(1)
    [(design, instances)] = modules.items()

    # Instances by class
    failures = []
    names = Counter(name for _, name in instances)
    duplicates = sorted(name for name, count in names.items() if count > 1)
    if duplicates:
        failures.append(f"{len(duplicates)} instance names used twice, first {duplicates[0]}")

    macros = DEFAULT_MACROS + args.macro
    classes = Counter()
    left_out = Counter()
    unknown = Counter()
    for master, _ in instances:
        kind = classify(master, macros)
        classes[kind] += 1
        if kind in ("macro", "physical"):
            left_out[master] += 1
        elif kind == "unknown":
            unknown[master] += 1

    cells = sum(classes[vt] for vt in VTS)
    slvt = classes["SL"]
    print(f"check_vt: {design} in {args.netlist}")
    print(f"  {'Vt':<6}{'cells':>9}{'share':>9}")
    for vt in VTS:
        print(f"  {vt:<6}{classes[vt]:>9}{percent(classes[vt], cells):>8.1f}%")
    print(f"  {'all':<6}{cells:>9}")
    print(f"  not counted: {classes['macro']} macro and block instances, {classes['physical']} physical-only cells")
    for master, count in sorted(left_out.items()):
        print(f"    {master:<32}{count:>9}")

    # Verdict
    for master, count in sorted(unknown.items()):
        failures.append(f"{master}: Vt unknown, {count} in the netlist")
    if cells == 0:
        failures.append(f"{args.netlist} holds no standard cell")
    elif slvt * 100 > limit * cells:
        failures.append(f"SLVT {percent(slvt, cells):.1f}% of {cells} cells is over the {float(limit):g}% limit")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS SLVT {percent(slvt, cells):.1f}% of {cells} cells, limit {float(limit):g}%")


if __name__ == "__main__":
    main()
