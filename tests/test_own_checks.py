import subprocess
import sys
from pathlib import Path

import pytest

import test_repeater_census as census

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"


def run_script(name, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / name), *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def write(folder, name, lines):
    path = folder / name
    path.write_text("\n".join(lines) + "\n")
    return path


# flat timing

RESET_PATHS = {
    "func": ["reset setup slow 210.4 u_sync/u_first/D", "reset hold fast none"],
    "shift": ["reset setup slow none", "reset hold fast none"],
    "capture": ["reset setup slow 5120.0 u_ctl/state_reg/D", "reset hold fast 41.2 u_ctl/state_reg/D"],
}


def flat_report(folder, mode, setup=12.0, hold=3.0, reset=None):
    return write(folder, f"flat_{mode}.txt", [
        f"mode {mode}",
        "clocks propagated",
        f"slack setup slow {setup} {min(setup, 0)} {int(setup < 0)}",
        "path setup slow 12.0 u_a/CLK u_b/D",
        f"slack hold fast {hold} {min(hold, 0)} {int(hold < 0)}",
        *(RESET_PATHS[mode] if reset is None else reset),
    ])


def all_flat_reports(folder, **func):
    return flat_report(folder, "func", **func), flat_report(folder, "shift")


def capture(*reports):
    # the judge as make capture-timing calls it
    return run_script("check_flat_timing.py", "--modes", "capture", "--", *reports)


def test_flat_timing_passes(tmp_path):
    status, output = run_script("check_flat_timing.py", *all_flat_reports(tmp_path))
    assert status == 0 and "FLAT TIMING PASS" in output


def test_flat_timing_fails_on_a_hold_miss(tmp_path):
    status, output = run_script("check_flat_timing.py", *all_flat_reports(tmp_path, hold=-4.4))
    assert status == 1 and "FAIL func hold" in output and "FLAT TIMING FAIL" in output


def test_capture_timing_passes(tmp_path):
    status, output = capture(flat_report(tmp_path, "capture"))
    assert status == 0 and "capture rst_n hold: worst slack 41.2 ps" in output and "FLAT TIMING PASS" in output


def test_capture_timing_fails_on_a_hold_miss(tmp_path):
    status, output = capture(flat_report(tmp_path, "capture", hold=-0.6))
    assert status == 1 and "FAIL capture hold" in output and "FLAT TIMING FAIL" in output


def test_capture_timing_fails_on_a_reset_miss(tmp_path):
    reset = ["reset setup slow 5120.0 u_ctl/state_reg/D", "reset hold fast -2.5 u_ctl/state_reg/D"]
    status, output = capture(flat_report(tmp_path, "capture", reset=reset))
    assert status == 1 and "the worst rst_n path misses by 2.5 ps" in output


def test_capture_timing_fails_with_the_reset_held(tmp_path):
    status, output = capture(flat_report(tmp_path, "capture", reset=RESET_PATHS["shift"]))
    assert status == 1 and "capture hold: rst_n paths are not timed" in output


def test_flat_timing_fails_on_shift_with_the_reset_free(tmp_path):
    status, output = run_script("check_flat_timing.py", flat_report(tmp_path, "func"),
                                flat_report(tmp_path, "shift", reset=RESET_PATHS["capture"]))
    assert status == 1 and "shift setup: rst_n paths are timed" in output


def test_flat_timing_fails_without_reset_records(tmp_path):
    status, output = run_script("check_flat_timing.py", flat_report(tmp_path, "func"),
                                flat_report(tmp_path, "shift", reset=[]))
    assert status == 1 and "shift setup: no record of the rst_n paths" in output


def test_capture_timing_fails_on_an_unparsed_reset_record(tmp_path):
    status, output = capture(flat_report(tmp_path, "capture", reset=["reset setup slow nan? u_a/D"]))
    assert status == 1 and "unreadable" in output


def test_capture_timing_fails_without_its_report(tmp_path):
    status, output = capture(flat_report(tmp_path, "shift"))
    assert status == 1 and "capture setup: not reported" in output


def test_flat_timing_fails_without_a_mode(tmp_path):
    status, output = run_script("check_flat_timing.py", flat_report(tmp_path, "func"))
    assert status == 1 and "shift setup: not reported" in output


def test_flat_timing_fails_on_an_unknown_line(tmp_path):
    report = flat_report(tmp_path, "func")
    report.write_text(report.read_text() + "Error: flat.tcl, 12 STA-0562\n")
    status, output = run_script("check_flat_timing.py", report, flat_report(tmp_path, "shift"))
    assert status == 1 and "unreadable" in output


# clock tree

def clock_report(folder, corner="slow", late_flop=330.0, port_offset=5.0, tile_record=True):
    lines = [f"corner {corner}",
             "sink top flop 0 250.0 300.0 u_hub.a",
             f"sink top flop 1 {250.0 + port_offset} {300.0 + port_offset} u_hub.b",
             "sink top macro 0 240.0 290.0 g_chunk_buffer[0].u_sram.u_macro/clk",
             "sink u_tile_0 flop 1 260.0 320.0 u_tile_0/edge_valid",
             f"sink u_tile_0 flop 0 260.0 {late_flop} u_tile_0/lfsr_state[3]"]
    if tile_record:
        lines.append("tile u_tile_0 90.0 110.0 u_tile_0/clkbuf_0_clk/A")
    return write(folder, f"clock_{corner}.txt", lines)


def test_clock_tree_passes(tmp_path):
    status, output = run_script("check_clock_tree.py", clock_report(tmp_path), clock_report(tmp_path, "fast"))
    assert status == 0 and "CLOCK TREE PASS" in output
    assert "tile insertion 220.0 ps" in output


def test_clock_tree_fails_on_skew(tmp_path):
    status, output = run_script("check_clock_tree.py", clock_report(tmp_path, late_flop=420.0))
    assert status == 1 and "FAIL skew: 120.0 ps" in output


def test_clock_tree_fails_on_a_port_register(tmp_path):
    status, output = run_script("check_clock_tree.py", clock_report(tmp_path, port_offset=80.0))
    assert status == 1 and "FAIL port registers of top" in output


def test_clock_tree_leaves_spare_flops_out(tmp_path):
    report = clock_report(tmp_path)
    report.write_text(report.read_text() + "spare top spare_3_flop_0\nspare u_tile_0 u_tile_0/spare_1_flop_1\n")
    status, output = run_script("check_clock_tree.py", report, clock_report(tmp_path, "fast"))
    assert status == 0 and "2 spare flops left out" in output


def test_clock_tree_fails_on_an_unclocked_flop(tmp_path):
    report = clock_report(tmp_path)
    report.write_text(report.read_text() + "sink top flop 0 inf inf u_hub.unclocked\n")
    status, output = run_script("check_clock_tree.py", report, clock_report(tmp_path, "fast"))
    assert status == 1 and "FAIL skew: inf ps" in output


def test_clock_tree_fails_without_the_tile_clock(tmp_path):
    status, output = run_script("check_clock_tree.py", clock_report(tmp_path, tile_record=False))
    assert status == 1 and "could not run" in output


def test_clock_tree_fails_without_the_judged_corner(tmp_path):
    status, output = run_script("check_clock_tree.py", clock_report(tmp_path, "fast"))
    assert status == 1 and "no report of the slow corner" in output


# power

def power_report(folder, name, cells_w, duty=0.5, origin="vcd", annotated=990, tiles=("u_tile_0", "u_tile_1")):
    share = 1 / (2 * len(tiles)) if tiles else 0
    parts = [f"part tuberose_scr - Sequential 0 0 0 {cells_w / 2 - cells_w / 4 * len(tiles) * share}",
             f"part tuberose_scr - Combinational 0 0 0 {cells_w / 4 - cells_w / 8 * len(tiles) * share}",
             f"part tuberose_scr - Clock 0 0 0 {cells_w / 4 - cells_w / 8 * len(tiles) * share}",
             "part tuberose_scr - Macro 0 0 0 0.030"]
    for tile in tiles:
        parts += [f"part scr_tile {tile} Sequential 0 0 0 {cells_w / 4 * share}",
                  f"part scr_tile {tile} Combinational 0 0 0 {cells_w / 8 * share}",
                  f"part scr_tile {tile} Clock 0 0 0 {cells_w / 8 * share}"]
    return write(folder, f"power_{name}.txt", [
        f"workload {name} {name}.vcd",
        f"pins vcd {annotated}",
        "pins clock 10",
        f"pins propagated {1000 - annotated}",
        "parasitics 3 0",
        f"enable g_chunk_buffer[0].u_sram.u_macro fakeram7_64x256 ce_in {duty} {origin}",
        f"enable g_chunk_buffer[0].u_sram.u_macro fakeram7_64x256 we_in {duty / 2} {origin}",
        f"enable u_hold.u_macro fakeregfile_128x64 ren_in {duty} {origin}",
        f"enable u_hold.u_macro fakeregfile_128x64 wen_in {duty} {origin}",
        f"power Sequential 0 0 0 {cells_w / 2}",
        f"power Combinational 0 0 0 {cells_w / 4}",
        f"power Clock 0 0 0 {cells_w / 4}",
        "power Macro 0 0 0 0.030",
        "power Pad 0 0 0 0",
        f"power Total 0 0 0 {cells_w + 0.030}",
        *parts,
    ])


def power_arguments(folder, idle_w=0.005, read_w=0.010, **write_options):
    return ["--idle", power_report(folder, "idle", idle_w, duty=0.0),
            "--read", power_report(folder, "read", read_w, duty=0.5),
            "--write", power_report(folder, "write", 0.080, **write_options)]


def test_power_ratios_pass(tmp_path):
    status, output = run_script("check_power.py", "--tiles", 2, *power_arguments(tmp_path))
    assert status == 0 and "POWER RATIOS PASS" in output
    # write: one single-port memory half accessed and the two-port at half rate
    assert "2.300 by the rule" in output
    # the reference leaves Liberty's 30 mW of memory power out
    assert "full write: 82.300 mW" in output


def test_power_ratios_fail_on_idle(tmp_path):
    status, output = run_script("check_power.py", *power_arguments(tmp_path, idle_w=0.020))
    assert status == 1 and "FAIL idle standard-cell power: 25.0%" in output


def test_power_ratios_fail_on_read_against_the_write_without_liberty_memories(tmp_path):
    status, output = run_script("check_power.py", *power_arguments(tmp_path, read_w=0.020))
    assert status == 1 and "FAIL read power: 27.1% of the write's" in output


def test_power_ratios_fail_without_simulated_enables(tmp_path):
    status, output = run_script("check_power.py", *power_arguments(tmp_path, origin="propagated"))
    assert status == 1 and "could not run" in output


def test_power_ratios_fail_on_thin_activity(tmp_path):
    status, output = run_script("check_power.py", *power_arguments(tmp_path, annotated=500))
    assert status == 1 and "FAIL write activity" in output


def test_power_ratios_fail_on_a_missing_memory(tmp_path):
    status, output = run_script("check_power.py", "--memories", 12, *power_arguments(tmp_path))
    assert status == 1 and "2 memories found, 12 expected" in output


def test_power_ratios_fail_on_a_missing_tile(tmp_path):
    status, output = run_script("check_power.py", "--tiles", 8, *power_arguments(tmp_path))
    assert status == 1 and "2 tiles found, 8 expected" in output


def test_power_ratios_fail_when_the_parts_miss_cells(tmp_path):
    arguments = power_arguments(tmp_path)
    report = arguments[-1]
    report.write_text("".join(line + "\n" for line in report.read_text().splitlines()
                              if not line.startswith("part scr_tile u_tile_1 ")))
    status, output = run_script("check_power.py", *arguments)
    assert status == 1 and "the parts give" in output and "could not run" in output


def test_power_ratios_fail_without_a_workload(tmp_path):
    arguments = power_arguments(tmp_path)[2:]
    status, output = run_script("check_power.py", *arguments)
    assert status == 1 and "no idle workload" in output


def power_report_arguments(folder, summaries=True):
    arguments = power_arguments(folder)
    result = []
    for index in range(0, len(arguments), 2):
        name = arguments[index].lstrip("-")
        summary = folder / f"{name}.summary"
        if summaries:
            summary.write_text(f"{name}.vcd: routed netlist, +test={name}, 0 to 100 ns (100 core cycles)\n")
        result += [arguments[index], arguments[index + 1], summary]
    return result + ["--out", folder / "reports"]


def test_power_reports_of_both_levels(tmp_path):
    status, output = run_script("power_report.py", *power_report_arguments(tmp_path))
    assert status == 0 and "POWER REPORTS PASS" in output
    assert "scr_tile       write        10.000    100.0%" in output
    top = (tmp_path / "reports" / "tuberose_scr_read.txt").read_text()
    assert "memories by Liberty" in top and "(not counted)" in top and "estimate" in top
    tile = (tmp_path / "reports" / "scr_tile_idle.txt").read_text()
    assert "u_tile_1" in tile and "mean of 2 copies" in tile


def test_power_reports_fail_without_the_activity_summary(tmp_path):
    status, output = run_script("power_report.py", *power_report_arguments(tmp_path, summaries=False))
    assert status == 1 and "no summary of the activity run" in output


# shares

def shares_report(folder, name, slvt=100, gated=950, blocks=(), spares=()):
    lines = [f"level {name}", "cells R 700", "cells L 200", f"cells SL {slvt}", f"flops 1000 {gated}",
             "free u_ahb_regs.u_req_sync.meta$_DFF_P_/CLK"]
    lines += [f"block {instance} scr_tile 1" for instance in blocks]
    lines += list(spares)
    return write(folder, f"shares_{name}.txt", lines)


# records of a good cluster of 16 spare cells, and of the faults that the layout script finds in a bad one
SPARES = "spares 16 2"
DRIVEN_OUTPUT = "spare_fault spare_nand_0 Y reaches u_hub/g1204"
UNTIED_INPUT = "spare_fault spare_flop_1 SI untied, on u_hub/valid"
OPEN_FEED = "spare_fault spare_clkbuf_0 A open"


def test_shares_pass_and_count_the_blocks(tmp_path):
    status, output = run_script("check_shares.py", shares_report(tmp_path, "scr_tile"),
                                shares_report(tmp_path, "tuberose_scr", blocks=("u_tile_0", "u_tile_1")))
    assert status == 0 and "SHARES PASS" in output
    assert "98.3% of 3000 flops gated" in output


def test_shares_fail_on_slvt(tmp_path):
    status, output = run_script("check_shares.py", shares_report(tmp_path, "scr_tile", slvt=600))
    assert status == 1 and "FAIL scr_tile SLVT cells: 40.0%" in output


def test_shares_fail_on_gating(tmp_path):
    status, output = run_script("check_shares.py", shares_report(tmp_path, "scr_tile", gated=850))
    assert status == 1 and "FAIL scr_tile clock-gated flops: 85.0%" in output


def test_shares_leave_good_spares_out(tmp_path):
    status, output = run_script("check_shares.py", shares_report(tmp_path, "scr_tile", spares=[SPARES]))
    assert status == 0 and "16 spare cells, 2 of them flops, left out of the shares" in output
    assert "PASS scr_tile clock-gated flops: 95.0%" in output


@pytest.mark.parametrize("fault", [DRIVEN_OUTPUT, UNTIED_INPUT, OPEN_FEED])
def test_shares_fail_on_a_bad_spare(tmp_path, fault):
    status, output = run_script("check_shares.py", shares_report(tmp_path, "scr_tile", spares=["spares 15 1", fault]))
    name, text = fault.split(maxsplit=2)[1:]
    assert status == 1 and f"FAIL scr_tile spare cell {name}: {text}" in output and "SHARES FAIL" in output


def test_shares_fail_on_an_unparsed_spare_record(tmp_path):
    status, output = run_script("check_shares.py", shares_report(tmp_path, "scr_tile", spares=["spares 16"]))
    assert status == 1 and "could not run" in output


def test_shares_fail_without_the_block_report(tmp_path):
    status, output = run_script("check_shares.py", shares_report(tmp_path, "tuberose_scr", blocks=("u_tile_0",)))
    assert status == 1 and "could not run" in output


# utilization

def utilization_report(folder, stage, logic, spares=()):
    return write(folder, f"utilization_{stage}.txt", [
        f"stage {stage} {stage}.odb 3583.881",
        f"area logic 10000 {logic}", "area tap 0 0", "area filler 0 0", "area macro 0 0", *spares])


def test_utilization_passes(tmp_path):
    status, output = run_script("check_utilization.py", utilization_report(tmp_path, "start", 1861.9),
                                utilization_report(tmp_path, "routed", 2082.0))
    assert status == 0 and "grew 6.1 points" in output


def test_utilization_fails_on_the_start(tmp_path):
    status, output = run_script("check_utilization.py", utilization_report(tmp_path, "start", 2150.0),
                                utilization_report(tmp_path, "routed", 2300.0))
    assert status == 1 and "FAIL starting utilization: 60.0%" in output


def test_utilization_gives_good_spares_apart(tmp_path):
    status, output = run_script("check_utilization.py", utilization_report(tmp_path, "start", 1861.9),
                                utilization_report(tmp_path, "routed", 2082.0, spares=["area spare 16 3.584"]))
    assert status == 0 and "grew 6.1 points" in output
    assert "routed: 16 spare cells, 3.6 um2 (0.1% of the core), left out of the cells above" in output


@pytest.mark.parametrize("fault", [DRIVEN_OUTPUT, UNTIED_INPUT, OPEN_FEED])
def test_utilization_fails_on_a_bad_spare(tmp_path, fault):
    status, output = run_script("check_utilization.py", utilization_report(tmp_path, "start", 1861.9),
                                utilization_report(tmp_path, "routed", 2082.0, spares=["area spare 15 3.4", fault]))
    name = fault.split()[1]
    assert status == 1 and f"FAIL routed spare cell {name}:" in output and "TILE UTILIZATION FAIL" in output


def test_utilization_fails_without_a_stage(tmp_path):
    status, output = run_script("check_utilization.py", utilization_report(tmp_path, "start", 1861.9))
    assert status == 1 and "no routed report" in output


# bump feed points

LAYOUT = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 2000 + SHAPE STRIPE ( 20000 0 ) ( 20000 50000 )
  NEW M9 2000 + SHAPE STRIPE ( 70000 0 ) ( 70000 50000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 2000 + SHAPE STRIPE ( 30000 0 ) ( 30000 50000 )
  NEW M9 2000 + SHAPE STRIPE ( 80000 0 ) ( 80000 50000 ) ;
END SPECIALNETS
END DESIGN
"""


def sources(folder, name, vdd_x=20.0):
    return write(folder, name, [
        "[power.sources]",
        f'VDD = [["M9", {vdd_x}, 10.0], ["M9", 70.0, 40.0]]',
        'VSS = [["M9", 30.0, 10.0], ["M9", 80.0, 40.0]]'])


def test_bump_sources_pass(tmp_path):
    layout = tmp_path / "top.def"
    layout.write_text(LAYOUT)
    status, output = run_script("check_bumps.py", "--def", layout, "--generated", sources(tmp_path, "new.toml"),
                                "--config", sources(tmp_path, "config.toml"))
    assert status == 0 and "BUMP SOURCES PASS" in output


def test_bump_sources_fail_when_stale(tmp_path):
    layout = tmp_path / "top.def"
    layout.write_text(LAYOUT)
    status, output = run_script("check_bumps.py", "--def", layout, "--generated", sources(tmp_path, "new.toml"),
                                "--config", sources(tmp_path, "config.toml", vdd_x=30.0))
    assert status == 1 and "on no M9 strap of VDD" in output and "BUMP SOURCES FAIL" in output


@pytest.mark.parametrize("text", ["[power]\n", "[power.sources\n"])
def test_bump_sources_fail_on_a_bad_configuration(tmp_path, text):
    layout = tmp_path / "top.def"
    layout.write_text(LAYOUT)
    config = tmp_path / "config.toml"
    config.write_text(text)
    status, output = run_script("check_bumps.py", "--def", layout, "--generated", sources(tmp_path, "new.toml"),
                                "--config", config)
    assert status == 1 and "could not run" in output


# spare buffers and inverters in the repeater census, whose fixtures are those of its own tests

def census_with_spare(folder, line):
    files = census.inputs(folder, top_repeaters=census.TOP_REPEATERS + [line],
                          power=dict(census.POWER, spare_buf=("Combinational", 0.0001)))
    files["top_cells"] = census.cell_lists(folder / "cells",
                                           dict(census.TOP_CELLS, spare_buf=("5_4_eco", "BUFx2_ASAP7_75t_R")))
    return files


def test_census_gives_spares_apart(tmp_path):
    files = census_with_spare(tmp_path, "spare_buf BUFx2_ASAP7_75t_R 0.06 0 none none none none")
    status, output = census.census_top(tmp_path, files)
    assert status == 0, output
    assert "buffers and inverters 6, 1 of them in the clock trees (2.000 mW), 1 of them spare cells " \
           "(0.1 um2, 0.100 mW), 4 counted here" in output
    assert "all 4 0.3 5.500" in census.rows(output)
    status, output = run_script("repeater_census.py", "--power", files["power"], "--out", tmp_path / "groups.txt",
                                "groups", "--top-repeaters", files["top"], "--tile-repeaters", files["tile"],
                                "--tile", "u_tile_0")
    assert status == 0 and "spare cells among it (1 at the top, 0 in each tile)" in output
    assert "top cells 2.000 0.100 5.500 2.000 0.000 9.600 38.2" in census.rows(output)


def test_census_fails_on_a_spare_with_a_driven_output(tmp_path):
    line = "spare_buf BUFx2_ASAP7_75t_R 0.06 0 spare_tie_0=1 u_hub.tile_data[]=1 spare_tie_0=1 u_hub.tile_data[]=1"
    files = census_with_spare(tmp_path, line)
    status, output = census.census_top(tmp_path, files)
    assert status == 1 and "spare cell spare_buf has its output connected, toward u_hub.tile_data[]=1" in output
