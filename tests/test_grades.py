import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
GRADE_CONFIG = ROOT / "grade_153" / "rtl" / "top" / "sch_config.sv"


def run(*command):
    result = subprocess.run([sys.executable, *map(str, command)], cwd=ROOT, capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def grade_copy(folder, grade):
    """A small copy of the RTL with the grades' decoder, at the given grade byte."""
    (folder / "top").mkdir(parents=True)
    (folder / "common").mkdir()
    shutil.copy(GRADE_CONFIG, folder / "top" / "sch_config.sv")
    (folder / "common" / "holbaek_pkg.sv").write_text("package holbaek_pkg;\nendpackage\n")
    (folder / "patched").write_text("")
    status, output = run(SCRIPTS / "set_id.py", "--grade", grade, "--to", folder / "top" / "sch_config.sv")
    assert status == 0, output
    return output


def compare(tmp_path, *grades):
    return run(SCRIPTS / "compare_grades.py", tmp_path / "fast", tmp_path / "slow", "--grades", *grades)


# ID step

def test_set_id_writes_the_grade_byte(tmp_path):
    output = grade_copy(tmp_path / "slow", "00")
    assert "ID 0x48420003" in output
    assert "localparam logic [7:0] ID_GRADE = 8'h00;" in (tmp_path / "slow" / "top" / "sch_config.sv").read_text()


def test_set_id_refuses_a_decoder_without_the_grade_line(tmp_path):
    target = tmp_path / "sch_config.sv"
    target.write_text(GRADE_CONFIG.read_text().replace("ID_GRADE = 8'h01;", "ID_GRADE = 1;"))
    status, output = run(SCRIPTS / "set_id.py", "--grade", "00", "--to", target)
    assert status != 0
    assert "found 0 definitions of ID_GRADE" in output


# Grade copies

def test_copies_that_differ_in_the_grade_byte_pass(tmp_path):
    grade_copy(tmp_path / "fast", "01")
    grade_copy(tmp_path / "slow", "00")
    status, output = compare(tmp_path, "01", "00")
    assert status == 0, output
    assert "3 files" in output


def test_another_changed_line_fails(tmp_path):
    grade_copy(tmp_path / "fast", "01")
    grade_copy(tmp_path / "slow", "00")
    config = tmp_path / "slow" / "top" / "sch_config.sv"
    text = config.read_text()
    changed = re.sub(r"REVISION = 8'h[0-9A-Fa-f]{2};", "REVISION = 8'hEE;", text)
    assert changed != text
    config.write_text(changed)
    status, output = compare(tmp_path, "01", "00")
    assert status == 1
    assert "REVISION" in output


def test_another_changed_file_fails(tmp_path):
    grade_copy(tmp_path / "fast", "01")
    grade_copy(tmp_path / "slow", "00")
    (tmp_path / "slow" / "common" / "holbaek_pkg.sv").write_text("package holbaek_pkg;\n\nendpackage\n")
    status, output = compare(tmp_path, "01", "00")
    assert status == 1
    assert "differs: common/holbaek_pkg.sv" in output


def test_a_missing_file_fails(tmp_path):
    grade_copy(tmp_path / "fast", "01")
    grade_copy(tmp_path / "slow", "00")
    (tmp_path / "slow" / "common" / "holbaek_pkg.sv").unlink()
    status, output = compare(tmp_path, "01", "00")
    assert status == 1
    assert "only in" in output


def test_a_wrong_grade_byte_fails(tmp_path):
    grade_copy(tmp_path / "fast", "01")
    grade_copy(tmp_path / "slow", "01")
    status, output = compare(tmp_path, "01", "00")
    assert status == 1
    assert "expected 8'h00" in output


def test_a_missing_copy_fails(tmp_path):
    grade_copy(tmp_path / "fast", "01")
    status, output = compare(tmp_path, "01", "00")
    assert status == 2
    assert "no such folder" in output
