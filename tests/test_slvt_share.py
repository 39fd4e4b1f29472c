import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "slvt_share.py"


def run(*designs):
    done = subprocess.run([sys.executable, str(SCRIPT), *map(str, designs)], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def share(output, level):
    match = re.search(rf"^{re.escape(level)}\s+(\d+)\s+(\d+)\s+([\d.]+)%", output, re.M)
    assert match, output
    return int(match.group(1)), int(match.group(2)), float(match.group(3))


def test_levels_within_limit():
    code, output = run(CASES / "slvt" / "kmb_slice.v", CASES / "slvt" / "kmb_top.v")
    assert code == 0, output
    assert share(output, "kmb_slice") == (9, 1, 11.11)
    assert share(output, "kmb_top") == (4, 1, 25.0)
    assert share(output, "all of kmb_top") == (76, 9, 11.84)


def test_slice_over_limit_fails():
    code, output = run(CASES / "slvt" / "kmb_slice_bad.v", CASES / "slvt" / "kmb_top.v")
    assert code == 1, output
    assert share(output, "kmb_slice")[2] > 25 and share(output, "all of kmb_top")[2] > 25
    assert "slvt_share: FAIL" in output


def test_placed_design():
    code, output = run(CASES / "floorplan" / "kmb_slice.def")
    assert code == 0, output
    assert share(output, "kmb_slice") == (13, 0, 0.0)


def test_top_without_its_slice_fails():
    code, output = run(CASES / "slvt" / "kmb_top.v")
    assert code == 2 and "kmb_slice is neither" in output, output


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "broken.v"
    path.write_text((CASES / "slvt" / "kmb_slice.v").read_text().replace("  assign rd = 8'b0;\n", "  always @(*) rd = 8'b0;\n"))
    code, output = run(path)
    assert code == 2 and "unreadable statement" in output, output
