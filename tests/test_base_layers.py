# Base layer XOR check

import os
import subprocess
import sys
import textwrap

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "base_layers.py")
PYTHON = os.environ.get("PYTHON_EXE") or "/opt/eda/bin/python"

# Runs under the KLayout interpreter, so the layer numbers come from the script's own reader
BUILD = textwrap.dedent("""
    import os
    import sys

    import klayout.db as db

    sys.path.insert(0, sys.argv[1])
    import base_layers

    table, _ = base_layers.kit_layers()
    number = {name: key for key, name in table.items()}
    folder = sys.argv[2]
    shapes = {
        "Activ.drawing": db.Box(100, 300, 1000, 900),
        "GatPoly.drawing": db.Box(480, 100, 610, 1100),
        "Cont.drawing": db.Box(200, 520, 360, 680),
        "Metal1.drawing": db.Box(150, 470, 410, 730),
    }


    def build(name, shift=0, extra=None):
        layout = db.Layout()
        layout.dbu = 0.001
        unit = layout.create_cell("unit")
        for layer, box in shapes.items():
            unit.shapes(layout.layer(*number[layer])).insert(box)
        top = layout.create_cell("rpe_top")
        top.insert(db.CellInstArray(unit.cell_index(), db.Trans(0, 0)))
        top.insert(db.CellInstArray(unit.cell_index(), db.Trans(2400 + shift, 0)))
        if extra:
            top.shapes(layout.layer(*extra)).insert(db.Box(0, 2000, 3000, 2200))
        layout.write(os.path.join(folder, name))
        print("built", name)


    build("a.gds")
    build("copy.gds")
    build("moved.gds", shift=480)
    build("metal1.gds", extra=number["Metal1.drawing"])
    build("metal2.gds", extra=number["Metal2.drawing"])
    build("stray.gds", extra=(1, 99))
""")


def run(*args):
    result = subprocess.run([PYTHON, SCRIPT, *args, "--top", "rpe_top", "--threads", "2"],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


@pytest.fixture(scope="module")
def folder(tmp_path_factory):
    path = tmp_path_factory.mktemp("base_layers")
    result = subprocess.run([PYTHON, "-c", BUILD, os.path.join(ROOT, "scripts"), str(path)],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr, file=sys.stderr)
    assert result.returncode == 0, f"{PYTHON} could not build the cases: {result.stderr}"
    return path


def test_klayout_present():
    result = subprocess.run([PYTHON, "-c", "import klayout.db"], capture_output=True, text=True)
    assert result.returncode == 0, f"{PYTHON} has no klayout.db: {result.stderr}"


def test_identical_files_pass(folder):
    result = run(str(folder / "a.gds"), str(folder / "copy.gds"))
    assert result.returncode == 0
    assert "BASE LAYERS PASS" in result.stdout


def test_moved_instance_fails(folder):
    result = run(str(folder / "a.gds"), str(folder / "moved.gds"))
    assert result.returncode == 1
    assert "BASE LAYERS FAIL: 3 layers differ" in result.stdout
    for layer in ("Activ.drawing", "GatPoly.drawing", "Cont.drawing"):
        assert f"  {layer} " in result.stdout


def test_metal2_difference_passes(folder):
    result = run(str(folder / "a.gds"), str(folder / "metal2.gds"))
    assert result.returncode == 0
    assert "BASE LAYERS PASS" in result.stdout


def test_metal1_difference_is_reported_only(folder):
    result = run(str(folder / "a.gds"), str(folder / "metal1.gds"))
    assert result.returncode == 0
    info = [line for line in result.stdout.splitlines() if line.startswith("info   Metal1.drawing")]
    assert info and "XOR      1" in info[0]


def test_unclassified_layer_fails(folder):
    result = run(str(folder / "a.gds"), str(folder / "stray.gds"))
    assert result.returncode == 1
    assert "1 layers unclassified (1/99)" in result.stdout


def test_self_test_reports_the_move(folder):
    result = run("--self-test", str(folder / "a.gds"))
    assert result.returncode == 0
    assert "SELF-TEST PASS" in result.stdout
    assert "Activ.drawing" in result.stdout.split("SELF-TEST PASS")[1]
