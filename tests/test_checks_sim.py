import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
CARRIERS = ["u_carrier0", "u_carrier1", "u_carrier2", "u_carrier3"]


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def make(target, build, *settings):
    return run(["make", "-s", "-f", "scripts/sim_checks.mk", target, f"BUILD={build}", *settings])


# Scan shift

def scan_case(name, build):
    return make("scan-shift-case", build, f"SCAN_CASE_NETLIST=tests/cases/scan/{name}.v",
                "SCAN_CASE_TOP=scan_case", "SCAN_CASE_CHAINS=2")


def test_scan_shift_passes_stitched_chains(tmp_path):
    status, output = scan_case("shift_pass", tmp_path)
    assert status == 0, output
    assert "chain 0: length 3, scan_out known after 3 shifts" in output
    assert "chain 1: length 2, scan_out known after 2 shifts" in output
    assert "SCAN PASS: 2 chains, 5 flops" in output


def test_scan_shift_finds_broken_chain(tmp_path):
    status, output = scan_case("shift_broken", tmp_path)
    assert status != 0
    assert "SCAN FAIL: chain 0 broken after flop0a" in output
    assert "2 scan flops lie on no chain" in output


def test_scan_shift_finds_gated_shift_clock(tmp_path):
    status, output = scan_case("shift_gated", tmp_path)
    assert status != 0
    assert "clock gate clock_gate, whose SCE pin is off scan_en" in output
    assert "chain 1: scan_out stayed unknown" in output
    assert "chain 1: 2 flops lose the shift clock at clock gate clock_gate" in output


def test_scan_shift_simulation_finds_held_reset(tmp_path):
    status, output = scan_case("shift_reset_held", tmp_path)
    assert status != 0
    assert "chain 1: 2 flops" in output and "traced" in output
    assert "SCAN FAIL: chain 1:" in output and "bits differ" in output


def test_scan_shift_fails_without_netlist(tmp_path):
    status, output = make("scan-shift-case", tmp_path, "SCAN_CASE_NETLIST=tests/cases/scan/missing.v",
                          "SCAN_CASE_TOP=scan_case", "SCAN_CASE_CHAINS=2")
    assert status != 0
    assert "SCAN FAIL: missing input" in output


# Four-state reset

def test_reset_x_passes_carrier_rtl(tmp_path):
    status, output = make("reset-x-carrier", tmp_path)
    assert status == 0, output
    assert "carrier: RESET_X PASS" in output


def test_reset_x_finds_lost_reset(tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    patch = CASES / "reset_x" / "drain_read_pointer_unreset.patch"
    applied = subprocess.run(["patch", "-s", "-p1", "-d", str(tmp_path), "-i", str(patch)], capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr
    status, output = make("reset-x-carrier", tmp_path / "build", f"SIM_RTL={tmp_path / 'rtl'}")
    assert status != 0
    assert "RESET_X unknown m_frame_tvalid" in output
    assert "RESET_X FAIL" in output


def test_reset_x_fails_without_netlist(tmp_path):
    status, output = make("reset-x-carrier-synth", tmp_path, f"RESET_X_NETLIST={tmp_path / 'synth.v'}")
    assert status != 0
    assert "RESET_X FAIL: missing" in output


# IR split

def ir_split(case_folder):
    return run([sys.executable, "scripts/ir_split.py", "--partition", str(case_folder / "carrier"),
                "--top", str(case_folder / "top"), "--partition-limits", "signoff/holbaek_carrier.limits.toml",
                "--top-limits", "signoff/holbaek_sch.limits.toml", "--rail-limit", "3.0"]
               + [word for instance in CARRIERS for word in ("--instance", instance)])


def test_ir_split_passes_within_shares():
    status, output = ir_split(CASES / "grid" / "ir_pass")
    assert status == 0, output
    assert "IR PASS: 2 nets" in output


def test_ir_split_finds_partition_over_share():
    status, output = ir_split(CASES / "grid" / "ir_partition_over")
    assert status != 0
    assert "IR FAIL: VDD: the partition drops 1.220%, over its share of 1%" in output


def test_ir_split_finds_top_over_share_and_rail():
    status, output = ir_split(CASES / "grid" / "ir_top_over")
    assert status != 0
    assert "IR FAIL: VDD: the top drops 2.410%" in output
    assert "at the pins of u_carrier3 add to 3.270%, over 3%" in output


def test_ir_split_fails_without_voltages(tmp_path):
    shutil.copytree(CASES / "grid" / "ir_pass", tmp_path / "case")
    (tmp_path / "case" / "top" / "ir" / "VSS.voltage.csv").unlink()
    status, output = ir_split(tmp_path / "case")
    assert status != 0
    assert "IR FAIL: no voltage file" in output


def test_ir_split_fails_on_unread_item(tmp_path):
    shutil.copytree(CASES / "grid" / "ir_pass", tmp_path / "case")
    report = tmp_path / "case" / "carrier" / "report.json"
    report.write_text(report.read_text().replace("% (at most 1)", "percent"))
    status, output = ir_split(tmp_path / "case")
    assert status != 0
    assert "unread ir item drop/VDD" in output


# Grid electromigration

def grid_em(currents):
    return run([sys.executable, "scripts/grid_em.py", "--def", str(CASES / "grid" / "em_grid.def"),
                "--lef", str(TECH_LEF), "--current", f"VDD={currents}"])


def test_grid_em_passes_within_limits():
    status, output = grid_em(CASES / "grid" / "em_pass.VDD.csv")
    assert status == 0, output
    assert "Via1             0.41        0.8   0.512  2 cuts" in output
    assert "EM PASS: 1 nets" in output


def test_grid_em_finds_wire_over_limit():
    status, output = grid_em(CASES / "grid" / "em_wire_over.VDD.csv")
    assert status != 0
    assert "EM FAIL: VDD on Metal1 carries 0.5 mA where 0.44 mA is allowed" in output


def test_grid_em_finds_via_over_limit():
    status, output = grid_em(CASES / "grid" / "em_via_over.VDD.csv")
    assert status != 0
    assert "EM FAIL: VDD on Via1 carries 0.91 mA where 0.8 mA is allowed" in output


def test_grid_em_fails_on_segment_off_grid():
    status, output = grid_em(CASES / "grid" / "em_off_grid.VDD.csv")
    assert status != 0
    assert "1 segments lie on no wire or via" in output


def test_grid_em_fails_without_currents(tmp_path):
    status, output = grid_em(tmp_path / "VDD.current.csv")
    assert status != 0
    assert "EM FAIL: missing current file" in output


def test_grid_em_needs_the_technology_lef(tmp_path):
    status, output = run([sys.executable, "scripts/grid_em.py", "--def", str(CASES / "grid" / "em_grid.def"),
                          "--lef", str(tmp_path / "none.lef"), "--current", f"VDD={CASES / 'grid' / 'em_pass.VDD.csv'}"])
    assert status != 0
    assert "EM FAIL: missing LEF" in output
