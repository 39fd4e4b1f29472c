import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "correlate.py"

# endpoint, its kind, startpoint, its kind: one of each class
ENDPOINTS = [
    ("u_a.q_reg/D", "cell", "u_b.q_reg/CLK", "cell"),
    ("u_a.r_reg/D", "cell", "u_b.r_reg/CLK", "cell"),
    ("u_a.s_reg/SI", "si", "u_b.s_reg/CLK", "cell"),
    ("u_a.t_reg/D", "cell", "in_data[0]", "port"),
    ("out_data[0]", "port", "u_b.t_reg/CLK", "cell"),
    ("u_ram/wd_in[0]", "macro", "u_b.u_reg/CLK", "cell"),
]
# net and its counts: input ports, output ports, macro pins, SI loads, other loads, clock loads
NETS = [
    ("n_logic", (0, 0, 0, 0, 2, 0)),
    ("n_scan", (0, 0, 0, 1, 0, 0)),
    ("in_data[0]", (1, 0, 0, 0, 1, 0)),
    ("out_data[0]", (0, 1, 0, 0, 0, 0)),
    ("n_ram", (0, 0, 1, 0, 0, 0)),
    ("n_clock", (0, 0, 0, 0, 3, 3)),
]


def dump(path, view, corners, setup=None, hold=None, slew=None, extra=(), drop=(), end=True):
    lines = [f"dump\t{view}\tkmb_slice\t{corners}", "clock\tcore_clk\t1176.000"]
    lines.append(f"reference\tcore_clk\tu_b.ref_reg/CLK\t{corners.split()[0]}\t120.000\t140.000")
    for check, corner, values in (("setup", "SS", setup), ("hold", "FF", hold)):
        if values is None:
            continue
        for (end_pin, end_kind, start, start_kind), value in zip(ENDPOINTS, values):
            if end_pin not in drop:
                lines.append(f"{check}\t{corner}\t{end_pin}\t{end_kind}\t{start}\t{start_kind}\t{value:.3f}")
    if slew is not None:
        for (net, counts), value in zip(NETS, slew):
            if net not in drop:
                lines.append("slew\tSS\t" + net + "\t" + "\t".join(map(str, counts)) + f"\t{value:.3f}")
    lines += list(extra)
    if end:
        lines.append("end")
    path.write_text("\n".join(lines) + "\n")
    return path


def views(tmp_path, **changes):
    flow = dict(setup=[50, 60, 70, 80, 90, 100], hold=[10, 12, 14, 16, 18, 20], slew=[30, 31, 32, 33, 34, 35])
    signoff_ss = dict(setup=[45, 58, 71, 75, 95, 90], slew=[28, 31, 30, 35, 40, 33])
    signoff_ff = dict(hold=[8, 12, 13, 10, 20, 15])
    flow = dump(tmp_path / "flow.tsv", "flow", "SS FF", **{**flow, **changes.get("flow", {})})
    signoff_ss = dump(tmp_path / "signoff.SS.tsv", "signoff", "SS", **{**signoff_ss, **changes.get("signoff_ss", {})})
    signoff_ff = dump(tmp_path / "signoff.FF.tsv", "signoff", "FF", **{**signoff_ff, **changes.get("signoff_ff", {})})
    record = tmp_path / "report.json"
    record.write_text(json.dumps({"figures": {"setup_slack_ns": 0.045, "hold_slack_ns": 0.008}}))
    return [f"flow={flow}", f"signoff={signoff_ss},{signoff_ff}"], record


def run(*arguments):
    done = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def report(tmp_path, **changes):
    pair, record = views(tmp_path, **changes)
    return run("report", *[word for view in pair for word in ("--view", view)], "--record", record)


def row(output, name, metric):
    match = re.search(rf"^{re.escape(name)}\s+{metric}\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", output, re.M)
    assert match, output
    return int(match.group(1)), *map(float, match.groups()[1:])


def test_good_dumps_pass(tmp_path):
    code, output = report(tmp_path)
    assert code == 0, output
    assert "CORRELATION REPORT PASS" in output
    assert row(output, "register to register", "setup") == (2, 3.5, 1.5, 5.0, 5.0)
    assert row(output, "scan-in link (SI)", "hold") == (1, 1.0, 0.0, 1.0, 1.0)
    assert row(output, "input port", "hold") == (1, 6.0, 0.0, 6.0, 6.0)
    assert row(output, "memory pins", "setup") == (1, 10.0, 0.0, 10.0, 10.0)
    assert row(output, "memory pins", "slew") == (1, -6.0, 0.0, -6.0, -6.0)
    assert row(output, "clock nets", "slew") == (1, 2.0, 0.0, 2.0, 2.0)
    assert re.search(r"^recorded\s+setup\s+45\.00 .* reads \+0\.00 ps from it", output, re.M), output
    assert re.search(r"^signoff\s+hold\s+8\.00\s+u_a\.q_reg/D", output, re.M), output


def test_unparsed_line_fails(tmp_path):
    code, output = report(tmp_path, flow={"extra": ["hold\tFF\tu_a.x_reg/D\tcell\tu_b.x_reg/CLK\t1.0"]})
    assert code == 1 and "unparsed line" in output, output


def test_bad_number_fails(tmp_path):
    code, output = report(tmp_path, signoff_ff={"extra": ["clock\treg_clk\tnan"]})
    assert code == 1 and "not a finite number" in output, output


def test_missing_file_fails(tmp_path):
    pair, record = views(tmp_path)
    (tmp_path / "signoff.FF.tsv").unlink()
    code, output = run("report", "--view", pair[0], "--view", pair[1], "--record", record)
    assert code == 1 and "missing file" in output, output


def test_missing_section_fails(tmp_path):
    code, output = report(tmp_path, signoff_ff={"hold": None})
    assert code == 1 and "no hold section" in output, output


def test_cut_short_dump_fails(tmp_path):
    code, output = report(tmp_path, flow={"end": False})
    assert code == 1 and "no end line" in output, output


def test_empty_class_fails(tmp_path):
    drop = ("u_ram/wd_in[0]",)
    code, output = report(tmp_path, flow={"drop": drop}, signoff_ss={"drop": drop}, signoff_ff={"drop": drop})
    assert code == 1 and "class memory pins is empty" in output, output


def test_endpoints_that_do_not_join_fail(tmp_path):
    code, output = report(tmp_path, signoff_ff={"drop": ("out_data[0]",)})
    assert code == 1 and "hold endpoints of flow and signoff do not join" in output and "out_data[0]" in output, output


def test_nets_that_do_not_join_fail(tmp_path):
    code, output = report(tmp_path, flow={"drop": ("n_clock",)})
    assert code == 1 and "nets of flow and signoff do not join" in output, output


def test_record_without_figure_fails(tmp_path):
    pair, record = views(tmp_path)
    record.write_text(json.dumps({"figures": {"setup_slack_ns": 0.045}}))
    code, output = run("report", "--view", pair[0], "--view", pair[1], "--record", record)
    assert code == 1 and "no figure hold_slack_ns" in output, output


SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "kmb_slice"
*C_UNIT 1 PF
*R_UNIT 1 OHM

*NAME_MAP
*1 n_a
*2 n_b
*3 n_c

*D_NET *1 {first}
*CONN
*I *10:Y O *D BUFx2_ASAP7_75t_R
*I *11:A I *D INVx1_ASAP7_75t_R
*CAP
1 *1:1 {first}
*RES
1 *10:Y *1:1 {first_resistance}
2 *1:1 *11:A 1.0
*END

*D_NET *2 0.002
*CONN
*I *12:Y O *D BUFx2_ASAP7_75t_R
*I *13:A I *D INVx1_ASAP7_75t_R
*CAP
1 *2:1 0.002
*RES
1 *12:Y *2:1 {second_resistance}
*END

*D_NET *3 0.001
*CONN
*I *14:Y O *D BUFx2_ASAP7_75t_R
*I *15:A I *D INVx1_ASAP7_75t_R
*CAP
1 *3:1 0.001
*RES
1 *14:Y *3:1 25.0
*END
"""

DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - n_a ( u10 Y ) ( u11 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 10000 * )
      NEW M2 ( 10000 0 ) VIA23 ;
    - n_b ( u12 Y ) ( u13 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 2000 * )
      NEW M3 ( 0 0 ) ( * 4000 )
      NEW M2 ( 0 0 ) VIA23
      NEW M2 ( 0 0 ) VIA23 ;
    - n_c ( u14 Y ) ( u15 A ) + USE SIGNAL
      + ROUTED M3 ( 0 0 ) ( * 5000 ) ;
END NETS
"""


def parasitics(tmp_path, flow_text, signoff_text):
    flow = tmp_path / "flow.spef"
    signoff = tmp_path / "signoff.spef"
    routes = tmp_path / "route.def"
    flow.write_text(flow_text)
    signoff.write_text(signoff_text)
    routes.write_text(DEF)
    return run("parasitics", "--flow", flow, "--signoff", signoff, "--routes", routes)


def test_parasitics_pass(tmp_path):
    # 2 ohm of M2 and 5 ohm of M3 a um on both sides, and a V2 via of 1 ohm against 3
    code, output = parasitics(tmp_path, SPEF.format(first=0.003, first_resistance=20.0, second_resistance=26.0),
                              SPEF.format(first=0.002, first_resistance=22.0, second_resistance=30.0))
    assert code == 0, output
    assert re.search(r"^capacitance, fF\s+6\.0\s+5\.0\s+1\.2000$", output, re.M), output
    assert re.search(r"^\s+M3\s+9\s+5\.0000\s+5\.0000\s+\+0\.0000$", output, re.M), output
    assert re.search(r"^\s+V2\s+3\s+\S+\s+\S+\s+-2\.0000$", output, re.M), output
    assert "PARASITICS REPORT PASS" in output


def test_parasitics_unparsed_line_fails(tmp_path):
    good = SPEF.format(first=0.003, first_resistance=20.0, second_resistance=26.0)
    code, output = parasitics(tmp_path, good.replace("*RES\n1 *10:Y", "*RES\n1 *10:Y *1:2"), good)
    assert code == 1 and "unparsed line" in output, output


def test_parasitics_nets_that_do_not_join_fail(tmp_path):
    good = SPEF.format(first=0.003, first_resistance=20.0, second_resistance=26.0)
    code, output = parasitics(tmp_path, good, good.replace("*2 n_b", "*2 n_d"))
    assert code == 1 and "SPEF nets do not join" in output, output


def test_steps_and_second_comparison(tmp_path):
    pair, record = views(tmp_path)
    middle = dump(tmp_path / "middle.tsv", "middle", "SS FF", setup=[50, 60, 70, 78, 90, 100], hold=[10, 12, 14, 12, 18, 20],
                  slew=[30, 31, 32, 33, 34, 35])
    code, output = run("report", "--view", pair[0], "--view", f"middle={middle}", "--view", pair[1],
                       "--compare", "flow", "--compare", "middle", "--record", record)
    assert code == 0, output
    assert "flow minus signoff" in output and "middle minus signoff" in output
    # the input port's hold: 16 in the flow, 12 in the middle view and 10 at sign-off
    assert re.search(r"^flow to middle\s+hold\s+(\S+\s+){4}4\.00\s+4\.00\s", output, re.M), output
    assert re.search(r"^middle to signoff\s+hold\s+(\S+\s+){4}2\.00\s+2\.00\s", output, re.M), output


def test_comparison_with_an_unknown_view_fails(tmp_path):
    pair, record = views(tmp_path)
    code, output = run("report", "--view", pair[0], "--view", pair[1], "--compare", "estimate", "--record", record)
    assert code == 1 and "--compare estimate: no such view" in output, output


def test_parasitics_net_of_one_port_alone_is_set_aside(tmp_path):
    good = SPEF.format(first=0.003, first_resistance=20.0, second_resistance=26.0)
    unread = good.replace("*3 n_c\n", "*3 n_c\n*4 unread_in\n") + "\n*D_NET *4 0.0001\n*CONN\n*P *4 I\n*END\n"
    code, output = parasitics(tmp_path, unread, good)
    assert code == 0 and "set aside: 1 nets of one file alone" in output and "unread_in" in output, output
