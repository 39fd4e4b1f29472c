import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco"
SCRIPT = ROOT / "scripts" / "eco_count.py"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef"]
SLICE_LEF = ROOT / "tests" / "cases" / "floorplan" / "kmb_slice.lef"


@pytest.fixture
def views(tmp_path):
    """A block view and one stamp of each revision that records it."""
    view = tmp_path / "kmb_slice_SS.lib"
    view.write_text("library (kmb_slice_SS) { }\n")
    checksum = hashlib.sha256(view.read_bytes()).hexdigest()
    stamps = []
    for name in ("base.inputs", "revision.inputs"):
        stamp = tmp_path / name
        stamp.write_text(f"settings\n{checksum}  {view}\n")
        stamps.append(stamp)
    return view, stamps


def run(base, revision, views, *extra, constraints=CASES / "constraints.sdc"):
    view, (base_stamp, revision_stamp) = views
    lefs = [argument for name in KIT_LEFS for argument in ("--lef", str(PLATFORM / name))] + ["--lef", str(SLICE_LEF)]
    done = subprocess.run([sys.executable, str(SCRIPT), "--base", str(base), "--revision", str(revision), *lefs,
                           "--clock", "core_clk", "--view", str(view), "--base-stamp", str(base_stamp),
                           "--revision-stamp", str(revision_stamp), "--constraints", str(constraints),
                           "--budget", "km_*=647", *extra], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def failed(output):
    return set(re.findall(r"^FAIL\s+(\S+)", output, re.M))


def variant(tmp_path, source, *edits):
    text = (CASES / source).read_text()
    for old, new in edits:
        assert old in text, old
        text = text.replace(old, new)
    path = tmp_path / f"edited_{source}"
    path.write_text(text)
    return path


def test_revision_passes(views):
    code, output = run(CASES / "base.def", CASES / "revision.def", views)
    assert code == 0, output
    assert "1 added, 0 removed, 0 resized, 0 moved of 12 instances" in output, output
    assert "3 clock nets" in output, output


def test_too_many_changes(views):
    code, output = run(CASES / "base.def", CASES / "revision.def", views, "--limit", "0.05")
    assert code == 1 and failed(output) == {"count"}, output


def test_moved_and_resized_cells_count(tmp_path, views):
    path = variant(tmp_path, "revision.def", ("- _102_ AND2x2_ASAP7_75t_L", "- _102_ AND2x4_ASAP7_75t_L"),
                   ("INVx1_ASAP7_75t_L + PLACED ( 250000 150000 )", "INVx1_ASAP7_75t_L + PLACED ( 250054 150000 )"))
    code, output = run(CASES / "base.def", path, views)
    assert code == 1 and failed(output) == {"count"}, output
    assert "1 added, 0 removed, 1 resized, 1 moved" in output, output


def test_clock_wire_moved(tmp_path, views):
    path = variant(tmp_path, "revision.def", ("NEW M4 ( 210500 152000 ) ( 230100 * )", "NEW M4 ( 210500 152048 ) ( 230100 * )"))
    code, output = run(CASES / "base.def", path, views)
    assert code == 1 and failed(output) == {"clocks"}, output
    assert "gated_clk: 1 wires or vias gone, 1 new" in output, output


def test_clock_via_and_patch_changed(tmp_path, views):
    path = variant(tmp_path, "revision.def", ("( 240200 * ) VIA45", "( 240200 * ) VIA34"),
                   ("RECT ( -20 -12 20 12 )", "RECT ( -20 -12 24 12 )"))
    code, output = run(CASES / "base.def", path, views)
    assert code == 1 and failed(output) == {"clocks"}, output
    assert "clknet_0: 2 wires or vias gone, 2 new" in output, output


def test_clock_sink_moved(tmp_path, views):
    path = variant(tmp_path, "revision.def", ("PLACED ( 240000 150000 ) FS", "PLACED ( 240000 150000 ) N"))
    code, output = run(CASES / "base.def", path, views)
    assert code == 1 and {"clocks"} <= failed(output), output
    assert "clock cell u_link.done_q changed" in output, output


def test_clock_buffer_added(tmp_path, views):
    path = variant(tmp_path, "revision.def",
                   ("( clkbuf_0 Y ) ( u_gate.u_icg CLK ) ( u_link.done_q CLK )", "( clkbuf_0 Y ) ( u_gate.u_icg CLK ) ( clkbuf_1 A )"),
                   ("NETS 12 ;", "NETS 13 ;\n    - clknet_1 ( clkbuf_1 Y ) ( u_link.done_q CLK ) + USE CLOCK ;"),
                   ("- hold1 BUFx2_ASAP7_75t_L", "- clkbuf_1 BUFx4_ASAP7_75t_L"),
                   ("( PIN km_credit[0] ) ( hold1 A )", "( PIN km_credit[0] ) ( input1 A )"),
                   ("    - net5 ( hold1 Y ) ( input1 A ) + USE SIGNAL ;\n", ""),
                   ("NETS 13 ;", "NETS 12 ;"))
    code, output = run(CASES / "base.def", path, views)
    assert code == 1 and failed(output) == {"clocks"}, output
    assert "clock nets differ: clknet_1" in output, output


def test_flop_added(tmp_path, views):
    path = variant(tmp_path, "revision.def", ("- hold1 BUFx2_ASAP7_75t_L", "- u_link.extra_q SDFHx1_ASAP7_75t_L"))
    code, output = run(CASES / "base.def", path, views)
    assert code == 1 and failed(output) == {"flops"}, output


def test_flop_renamed(tmp_path, views):
    path = variant(tmp_path, "revision.def", ("- u_link.data_q SDFHx1", "- u_link.data_r SDFHx1"),
                   ("( u_link.data_q ", "( u_link.data_r "))
    code, output = run(CASES / "base.def", path, views)
    assert code == 1 and {"flops", "clocks"} <= failed(output), output


def test_slice_moved(tmp_path, views):
    path = variant(tmp_path, "revision.def", ("kmb_slice + FIXED ( 5000 5000 ) N", "kmb_slice + FIXED ( 5000 5000 ) FS"))
    code, output = run(CASES / "base.def", path, views)
    assert code == 1 and {"slices", "clocks"} <= failed(output), output


def test_slice_view_rebuilt(views):
    view, _ = views
    view.write_text("library (kmb_slice_SS) { /* rebuilt */ }\n")
    code, output = run(CASES / "base.def", CASES / "revision.def", views)
    assert code == 1 and failed(output) == {"views"}, output


def test_slice_view_not_stamped(views):
    _, (base_stamp, _) = views
    base_stamp.write_text("settings\n")
    code, output = run(CASES / "base.def", CASES / "revision.def", views)
    assert code == 1 and failed(output) == {"views"}, output
    assert "is in no stamp of the base" in output, output


def test_budget_too_small(tmp_path, views):
    constraints = variant(tmp_path, "constraints.sdc", ("set_output_delay 647.0000", "set_output_delay 600.0000"))
    code, output = run(CASES / "base.def", CASES / "revision.def", views, constraints=constraints)
    assert code == 1 and failed(output) == {"budgets"}, output
    assert "km_valid[0] has 600, under 647" in output, output


def test_budget_missing(tmp_path, views):
    constraints = variant(tmp_path, "constraints.sdc", ("set_input_delay 647.0000 -clock [get_clocks {core_clk}] -max",
                                                         "set_input_delay 647.0000 -clock [get_clocks {core_clk}] -min"))
    code, output = run(CASES / "base.def", CASES / "revision.def", views, constraints=constraints)
    assert code == 1 and failed(output) == {"budgets"}, output
    assert "km_credit[0] has no input delay" in output, output


def test_budget_of_other_ports(views):
    code, output = run(CASES / "base.def", CASES / "revision.def", views, "--budget", "scan_*=470")
    assert code == 0, output
    assert "4 ports at their budgets" in output, output


@pytest.mark.parametrize("edit", [
    ("[get_ports {km_data[0]}]\nset_load", "[get_ports km_data[0]]\nset_load"),
    ("set_input_delay 470.0000", "set_input_delay later"),
])
def test_unreadable_constraints_fail(tmp_path, views, edit):
    constraints = variant(tmp_path, "constraints.sdc", edit)
    code, output = run(CASES / "base.def", CASES / "revision.def", views, constraints=constraints)
    assert code == 2 and "ERROR" in output, output


def test_budget_matches_no_port(views):
    code, output = run(CASES / "base.def", CASES / "revision.def", views, "--budget", "vox_*=588")
    assert code == 2 and "matches vox_*" in output, output


@pytest.mark.parametrize("edit", [
    ("END COMPONENTS", "END COMPONENT"),
    ("- _102_ AND2x2_ASAP7_75t_L", "- _102_ NOCELL_ASAP7_75t_L"),
    ("( 200300 160000 ) ( 240200 * )", "( 200300 160000 ) ( 240200 )"),
    ("+ ROUTED M3 ( 210500 150000 )", "+ ROUTED ( 210500 150000 )"),
    ("( PIN km_data[0] ) ( output2 Y ) + USE SIGNAL ;", "( PIN km_data[0] ) ( output2 Y ) + USE SIGNAL"),
])
def test_unreadable_revision_fails(tmp_path, views, edit):
    path = variant(tmp_path, "revision.def", edit)
    code, output = run(CASES / "base.def", path, views)
    assert code == 2 and "ERROR" in output, output


def test_missing_file_fails(tmp_path, views):
    code, output = run(CASES / "base.def", tmp_path / "none.def", views)
    assert code == 2 and "ERROR" in output, output
