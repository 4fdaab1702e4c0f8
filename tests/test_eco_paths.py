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


FLAT = "\n".join([
    "flat timing, slow func corner and mode, ps",
    "",
    "Startpoint: u_p0/u_a.q_reg",
    "Endpoint: u_p1/u_b.q_reg",
    "Path Type: max",
    "",
    "                0.0  646.8 ^ u_p0/u_a.q_reg/CLK (SDFHx1_ASAP7_75t_L)",
    "   1    1.2   29.0   68.8  715.6 v u_p0/u_a.q_reg/QN (SDFHx1_ASAP7_75t_L)",
    "   1   19.2   75.5   39.3  767.0 ^ u_p0/out7/Y (BUFx3_ASAP7_75t_SL)",
    "   6   28.0  179.7  114.3  881.4 ^ rebuf1/Y (BUFx2_ASAP7_75t_L)",
    "   1    1.1   17.9   65.7  941.9 ^ u_p1/in5/Y (BUFx2_ASAP7_75t_R)",
    "                17.9    0.1  942.0 ^ u_p1/u_b.q_reg/D (SDFHx1_ASAP7_75t_R)",
    "                            942.0   data arrival time",
    "                             -19.6   slack (VIOLATED)",
    "",
    "max_delay/setup group clk_core",
    "u_p1/u_b.q_reg/D (SDFHx1_ASAP7_75t_R) 1322.41 1342.02  -19.62 (VIOLATED)",
    "out_port (port) 1322.41 1342.02  -5.00 (VIOLATED)",
]) + "\n"

NETLIST = "\n".join([
    "module part (clk, xi, xo);",
    " input clk;",
    " input [3:0] xi;",
    " output xo;",
    " BUFx2_ASAP7_75t_R in5 (.A(xi[2]),",
    "    .Y(net5));",
    "endmodule",
]) + "\n"


def run_flat(tmp_path, report, netlist, *more):
    (tmp_path / "flat.rpt").write_text(report)
    (tmp_path / "part.v").write_text(netlist)
    out = tmp_path / "paths.tsv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--margin", "3", "--boundary", str(tmp_path / "part.v"),
                             *more, "--out", str(out), str(tmp_path / "flat.rpt")], capture_output=True, text=True)
    return result, out


def test_flat_end_in_a_partition_is_listed_at_its_entry_pin(tmp_path):
    (tmp_path / "old.tsv").write_text("# an earlier list\nhold\tu_p1/xi[0]\t1.50\tshift/FF\n")
    result, out = run_flat(tmp_path, FLAT, NETLIST, "--keep", str(tmp_path / "old.tsv"))
    assert result.returncode == 0, result.stderr
    rows = [line.split("\t") for line in out.read_text().splitlines() if not line.startswith("#")]
    assert rows == [["hold", "u_p1/xi[0]", "1.50", "shift/FF"], ["setup", "u_p1/xi[2]", "-19.62", "func/slow"]]
    assert "out_port left out" in result.stdout


def test_flat_end_without_its_path_fails(tmp_path):
    report = FLAT.replace("u_p1/u_b.q_reg/D (SDFHx1_ASAP7_75t_R) 1322", "u_p1/u_c.q_reg/D (SDFHx1_ASAP7_75t_R) 1322")
    result, _ = run_flat(tmp_path, report, NETLIST)
    assert result.returncode == 2
    assert "shows no path to it" in result.stderr


def test_entry_cell_not_fed_by_a_port_fails(tmp_path):
    result, _ = run_flat(tmp_path, FLAT, NETLIST.replace(".A(xi[2])", ".A(net4)"))
    assert result.returncode == 2
    assert "fed by 0 input ports" in result.stderr


def test_kept_list_line_not_understood_fails(tmp_path):
    (tmp_path / "old.tsv").write_text("hold\tu_p1/xi[0]\tsoon\tshift/FF\n")
    result, _ = run_flat(tmp_path, FLAT, NETLIST, "--keep", str(tmp_path / "old.tsv"))
    assert result.returncode == 2
    assert "is no number" in result.stderr


def test_correct_lowers_a_kept_end_by_its_shortfall(tmp_path):
    (tmp_path / "old.tsv").write_text("setup\tu_p1/xi[2]\t-10.00\tfunc/slow\nhold\tu_p1/xi[0]\t1.50\tshift/FF\n")
    result, out = run_flat(tmp_path, FLAT, NETLIST, "--keep", str(tmp_path / "old.tsv"), "--correct")
    assert result.returncode == 0, result.stderr
    rows = [line.split("\t") for line in out.read_text().splitlines() if not line.startswith("#")]
    # -10 less the shortfall of -19.62 under the margin of 3
    assert rows == [["hold", "u_p1/xi[0]", "1.50", "shift/FF"], ["setup", "u_p1/xi[2]", "-32.62", "func/slow"]]


def test_correct_without_a_kept_list_fails(tmp_path):
    result, _ = run_flat(tmp_path, FLAT, NETLIST, "--correct")
    assert result.returncode == 2
    assert "needs the list" in result.stderr


TOP = "\n".join([
    "module top (clk, out_port);",
    " input clk;",
    " output out_port;",
    " BUFx2_ASAP7_75t_L rebuf1 (.A(n1),",
    "    .Y(n2));",
    " BUFx2_ASAP7_75t_L rebuf2 (.A(n2),",
    "    .Y(n3));",
    "endmodule",
]) + "\n"

SLOW_CHAIN = FLAT.replace(
    "   1    1.1   17.9   65.7  941.9 ^ u_p1/in5/Y (BUFx2_ASAP7_75t_R)",
    "   1   12.0  130.0   90.0  971.4 ^ rebuf2/Y (BUFx2_ASAP7_75t_L)\n"
    "   1    1.1   17.9   65.7  941.9 ^ u_p1/in5/Y (BUFx2_ASAP7_75t_R)")


def test_path_slew_lists_the_load_of_a_slow_driver(tmp_path):
    (tmp_path / "top.v").write_text(TOP)
    result, out = run_flat(tmp_path, SLOW_CHAIN, NETLIST, "--path-slew", "70", "--netlist", str(tmp_path / "top.v"))
    assert result.returncode == 0, result.stderr
    rows = [line.split("\t") for line in out.read_text().splitlines() if not line.startswith("#")]
    # rebuf1 (179.7 ps) drives rebuf2/A; rebuf2 (130 ps) drives the partition, whose pin the
    # partition's netlist names; the partition's own output buffer is not a cell of this level
    slews = [row for row in rows if row[0] == "slew"]
    assert slews == [["slew", "rebuf2/A", "-109.70", "func/slow"], ["slew", "u_p1/xi[2]", "-60.00", "func/slow"]]


def test_path_slew_into_a_partition_without_its_netlist_is_named(tmp_path):
    (tmp_path / "top.v").write_text(TOP)
    (tmp_path / "flat.rpt").write_text(SLOW_CHAIN)
    out = tmp_path / "paths.tsv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--margin", "3", "--path-slew", "70", "--netlist",
                             str(tmp_path / "top.v"), "--out", str(out), str(tmp_path / "flat.rpt")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "rebuf2/Y left out of the transition list" in result.stdout


def test_path_slew_load_not_in_the_netlist_fails(tmp_path):
    (tmp_path / "top.v").write_text(TOP.replace(".A(n2)", ".A(n9)"))
    result, _ = run_flat(tmp_path, SLOW_CHAIN, NETLIST, "--path-slew", "70", "--netlist", str(tmp_path / "top.v"))
    assert result.returncode == 2
    assert "has 0 pins on the net of rebuf1/Y" in result.stderr


def test_path_slew_without_a_netlist_fails(tmp_path):
    result, _ = run_flat(tmp_path, FLAT, NETLIST, "--path-slew", "70")
    assert result.returncode == 2
    assert "go together" in result.stderr


def test_path_slew_leaves_paths_that_meet_timing(tmp_path):
    (tmp_path / "top.v").write_text(TOP)
    report = SLOW_CHAIN.replace("-19.6   slack (VIOLATED)", "2.0   slack (MET)").replace(
        "-19.62 (VIOLATED)", "2.00 (MET)")
    result, out = run_flat(tmp_path, report, NETLIST, "--path-slew", "70", "--netlist", str(tmp_path / "top.v"))
    assert result.returncode == 0, result.stderr
    rows = [line.split("\t") for line in out.read_text().splitlines() if not line.startswith("#")]
    # under the margin of 3, so listed for setup, but no transition row
    assert [row[0] for row in rows] == ["setup"]


def run_margins(tmp_path, *margins):
    view = tmp_path / "timing" / "func" / "SS"
    view.mkdir(parents=True)
    (view / "sta.tsv").write_text(TABLE)
    out = tmp_path / "paths.tsv"
    result = subprocess.run([sys.executable, str(SCRIPT), *margins, "--out", str(out), str(tmp_path / "timing")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return sorted((row.split("\t")[0], row.split("\t")[1]) for row in out.read_text().splitlines()
                  if not row.startswith("#"))


def test_hold_margin_lists_hold_ends_by_its_own_margin(tmp_path):
    # the hold end at +30 ps is under a hold margin of 40 ps, the output setup end at +250 ps is not
    # under the margin of 2 ps
    rows = run_margins(tmp_path, "--margin", "2", "--hold-margin", "40")
    assert rows == [("hold", "out_port"), ("hold", "u_a.q_reg/D"), ("setup", "u_a.q_reg/D")]


def test_hold_margin_leaves_hold_ends_that_the_margin_would_list(tmp_path):
    rows = run_margins(tmp_path, "--margin", "40", "--hold-margin", "2")
    assert rows == [("hold", "out_port"), ("setup", "u_a.q_reg/D")]
