import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_kinds.py"
DESIGN = """VERSION 5.8 ;
DESIGN kmb_top ;
COMPONENTS 6 ;
    - u_link.credit_q\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold123 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - clkbuf_leaf_4_core_clk BUFx12f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _1234_ AO32x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
"""


def run(*arguments):
    done = subprocess.run([sys.executable, str(SCRIPT), "--top", "kmb_top", *arguments], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def test_counts_by_kind(tmp_path):
    path = tmp_path / "route.def"
    path.write_text(DESIGN)
    code, output = run(f"route={path}")
    assert code == 0, output
    rows = {line[:22].strip(): line[22:].strip() for line in output.splitlines()}
    assert rows["flip-flops"] == "1" and rows["hold buffers"] == "1" and rows["clock tree buffers"] == "1"
    assert rows["logic"] == "1" and rows["taps"] == "1" and rows["fill"] == "1" and rows["total without fill"] == "5"


def test_short_components_section_fails(tmp_path):
    path = tmp_path / "route.def"
    path.write_text(DESIGN.replace("COMPONENTS 6 ;", "COMPONENTS 7 ;"))
    code, output = run(f"route={path}")
    assert code == 2 and "7 components declared, 6 read" in output, output


def test_netlist_without_the_module_fails(tmp_path):
    path = tmp_path / "synth.v"
    path.write_text("module other (a);\n  input a;\n  BUFx2_ASAP7_75t_R b (.A(a));\nendmodule\n")
    code, output = run(f"synthesis={path}")
    assert code == 2 and "no instance of module kmb_top" in output, output
