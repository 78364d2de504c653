import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases" / "eco"


def run_script(name, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, arguments)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def write(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return path


# cones: a restructured but equal register, a changed one and a new one
def cones(tmp_path, old, new):
    tcl = tmp_path / "cones.tcl"
    report = tmp_path / "cones.txt"
    code, text = run_script("eco_cones.py", "--old", CASES / old, "--new", CASES / new,
                            "--liberty", CASES / "cells.lib", "--cells", CASES / "cells.lib",
                            "--tcl", tcl, "--report", report)
    return code, text, tcl


def test_cones_find_changed_and_new_registers(tmp_path):
    code, text, tcl = cones(tmp_path, "old.v", "new.v")
    assert code == 0, text
    assert "new registers: 1\n  added\n" in text
    assert "registers whose next state changed: 1\n  change (D)\n" in text
    data = tcl.read_text()
    assert "{{change$_DFF_P_} D {{new} {m3}}}" in data
    # the restructured and gate is taken from the old netlist, not copied
    assert "{A {{old} {n1} {_1_} {Y}}}" in data
    assert "_7_" not in data and "_8_" not in data


def test_cones_fail_on_a_removed_register(tmp_path):
    code, text, _ = cones(tmp_path, "new.v", "old.v")
    assert code != 0
    assert "registers removed: added" in text


def test_cones_fail_on_an_unknown_cell(tmp_path):
    broken = tmp_path / "broken.v"
    broken.write_text((CASES / "new.v").read_text().replace("AND2x2_ASAP7_75t_R", "AND9x9_ASAP7_75t_R"))
    code, text = run_script("eco_cones.py", "--old", CASES / "old.v", "--new", broken,
                            "--liberty", CASES / "cells.lib", "--cells", CASES / "cells.lib",
                            "--tcl", tmp_path / "c.tcl", "--report", tmp_path / "c.txt")
    assert code != 0
    assert "is in no Liberty file" in text


# zone crossings against the margin of the route check
ROUTE_CHECK = [
    "zone          from_um    to_um worst_at   tracks    wires worst_pct mean_pct",
    "state_west       45.9    143.8    125.0     3349     2284     68.2     52.3",
    "state_east      188.1    301.0    235.0     3349     2329     69.5     47.5",
]


def crossings(tmp_path, new_east):
    route_check = write(tmp_path / "route_check.txt", ROUTE_CHECK)
    before = write(tmp_path / "before.txt", ["cut 125.0 1 a", "cut 235.0 1 b"])
    after = write(tmp_path / "after.txt", ["cut 125.0 1 a", "cut 235.0 1 b"]
                  + [f"cut 235.0 1 new{k}" for k in range(new_east)])
    return run_script("eco_zone_crossings.py", "--route-check", route_check,
                      "--zones", "state_west", "state_east", "--before", before, "--after", after)


def test_crossings_within_margin_pass(tmp_path):
    code, text = crossings(tmp_path, 15)
    assert code == 0, text
    assert "state_east     235.0    3349   2329      15" in text


def test_crossings_over_margin_fail(tmp_path):
    code, text = crossings(tmp_path, 16)
    assert code == 1
    assert "FAIL state_east: 16 new nets across x = 235.0 um, margin 15" in text


def test_crossings_unparsed_line_fails(tmp_path):
    route_check = write(tmp_path / "route_check.txt", ROUTE_CHECK)
    before = write(tmp_path / "before.txt", ["cut 125.0 1 a", "cut 235.0 one b"])
    code, text = run_script("eco_zone_crossings.py", "--route-check", route_check, "--zones", "state_west",
                            "--before", before, "--after", before)
    assert code != 0
    assert "unparsed line" in text


def test_crossings_missing_zone_fails(tmp_path):
    route_check = write(tmp_path / "route_check.txt", ROUTE_CHECK)
    before = write(tmp_path / "before.txt", ["cut 125.0 1 a"])
    code, text = run_script("eco_zone_crossings.py", "--route-check", route_check, "--zones", "chunk",
                            "--before", before, "--after", before)
    assert code != 0
    assert "no zone chunk" in text


# the swept cells of the frozen table
EDIT_REPORT = ["cells added: 3", "cells swept: 2", "  _20_                                     AO21x1_ASAP7_75t_R",
               "  _21_                                     INVx1_ASAP7_75t_R", "fill: none"]
BEGIN = "# begin generated swept cells: scripts/eco_frozen_except.py writes this part, do not edit it by hand"
END = "# end generated swept cells"


def test_frozen_list_written_and_checked(tmp_path):
    report = write(tmp_path / "edit.txt", EDIT_REPORT)
    config = write(tmp_path / "eco.toml", ["[frozen]", BEGIN, END, "[[goal]]"])
    code, text = run_script("eco_frozen_except.py", "--report", report, "--config", config)
    assert code == 0, text
    assert '  "_20_",\n  "_21_",\n]' in config.read_text()
    code, text = run_script("eco_frozen_except.py", "--report", report, "--config", config, "--check")
    assert code == 0, text


def test_frozen_list_differs_fails(tmp_path):
    report = write(tmp_path / "edit.txt", EDIT_REPORT)
    config = write(tmp_path / "eco.toml", ["[frozen]", BEGIN, "except = [", '  "_20_",', "]", END])
    code, text = run_script("eco_frozen_except.py", "--report", report, "--config", config, "--check")
    assert code != 0
    assert "differ" in text


def test_frozen_list_count_mismatch_fails(tmp_path):
    report = write(tmp_path / "edit.txt", [line.replace("swept: 2", "swept: 3") for line in EDIT_REPORT])
    config = write(tmp_path / "eco.toml", ["[frozen]", BEGIN, END])
    code, text = run_script("eco_frozen_except.py", "--report", report, "--config", config)
    assert code != 0
    assert "3 cells swept, 2 listed" in text
