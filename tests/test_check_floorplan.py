# Floorplan check on good and broken designs

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
CHECK = ROOT / "tests" / "check_floorplan.py"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_LEFS = [KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef", KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
SRAM_LEF = KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

LEVELS = {
    "partition": {
        "def": CASES / "partition.def",
        "lefs": KIT_LEFS + [SRAM_LEF, CASES / "blocks.lef"],
        "settings": [CASES / "partition_settings.json", CASES / "partition_place.tcl"],
        "chains": None,
    },
    "top": {
        "def": CASES / "top.def",
        "lefs": KIT_LEFS + [CASES / "blocks.lef"],
        "settings": [ROOT / "flow" / "top" / "config.mk", ROOT / "flow" / "top" / "place.tcl"],
        "chains": CASES / "partition_chains.txt",
    },
}

# Each break: level, file that it patches (def or a settings index), replacements, rule that fails
BREAKS = {
    'partition_chain_broken': ('partition', 'def', [
        ('( u_lockup1 Q ) ( PIN scan_out[1] )',
         '( u_lockup1 Q )'),
    ], 'scan'),
    'partition_chain_domain': ('partition', 'def', [
        ('- ring_clk ( PIN ring_clk ) ( u_ring_node.f0 CLK )',
         '- ring_clk ( PIN ring_clk )'),
        ('( u_clkbuf X ) ( u_writer.f1 CLK )',
         '( u_clkbuf X ) ( u_ring_node.f0 CLK ) ( u_writer.f1 CLK )'),
    ], 'scan'),
    'partition_chain_plain_flop': ('partition', 'def', [
        ('u_writer.f2 sg13g2_sdfrbpq_1',
         'u_writer.f2 sg13g2_dfrbpq_1'),
        ('( u_writer.f1 Q ) ( u_writer.f2 SCD )',
         '( u_writer.f1 Q )'),
        (' ( u_writer.f2 SCE )',
         ''),
    ], 'scan'),
    'partition_lockup_off_leaf': ('partition', 'def', [
        ('    - u_clkbuf sg13g2_buf_4 + PLACED ( 740000 808920 ) N ;\n',
         '    - u_clkbuf sg13g2_buf_4 + PLACED ( 740000 808920 ) N ;\n'
         '    - u_clkbuf2 sg13g2_buf_4 + PLACED ( 760000 808920 ) N ;\n'),
        ('COMPONENTS 11 ;', 'COMPONENTS 12 ;'),
        ('- clk ( PIN clk ) ( u_clkbuf A ) ( u_lockup1 GATE_N ) + USE CLOCK ;',
         '- clk ( PIN clk ) ( u_clkbuf A ) ( u_clkbuf2 A ) + USE CLOCK ;\n'
         '    - clk_buf2 ( u_clkbuf2 X ) ( u_lockup1 GATE_N ) + USE CLOCK ;'),
        ('NETS 13 ;', 'NETS 14 ;'),
    ], 'scan'),
    'partition_chain_split': ('partition', 'def', [
        ('( u_writer.f2 Q ) ( u_lockup1 D )',
         '( u_writer.f2 Q ) ( u_lockup1 D ) ( u_ring_node.f0 SCD )'),
    ], 'scan'),
    'partition_utilization_low': ('partition', 'def', [
        ('    - u_logic_1 test_cluster + PLACED ( 420000 1400000 ) N ;\n',
         ''),
        ('COMPONENTS 11 ;', 'COMPONENTS 10 ;'),
    ], 'utilization'),
    'top_channel_wide': ('top', 'def', [
        ('u_layer3 dcb_layer + FIXED ( 830400', 'u_layer3 dcb_layer + FIXED ( 830880'),
        ('RECT ( 830400 52920 ) ( 1030560 355320 )', 'RECT ( 830880 52920 ) ( 1031040 355320 )'),
        ('RECT ( 826400 48920 ) ( 1034560 359320 )', 'RECT ( 826880 48920 ) ( 1035040 359320 )'),
    ], 'macro orientation'),
    'partition_grid_layer': ('partition', 'def', [
        ('NEW TopMetal1 2200 + SHAPE STRIPE ( 650000',
         'NEW Metal3 2200 + SHAPE STRIPE ( 650000'),
    ], 'routing layers'),
    'partition_keepout_cell': ('partition', 'def', [
        ('u_logic_0 test_cluster + PLACED ( 420000 300000 )',
         'u_logic_0 test_cluster + PLACED ( 330000 300000 )'),
    ], 'keep-outs'),
    'partition_keepout_row': ('partition', 'def', [
        ('ROW ROW_band_0 CoreSite 9600 808920',
         'ROW ROW_band_0 CoreSite 9600 800000'),
    ], 'keep-outs'),
    'partition_pin_partner': ('partition', 'def', [
        ('+ PLACED ( 1339560 1001280 ) N',
         '+ PLACED ( 1339560 1001700 ) N'),
    ], 'pin partners'),
    'partition_pin_partner_layer': ('partition', 'def', [
        ('+ LAYER Metal5 ( -600 -150 ) ( 600 150 )\n        + PLACED ( 1339560',
         '+ LAYER Metal3 ( -600 -150 ) ( 600 150 )\n        + PLACED ( 1339560'),
    ], 'pin partners'),
    'partition_pin_side': ('partition', 'def', [
        ('+ PLACED ( 1339560 1003800 ) N',
         '+ PLACED ( 670000 1003800 ) N'),
    ], 'pin sides'),
    'partition_signal_layer': ('partition', 1, [
        ('-signal Metal2-Metal5',
         '-signal Metal2-TopMetal1'),
    ], 'routing layers'),
    'partition_sram_facing': ('partition', 'def', [
        ('+ FIXED ( 994100 1215140 ) E',
         '+ FIXED ( 994100 1215140 ) W'),
    ], 'macro orientation'),
    'partition_sram_half': ('partition', 'def', [
        ('u_vbuf0_sram',
         'u_mdbuf2_sram'),
    ], 'macro orientation'),
    'partition_utilization': ('partition', 'def', [
        ('    - u_logic_1 test_cluster + PLACED ( 420000 1400000 ) N ;\n',
         ''),
    ], 'utilization'),
    'top_channel_strap': ('top', 'def', [
        ('      NEW TopMetal1 4000 + SHAPE STRIPE ( 579200 11340 ) ( 579200 355320 )\n',
         ''),
    ], 'supply'),
    'top_feed_whole_strap': ('top', 'def', [
        ('+ LAYER TopMetal2 ( 1098600 -5000 ) ( 1100600 5000 )',
         '+ LAYER TopMetal2 ( -1000 -5000 ) ( 1100600 5000 )'),
    ], 'supply'),
    'top_east_feed': ('top', 'def', [
        ('+ FIXED ( 1100600 40000 ) N',
         '+ FIXED ( 1000 60000 ) N'),
    ], 'supply'),
    'top_keepout_blockage': ('top', 'def', [
        ('    - PLACEMENT RECT ( 346400 48920 ) ( 554560 359320 ) ;\n',
         ''),
    ], 'keep-outs'),
    'top_partition_blockage': ('top', 'def', [
        ('    - LAYER TopMetal1 RECT ( 590400 52920 ) ( 790560 355320 ) ;\n',
         ''),
    ], 'routing layers'),
    'top_partition_mirrored': ('top', 'def', [
        ('u_layer1 dcb_layer + FIXED ( 350400 52920 ) N',
         'u_layer1 dcb_layer + FIXED ( 350400 52920 ) FN'),
    ], 'macro orientation'),
    'top_partition_order': ('top', 'def', [
        ('u_layer1 dcb_layer + FIXED ( 350400',
         'u_layer1 dcb_layer + FIXED ( 590400'),
        ('u_layer2 dcb_layer + FIXED ( 590400',
         'u_layer2 dcb_layer + FIXED ( 350400'),
    ], 'macro orientation'),
    'top_pin_partner': ('top', 'def', [
        ('+ PLACED ( 600 203070 ) N',
         '+ PLACED ( 600 203490 ) N'),
    ], 'pin partners'),
    'top_pin_side': ('top', 'def', [
        ('+ PLACED ( 1101000 210000 ) N',
         '+ PLACED ( 600 220000 ) N'),
    ], 'pin sides'),
    'top_plain_flop': ('top', 'def', [
        ('u_resolve.r1 sg13g2_sdfrbpq_1',
         'u_resolve.r1 sg13g2_dfrbpq_1'),
        ('( u_resolve.r1 Q ) ( u_resolve.r1 SCD )',
         '( u_resolve.r1 Q )'),
    ], 'scan'),
    'top_signal_layer': ('top', 0, [
        ('export TOP_MAX_LAYER = TopMetal1',
         'export TOP_MAX_LAYER = TopMetal2'),
    ], 'routing layers'),
    'top_signal_pin_layer': ('top', 'def', [
        ('+ LAYER Metal3 ( -600 -100 ) ( 600 100 )\n        + PLACED ( 600 210000 )',
         '+ LAYER TopMetal2 ( -600 -100 ) ( 600 100 )\n        + PLACED ( 600 210000 )'),
    ], 'routing layers'),
    'top_south_strap': ('top', 'def', [
        ('      NEW TopMetal1 4000 + SHAPE STRIPE ( 690000 11340 ) ( 690000 48920 )\n',
         ''),
    ], 'supply'),
}


def run(level, design=None, settings=None, chains=None, extra=()):
    case = LEVELS[level]
    command = [sys.executable, str(CHECK), "--level", level, "--def", str(design or case["def"]), *extra]
    for lef in case["lefs"]:
        command += ["--lef", str(lef)]
    for path in settings or case["settings"]:
        command += ["--settings", str(path)]
    command += ["--scan-domains", "ring_clk 1 clk 1"]
    if case["chains"]:
        command += ["--block-chains", str(chains or case["chains"])]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


@pytest.mark.parametrize("level", sorted(LEVELS))
def test_good_design_passes(level):
    result = run(level)
    assert result.returncode == 0
    assert "all rules pass" in result.stdout


@pytest.mark.parametrize("name", sorted(BREAKS))
def test_break_fails(name, tmp_path):
    level, target, replacements, rule = BREAKS[name]
    case = LEVELS[level]
    source = {"def": case["def"], "chains": case["chains"]}.get(target) or case["settings"][target]
    text = source.read_text()
    for old, new in replacements:
        assert text.count(old) == 1, f"{name}: the text to break is not found once in {source.name}"
        text = text.replace(old, new)
    broken = tmp_path / source.name
    broken.write_text(text)
    if target == "def":
        result = run(level, design=broken)
    elif target == "chains":
        result = run(level, chains=broken)
    else:
        settings = list(case["settings"])
        settings[target] = broken
        result = run(level, settings=settings)
    assert result.returncode == 1
    assert f"FAIL {rule}:" in result.stdout


def test_chain_balance():
    sys.path.insert(0, str(CHECK.parent))
    import check_floorplan
    assert not check_floorplan.chain_length_problems({0: ("clk", 1900), 1: ("clk", 1800), 2: ("ring_clk", 10)})
    problems = check_floorplan.chain_length_problems({0: ("clk", 1900), 1: ("clk", 1500), 2: ("ring_clk", 10)})
    assert problems == ["the clk chains hold 1500 to 1900 flops, more than 10 % apart"]
    problems = check_floorplan.chain_length_problems({0: ("clk", 2001), 1: ("clk", 2000)})
    assert problems == ["a clk chain holds 2001 flops, over 2000"]


def test_unreadable_design_fails(tmp_path):
    text = LEVELS["top"]["def"].read_text()
    cut = tmp_path / "cut.def"
    cut.write_text(text[:text.index("COMPONENTS")])
    result = run("top", design=cut)
    assert result.returncode == 2
    assert "ERROR" in result.stdout


def test_missing_design_fails(tmp_path):
    result = run("partition", design=tmp_path / "absent.def")
    assert result.returncode == 2


def test_unknown_master_fails(tmp_path):
    text = LEVELS["partition"]["def"].read_text().replace("u_clkbuf sg13g2_buf_4", "u_clkbuf unknown_cell")
    broken = tmp_path / "partition.def"
    broken.write_text(text)
    result = run("partition", design=broken)
    assert result.returncode == 2


def test_missing_setting_fails(tmp_path):
    empty = tmp_path / "empty.mk"
    empty.write_text("# no settings\n")
    result = run("top", settings=[empty, ROOT / "flow" / "top" / "place.tcl"])
    assert result.returncode == 2


# Spare cells: a grid of clusters over a made-up area of rows
SPARE_CELLS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_sdfrbpq_1"]


def spare_grid(pitch, width, height):
    clusters = {}
    columns, rows = -(-width // pitch), -(-height // pitch)
    for row in range(rows):
        for column in range(columns):
            centre = ((column + 0.5) * width / columns, (row + 0.5) * height / rows)
            clusters[len(clusters)] = [(f"spare{len(clusters)}_{cell}", cell, centre) for cell in SPARE_CELLS]
    points = [(x, y) for x in range(0, width + 1, 10) for y in range(0, height + 1, 10)]
    return clusters, points


def spare_rules():
    sys.path.insert(0, str(CHECK.parent))
    import check_floorplan
    return check_floorplan


def test_spare_grid_passes():
    clusters, points = spare_grid(250, 1000, 600)
    problems, figures = spare_rules().spare_problems(clusters, SPARE_CELLS, 2400, 250, points)
    assert not problems
    assert figures["farthest"] <= 250 / 2 ** 0.5


def test_spare_cluster_missing_fails():
    clusters, points = spare_grid(250, 1000, 600)
    del clusters[0]
    problems, _ = spare_rules().spare_problems(clusters, SPARE_CELLS, 2400, 250, points)
    assert any("nearest cluster" in problem for problem in problems)


def test_spare_share_and_mix_fail():
    clusters, points = spare_grid(250, 1000, 600)
    problems, _ = spare_rules().spare_problems(clusters, SPARE_CELLS, 1000, 250, points)
    assert any("outside 1 to 2 %" in problem for problem in problems)
    clusters[3] = [member for member in clusters[3] if member[1] != "sg13g2_sdfrbpq_1"]
    problems, _ = spare_rules().spare_problems(clusters, SPARE_CELLS, 2400, 250, points)
    assert any(problem.startswith("cluster 3 lacks ['sg13g2_sdfrbpq_1']") for problem in problems)


def test_layout_without_spares_fails():
    settings = LEVELS["partition"]["settings"] + [ROOT / "flow" / "layer" / "config.mk"]
    result = run("partition", settings=settings, extra=["--spares"])
    assert result.returncode == 1
    assert "FAIL spares: 0 clusters" in result.stdout


def test_spare_mix_less_used_cells():
    clusters, points = spare_grid(250, 1000, 600)
    used = {"spare3_sg13g2_nand2_1"}
    problems, figures = spare_rules().spare_problems(clusters, SPARE_CELLS, 2400, 250, points, used)
    assert not problems
    assert (figures["used"], figures["free"]) == (1, len(clusters) * len(SPARE_CELLS) - 1)
    clusters[3] = [member for member in clusters[3] if member[0] not in used]
    problems, _ = spare_rules().spare_problems(clusters, SPARE_CELLS, 2400, 250, points, used)
    assert any(problem.startswith("cluster 3 lacks ['sg13g2_nand2_1']") for problem in problems)


def test_spare_reach_of_used_cluster_fails():
    clusters, points = spare_grid(250, 1000, 600)
    used = {name for name, _, _ in clusters[0]}
    problems, figures = spare_rules().spare_problems(clusters, SPARE_CELLS, 2400, 250, points, used)
    assert figures["spares"] == len(clusters) * len(SPARE_CELLS)
    assert [problem for problem in problems if "nearest cluster with a free cell" in problem]
    assert not [problem for problem in problems if "%" in problem or "lacks" in problem]


# Spare cells used by a patch: the partition case with two clusters of an inverter and an
# OR gate, and enough other cells for their share
SPARE_SETTINGS = "export LAYER_SPARE_PITCH_UM = 2000\nexport LAYER_SPARE_CELLS = sg13g2_inv_1 sg13g2_or2_1\n"
SPARE_PATCH = """# Two spares of the made-up patch
spare1_or2_1   A  chain_in_valid
spare1_or2_1   X  eco_select
u_eco_load     A  eco_select
spare0_inv_1   A  rst_n
spare0_inv_1   Y  eco_reset
u_eco_load2    A  eco_reset
"""


def spare_layout(tmp_path, patch=SPARE_PATCH):
    """Write the layout with spare1_or2_1 and spare0_inv_1 in use, its settings and its patch"""
    text = LEVELS["partition"]["def"].read_text()
    cells = [f"    - u_other{index} sg13g2_buf_1 + PLACED ( {20000 + 2400 * index} 808920 ) N ;" for index in range(300)]
    cells += ["    - u_eco_load sg13g2_buf_1 + PLACED ( 1010000 808920 ) N ;",
              "    - u_eco_load2 sg13g2_buf_1 + PLACED ( 310000 1198260 ) FS ;"]
    for cluster, (x, y, orient) in enumerate([(300000, 1198260, "FS"), (1000000, 808920, "N")]):
        cells += [f"    - spare{cluster}_inv_1 sg13g2_inv_1 + PLACED ( {x} {y} ) {orient} ;",
                  f"    - spare{cluster}_or2_1 sg13g2_or2_1 + PLACED ( {x + 2000} {y} ) {orient} ;",
                  f"    - spare{cluster}_tielow_0 sg13g2_tielo + PLACED ( {x + 5000} {y} ) {orient} ;"]
    nets = ["    - spare0_low_0 ( spare0_tielow_0 L_LO ) ( spare0_or2_1 A ) ( spare0_or2_1 B ) + USE SIGNAL ;",
            "    - spare1_low_0 ( spare1_tielow_0 L_LO ) ( spare1_inv_1 A ) ( spare1_or2_1 B ) + USE SIGNAL ;",
            "    - eco_select ( spare1_or2_1 X ) ( u_eco_load A ) + USE SIGNAL ;",
            "    - eco_reset ( spare0_inv_1 Y ) ( u_eco_load2 A ) + USE SIGNAL ;"]
    for old, new in (("END COMPONENTS", "\n".join(cells) + "\nEND COMPONENTS"),
                     ("END NETS", "\n".join(nets) + "\nEND NETS"),
                     ("( PIN chain_in_valid ) ( u_ring_node.f0 D )", "( PIN chain_in_valid ) ( u_ring_node.f0 D ) ( spare1_or2_1 A )"),
                     ("( u_lockup1 RESET_B )", "( u_lockup1 RESET_B ) ( spare0_inv_1 A )")):
        assert text.count(old) == 1
        text = text.replace(old, new)
    design = tmp_path / "partition_spares.def"
    design.write_text(text)
    settings = tmp_path / "spares.mk"
    settings.write_text(SPARE_SETTINGS)
    listing = tmp_path / "patch.txt"
    listing.write_text(patch)
    return design, LEVELS["partition"]["settings"] + [settings], listing


def test_used_spares_listed_pass(tmp_path):
    design, settings, listing = spare_layout(tmp_path)
    result = run("partition", design=design, settings=settings, extra=["--used-spares", str(listing)])
    assert result.returncode == 0
    assert "PASS spares: 2 clusters of 2 cells, 4 spares (2 used, 2 free)" in result.stdout
    assert "cluster 1 gave spare1_or2_1, 1 of its 2 spares free" in result.stdout


def test_used_spare_not_listed_fails(tmp_path):
    patch = "\n".join(line for line in SPARE_PATCH.splitlines() if "spare0_inv_1" not in line) + "\n"
    design, settings, listing = spare_layout(tmp_path, patch)
    result = run("partition", design=design, settings=settings, extra=["--used-spares", str(listing)])
    assert result.returncode == 1
    assert "FAIL spares:" in result.stdout
    assert "spare spare0_inv_1 drives eco_reset, and spare0_inv_1 is not listed as used" in result.stdout
    assert "spare1_or2_1 is not listed" not in result.stdout


def test_used_spares_without_list_fail(tmp_path):
    design, settings, _ = spare_layout(tmp_path)
    result = run("partition", design=design, settings=settings)
    assert result.returncode == 1
    assert "spare spare1_or2_1/A is on chain_in_valid, which no tie cell drives" in result.stdout


def test_listed_spare_still_tied_fails(tmp_path):
    design, settings, listing = spare_layout(tmp_path, SPARE_PATCH + "spare1_inv_1 A spare1_low_0\n")
    result = run("partition", design=design, settings=settings, extra=["--used-spares", str(listing)])
    assert result.returncode == 1
    assert "spare spare1_inv_1 is listed as used, but its inputs are tied" in result.stdout


def test_listed_spare_absent_fails(tmp_path):
    design, settings, listing = spare_layout(tmp_path, SPARE_PATCH + "spare5_or2_1 A rst_n\n")
    result = run("partition", design=design, settings=settings, extra=["--used-spares", str(listing)])
    assert result.returncode == 1
    assert "the used spare spare5_or2_1 is no placed spare cell" in result.stdout


@pytest.mark.parametrize("patch", ["spare1_or2_1 A\n", "u_eco_load A eco_select\n", None])
def test_unread_used_spares_fail(tmp_path, patch):
    design, settings, listing = spare_layout(tmp_path, patch or "")
    if patch is None:
        listing.unlink()
    result = run("partition", design=design, settings=settings, extra=["--used-spares", str(listing)])
    assert result.returncode == 2
    assert "ERROR" in result.stdout
