import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan"
SCRIPT = ROOT / "scripts" / "scan_shift.py"
RESULT = re.compile(r"^chain (\d+)\s+(\S+)\s+length (\d+)\s+(inverting|non-inverting)\s+(PASS|FAIL)", re.M)
SLICE_CHAINS = {
    0: ("core_clk", 5, "inverting", "PASS"),
    1: ("core_clk", 2, "inverting", "PASS"),
    2: ("core_clk", 4, "non-inverting", "PASS"),
    3: ("core_clk", 1, "inverting", "PASS"),
}


def shift(out, level, netlists, reports, settings, flags=""):
    target = {"kmb_slice": "slice-scan-shift", "kmb_top": "top-scan-shift"}[level]
    variables = [f"{level}_SCAN_NETLISTS={' '.join(map(str, netlists))}",
                 f"{level}_SCAN_REPORTS={' '.join(reports)}",
                 f"{level}_SCAN_SETTINGS={' '.join(settings)}",
                 f"SCAN_OUT={out}", f"SCAN_FLAGS={flags}"]
    done = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), target, *variables],
                          capture_output=True, text=True, timeout=300)
    return done.returncode, done.stdout + done.stderr


def chains(output):
    return {int(index): (clock, int(length), parity, verdict) for index, clock, length, parity, verdict in RESULT.findall(output)}


def slice_case(out, netlist=CASES / "kmb_slice.v", report=CASES / "kmb_slice.chains.rpt", flags=""):
    return shift(out, "kmb_slice", [netlist], [f"kmb_slice={report}"], [f"kmb_slice={CASES / 'kmb_slice.cfg.tcl'}"], flags)


def top_case(out, netlist=CASES / "kmb_top.v", settings=CASES / "kmb_top.cfg.tcl", flags="", with_slice=True):
    return shift(out, "kmb_top", [netlist, CASES / "kmb_slice.v"] if with_slice else [netlist],
                 [f"kmb_top={CASES / 'kmb_top.chains.rpt'}", f"kmb_slice={CASES / 'kmb_slice.chains.rpt'}"],
                 [f"kmb_top={settings}", f"kmb_slice={CASES / 'kmb_slice.cfg.tcl'}"], flags)


def variant(tmp_path, name, source, old, new):
    text = (CASES / source).read_text()
    assert text.count(old) == 1, old
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


def test_slice_chains_shift(tmp_path):
    code, output = slice_case(tmp_path)
    assert code == 0, output
    assert chains(output) == SLICE_CHAINS
    assert output.rstrip().endswith("SCAN SHIFT PASS")


def test_top_chains_run_through_both_slices(tmp_path):
    code, output = top_case(tmp_path)
    assert code == 0, output
    expected = {**SLICE_CHAINS, **{index + 4: chain for index, chain in SLICE_CHAINS.items()}}
    expected[5] = ("core_clk", 2, "non-inverting", "PASS")
    expected[8] = ("core_clk", 3, "inverting", "PASS")
    expected[9] = ("reg_clk", 2, "non-inverting", "PASS")
    assert chains(output) == expected
    assert "SCAN SHIFT PASS" in output


def test_chain_that_skips_flops_fails(tmp_path):
    code, output = slice_case(tmp_path, flags="--break-chain 0")
    assert code != 0, output
    assert "so chain 0 skips 2 flip-flops" in output
    assert chains(output) == {**SLICE_CHAINS, 0: ("core_clk", 5, "inverting", "FAIL")}
    assert "SCAN SHIFT FAIL" in output and "SCAN SHIFT PASS" not in output


def test_chain_that_skips_one_flop_fails(tmp_path):
    code, output = slice_case(tmp_path, flags="--break-chain 2 --break-skip 1")
    assert code != 0, output
    assert chains(output)[2][3] == "FAIL"
    assert "SCAN SHIFT PASS" not in output


def test_clock_gate_without_test_enable_fails(tmp_path):
    netlist = variant(tmp_path, "kmb_slice.v", "kmb_slice.v", ".SE(scan_enable),\n    .GCLK(gated_clk)",
                      ".SE(ins_valid),\n    .GCLK(gated_clk)")
    code, output = slice_case(tmp_path / "run", netlist)
    assert code != 0, output
    assert chains(output) == {**SLICE_CHAINS, 2: ("core_clk", 4, "non-inverting", "FAIL")}
    assert "SCAN SHIFT FAIL" in output


def test_reconnected_scan_input_fails(tmp_path):
    netlist = variant(tmp_path, "kmb_slice.v", "kmb_slice.v", ".D(_02_),\n    .SE(scan_enable),\n    .SI(_02_)",
                      ".D(_02_),\n    .SE(scan_enable),\n    .SI(_01_)")
    code, output = slice_case(tmp_path / "run", netlist)
    assert code != 0, output
    assert "feeds both" in output and "SCAN SHIFT FAIL" in output


def test_report_with_another_length_fails(tmp_path):
    report = variant(tmp_path, "chains.rpt", "kmb_slice.chains.rpt", "chain 1 clock core_clk flops 2",
                     "chain 1 clock core_clk flops 3")
    code, output = slice_case(tmp_path / "run", report=report)
    assert code != 0, output
    assert "chain 1:" in output and "SCAN SHIFT FAIL" in output


def test_unreadable_report_fails(tmp_path):
    report = variant(tmp_path, "chains.rpt", "kmb_slice.chains.rpt", "chain 3 clock", "chain 3 domain")
    code, output = slice_case(tmp_path / "run", report=report)
    assert code != 0 and "unreadable line" in output, output


def test_chain_on_another_clock_than_the_settings_fails(tmp_path):
    settings = variant(tmp_path, "kmb_top.cfg.tcl", "kmb_top.cfg.tcl", "{core_clk {8} reg_clk {9}}", "{core_clk {8 9}}")
    code, output = top_case(tmp_path / "run", settings=settings)
    assert code != 0 and "chain 9 shifts on reg_clk" in output, output


def test_flop_left_off_the_chains_fails(tmp_path):
    netlist = variant(tmp_path, "kmb_top.v", "kmb_top.v", "u_request_sync.stage1_q[0]", "u_request_sync.first_q[0]")
    code, output = top_case(tmp_path / "run", netlist)
    assert code != 0 and "first_q[0]$_DFF_P_ is no scan flip-flop and not excluded" in output, output


def test_top_chain_that_skips_flops_fails(tmp_path):
    code, output = top_case(tmp_path, flags="--break-chain 8 --break-skip 1")
    assert code != 0, output
    assert {index for index, chain in chains(output).items() if chain[3] == "FAIL"} == {8}, output


def test_missing_netlist_fails(tmp_path):
    code, output = slice_case(tmp_path, netlist=tmp_path / "6_route.v")
    assert code != 0 and "SCAN SHIFT FAIL" in output, output


def test_top_without_slice_netlist_fails(tmp_path):
    code, output = top_case(tmp_path, with_slice=False)
    assert code != 0 and "no simulation model for kmb_slice" in output, output


def test_unreadable_netlist_fails(tmp_path):
    netlist = variant(tmp_path, "kmb_slice.v", "kmb_slice.v", " wire _13_;\n", " wire _13_;\n assign _13_ = _04_;\n")
    code, output = slice_case(tmp_path / "run", netlist)
    assert code != 0 and "'assign' in a gate-level netlist" in output, output


def judge(tmp_path, log, status="0"):
    listing = {"level": "kmb_slice", "seed": 1, "broken": None,
               "chains": [{"chain": 0, "clock": "core_clk", "length": 5, "inverting": True, "compare": 65}]}
    (tmp_path / "chains.json").write_text(json.dumps(listing))
    (tmp_path / "sim.log").write_text(log)
    if status is not None:
        (tmp_path / "sim.log.status").write_text(status + "\n")
    done = subprocess.run([sys.executable, str(SCRIPT), "check", "--out", str(tmp_path)], capture_output=True, text=True)
    return done.returncode, done.stdout


def test_check_reads_a_clean_log(tmp_path):
    code, output = judge(tmp_path, "scan chain 0 compared 65 mismatches 0 first -1\nscan shift end\n")
    assert code == 0 and "SCAN SHIFT PASS" in output, output


def test_check_fails_on_simulator_status(tmp_path):
    code, output = judge(tmp_path, "scan chain 0 compared 65 mismatches 0 first -1\nscan shift end\n", "1")
    assert code == 1 and "SCAN SHIFT FAIL" in output, output


def test_check_fails_without_status(tmp_path):
    code, output = judge(tmp_path, "scan chain 0 compared 65 mismatches 0 first -1\nscan shift end\n", None)
    assert code == 2 and "SCAN SHIFT FAIL" in output, output


def test_check_fails_on_a_short_run(tmp_path):
    code, output = judge(tmp_path, "scan chain 0 compared 64 mismatches 0 first -1\nscan shift end\n")
    assert code == 1 and "65 expected" in output, output


def test_check_fails_without_the_end(tmp_path):
    code, output = judge(tmp_path, "scan chain 0 compared 65 mismatches 0 first -1\n")
    assert code == 1 and "did not reach its end" in output, output


def test_check_fails_on_an_error_line(tmp_path):
    code, output = judge(tmp_path, "error: no such cell\nscan chain 0 compared 65 mismatches 0 first -1\nscan shift end\n")
    assert code == 1 and "SCAN SHIFT FAIL" in output, output
