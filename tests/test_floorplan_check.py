import re
import subprocess
import sys
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases" / "floorplan"
BASES = {"tile": ("tile.def", "tile.mk"), "top": ("top.def", "top.mk"),
         "tile_spares": ("tile_spares.def", "tile.mk"), "top_spares": ("top_spares.def", "top.mk")}
BAD_CASES = sorted(CASES.glob("*.toml"))


def run_check(layout, config, options=()):
    command = [sys.executable, str(SCRIPT), "--def", str(layout), "--config", str(config),
               "--lef", str(CASES / "cells.lef"), *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    lines = {}
    for line in result.stdout.splitlines():
        verdict, _, rest = line.partition(" ")
        if verdict in ("PASS", "FAIL") and ":" in rest:
            lines[rest.split(":")[0]] = verdict
    return result, lines


def build_case(case, folder):
    spec = tomllib.loads(case.read_text())
    layout_name, config_name = BASES[spec["base"]]
    texts = {"def": (CASES / layout_name).read_text(), "config": (CASES / config_name).read_text()}
    for change in spec.get("change", []):
        found = texts[change["file"]].count(change["old"])
        assert found == change.get("count", 1), f"{case.name}: {change['old']!r} found {found} times"
        texts[change["file"]] = texts[change["file"]].replace(change["old"], change["new"])
    paths = {"def": folder / layout_name, "config": folder / config_name}
    for key, path in paths.items():
        if spec.get("missing") != key:
            path.write_text(texts[key])
    return spec, paths


@pytest.mark.parametrize("base", sorted(BASES))
def test_clean_case_passes(base):
    layout, config = (CASES / name for name in BASES[base])
    result, lines = run_check(layout, config, ["--stitched"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert lines and set(lines.values()) == {"PASS"}
    assert "FLOORPLAN PASS" in result.stdout


def test_unstitched_chains_are_only_noted_before_stitching(tmp_path):
    spec, paths = build_case(CASES / "tile_unstitched_where_stitched.toml", tmp_path)
    result, lines = run_check(paths["def"], paths["config"])
    assert result.returncode == 0, result.stdout
    assert "not stitched yet" in result.stdout


@pytest.mark.parametrize("case", BAD_CASES, ids=[case.stem for case in BAD_CASES])
def test_bad_case_fails(case, tmp_path):
    spec, paths = build_case(case, tmp_path)
    result, lines = run_check(paths["def"], paths["config"], spec.get("options", []))
    assert result.returncode != 0, result.stdout
    failing = [spec["fails"]] if isinstance(spec["fails"], str) else spec["fails"]
    assert all(lines.get(name) == "FAIL" for name in failing), result.stdout
    assert "FLOORPLAN FAIL" in result.stdout


# spare cells

@pytest.mark.parametrize("level", ["tile", "top"])
def test_spares_are_taken_by_name_with_tied_inputs_and_open_outputs(level):
    layout, config = (CASES / name for name in BASES[f"{level}_spares"])
    result, lines = run_check(layout, config, ["--stitched"])
    assert result.returncode == 0, result.stdout
    assert "PASS spare_cells: 16 spare cells, 2 flops and 1 clock gates among them" in result.stdout
    # the figures of the scan checks are those of the layout without its spares
    plain, _ = run_check(*(CASES / name for name in BASES[level]), ["--stitched"])
    for check in ("scan_flops", "scan_enable", "scan_chains"):
        assert next(line for line in plain.stdout.splitlines() if line.startswith(f"PASS {check}:")) in result.stdout


def test_layouts_without_spares_have_no_spare_check():
    result, lines = run_check(CASES / "tile.def", CASES / "tile.mk", ["--stitched"])
    assert "spare_cells" not in lines and "9 of 9 checks met" in result.stdout


def test_spare_faults_name_the_cell_and_the_pin(tmp_path):
    spec, paths = build_case(CASES / "tile_spare_output_driven.toml", tmp_path)
    result, lines = run_check(paths["def"], paths["config"], ["--stitched"])
    assert "FAIL spare_cells: spare cell spare_nand_0: Y reaches g101" in result.stdout
    spec, paths = build_case(CASES / "tile_spare_input_untied.toml", tmp_path)
    result, lines = run_check(paths["def"], paths["config"], ["--stitched"])
    assert "FAIL spare_cells: spare cell spare_nor_0: A untied, on in_data" in result.stdout


# the clock feed of a spare cluster

@pytest.mark.parametrize("level", ["tile", "top"])
def test_spare_clock_feeds_take_a_clock_of_the_design(level):
    layout, config = (CASES / name for name in BASES[f"{level}_spares"])
    section = re.search(r"^NETS .*?^END NETS", layout.read_text(), re.M | re.S).group(0)
    nets = {line.split()[1]: line for line in section.splitlines()[1:-1]}
    assert "( spare_clkbuf_0 A )" in nets["clk"] and "( spare_gate CLK )" not in nets["clk"]
    assert "( spare_clkbuf_0 Y ) ( spare_gate CLK ) +" in nets["spare_clk"]
    result, lines = run_check(layout, config, ["--stitched"])
    assert result.returncode == 0, result.stdout
    assert "PASS spare_cells: 16 spare cells" in result.stdout


def test_an_open_clock_feed_names_its_input(tmp_path):
    spec, paths = build_case(CASES / "top_spare_clock_feed_open.toml", tmp_path)
    result, lines = run_check(paths["def"], paths["config"], ["--stitched"])
    assert "FAIL spare_cells: spare cell spare_clkbuf_0: A open" in result.stdout


def test_a_spare_buffer_reaching_logic_drives_its_output(tmp_path):
    spec, paths = build_case(CASES / "tile_spare_clock_feed_drives_logic.toml", tmp_path)
    result, lines = run_check(paths["def"], paths["config"], ["--stitched"])
    assert "FAIL spare_cells: spare cell spare_clkbuf_0: A untied, on clk; Y reaches g101" in result.stdout


def test_a_spare_buffer_reaching_a_spare_nand_is_no_clock_feed(tmp_path):
    spec, paths = build_case(CASES / "top_spare_clock_feed_drives_nand.toml", tmp_path)
    result, lines = run_check(paths["def"], paths["config"], ["--stitched"])
    assert "FAIL spare_cells: spare cell spare_clkbuf_0: A untied, on clk; spare cell spare_nand_0" in result.stdout


# chain balance of a flow's stitch and of an eco

def chain_layout(folder, lengths):
    """The tile with one chain of each length on the gated clock and a row sized for 52% utilization."""
    pins = re.search(r"^PINS .*?^END PINS\n", (CASES / "tile.def").read_text(), re.M | re.S).group(0)
    flops = [[f"chain_{chain}_reg[{stage}]" for stage in range(length)] for chain, length in enumerate(lengths)]
    names = [name for chain in flops for name in chain]
    area = 1.08 * 0.27 + len(names) * 1.296 * 0.27
    sites = round(area / (0.52 * 0.054 * 0.27))
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN scr_tile ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 7776 1620 ) ;",
             f"ROW ROW_0 core 540 540 N DO {sites} BY 1 STEP 54 0 ;",
             f"COMPONENTS {len(names) + 1} ;", "    - u_gate/u_cell ICGx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;"]
    lines += [f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( {1620 + 1296 * index} 540 ) N ;"
              for index, name in enumerate(names)]
    lines += ["END COMPONENTS", pins.rstrip("\n")]
    nets = ["clk ( PIN clk ) ( u_gate/u_cell CLK )", "rst_n ( PIN rst_n ) ( u_gate/u_cell ENA )",
            "clk_gated ( u_gate/u_cell GCLK ) " + " ".join(f"( {name} CLK )" for name in names),
            "scan_en ( PIN scan_en ) ( u_gate/u_cell SE ) " + " ".join(f"( {name} SE )" for name in names),
            "in_data ( PIN in_data ) " + " ".join(f"( {name} D )" for name in names)]
    for chain, stages in enumerate(flops):
        nets.append(f"scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {stages[0]} SI )")
        nets += [f"{stage}_q ( {stage} QN ) ( {following} SI )" for stage, following in zip(stages, stages[1:])]
        nets.append(f"scan_out[{chain}] ( {stages[-1]} QN ) ( PIN scan_out[{chain}] )")
    lines += [f"NETS {len(nets)} ;"] + [f"    - {net} + USE SIGNAL ;" for net in nets] + ["END NETS", "END DESIGN"]
    layout = folder / "tile.def"
    layout.write_text("\n".join(lines) + "\n")
    return layout


def test_a_flow_stitch_holds_chains_to_one_flop(tmp_path):
    result, lines = run_check(chain_layout(tmp_path, (50, 52)), CASES / "tile.mk", ["--stitched"])
    assert lines["scan_chains"] == "FAIL" and "not balanced: 52 flops in chain 1, 50 in chain 0" in result.stdout
    assert lines["utilization"] == "PASS", result.stdout


def test_eco_chains_within_two_percent_of_their_mean_pass(tmp_path):
    result, lines = run_check(chain_layout(tmp_path, (50, 52)), CASES / "tile.mk",
                              ["--stitched", "--chain-tolerance", "eco"])
    assert result.returncode == 0, result.stdout
    assert "PASS scan_chains: 2 chains hold 102 scan flops, one clock each (clk 50 to 52 a chain)" in result.stdout


def test_eco_chain_over_two_percent_above_its_mean_fails(tmp_path):
    result, lines = run_check(chain_layout(tmp_path, (50, 53)), CASES / "tile.mk",
                              ["--stitched", "--chain-tolerance", "eco"])
    assert result.returncode == 1 and lines["scan_chains"] == "FAIL", result.stdout
    assert "53 flops in chain 1, 2.9% above their mean of 51.5, at most 2%" in result.stdout
