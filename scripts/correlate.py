#!/usr/bin/env python3

import argparse
import json
import math
import re
import statistics
import sys
from pathlib import Path

CLASSES = ("register", "scan", "input", "output", "memory")
SLEW_CLASSES = CLASSES + ("clock",)
CLASS_NAMES = {
    "register": "register to register",
    "scan": "scan-in link (SI)",
    "input": "input port",
    "output": "output port",
    "memory": "memory pins",
    "clock": "clock nets",
}
CHECKS = (("setup", "SS"), ("hold", "FF"))
FIELDS = {"dump": 4, "clock": 3, "notice": 4, "reference": 6, "setup": 7, "hold": 7, "slew": 10, "end": 1}


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text}") from None
    if not math.isfinite(value):
        raise Failure(f"{where}: not a finite number: {text}")
    return value


def endpoint_class(end_kind, start_kind):
    if start_kind == "port":
        return "input"
    if end_kind == "port":
        return "output"
    if "macro" in (end_kind, start_kind):
        return "memory"
    if end_kind == "si":
        return "scan"
    return "register"


def net_class(inputs, outputs, macros, scan_loads, cell_loads, clock_loads):
    if inputs:
        return "input"
    if outputs:
        return "output"
    if macros:
        return "memory"
    if clock_loads:
        return "clock"
    if scan_loads and not cell_loads:
        return "scan"
    return "register"


class View:
    """One side of the comparison, from one dump or from one dump a corner."""

    def __init__(self, name, paths):
        self.name = name
        self.paths = paths
        self.level = None
        self.clocks = {}
        self.references = []
        self.notices = []
        self.ends = {check: {} for check, _ in CHECKS}
        self.slews = {}
        for path in paths:
            self.read(path)
        for check, corner in CHECKS:
            if not self.ends[check]:
                raise Failure(f"view {name}: no {check} section at {corner} in {', '.join(map(str, paths))}")
        if not self.slews:
            raise Failure(f"view {name}: no slew section at SS in {', '.join(map(str, paths))}")

    def read(self, path):
        if not path.is_file():
            raise Failure(f"view {self.name}: missing file {path}")
        lines = path.read_text().splitlines()
        if not lines or not lines[0].startswith("dump\t"):
            raise Failure(f"{path}: not a correlation dump")
        if lines[-1] != "end":
            raise Failure(f"{path}: the dump has no end line, so it was cut short")
        for number_of_line, line in enumerate(lines, 1):
            where = f"{path}:{number_of_line}"
            fields = line.split("\t")
            kind = fields[0]
            if kind not in FIELDS or len(fields) != FIELDS[kind]:
                raise Failure(f"{where}: unparsed line: {line}")
            if kind == "dump":
                level = fields[2]
                if self.level not in (None, level):
                    raise Failure(f"{where}: level {level}, but the view's other dump is of {self.level}")
                self.level = level
            elif kind == "clock":
                self.clocks[fields[1]] = number(fields[2], where)
            elif kind == "notice":
                self.notices.append((fields[1], int(number(fields[2], where)), fields[3]))
            elif kind == "reference":
                self.references.append((fields[1], fields[2], fields[3], number(fields[4], where), number(fields[5], where)))
            elif kind in ("setup", "hold"):
                corner = dict(CHECKS)[kind]
                if fields[1] != corner:
                    raise Failure(f"{where}: {kind} at {fields[1]}, expected {corner}")
                end, end_kind, start, start_kind, slack = fields[2:]
                if end in self.ends[kind]:
                    raise Failure(f"{where}: endpoint {end} appears twice")
                self.ends[kind][end] = (number(slack, where), endpoint_class(end_kind, start_kind), start)
            elif kind == "slew":
                if fields[1] != "SS":
                    raise Failure(f"{where}: slew at {fields[1]}, expected SS")
                counts = [int(number(value, where)) for value in fields[3:9]]
                if fields[2] in self.slews:
                    raise Failure(f"{where}: net {fields[2]} appears twice")
                self.slews[fields[2]] = (number(fields[9], where), net_class(*counts))


def joined(first, second, label):
    """{key: (first value, second value, class of the first)}, failing on keys of one side alone."""
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    if only_first or only_second:
        parts = []
        if only_first:
            parts.append(f"{len(only_first)} only in the first, such as {', '.join(only_first[:3])}")
        if only_second:
            parts.append(f"{len(only_second)} only in the second, such as {', '.join(only_second[:3])}")
        raise Failure(f"{label} do not join: {'; '.join(parts)}")
    return {key: (first[key][0], second[key][0], first[key][1]) for key in first}


def percentile(values, fraction):
    ordered = sorted(values)
    rank = max(1, math.ceil(fraction * len(ordered)))
    return ordered[rank - 1]


def summary(differences, optimistic_high):
    """count, mean, spread, worst 1% and worst, where worst is the flow's optimistic side."""
    count = len(differences)
    mean = statistics.fmean(differences)
    spread = statistics.pstdev(differences) if count > 1 else 0.0
    if optimistic_high:
        return count, mean, spread, percentile(differences, 0.99), max(differences)
    return count, mean, spread, percentile(differences, 0.01), min(differences)


def class_table(pairs, classes, optimistic_high, label):
    table = {}
    for name in classes:
        differences = [flow - signoff for flow, signoff, kind in pairs.values() if kind == name]
        if not differences:
            raise Failure(f"{label}: class {CLASS_NAMES[name]} is empty")
        table[name] = summary(differences, optimistic_high)
    return table


def metrics(first, second):
    """{metric: (table, pairs)} of first minus second."""
    tables = {}
    for check, corner in CHECKS:
        pairs = joined(first.ends[check], second.ends[check], f"{check} endpoints of {first.name} and {second.name}")
        tables[check] = (class_table(pairs, CLASSES, True, f"{check} of {first.name} against {second.name}"), pairs)
    pairs = joined(first.slews, second.slews, f"nets of {first.name} and {second.name}")
    tables["slew"] = (class_table(pairs, SLEW_CLASSES, False, f"slew of {first.name} against {second.name}"), pairs)
    return tables


def worst(view, check):
    end, (slack, kind, start) = min(view.ends[check].items(), key=lambda item: item[1][0])
    return slack, end, start, kind


def recorded(report_path):
    if not report_path.is_file():
        raise Failure(f"missing file {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{report_path}: unreadable: {error}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{report_path}: no figures")
    found = {}
    for check in ("setup", "hold"):
        key = f"{check}_slack_ns"
        if key not in figures:
            raise Failure(f"{report_path}: no figure {key}")
        found[check] = number(str(figures[key]), f"{report_path} {key}") * 1000.0
    return found


def format_table(tables, title):
    lines = [title, ""]
    header = f"{'class':22s} {'metric':6s} {'count':>7s} {'mean':>8s} {'spread':>8s} {'worst 1%':>9s} {'worst':>8s}"
    lines += [header, "-" * len(header)]
    for metric, classes in (("setup", CLASSES), ("hold", CLASSES), ("slew", SLEW_CLASSES)):
        table = tables[metric][0]
        for name in classes:
            count, mean, spread, tail, extreme = table[name]
            lines.append(f"{CLASS_NAMES[name]:22s} {metric:6s} {count:7d} {mean:8.2f} {spread:8.2f} {tail:9.2f} {extreme:8.2f}")
    return lines


def report(arguments):
    views = []
    for text in arguments.view:
        name, separator, files = text.partition("=")
        if not separator or not files:
            raise Failure(f"--view {text}: expected NAME=DUMP[,DUMP]")
        views.append(View(name, [Path(file) for file in files.split(",")]))
    if len(views) < 2:
        raise Failure("two views at least: the flow's first, sign-off's last")
    flow, signoff = views[0], views[-1]
    for view in views[1:]:
        if view.level != flow.level:
            raise Failure(f"view {view.name} is of {view.level}, the flow's of {flow.level}")
        if view.clocks != flow.clocks:
            raise Failure(f"view {view.name} has clocks {view.clocks}, the flow's {flow.clocks}")
    record = recorded(Path(arguments.record))

    lines = [f"correlation of {flow.level}: {', '.join(view.name for view in views)}", ""]
    lines.append("Differences are a view's figure minus the next one's or sign-off's, in ps. Worst is the")
    lines.append("side on which the first is optimistic: the highest slack differences and the lowest slew")
    lines.append("differences. Worst 1% is the percentile beyond which the last 1% of them lie.")
    lines.append("")

    lines.append(f"{'view':14s} {'check':6s} {'worst':>9s}  endpoint (startpoint)")
    for view in views:
        for check, _ in CHECKS:
            slack, end, start, kind = worst(view, check)
            lines.append(f"{view.name:14s} {check:6s} {slack:9.2f}  {end} ({start}, {CLASS_NAMES[kind]})")
    for check, _ in CHECKS:
        slack = worst(signoff, check)[0]
        lines.append(f"{'recorded':14s} {check:6s} {record[check]:9.2f}  sign-off's own figure; "
                     f"{signoff.name} reads {slack - record[check]:+.2f} ps from it")
    lines.append("")

    lines.append("reference registers of the port budgets (clock arrival early and late, ps)")
    for view in views:
        for clock, pin, corner, early, late in view.references:
            lines.append(f"  {view.name:14s} {clock:8s} {corner:3s} {early:8.2f} {late:8.2f}  {pin}")
    lines.append("")
    notices = [(view.name, label, count, text) for view in views for label, count, text in view.notices]
    if notices:
        lines.append("notices of the reads")
        for name, label, count, text in notices:
            lines.append(f"  {name:14s} {label}: {text}" + (f" ({count} times)" if count > 1 else ""))
        lines.append("")

    compared = arguments.compare or [flow.name]
    names = [view.name for view in views]
    for name in compared:
        if name not in names[:-1]:
            raise Failure(f"--compare {name}: no such view before sign-off's")
    for name in compared:
        first = views[names.index(name)]
        tables = metrics(first, signoff)
        lines += format_table(tables, f"{first.name} minus {signoff.name}")
        lines.append("")
        lines.append(f"largest differences of {first.name} minus {signoff.name}")
        for metric in ("setup", "hold", "slew"):
            pairs = tables[metric][1]
            high = metric != "slew"
            ordered = sorted(pairs.items(), key=lambda item: item[1][0] - item[1][1], reverse=high)
            for key, (value, other, kind) in ordered[: arguments.show]:
                lines.append(f"  {metric:6s} {value - other:+8.2f}  {value:9.2f} {other:9.2f}  {CLASS_NAMES[kind]:22s} {key}")
        lines.append("")

    if len(views) > 2:
        lines.append("steps from the first view to sign-off's, each the mean and worst 1% of the step alone")
        lines.append("")
        header = f"{'step':28s} {'metric':6s} " + " ".join(f"{name[:16]:>16s}" for name in CLASSES)
        lines += [header, "-" * len(header)]
        for before, after in zip(views, views[1:]):
            step = metrics(before, after)
            for metric in ("setup", "hold", "slew"):
                table = step[metric][0]
                cells = " ".join(f"{table[name][1]:7.2f} {table[name][3]:8.2f}" for name in CLASSES)
                lines.append(f"{before.name + ' to ' + after.name:28s} {metric:6s} {cells}")
        lines.append("")

    lines.append("CORRELATION REPORT PASS")

    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    print(text, end="")


def read_spef(path):
    """{net: [total capacitance fF, summed resistance ohm, connections]} of a SPEF file."""
    if not path.is_file():
        raise Failure(f"missing file {path}")
    names = {}
    nets = {}
    capacitance_scale = resistance_scale = None
    section = "header"
    current = None
    with path.open() as source:
        for number_of_line, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            where = f"{path}:{number_of_line}"
            head = words[0]
            if head == "*C_UNIT":
                capacitance_scale = number(words[1], where) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif head == "*R_UNIT":
                resistance_scale = number(words[1], where) * {"OHM": 1.0, "KOHM": 1000.0}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "names"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "other"
            elif head == "*D_NET":
                if capacitance_scale is None or resistance_scale is None:
                    raise Failure(f"{where}: a net before the units")
                name = names.get(words[1], words[1])
                current = [number(words[2], where) * capacitance_scale, 0.0, 0]
                nets[name] = current
                section = "net"
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                section = "between"
                current = None
            elif section == "names" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "*RES" and len(words) == 4:
                current[1] += number(words[3], where) * resistance_scale
            elif section == "*CONN" and head in ("*P", "*I"):
                current[2] += 1
            elif section in ("*CONN", "*CAP", "other", "header"):
                continue
            else:
                raise Failure(f"{where}: unparsed line: {line.rstrip()}")
    if not nets:
        raise Failure(f"{path}: no nets")
    return nets


def read_routes(path):
    """{net: {layer: wire length um, via layer: count}} of a DEF's regular nets."""
    if not path.is_file():
        raise Failure(f"missing file {path}")
    routes = {}
    units = None
    inside = False
    current = None
    point = None
    for line in path.open():
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            continue
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = routes.setdefault(match.group(1).replace("\\", ""), {})
            point = None
            continue
        match = re.search(r"(?:ROUTED|NEW) (M\d+)\b(.*)", line)
        if not match or current is None:
            continue
        layer, rest = match.groups()
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                length = (abs(x - previous[0]) + abs(y - previous[1])) / units
                current[layer] = current.get(layer, 0.0) + length
            previous = (x, y)
        via = re.search(r"\)\s+(VIA(\d)(\d)\S*)", rest)
        if via:
            cut = f"V{min(int(via.group(2)), int(via.group(3)))}"
            current[cut] = current.get(cut, 0) + 1
    if units is None or not routes:
        raise Failure(f"{path}: no units or no nets")
    return routes


def least_squares(rows, targets):
    """Coefficients of targets ~ rows, by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise Failure("the fit is singular: a layer carries no wire or via")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def parasitics(arguments):
    flow = read_spef(Path(arguments.flow))
    signoff = read_spef(Path(arguments.signoff))

    # One extraction writes nets that connect nothing but a port or a pin, such as unread
    # inputs, and the other leaves them out; they are set aside and counted.
    alone = sorted(net for net in set(flow) ^ set(signoff) if (flow.get(net) or signoff.get(net))[2] <= 1)
    for net in alone:
        flow.pop(net, None)
        signoff.pop(net, None)
    pairs = joined({net: (values, None) for net, values in flow.items()},
                   {net: (values, None) for net, values in signoff.items()}, "SPEF nets")
    routes = read_routes(Path(arguments.routes))
    lines = [f"parasitics: {arguments.flow} against {arguments.signoff}, {len(pairs)} nets", ""]
    if alone:
        lines += [f"set aside: {len(alone)} nets of one file alone that connect one port or pin, such as "
                  f"{', '.join(alone[:3])}", ""]
    flow_capacitance = sum(values[0][0] for values in pairs.values())
    signoff_capacitance = sum(values[1][0] for values in pairs.values())
    flow_resistance = sum(values[0][1] for values in pairs.values())
    signoff_resistance = sum(values[1][1] for values in pairs.values())
    lines.append(f"{'':24s} {'flow':>12s} {'sign-off':>12s} {'flow/sign-off':>14s}")
    lines.append(f"{'capacitance, fF':24s} {flow_capacitance:12.1f} {signoff_capacitance:12.1f} "
                 f"{flow_capacitance / signoff_capacitance:14.4f}")
    lines.append(f"{'resistance, ohm':24s} {flow_resistance:12.0f} {signoff_resistance:12.0f} "
                 f"{flow_resistance / signoff_resistance:14.4f}")
    lines.append("")
    for label, index in (("capacitance, fF", 0), ("resistance, ohm", 1)):
        differences = [values[0][index] - values[1][index] for values in pairs.values()]
        count, mean, spread, low, lowest = summary(differences, False)
        high = percentile(differences, 0.99)
        lines.append(f"per net {label}: mean {mean:+.3f}, spread {spread:.3f}, 1% {low:+.3f}, 99% {high:+.3f}, "
                     f"extremes {lowest:+.3f} and {max(differences):+.3f}")
    lines.append("")

    # differences per um of wire on each layer and per via on each cut layer, fitted over the routed nets
    layers = sorted({key for route in routes.values() for key in route if key.startswith("M")})
    cuts = sorted({key for route in routes.values() for key in route if key.startswith("V")})
    names = [net for net in pairs if net in routes]
    if len(names) < len(pairs) * 0.9:
        raise Failure(f"only {len(names)} of {len(pairs)} nets are found in {arguments.routes}")
    for label, index, columns, unit in (("capacitance", 0, layers, "fF a um of wire"),
                                        ("resistance", 1, layers + cuts, "ohm a um of wire, ohm a via")):
        kept = [column for column in columns if sum(routes[net].get(column, 0) for net in names) > 0]
        rows = [[routes[net].get(column, 0) for column in kept] for net in names]
        flow_fit = least_squares(rows, [pairs[net][0][index] for net in names])
        signoff_fit = least_squares(rows, [pairs[net][1][index] for net in names])
        lines.append(f"{label} fitted by layer ({unit})")
        lines.append(f"  {'layer':6s} {'amount':>12s} {'flow':>10s} {'sign-off':>10s} {'difference':>11s}")
        for column, flow_value, signoff_value in zip(kept, flow_fit, signoff_fit):
            amount = sum(routes[net].get(column, 0) for net in names)
            lines.append(f"  {column:6s} {amount:12.0f} {flow_value:10.4f} {signoff_value:10.4f} {flow_value - signoff_value:+11.4f}")
        lines.append("")
    lines.append("PARASITICS REPORT PASS")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's post-route timing with sign-off's on one routed database.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("report", help="table the timing dumps of the flow's view against sign-off's")
    command.add_argument("--view", action="append", required=True,
                         help="NAME=DUMP[,DUMP]: the flow's view first, sign-off's last, steps between")
    command.add_argument("--record", required=True, help="sign-off's report.json, with its worst slacks")
    command.add_argument("--compare", action="append", help="a view tabled against sign-off's; default the first")
    command.add_argument("--show", type=int, default=10, help="largest differences listed of each metric")
    command.add_argument("--out")
    command = commands.add_parser("parasitics", help="compare the flow's SPEF with sign-off's net by net")
    command.add_argument("--flow", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--routes", required=True, help="the routed DEF, for wire length by layer and vias")
    command.add_argument("--out")
    arguments = parser.parse_args()
    try:
        {"report": report, "parasitics": parasitics}[arguments.command](arguments)
    except Failure as failure:
        print(f"correlate: FAIL {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
