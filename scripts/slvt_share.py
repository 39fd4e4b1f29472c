#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "wand", "wor", "tri", "tri0", "tri1", "supply0", "supply1",
                "reg", "logic", "assign", "parameter", "localparam", "defparam", "genvar", "timeunit", "timeprecision"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[\d.]+)
  | (?P<symbol>.)
""", re.S | re.X)


class Unreadable(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute", "directive"):
            yield kind, match.group(), line
        line += match.group().count("\n")


def skip_statement(stream, start):
    depth = 0
    for kind, value, line in stream:
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
        elif value == ";" and depth == 0:
            return
    raise Unreadable(f"statement from line {start} has no end")


def skip_group(stream, start):
    depth = 1
    for kind, value, line in stream:
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return
    raise Unreadable(f"parenthesis from line {start} is not closed")


def read_verilog(path):
    """{module: [master of each instance]}, and the modules in file order."""
    modules, order = {}, []
    stream = tokens(read_text(path))
    current = None
    for kind, value, line in stream:
        if current is None:
            if value in ("module", "macromodule"):
                kind, current, line = next(stream, (None, None, line))
                if kind != "name":
                    raise Unreadable(f"{path}:{line}: module without a name")
                current = unescape(current)
                modules[current] = []
                order.append(current)
                skip_statement(stream, line)
                continue
            raise Unreadable(f"{path}:{line}: '{value}' outside a module")
        if value == "endmodule":
            current = None
        elif value in DECLARATIONS:
            skip_statement(stream, line)
        elif kind == "name":
            master = unescape(value)
            kind, value, line = next(stream, (None, None, line))
            if value == "#":
                kind, value, line = next(stream, (None, None, line))
                if value != "(":
                    raise Unreadable(f"{path}:{line}: parameters of {master} without parentheses")
                skip_group(stream, line)
                kind, value, line = next(stream, (None, None, line))
            while True:
                if kind != "name":
                    raise Unreadable(f"{path}:{line}: unreadable statement at '{value}' after {master}")
                kind, value, line = next(stream, (None, None, line))
                if value == "[":
                    for kind, value, line in stream:
                        if value == "]":
                            break
                    kind, value, line = next(stream, (None, None, line))
                if value != "(":
                    raise Unreadable(f"{path}:{line}: instance of {master} without connections")
                skip_group(stream, line)
                modules[current].append(master)
                kind, value, line = next(stream, (None, None, line))
                if value == ";":
                    break
                if value != ",":
                    raise Unreadable(f"{path}:{line}: unreadable statement at '{value}' after {master}")
                kind, value, line = next(stream, (None, None, line))
        else:
            raise Unreadable(f"{path}:{line}: unreadable statement at '{value}'")
    if current is not None:
        raise Unreadable(f"{path}: module {current} has no endmodule")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules, order


def verilog_design(path):
    """(top, [masters]) of a netlist: the one module that no other instantiates, with its submodules flattened."""
    modules, order = read_verilog(path)
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in order if name not in used and modules[name]]
    if len(tops) != 1:
        raise Unreadable(f"{path}: expected one top module, found {tops or 'none'}")
    stubs = {name for name, masters in modules.items() if not masters}

    def flat(name, seen):
        if name in seen:
            raise Unreadable(f"{path}: module {name} instantiates itself")
        for master in modules[name]:
            if master in modules and master not in stubs:
                yield from flat(master, seen | {name})
            else:
                yield master

    return tops[0], list(flat(tops[0], set()))


def def_design(path):
    """(design, [masters]) of the COMPONENTS section of a DEF."""
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise Unreadable(f"{path}: no DESIGN or COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: unreadable component '{' '.join(words[:4])}'")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS gives {section.group(1)} but holds {len(masters)}")
    return unescape(design.group(1)), masters


def count(masters, levels, macros, name):
    """(cells, slvt cells, {level: copies}, {macro: copies}) of one level's own masters."""
    cells = slvt = 0
    copies, found = {}, {}
    for master in masters:
        vt = CELL.search(master)
        if vt:
            if not PHYSICAL_ONLY.match(master):
                cells += 1
                slvt += vt.group(1) == "SL"
        elif master in levels:
            copies[master] = copies.get(master, 0) + 1
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            found[master] = found.get(master, 0) + 1
        else:
            raise Unreadable(f"{name}: {master} is neither a kit cell, a macro nor a level given here")
    return cells, slvt, copies, found


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of each level and of the whole design.")
    parser.add_argument("designs", nargs="+", type=Path, help="netlists (.v) or placed designs (.def), one a level, .gz allowed")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram_*"], help="masters that hold no standard cells")
    args = parser.parse_args()

    try:
        read = {}
        for path in args.designs:
            name, masters = def_design(path) if ".def" in path.suffixes else verilog_design(path)
            if name in read:
                raise Unreadable(f"{name} is given twice")
            read[name] = masters
        levels = {name: count(masters, read, args.macro, name) for name, masters in read.items()}
    except (OSError, Unreadable, StopIteration) as error:
        print(f"slvt_share: ERROR {error}")
        return 2

    def whole(name, seen=()):
        if name in seen:
            raise Unreadable(f"{name} contains itself")
        cells, slvt, copies, _ = levels[name]
        for level, number in copies.items():
            inner = whole(level, (*seen, name))
            cells, slvt = cells + number * inner[0], slvt + number * inner[1]
        return cells, slvt

    tops = [name for name in levels if not any(name in other[2] for other in levels.values())]
    rows, failed = [], False
    for name, (cells, slvt, copies, found) in levels.items():
        inside = ", ".join(f"{number} x {master}" for master, number in {**copies, **found}.items())
        rows.append((name, cells, slvt, inside))
    for top in tops:
        if levels[top][2]:
            cells, slvt = whole(top)
            rows.append((f"all of {top}", cells, slvt, ""))

    print(f"{'level':<22} {'cells':>9} {'slvt':>9} {'share':>7}  contains")
    for name, cells, slvt, inside in rows:
        if not cells:
            print(f"slvt_share: ERROR {name} has no standard cells")
            return 2
        share = 100.0 * slvt / cells
        over = share > args.limit
        failed |= over
        print(f"{name:<22} {cells:>9} {slvt:>9} {share:>6.2f}%  {inside}{'  over the limit' if over else ''}")
    print(f"slvt_share: {'FAIL' if failed else 'PASS'} (at most {args.limit:g}% at every level and in all)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
