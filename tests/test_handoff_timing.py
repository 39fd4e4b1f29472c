import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")

NETLIST = """module kmb_slice (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;
  wire d;
  wire first_q;
  wire q;
  BUFx2_ASAP7_75t_R input1 (.A(in_data), .Y(d));
  DFFHQNx1_ASAP7_75t_L first (.CLK(core_clk), .D(d), .QN(first_q));
  DFFHQNx1_ASAP7_75t_L second (.CLK(core_clk), .D(first_q), .QN(q));
  BUFx2_ASAP7_75t_R output1 (.A(q), .Y(out_data));
endmodule
"""

NETS = {
    "core_clk": ["*P core_clk I", "*I first:CLK I", "*I second:CLK I"],
    "in_data": ["*P in_data I", "*I input1:A I"],
    "d": ["*I input1:Y O", "*I first:D I"],
    "first_q": ["*I first:QN O", "*I second:D I"],
    "q": ["*I second:QN O", "*I output1:A I"],
    "out_data": ["*I output1:Y O", "*P out_data O"],
}


def spef():
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "kmb_slice"', '*DATE "0"', '*VENDOR "test"', '*PROGRAM "test"',
             '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
             "*PORTS", "core_clk I", "in_data I", "out_data O", ""]
    for net, connections in NETS.items():
        pins = [connection.split()[1] for connection in connections]
        resistors = [f"{number} {pin} {net}:1 10" for number, pin in enumerate(pins, 1)]
        lines += [f"*D_NET {net} 0.002", "*CONN", *connections, "*CAP", f"1 {net}:1 0.002", "*RES", *resistors, "*END", ""]
    return "\n".join(lines)


def constraints(corner, mode="func"):
    return f"""# {mode} mode of kmb_slice at {corner}, written by the flow from the project's constraints
set_units -time ps -capacitance fF
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_input_delay 470 -clock [get_clocks core_clk] -max -reference_pin [get_pins first/CLK] [get_ports in_data]
set_input_delay 0 -clock [get_clocks core_clk] -min -reference_pin [get_pins first/CLK] [get_ports in_data]
set_output_delay 470 -clock [get_clocks core_clk] -max -reference_pin [get_pins first/CLK] [get_ports out_data]
set_output_delay 0 -clock [get_clocks core_clk] -min -reference_pin [get_pins first/CLK] [get_ports out_data]
"""


@pytest.fixture
def folder(tmp_path):
    """A hand-off folder of one small level with every corner's parasitics and constraints."""
    level = tmp_path / "base" / "kmb_slice"
    level.mkdir(parents=True)
    (level / "kmb_slice.v").write_text(NETLIST)
    for corner in CORNERS:
        (level / f"kmb_slice_{corner}.spef").write_text(spef())
        for mode in ("func", "shift"):
            (level / f"kmb_slice_{corner}.{mode}.sdc").write_text(constraints(corner, mode))
    return tmp_path / "base"


def run(folder, tmp_path, recorded="0.5", tolerance="2000", corner="SS", mode="func"):
    """The check's own make target on the folder, so that it runs in the project's timer."""
    record = tmp_path / "signoff.csv"
    record.write_text(f"name,figure,value\nkmb_slice,setup_slack_ns,{recorded}\nkmb_slice,hold_slack_ns,{recorded}\n")
    name = f"{folder.name}.kmb_slice.{mode}.{corner}"
    done = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), f"HANDOFF={folder.parent}",
                           f"HANDOFF_RECORD={record}", f"HANDOFF_TOLERANCE={tolerance}",
                           f"HANDOFF_CORNERS={' '.join(CORNERS)}", f"{folder.parent}/check/{name}.pass"],
                          capture_output=True, text=True, timeout=600)
    log = folder.parent / "check" / f"{name}.log"
    assert log.exists(), done.stdout + done.stderr
    return done.returncode, log.read_text()


def test_folder_passes(folder, tmp_path):
    code, output = run(folder, tmp_path)
    assert code == 0, output
    assert output.rstrip().endswith("HANDOFF TIMING PASS") and "fail:" not in output, output
    assert "setup worst slack" in output, output


def test_fast_corner_passes(folder, tmp_path):
    code, output = run(folder, tmp_path, corner="FF")
    assert code == 0, output
    assert "hold worst slack" in output, output


def test_shift_mode_passes(folder, tmp_path):
    code, output = run(folder, tmp_path, mode="shift")
    assert code == 0, output
    assert output.rstrip().endswith("HANDOFF TIMING PASS") and "against the sign-off record" not in output, output


def test_missing_corner_fails(folder, tmp_path):
    (folder / "kmb_slice" / "kmb_slice_TT.spef").unlink()
    code, output = run(folder, tmp_path)
    assert code != 0 and "HANDOFF TIMING FAIL" in output, output
    assert "missing input" in output and "kmb_slice_TT.spef" in output, output


def test_missing_constraints_of_corner_fail(folder, tmp_path):
    (folder / "kmb_slice" / "kmb_slice_SS.func.sdc").unlink()
    code, output = run(folder, tmp_path)
    assert code != 0 and "kmb_slice_SS.func.sdc" in output, output


def test_net_without_parasitics_fails(folder, tmp_path):
    path = folder / "kmb_slice" / "kmb_slice_SS.spef"
    text = path.read_text()
    start = text.index("*D_NET first_q")
    path.write_text(text[:start] + text[text.index("*END", start) + len("*END"):])
    code, output = run(folder, tmp_path)
    assert code != 0 and "1 drivers with loads lack parasitics, the first: first/QN" in output, output


def test_parasitics_of_another_netlist_fail(folder, tmp_path):
    path = folder / "kmb_slice" / "kmb_slice_SS.spef"
    path.write_text(path.read_text().replace("*D_NET q ", "*D_NET q_other "))
    code, output = run(folder, tmp_path)
    assert code != 0 and "HANDOFF TIMING FAIL" in output and "q_other" in output, output


def test_constraints_of_another_corner_fail(folder, tmp_path):
    (folder / "kmb_slice" / "kmb_slice_SS.func.sdc").write_text(constraints("FF"))
    code, output = run(folder, tmp_path)
    assert code != 0 and "is not written for func at SS" in output, output


def test_port_that_matches_nothing_fails(folder, tmp_path):
    path = folder / "kmb_slice" / "kmb_slice_SS.func.sdc"
    path.write_text(path.read_text().replace("[get_ports out_data]", "[get_ports out_valid]"))
    code, output = run(folder, tmp_path)
    assert code != 0 and "HANDOFF TIMING FAIL" in output, output


def test_figure_far_from_record_fails(folder, tmp_path):
    code, output = run(folder, tmp_path, recorded="-5.0", tolerance="23.5")
    assert code != 0, output
    assert "differs from the recorded -5000.0 ps by more than 23.5 ps" in output, output


def test_missing_record_fails(folder, tmp_path):
    code, output = run(folder, tmp_path, recorded="none")
    assert code != 0 and "has no setup_slack_ns for kmb_slice" in output, output
