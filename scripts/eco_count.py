#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import re
import sys
from collections import Counter, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CLOCK_GATE, PHYSICAL_ONLY, SEQUENTIAL, Lef, Report, Unreadable, read_text, unescape  # noqa: E402

PLACEMENT = ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(1)


def statements(body):
    """Statements of a DEF section, as written."""
    for raw in re.split(r"(?m)^\s*-\s", body):
        if raw.strip():
            yield raw


def words_of(raw):
    words = raw.replace(";", " ; ").split()
    if words[-1] != ";" or words.count(";") != 1:
        raise Unreadable(f"unterminated DEF statement '{' '.join(words[:6])}'")
    return words[:-1]


def entries(body):
    """Statements of a DEF section, each as its list of words."""
    for raw in statements(body):
        yield words_of(raw)


class Design:
    def __init__(self, path, lef):
        text = read_text(path)
        self.path = path
        self.lef = lef
        self.components = {}
        self.physical = 0
        for words in entries(section(text, "COMPONENTS", path)):
            name, master = unescape(words[0]), words[1]
            if master not in lef.macros:
                raise Unreadable(f"{path}: no LEF for {master} ({name})")
            if PHYSICAL_ONLY.match(master):
                self.physical += 1
                continue
            place = None
            for index, word in enumerate(words):
                if word in PLACEMENT and index + 1 < len(words) and words[index + 1] == "(":
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            if place is None:
                raise Unreadable(f"{path}: {name} is not placed")
            self.components[name] = (master, place)
        self.ports, self.directions = {}, {}
        for words in entries(section(text, "PINS", path)):
            if "NET" not in words or "DIRECTION" not in words:
                raise Unreadable(f"{path}: pin {words[0]} has no net or no direction")
            self.ports[unescape(words[0])] = unescape(words[words.index("NET") + 1])
            self.directions[unescape(words[0])] = words[words.index("DIRECTION") + 1]
        self.nets = {}
        self.ends = {}
        self.net_of = {}
        for raw in statements(section(text, "NETS", path)):
            head = raw.split("+", 1)[0] if "+" in raw else raw.rsplit(";", 1)[0] + " ;"
            words = words_of(head if head.rstrip().endswith(";") else head + " ;")
            net = unescape(words[0])
            self.nets[net] = raw
            words = words[1:]
            ends = []
            index = 0
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                if close != index + 3:
                    raise Unreadable(f"{path}: connection of {net} is not '( INSTANCE PIN )'")
                end = (unescape(words[index + 1]), unescape(words[index + 2]))
                ends.append(end)
                self.net_of[end] = net
                index = close + 1
            if index != len(words):
                raise Unreadable(f"{path}: unreadable connections of {net}")
            self.ends[net] = ends
        if not self.components or not self.nets:
            raise Unreadable(f"{path}: no cells or no nets")

    def attributes(self, net):
        """USE and NONDEFAULTRULE of a net."""
        words = words_of(self.nets[net])
        found = {}
        for index, word in enumerate(words[:-1]):
            if words[index - 1] == "+" and word in ("USE", "NONDEFAULTRULE"):
                found[word] = words[index + 1]
        return found

    def wiring(self, net):
        """The net's wires, vias and patches as a multiset, independent of the order in which they are written."""
        words = words_of(self.nets[net])
        found = Counter()
        index = 0
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words) and words[index + 1] in WIRING:
                index += 2
                break
            index += 1
        else:
            return found
        layer, point, mask = words[index], None, ""
        index += 1
        while index < len(words):
            word = words[index]
            if word == "+":
                break
            if word == "NEW":
                layer, point, mask = words[index + 1], None, ""
                index += 2
            elif word in ("TAPER",):
                index += 1
            elif word in ("TAPERRULE", "STYLE"):
                index += 2
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                    raise Unreadable(f"unreadable point ( {' '.join(values)} ) in the wiring of {net}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) == 3 else ""
                current = (x, y, extension)
                if point is not None:
                    found[("wire", layer, mask) + tuple(sorted([point, current]))] += 1
                elif layer is None:
                    raise Unreadable(f"wiring of {net} starts without a layer")
                point, mask = current, ""
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                found[("patch", layer, mask, point[:2] if point else None, tuple(words[index + 2:close]))] += 1
                mask = ""
                index = close + 1
            elif word == "VIRTUAL":
                close = words.index(")", index)
                point = (int(words[index + 2]), int(words[index + 3]), "")
                index = close + 1
            elif word == ";":
                break
            else:
                if point is None:
                    raise Unreadable(f"'{word}' before any point in the wiring of {net}")
                found[("via", word, mask, point[:2])] += 1
                layer, mask = f"via {word}", ""
                index += 1
        return found

    def is_block(self, name):
        return self.lef.macros[self.components[name][0]]["class"].startswith("BLOCK")

    def pins(self, name, direction):
        master = self.components[name][0]
        return [pin for pin, facts in self.lef.macros[master]["pins"].items()
                if facts["direction"] == direction and facts["use"] in ("SIGNAL", "CLOCK")]

    def clock_nets(self, ports):
        """Nets from the clock ports to the registers and macros, through buffers, inverters and clock gates, and every net
        that the layout marks as a clock."""
        found = {net for net in self.nets if self.attributes(net).get("USE") == "CLOCK"}
        pending = deque()
        for port in ports:
            if port not in self.ports:
                raise Unreadable(f"{self.path}: no clock port {port}")
            pending.append(self.ports[port])
        seen = set()
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            found.add(net)
            for instance, pin in self.ends.get(net, []):
                if instance == "PIN" or instance not in self.components:
                    continue
                master = self.components[instance][0]
                if self.is_block(instance) or SEQUENTIAL.match(master) or pin not in self.pins(instance, "INPUT"):
                    continue
                single = len(self.pins(instance, "INPUT")) == 1 and len(self.pins(instance, "OUTPUT")) == 1
                if not (CLOCK_GATE.match(master) or single):
                    continue
                for output in self.pins(instance, "OUTPUT"):
                    if (instance, output) in self.net_of:
                        pending.append(self.net_of[(instance, output)])
        return found


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Unreadable(str(error)) from error
    return digest.hexdigest()


def stamped(paths):
    """{file: checksum} that a stage's stamp records."""
    found = {}
    for path in paths:
        lines = read_text(path).splitlines()
        for line in lines[1:]:
            match = re.fullmatch(r"([0-9a-f]{64})\s+\*?(\S+)", line.strip())
            if not match:
                raise Unreadable(f"{path}: unreadable stamp line '{line}'")
            found.setdefault(match.group(2), set()).add(match.group(1))
    return found


def check_count(base, revision, limit, report):
    added = sorted(set(revision.components) - set(base.components))
    removed = sorted(set(base.components) - set(revision.components))
    resized, moved = [], []
    for name in set(base.components) & set(revision.components):
        (old_master, old_place), (new_master, new_place) = base.components[name], revision.components[name]
        if old_master != new_master:
            resized.append(name)
        elif old_place != new_place:
            moved.append(name)
    changed = len(added) + len(removed) + len(resized) + len(moved)
    ratio = changed / len(base.components)
    report.item("count", ratio <= limit,
                f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved of {len(base.components)} "
                f"instances ({base.physical} fill and taps left out): {100 * ratio:.2f}% (limit {100 * limit:g}%)")
    return added, removed, resized, moved


def check_flops(base, revision, report):
    old = {name for name, (master, _) in base.components.items() if SEQUENTIAL.match(master)}
    new = {name for name, (master, _) in revision.components.items() if SEQUENTIAL.match(master)}
    report.item("flops", old == new and bool(old), f"{len(new)} flip-flops against {len(old)}"
                + (f"; added {' '.join(sorted(new - old)[:4])}" if new - old else "")
                + (f"; gone {' '.join(sorted(old - new)[:4])}" if old - new else ""))


def check_clocks(base, revision, ports, report):
    old_nets = base.clock_nets(ports)
    new_nets = revision.clock_nets(ports)
    wrong = []
    if old_nets != new_nets:
        wrong.append(f"clock nets differ: {' '.join(sorted(old_nets ^ new_nets)[:4])}")
    cells = set()
    wires = 0
    for net in sorted(old_nets & new_nets):
        if sorted(base.ends[net]) != sorted(revision.ends[net]):
            wrong.append(f"{net} has other sinks or drivers")
        if base.attributes(net) != revision.attributes(net):
            wrong.append(f"{net} has other attributes")
        old_wiring, new_wiring = base.wiring(net), revision.wiring(net)
        if old_wiring != new_wiring:
            wrong.append(f"{net}: {sum((old_wiring - new_wiring).values())} wires or vias gone, "
                         f"{sum((new_wiring - old_wiring).values())} new")
        wires += sum(old_wiring.values())
        cells |= {instance for instance, _ in base.ends[net] if instance != "PIN"}
    for name in sorted(cells):
        if base.components.get(name) != revision.components.get(name):
            wrong.append(f"clock cell {name} changed")
    report.item("clocks", not wrong and bool(old_nets), "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
                or f"{len(old_nets)} clock nets with {len(cells)} cells and {wires} wires, vias and patches unchanged")


def check_slices(base, revision, views, base_stamps, revision_stamps, report):
    blocks = sorted(name for name in base.components if base.is_block(name))
    wrong = [name for name in blocks if base.components[name] != revision.components.get(name)]
    wrong += [name for name in revision.components if revision.is_block(name) and name not in base.components]
    report.item("slices", bool(blocks) and not wrong, f"{' '.join(wrong[:4])} changed" if wrong
                else f"{len(blocks)} blocks keep their master, place and orientation")
    old, new = stamped(base_stamps), stamped(revision_stamps)
    faults = []
    for path in views:
        checksum = sha256(path)
        for label, recorded in (("base", old), ("revision", new)):
            if path not in recorded:
                faults.append(f"{path} is in no stamp of the {label}")
            elif recorded[path] != {checksum}:
                faults.append(f"{path} differs from the one the {label} was built with")
    report.item("views", bool(views) and not faults, "; ".join(faults[:4])
                or f"{len(views)} block views are the ones both revisions were built with")


def check_budgets(design, path, budgets, report):
    """Each port of a budget has at least that external delay as its late bound in the constraints as the timer
    wrote them."""
    delays = {}
    for line in read_text(path).splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = re.fullmatch(r"set_(input|output)_delay\s+(-?[\d.]+)\s+(.*?)\s*\[get_ports \{([^}]*)\}\]\s*", line)
        if not match:
            raise Unreadable(f"{path}: unreadable line '{line[:80]}'")
        kind, value, options, ports = match.groups()
        sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
        for port in ports.split():
            for side in sides:
                delays.setdefault((kind, port, side), []).append(float(value))
    wrong, counted = [], 0
    for pattern, budget in budgets:
        ports = sorted(name for name in design.directions if fnmatch.fnmatchcase(name, pattern))
        if not ports:
            raise Unreadable(f"no port of {design.path} matches {pattern}")
        for port in ports:
            kind = "input" if design.directions[port] == "INPUT" else "output"
            values = delays.get((kind, port, "max"))
            counted += 1
            if not values:
                wrong.append(f"{port} has no {kind} delay")
            elif max(values) < budget - 1e-6:
                wrong.append(f"{port} has {max(values):g}, under {budget:g}")
    report.item("budgets", not wrong, "; ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else "") if wrong
                else f"{counted} ports at their budgets: " + ", ".join(f"{pattern} {budget:g}" for pattern, budget in budgets))


def budget(text):
    pattern, _, value = text.partition("=")
    return pattern, float(value)


def main():
    parser = argparse.ArgumentParser(description="Hold the revision to the ECO's limits against the base.")
    parser.add_argument("--base", type=Path, required=True, help="the base's routed DEF")
    parser.add_argument("--revision", type=Path, required=True, help="the revision's routed DEF")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--clock", action="append", required=True, help="a clock port")
    parser.add_argument("--view", action="append", default=[], help="a block's LEF, Liberty or GDS")
    parser.add_argument("--base-stamp", action="append", default=[], help="a stamp of a base stage, with the files it used")
    parser.add_argument("--revision-stamp", action="append", default=[], help="a stamp of the revision")
    parser.add_argument("--limit", type=float, default=0.15, help="the specification's bound on changed instances")
    parser.add_argument("--constraints", type=Path, required=True, help="the revision's constraints as the timer wrote them")
    parser.add_argument("--budget", type=budget, action="append", required=True,
                        help="PORTS=DELAY, the least late external delay of those ports, in the constraints' unit")
    args = parser.parse_args()

    report = Report()
    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        base = Design(args.base, lef)
        revision = Design(args.revision, lef)
        print(f"eco_count: {args.revision} against {args.base}")
        check_count(base, revision, args.limit, report)
        check_flops(base, revision, report)
        check_clocks(base, revision, args.clock, report)
        check_slices(base, revision, args.view, args.base_stamp, args.revision_stamp, report)
        check_budgets(revision, args.constraints, args.budget, report)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"eco_count: ERROR {type(error).__name__}: {error}")
        return 2
    print(f"eco_count: {'FAIL ' + ', '.join(report.failed) if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
