import argparse
import fnmatch
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

OPENROAD = os.environ.get("OPENROAD_EXE", "openroad")

# interface timing, shared by the editing session and the layout tool's sessions
INTERFACE_TCL = r"""
proc interface_ports { pattern direction } {
  set found {}
  foreach port [get_ports $pattern] {
    if { [get_property $port direction] eq $direction } { lappend found $port }
  }
  return $found
}

proc port_slack { pattern direction side corner } {
  set from_to [expr { $direction eq "input" ? "-from" : "-to" }]
  set worst {}
  foreach path [find_timing_paths $from_to [interface_ports $pattern $direction] -path_delay $side -corner $corner \
    -group_path_count 1 -endpoint_path_count 1] {
    lappend worst [get_property $path slack]
  }
  if { ![llength $worst] } { error "no $side path through the $direction ports $pattern at $corner" }
  return [tcl::mathfunc::min {*}$worst]
}

proc interface_slack { side corner } {
  set worst {}
  foreach pattern $::eco_interfaces {
    foreach direction { input output } {
      if { [llength [interface_ports $pattern $direction]] } { lappend worst [port_slack $pattern $direction $side $corner] }
    }
  }
  return [tcl::mathfunc::min {*}$worst]
}

proc report_interface { label } {
  foreach pattern $::eco_interfaces {
    foreach direction { input output } {
      if { ![llength [interface_ports $pattern $direction]] } { continue }
      puts [format "eco: %s, %s %ss: setup SS %.1f ps, hold FF %.1f ps" $label $pattern $direction \
        [port_slack $pattern $direction max SS] [port_slack $pattern $direction min FF]]
    }
  }
}

proc write_interface_paths { file } {
  set report [open $file w]
  foreach pattern $::eco_interfaces {
    foreach { side corner } { max SS min FF } {
      foreach { from_to direction } { -from input -to output } {
        set ports [interface_ports $pattern $direction]
        if { ![llength $ports] } { continue }
        puts $report [captured { report_checks $from_to $ports -path_delay $side -corner $corner -group_path_count 3 \
          -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 }]
      }
    }
  }
  close $report
}
"""

# Routing runs in the layout tool, which cannot read the editing session's database, so the
# held DEF is passed. The clock nets in it are special nets or obstructions, which the router leaves alone.
ROUTE_TCL = r"""
source $::env(FLOW_DIR)/setup.tcl
read_physical
read_def $results/eco_held.def

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach { layer adjustment } $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/eco_route.congestion.rpt -verbose

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $results/eco_route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
write_def $results/eco_route.def
"""

FINISH_TCL = r"""
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/kmb_top_eco.cfg.tcl
read_libraries
read_physical
read_def $results/eco_spliced.def
set_wire_values

# fill every row again, taps kept
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_route
write_verilog -remove_cells $fill_cells $results/6_route.v
drt::check_drc -output_file $results/6_route.drc.rpt

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_route.spef
set ::clock_tree_built 1
read_checked_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $results/6_route.func.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_route.spef
}
write_stage_report 6_route
write_path_reports 6_route
report_interface routed
puts [format "eco: routed, whole design: setup SS %.1f ps, hold FF %.1f ps" [worst_slack -max -corner SS] \
  [worst_slack -min -corner FF]]
write_interface_paths $results/6_route.interfaces.rpt

check_constraints
check_supplies
finish_checks 6_route 6_route
"""


class Session:
    """An OpenROAD session, with Tcl errors raised as exceptions."""

    def __init__(self):
        from openroad import Design, Tech

        self.tech = Tech()
        self.design = Design(self.tech)

    def run(self, command):
        self.design.evalTclString("set ::eco_status [catch {\n%s\n} ::eco_result]" % command)
        result = self.design.evalTclString("set ::eco_result")
        if self.design.evalTclString("set ::eco_status") != "0":
            raise RuntimeError(f"{command.strip().splitlines()[0]}: {result}")
        return result

    def setting(self, name):
        return self.run(f"set ::{name}")

    def matches(self, setting, name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in self.run(f"join $::{setting}").split())

    def block(self):
        return self.design.getBlock()

    def dbu(self, microns):
        return int(round(float(microns) * self.block().getDbUnitsPerMicron()))

    def microns(self, dbu):
        return dbu / self.block().getDbUnitsPerMicron()

    def is_register(self, inst):
        return self.design.isSequential(inst.getMaster())

    def is_repeater(self, inst):
        master = inst.getMaster()
        return not master.isBlock() and (self.design.isBuffer(master) or self.design.isInverter(master))


def note(text):
    print(f"eco: {text}", flush=True)


def results():
    return Path(os.environ["RESULTS_DIR"])


# clock nets

def clock_nets(session):
    """Every net from a clock port to the registers and macros, through buffers, inverters and clock gates."""
    block = session.block()
    found = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    pending = []
    for port in session.run("join [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]").split():
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"clock port {port} has no net")
        pending.append(bterm.getNet())
    if not pending:
        raise RuntimeError("the constraints define no clock")
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        found.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            gate = inst.getMaster().findMTerm("GCLK") is not None
            if not (gate or session.is_repeater(inst)):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append(output.getNet())
    return sorted(found)


PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\S+)((?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*)"
                   r"\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def patches(entry):
    """(layer, box, tapered) of each patch that a net's wiring in a DEF holds."""
    if re.search(r"\b(MASK|VIRTUAL)\b", entry):
        raise RuntimeError(f"masks or virtual wires in {entry.split()[1]} are not handled")
    found = [(layer, (int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2)), "TAPER" in flags)
             for layer, flags, x, y, x1, y1, x2, y2 in PATCH.findall(entry)]
    if len(found) != len(re.findall(r"\bRECT\b", entry)):
        raise RuntimeError(f"a patch of {entry.split()[1]} does not follow a single point")
    return found


def wire_shapes(wire):
    """(tapered, shape, point) of each wire and via, in the path iterator's order. A tapered shape keeps the layer's
    own width and spacing, not the net's rule."""
    import odb

    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        shape = odb.dbWirePathShape()
        while iterator.getNextShape(shape):
            yield path.rule is None, shape.shape, shape.point


def hold_as_special(net, entry):
    """Make a routed net special, with the shapes of its wires, so that the router leaves it as it is. The path
    iterator gives the wires and vias, and the patches come from the net's entry in the written DEF."""
    import odb

    wire = net.getWire()
    if wire is None:
        return 0
    swire = odb.dbSWire_create(net, "ROUTED")
    tech = net.getBlock().getTech()
    count = 0
    for layer, box, _ in patches(entry):
        odb.dbSBox_create(swire, tech.findLayer(layer), *box, "NONE")
        count += 1
    for _, item, point in wire_shapes(wire):
        if item.isVia():
            odb.dbSBox_create(swire, item.getTechVia() or item.getVia(), point.getX(), point.getY(), "NONE")
        else:
            odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(), "NONE")
        count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


def hold_as_obstructions(net, entry):
    """Replace a routed net by obstructions of its shapes and take the net out, so that the router neither moves its
    wires nor routes it. Wires and vias under the net's rule keep the rule's spacing, which the router does not
    apply to special wiring."""
    import odb

    block = net.getBlock()
    tech = block.getTech()
    rule = net.getNonDefaultRule()

    def obstruct(layer, box, tapered):
        obstruction = odb.dbObstruction_create(block, layer, *box)
        layer_rule = rule.getLayerRule(layer) if rule is not None and not tapered and layer.getType() == "ROUTING" else None
        if layer_rule is not None:
            obstruction.setMinSpacing(layer_rule.getSpacing())

    count = 0
    for layer, box, tapered in patches(entry):
        obstruct(tech.findLayer(layer), box, tapered)
        count += 1
    for tapered, item, point in wire_shapes(net.getWire()):
        if item.isVia():
            for cut in (item.getTechVia() or item.getVia()).getBoxes():
                obstruct(cut.getTechLayer(), (point.getX() + cut.xMin(), point.getY() + cut.yMin(),
                                              point.getX() + cut.xMax(), point.getY() + cut.yMax()), tapered)
        else:
            obstruct(item.getTechLayer(), (item.xMin(), item.yMin(), item.xMax(), item.yMax()), tapered)
        count += 1
    odb.dbNet_destroy(net)
    return count


def near_reroute(block, clocks, reroute, reach):
    """The clock nets whose wiring comes within reach (DBU) of the pins of a net to route."""
    boxes = []
    for name in reroute:
        net = block.findNet(name)
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        if pins:
            boxes.append((min(pin.xMin() for pin in pins) - reach, min(pin.yMin() for pin in pins) - reach,
                          max(pin.xMax() for pin in pins) + reach, max(pin.yMax() for pin in pins) + reach))
    near = []
    for name in clocks:
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        corners = [(item.xMin(), item.yMin(), item.xMax(), item.yMax()) for _, item, _ in wire_shapes(wire)]
        low_x, low_y = min(box[0] for box in corners), min(box[1] for box in corners)
        high_x, high_y = max(box[2] for box in corners), max(box[3] for box in corners)
        if any(low_x <= box[2] and box[0] <= high_x and low_y <= box[3] and box[1] <= high_y for box in boxes):
            near.append(name)
    return near


# pins

def port_chain(session, bterm):
    """The buffers and inverters between a port and its registers, the nets that join them, and the registers."""
    cells, nets, registers = [], [bterm.getNet()], []
    seen = {bterm.getNet().getName()}
    names = set()
    index = 0
    while index < len(nets):
        net = nets[index]
        index += 1
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if session.is_register(inst):
                registers.append(inst)
                continue
            if not session.is_repeater(inst) or inst.getName() in names:
                continue
            names.add(inst.getName())
            cells.append(inst)
            for other in inst.getITerms():
                far = other.getNet()
                if far is not None and other.getSigType() == "SIGNAL" and far.getName() not in seen:
                    seen.add(far.getName())
                    nets.append(far)
    return cells, nets, registers


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        raise RuntimeError(f"{bterm.getName()} has {len(boxes)} pin shapes, not one")
    return boxes[0]


def move_pins(session):
    """The moved ports go from the north edge to the east edge, above the keep-out, in their order along the north edge,
    which is kept clockwise round the corner. Each takes the horizontal layer that pairs with its vertical one."""
    import odb

    block = session.block()
    die = block.getDieArea()
    ports = [bterm for bterm in block.getBTerms() if session.matches("eco_moved_pins", bterm.getName())]
    if not ports:
        raise RuntimeError("no port matches the moved pins")
    boxes = {bterm.getName(): pin_box(bterm) for bterm in ports}
    off_edge = [name for name, box in boxes.items() if box.yMax() != die.yMax()]
    if off_edge:
        raise RuntimeError(f"{len(off_edge)} moved ports are not on the north edge: {' '.join(off_edge[:4])}")
    order = sorted(ports, key=lambda bterm: (boxes[bterm.getName()].xMin(), bterm.getName()))

    # the output bank: the registers behind the moved ports
    cells, registers = [], []
    for bterm in ports:
        found_cells, _, found_registers = port_chain(session, bterm)
        cells += found_cells
        registers += found_registers
    if not registers or not cells:
        raise RuntimeError("no buffer or register stands behind the moved ports")
    bank_top = max(inst.getBBox().yMax() for inst in registers)
    keepout_top = die.yMin() + session.dbu(session.setting("pll_size"))
    lowest = keepout_top + session.dbu(session.setting("eco_keepout_clearance"))

    vertical = session.run("join $::pin_layer_vertical").split()
    horizontal = session.run("join $::eco_pin_layers").split()
    if len(vertical) != len(horizontal):
        raise RuntimeError(f"pin layers {vertical} and {horizontal} do not pair")
    layers, tracks = {}, {}
    for box in boxes.values():
        old = box.getTechLayer().getName()
        if old not in vertical:
            raise RuntimeError(f"pin layer {old} is not one of {vertical}")
        layer = block.getTech().findLayer(horizontal[vertical.index(old)])
        grid = block.findTrackGrid(layer)
        if grid is None:
            raise RuntimeError(f"no tracks on {layer.getName()}")
        layers[old] = layer
        tracks[layer.getName()] = sorted(set(grid.getGridY()))

    # The span keeps the north edge's spacing, is centred on the ports' cells and ends no higher than the bank.
    first = boxes[order[0].getName()].xMin()
    span = boxes[order[-1].getName()].xMax() - first
    centre = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 for inst in cells) // len(cells)
    top = min(centre + span // 2, bank_top)
    if top - span < lowest:
        raise RuntimeError(f"the {session.microns(span):.1f} um of moved pins do not fit between the keep-out and the bank")

    placed = {}
    previous = None
    last_on_layer = {}
    for bterm in order:
        box = boxes[bterm.getName()]
        layer = layers[box.getTechLayer().getName()]
        grid = tracks[layer.getName()]
        wanted = top - (box.xMin() - first)
        if previous is not None:
            wanted = min(wanted, previous - 1)
        if layer.getName() in last_on_layer:
            wanted = min(wanted, last_on_layer[layer.getName()] - 2 * (grid[1] - grid[0]))
        below = [y for y in grid if y <= wanted]
        if not below or below[-1] < lowest:
            raise RuntimeError(f"no track left for {bterm.getName()} on {layer.getName()}")
        y = below[-1]
        previous = last_on_layer[layer.getName()] = y

        depth = box.yMax() - box.yMin()
        half = layer.getWidth() // 2
        status = bterm.getBPins()[0].getPlacementStatus()
        for bpin in list(bterm.getBPins()):
            odb.dbBPin_destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, die.xMax() - depth, y - half, die.xMax(), y + half)
        bpin.setPlacementStatus(status)
        placed[bterm.getName()] = [layer.getName(), session.microns(y)]
    heights = [y for _, y in placed.values()]
    note(f"moved {len(placed)} pins to the east edge at {min(heights):.3f} to {max(heights):.3f} um, "
         f"under the bank's top at {session.microns(bank_top):.3f} um and {session.microns(lowest - keepout_top):.0f} um "
         f"or more above the keep-out")
    return placed


# repair

def repair(session, clocks, disturbed):
    """Repair of the interface ports' own nets and cells and of the nets that the last route disturbed; every other
    net and cell is held. Timing stays on the extracted wires, where only the nets that repair changes lose theirs."""
    nets, insts = set(disturbed), set()
    for bterm in session.block().getBTerms():
        if session.matches("eco_interfaces", bterm.getName()):
            cells, chain, _ = port_chain(session, bterm)
            nets |= {net.getName() for net in chain}
            insts |= {inst.getName() for inst in cells}
    nets -= set(clocks)
    note(f"repair may touch {len(nets)} nets and {len(insts)} cells")
    session.run("set_dont_touch [get_nets *]\nset_dont_touch [get_cells *]")
    session.run("unset_dont_touch [get_nets -quiet [list %s]]" % " ".join("{%s}" % name for name in sorted(nets)))
    session.run("unset_dont_touch [get_cells -quiet [list %s]]" % " ".join("{%s}" % name for name in sorted(insts)))
    session.run("set_dont_use $::env(DONT_USE)")

    # Sizing calls back into the global router, which crashes unless it has run in this session.
    # Every net has its wires here, so it lays no new route.
    session.run("set_routing_layers -signal $::routing_layers -clock $::clock_routing_layers\nglobal_route")
    moves = "-skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_last_gasp -max_passes 10"
    session.run(f"repair_timing -setup -setup_margin $::eco_setup_margin {moves}")
    session.run(f"repair_timing -hold -hold_margin $::hold_margin {moves}")
    session.run("unset_dont_touch [get_nets *]\nunset_dont_touch [get_cells *]")


def legalize(session, changed):
    """Only the new and resized cells move; every other cell is locked while the placer runs."""
    locked = {}
    for inst in session.block().getInsts():
        if inst.getName() not in changed and inst.getPlacementStatus() == "PLACED":
            locked[inst.getName()] = inst.getLocation()
            inst.setPlacementStatus("LOCKED")
    session.run("detailed_placement")
    moved = []
    for name, location in locked.items():
        inst = session.block().findInst(name)
        if inst.getLocation() != location:
            moved.append(name)
        inst.setPlacementStatus("PLACED")
    if moved:
        raise RuntimeError(f"legalization moved {len(moved)} locked cells: {' '.join(moved[:4])}")
    session.run("check_placement -verbose")


# edit session

def edit(arguments):
    import odb

    session = Session()
    for script in ("setup.tcl", "checks.tcl", "report.tcl", "kmb_top_eco.cfg.tcl"):
        session.run(f"source $::env(FLOW_DIR)/{script}")
    session.run(INTERFACE_TCL)
    session.run("read_physical\nread_libraries")
    session.run(f"read_def {arguments.source}")
    session.run("set_wire_values\nset ::clock_tree_built 1\nread_checked_constraints $::env(SDC_FUNC)\n"
                "set_propagated_clock [all_clocks]")
    for corner in os.environ["CORNERS"].split():
        session.run(f"read_spef -corner {corner} {arguments.source_spef}")
    block = session.block()
    clocks = clock_nets(session)
    note(f"{len(clocks)} clock nets are held")
    record_path = results() / "eco.json"
    record = json.loads(record_path.read_text()) if arguments.round > 1 else {"added": [], "resized": [], "rounds": []}

    # the revision's budgets on the wires that this round starts from
    label = "base wires" if arguments.round == 1 else f"round {arguments.round - 1} wires"
    session.run(f"report_interface {{{label}}}")
    session.run(f"write_interface_paths {results() / f'eco_round{arguments.round}.interfaces.rpt'}")
    design = {"setup": float(session.run("worst_slack -max -corner SS")), "hold": float(session.run("worst_slack -min -corner FF"))}
    interface = {"setup": float(session.run("interface_slack max SS")), "hold": float(session.run("interface_slack min FF"))}

    fill = session.setting("fill_cells").split()
    cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
             for inst in block.getInsts() if inst.getMaster().getName() not in fill}
    placed = move_pins(session) if arguments.round == 1 else {}
    session.run("remove_fillers")
    failing = min(interface.values()) < 0 or arguments.round > 1 and min(design.values()) < 0
    if failing:
        repair(session, clocks, record["rounds"][-1]["disturbed"] if arguments.round > 1 else [])
    else:
        note(f"the interfaces meet the revision's budgets on the {label}, so no cell is added or sized")

    after = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient()) for inst in block.getInsts()}
    added = sorted(set(after) - set(cells))
    removed = sorted(set(cells) - set(after))
    resized = sorted(name for name in after if name in cells and after[name][0] != cells[name][0])
    if removed:
        raise RuntimeError(f"repair removed {len(removed)} cells: {' '.join(removed[:4])}")
    if added or resized:
        legalize(session, set(added) | set(resized))
    moved = sorted(name for name in cells if name not in resized and block.findInst(name).getLocation() != cells[name][1])
    if moved:
        raise RuntimeError(f"{len(moved)} cells moved: {' '.join(moved[:4])}")

    # Wires go from every net whose pins moved or changed, and the router lays them again.
    reroute = {block.findBTerm(name).getNet().getName() for name in placed}
    for name in added + resized:
        for iterm in block.findInst(name).getITerms():
            if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL":
                reroute.add(iterm.getNet().getName())
    if reroute & set(clocks):
        raise RuntimeError(f"the edits reach clock nets {' '.join(sorted(reroute & set(clocks))[:4])}")
    for name in sorted(reroute):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    session.run(f"write_def {results() / 'eco_edit.def'}")

    # Clock nets near the new wiring go to the router as obstructions at their rule's spacing. The others stay
    # special wiring, because the router redoes the pin access of signal wires beside an obstruction and would
    # move many nets far from the edit.
    _, entries, _, _ = net_entries((results() / "eco_edit.def").read_text())
    near = near_reroute(block, clocks, reroute, session.dbu(session.setting("eco_clock_reach")))
    obstructions = sum(hold_as_obstructions(block.findNet(name), entries[name]) for name in near)
    shapes = sum(hold_as_special(block.findNet(name), entries[name]) for name in clocks if name not in near)
    session.run(f"write_def {results() / 'eco_held.def'}")
    note(f"{len(near)} clock nets near the nets to route held as obstructions ({obstructions} shapes), "
         f"{len(clocks) - len(near)} as special wiring ({shapes} shapes)")

    record["clock_nets"] = clocks
    record["pins"] = record.get("pins") or placed
    record["added"] += added
    record["resized"] = sorted(set(record["resized"]) | set(resized))
    record["rounds"].append({"start": {"interface": interface, "design": design}, "added": added, "resized": resized,
                             "unrouted": sorted(reroute)})
    record_path.write_text(json.dumps(record, indent=1))
    note(f"{len(added)} cells added and {len(resized)} resized; {len(reroute)} nets to route")


# splicing

def net_entries(text):
    """(text before, {net: entry as written}, names in order, text after) of a DEF's NETS section."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise RuntimeError("no NETS section")
    entries, names = {}, []
    for entry in re.split(r"(?m)^(?=\s*- )", text[start.end():end.start()]):
        if entry.strip():
            name = entry.split()[1]
            entries[name] = entry
            names.append(name)
    return text[:start.start()], entries, names, text[end.end():]


def splice(edited, routed, held, out):
    """The edited DEF with the router's wiring of every signal net, and the held nets' wiring as it was."""
    head, edited_nets, names, tail = net_entries(Path(edited).read_text())
    _, routed_nets, _, _ = net_entries(Path(routed).read_text())
    missing = [name for name in names if name not in held and name not in routed_nets]
    if missing:
        raise RuntimeError(f"{len(missing)} nets are missing from the routed design: {' '.join(missing[:4])}")
    changed = [name for name in names if name not in held and routed_nets[name] != edited_nets[name]]
    body = "".join(edited_nets[name] if name in held else routed_nets[name] for name in names)
    Path(out).write_text(f"{head}NETS {len(names)} ;\n{body}END NETS\n{tail}")
    return changed


# steps

def run_step(name, command, log):
    started = time.time()
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    lines = Path(log).read_text().splitlines()
    for line in lines:
        if line.startswith("eco: "):
            print(line, flush=True)
    if done.returncode:
        print("\n".join(lines[-30:]))
        raise RuntimeError(f"{name} failed with status {done.returncode}, see {log}")
    note(f"{name} took {time.time() - started:.0f} s")
    return lines


def layout_session(name, script):
    path = results() / f"eco_{name}.tcl"
    path.write_text(INTERFACE_TCL + script)
    return run_step(name, shlex.split(os.environ["LAYOUT_COMMAND"]) + [str(path)], results() / f"eco_{name}.log")


def drc_count(path):
    text = Path(path).read_text()
    return len(re.findall(r"(?m)^\s*violation type", text))


ROUTED = re.compile(r"eco: routed, (.+): setup SS (-?[\d.]+) ps, hold FF (-?[\d.]+) ps")


def main():
    parser = argparse.ArgumentParser(description="Revision of the routed top: the kernel-map pins move east and two "
                                                 "interfaces get new budgets.")
    parser.add_argument("--base", type=Path, required=True, help="the base's routed DEF")
    parser.add_argument("--base-spef", type=Path, required=True, help="the base's parasitics")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rounds", type=int, default=3, help="rounds of repair and routing at most")
    parser.add_argument("--step", choices=("edit",), help="run the editing session in this process")
    parser.add_argument("--source", type=Path, help="the routed DEF that the editing session starts from")
    parser.add_argument("--source-spef", type=Path)
    parser.add_argument("--round", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.step == "edit":
        edit(arguments)
        note("edit done")
        return 0

    spacing_warning = os.environ.get("CLOCK_SPACING_WARNING")
    if not spacing_warning:
        raise RuntimeError("CLOCK_SPACING_WARNING is not set, so clock spacing cannot be checked")
    spacing_warning = re.compile(spacing_warning)

    results().mkdir(parents=True, exist_ok=True)
    source, source_spef = arguments.base, arguments.base_spef
    for number in range(1, arguments.rounds + 1):
        note(f"round {number}")
        lines = run_step("edit", [OPENROAD, "-no_splash", "-exit", "-threads", str(arguments.threads), "-python", __file__,
                                  "--base", str(arguments.base), "--base-spef", str(arguments.base_spef), "--step", "edit",
                                  "--source", str(source), "--source-spef", str(source_spef), "--round", str(number)],
                         results() / f"eco_edit{number}.log")
        if "eco: edit done" not in lines:
            raise RuntimeError("the editing session ended early")
        record = json.loads((results() / "eco.json").read_text())
        this = record["rounds"][-1]

        crowded = [line for line in layout_session(f"route{number}", ROUTE_TCL) if spacing_warning.search(line)]
        this["router_violations"] = drc_count(results() / "eco_route.drc.rpt")
        note(f"router: {this['router_violations']} violations")

        changed = splice(results() / "eco_edit.def", results() / "eco_route.def", set(record["clock_nets"]),
                         results() / "eco_spliced.def")
        this["disturbed"] = sorted(set(changed) - set(this["unrouted"]))
        note(f"{len(changed)} signal nets have new wiring: {len(this['unrouted'])} laid anew and {len(this['disturbed'])} "
             f"moved by the router; {len(record['clock_nets'])} clock nets keep their own")

        lines = layout_session(f"finish{number}", FINISH_TCL)
        this["violations"] = drc_count(results() / "6_route.drc.rpt")
        note(f"{this['violations']} violations in the revision's layout")
        crowded += [line for line in lines if spacing_warning.search(line)]
        this["clock_spacing"] = crowded
        for line in crowded or ["none"]:
            note(f"metal inside a clock net's spacing rule: {line}")
        this["routed"] = {match.group(1): [float(match.group(2)), float(match.group(3))]
                          for match in map(ROUTED.match, lines) if match}
        (results() / "eco.json").write_text(json.dumps(record, indent=1))
        if not this["routed"]:
            raise RuntimeError("the finishing session reported no slack")
        if this["violations"]:
            raise RuntimeError(f"the revision has {this['violations']} routing violations, see {results() / '6_route.drc.rpt'}")
        if crowded:
            raise RuntimeError(f"metal lies inside a clock net's spacing rule: {crowded[0]}")
        if min(min(figures) for figures in this["routed"].values()) >= 0:
            note(f"{len(set(record['added']))} cells added and {len(record['resized'])} resized in {number} round(s)")
            return 0

        # the next round starts from this one's routed layout and extraction
        source, source_spef = results() / f"eco_round{number}.def", results() / f"eco_round{number}.spef"
        shutil.copyfile(results() / "6_route.def", source)
        shutil.copyfile(results() / "6_route.spef", source_spef)
    raise RuntimeError(f"timing still fails after {arguments.rounds} rounds, see {results() / '6_route.interfaces.rpt'}")


if __name__ == "__main__":
    sys.exit(main())
