import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_split.py"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
ROWS = [
    "u_link.credit_q[0]$_DFF_P_\tSDFHx1_ASAP7_75t_L\t1e-5\t1e-5\t1e-6\t2.1e-5",
    "hold123\tBUFx2_ASAP7_75t_R\t1e-6\t1e-6\t0\t2e-6",
    "clkbuf_leaf_4_core_clk\tBUFx12f_ASAP7_75t_L\t1e-4\t1e-4\t0\t2e-4",
    "_1234_\tAO32x1_ASAP7_75t_R\t1e-6\t1e-6\t0\t2e-6",
    "u_slice0\tkmb_slice\t0\t0\t0\t0",
]


def table(tmp_path, name, rows):
    path = tmp_path / name
    path.write_text(HEADER + "\n".join(rows) + "\n")
    return path


def run(*arguments):
    done = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def values(output):
    return {line[:19].strip(): line[19:].split() for line in output.splitlines()}


def test_split_by_kind_and_group(tmp_path):
    before = table(tmp_path, "before.tsv", ROWS)
    after = table(tmp_path, "after.tsv", ROWS[:1] + ROWS[2:])
    code, output = run(f"before={before}", f"after={after}", "--block", "kmb_slice=40")
    assert code == 0, output
    rows = values(output)
    assert rows["hold buffers"] == ["0.00", "0.00", "-0.00"]
    assert rows["flip-flops"][:2] == ["0.02", "0.02"]
    assert rows["clock tree"][:2] == ["0.20", "0.20"]
    assert rows["memories and blocks"][:2] == ["40.00", "40.00"]
    assert rows["total"][:2] == ["40.23", "40.22"]


def test_unparsed_power_fails(tmp_path):
    bad = table(tmp_path, "bad.tsv", ROWS[:1] + ["hold1\tBUFx2_ASAP7_75t_R\t1e-6\t1e-6\t0\tnan?"])
    code, output = run(f"bad={bad}")
    assert code == 2 and "is not a number" in output, output


def test_wrong_header_fails(tmp_path):
    bad = tmp_path / "bad.tsv"
    bad.write_text("instance\tcell\ttotal_w\n")
    code, output = run(f"bad={bad}")
    assert code == 2 and "header" in output, output
