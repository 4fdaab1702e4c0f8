"""The ECO's path list reads sign-off's endpoint table and refuses a table it does not understand."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "eco_paths.py"

TABLE = "\n".join([
    "sdc\tcreate_clock\t-name\tclk_core\t-period\t0.8\tpins:u_pll/CLKOUT",
    "slack\tmax\tsetup\t0\t-0.012500\tu_a.q_reg/D\tu_b.q_reg/QN",
    "slack\tmax\toutput setup\t1\t0.250000\tout_port\tu_a.q_reg/QN",
    "slack\tmin\toutput hold\t1\t-0.004000\tout_port\tu_a.q_reg/QN",
    "slack\tmin\thold\t0\t0.030000\tu_a.q_reg/D\tu_b.q_reg/QN",
    "worst\tmax\t-0.012500",
    "end",
]) + "\n"


def run(tmp_path, text):
    view = tmp_path / "timing" / "func" / "SS"
    view.mkdir(parents=True)
    (view / "sta.tsv").write_text(text)
    out = tmp_path / "paths.tsv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--margin", "2", "--out", str(out), str(tmp_path / "timing")],
                            capture_output=True, text=True)
    return result, out


def test_table_lists_the_ends_under_the_margin(tmp_path):
    result, out = run(tmp_path, TABLE)
    assert result.returncode == 0, result.stderr
    rows = [line.split("\t") for line in out.read_text().splitlines() if not line.startswith("#")]
    assert rows == [["hold", "out_port", "-4.00", "func/SS"], ["setup", "u_a.q_reg/D", "-12.50", "func/SS"]]


def test_table_cut_short_fails(tmp_path):
    result, _ = run(tmp_path, TABLE.replace("end\n", ""))
    assert result.returncode == 2
    assert "no end row" in result.stderr


def test_unknown_row_fails(tmp_path):
    result, _ = run(tmp_path, TABLE.replace("worst\t", "wurst\t"))
    assert result.returncode == 2
    assert "not understood" in result.stderr


def test_unknown_check_fails(tmp_path):
    result, _ = run(tmp_path, TABLE.replace("\tmin\thold\t", "\tmin\tskew\t"))
    assert result.returncode == 2
    assert "slack row not understood" in result.stderr
