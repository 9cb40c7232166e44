"""Tests of scripts/trunk_wiring.py on the hand-written cases in tests/cases/trunk_wiring."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "trunk_wiring.py"
CASES = ROOT / "tests" / "cases" / "trunk_wiring"
TRUNKS = ["core_clk", "core_trunk"]
RULE = ["Metal5:0.40:0.42", "TopMetal1:3.28:3.28"]
KIT_SPACING = ["Metal5=0.24", "TopMetal1=1.64"]
TRUNK_VIA = "via5_6_3280_3280_2_2_840_840"


def run(command, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), command, *map(str, arguments)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def verdict(result):
    return result.stdout.strip().splitlines()[-1]


def nets_file(folder, names=TRUNKS):
    path = folder / "trunk_nets.txt"
    path.write_text("\n".join(names) + "\n")
    return path


def layer(text, name):
    return re.search(rf"^LAYER {name}\n.*?^END {name}\n", text, re.M | re.S)[0]


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    assert match, f"no {name} section"
    return int(match[1]), match[2]


def statements(text, name):
    """{net or via: statement} of one DEF section, checked against its count"""
    count, body = section(text, name)
    found = {m[1]: m[0].strip() for m in re.finditer(r"^\s*- (\S+)(.*?);[ \t]*$", body, re.M | re.S)}
    assert len(found) == count, f"{name} {count} holds {len(found)} statements"
    return found


def flat(text):
    return " ".join(text.split())


@pytest.fixture
def wide_lef(tmp_path):
    out = tmp_path / "wide_tech.lef"
    assert run("tech", "--lef", CASES / "tech.lef", "--rule", *RULE, "--out", out).returncode == 0
    return out


def hold(folder, wide_lef, routed="routed.def", layout=CASES / "global.def"):
    out = folder / "held.def"
    result = run("hold", "--def", layout, "--routed", CASES / routed, "--nets", nets_file(folder),
                 "--lef", CASES / "tech.lef", "--wide-lef", wide_lef, "--rule", *RULE,
                 "--kit-spacing", *KIT_SPACING, "--out", out)
    return result, out


def splice(folder, layout):
    out = folder / "spliced.def"
    result = run("splice", "--def", CASES / layout, "--routed", CASES / "routed.def", "--nets", nets_file(folder),
                 "--rule-name", "clock_trunk", "--out", out)
    return result, out


# technology copy

def test_tech_sets_the_rule_on_the_trunk_layers_only(tmp_path):
    out = tmp_path / "wide_tech.lef"
    result = run("tech", "--lef", CASES / "tech.lef", "--rule", *RULE, "--out", out)
    assert result.returncode == 0
    assert verdict(result) == f"trunk wiring: technology with the trunk rule on Metal5, TopMetal1 written to {out}"
    kit, wide = (CASES / "tech.lef").read_text(), out.read_text()

    # expect the rule on the trunk layers, one spacing for Metal5's table
    metal5 = layer(kit, "Metal5")
    table = metal5[metal5.index("  SPACINGTABLE"):metal5.index("  AREA")]
    wide_metal5 = metal5.replace("WIDTH\t\t0.20 ;", "WIDTH\t\t0.400 ;").replace(table, "  SPACING 0.420 ;\n")
    top = layer(kit, "TopMetal1")
    wide_top = top.replace("WIDTH\t\t1.64 ;", "WIDTH\t\t3.280 ;").replace("SPACING 1.64 ;", "SPACING 3.280 ;")
    assert layer(wide, "Metal5") == wide_metal5
    assert layer(wide, "TopMetal1") == wide_top

    # expect the kit's text elsewhere, Metal4's spacing table included
    assert layer(wide, "Metal4") == layer(kit, "Metal4")
    assert wide.count("SPACINGTABLE") == 1
    lines = wide.split("\n", 2)
    assert lines[0].startswith("#") and lines[1].startswith("#")
    assert lines[2] == kit.replace(metal5, wide_metal5).replace(top, wide_top)


@pytest.mark.parametrize("item, message", [
    ("Metal9:0.40:0.42", "no routing layer Metal9 in"),
    ("Via4:0.40:0.42", "no routing layer Via4 in"),
])
def test_tech_fails_on_a_layer_that_is_no_routing_layer(tmp_path, item, message):
    out = tmp_path / "wide_tech.lef"
    result = run("tech", "--lef", CASES / "tech.lef", "--rule", "Metal5:0.40:0.42", item, "--out", out)
    assert result.returncode == 1
    assert verdict(result).startswith(f"trunk wiring: FAIL, cannot run: {message}")
    assert not out.exists()


@pytest.mark.parametrize("item", ["Metal5:0.40", "Metal5:wide:0.42", "Metal5:0.40:0.42:0.50"])
def test_tech_fails_on_a_malformed_rule_item(tmp_path, item):
    out = tmp_path / "wide_tech.lef"
    result = run("tech", "--lef", CASES / "tech.lef", "--rule", item, "--out", out)
    assert result.returncode == 1
    assert verdict(result) == f"trunk wiring: FAIL, cannot run: unread rule item {item}, not LAYER:WIDTH:SPACING"
    assert not out.exists()


# trunk nets alone

def test_alone_keeps_the_trunk_nets_without_rule_or_wiring(tmp_path):
    out = tmp_path / "alone.def"
    result = run("alone", "--def", CASES / "global.def", "--nets", nets_file(tmp_path), "--out", out)
    assert result.returncode == 0
    assert verdict(result) == f"trunk wiring: 2 trunk nets alone in {out}"
    layout, alone = (CASES / "global.def").read_text(), out.read_text()
    assert statements(alone, "NETS") == {
        "core_clk": "- core_clk ( PIN core_clk ) ( root_core A ) + USE CLOCK ;",
        "core_trunk": "- core_trunk ( root_core X ) ( leaf_core A ) ;",
    }

    # check that only the nets changed
    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS"):
        assert section(alone, name) == section(layout, name)


def test_alone_fails_on_a_missing_trunk_net(tmp_path):
    out = tmp_path / "alone.def"
    result = run("alone", "--def", CASES / "global.def", "--nets", nets_file(tmp_path, TRUNKS + ["fec_clk"]),
                 "--out", out)
    assert result.returncode == 1
    assert verdict(result) == f"trunk wiring: FAIL, cannot run: 1 trunk nets are not in {CASES / 'global.def'}"
    assert not out.exists()


# trunks held as special wiring

def test_hold_turns_the_routed_trunks_into_widened_special_wiring(tmp_path, wide_lef):
    result, out = hold(tmp_path, wide_lef)
    assert result.returncode == 0
    assert verdict(result) == ("trunk wiring: 2 trunk nets held as special wiring (margins Metal5 0.180 um, "
                               f"TopMetal1 1.640 um), 2 nets left to route, in {out}")
    layout, held = (CASES / "global.def").read_text(), out.read_text()
    nets, specials = statements(held, "NETS"), statements(held, "SPECIALNETS")
    assert list(nets) == ["core_leaf", "data_in"]
    assert list(specials) == ["VDD", "VSS", "core_clk", "core_trunk"]
    assert specials["VDD"] == statements(layout, "SPECIALNETS")["VDD"]

    # check widths, 0.40 + 2 x (0.42 - 0.24) um on Metal5 and 3.28 + 2 x (3.28 - 1.64) um on TopMetal1
    widths = {}
    for name in TRUNKS:
        for layer_name, width in re.findall(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \( -?\d+ -?\d+ \d+ \)", specials[name]):
            widths.setdefault(layer_name, set()).add(int(width))
    assert widths == {"Metal5": {760}, "TopMetal1": {6560}, "Metal4": {200}, "Metal3": {200}}
    clock = specials["core_clk"].splitlines()
    assert clock[0].strip() == "- core_clk ( PIN core_clk ) ( root_core A ) + USE CLOCK"
    assert clock[1].strip() == "+ ROUTED Metal5 760 ( 0 50000 380 ) ( 20000 50000 380 )"
    assert clock[2].strip() == f"NEW Metal5 0 ( 20000 50000 ) {TRUNK_VIA}"
    assert clock[3].strip() == "NEW TopMetal1 6560 ( 20000 50000 3280 ) ( 20000 80000 3280 )"
    assert clock[-1].strip() == "NEW Metal3 200 ( 30500 81200 100 ) ( 30000 81200 100 ) ;"
    assert specials["core_trunk"].splitlines()[0].strip() == "- core_trunk ( root_core X ) ( leaf_core A )"

    # The grid via ends the VIAS of global.def but not of routed.def, so its
    # two copies must still read as one via.
    vias = statements(held, "VIAS")
    routed_vias = statements((CASES / "routed.def").read_text(), "VIAS")
    assert vias == routed_vias


def test_hold_adds_a_vias_section_to_a_layout_without_one(tmp_path, wide_lef):
    layout = tmp_path / "global_no_vias.def"
    text = (CASES / "global.def").read_text()
    layout.write_text(re.sub(r"^VIAS \d+ ;\n.*?^END VIAS\n", "", text, flags=re.M | re.S))
    result, out = hold(tmp_path, wide_lef, layout=layout)
    assert result.returncode == 0
    held = out.read_text()
    assert list(statements(held, "VIAS")) == ["via4_5_2200_2200_4_4_410_410", TRUNK_VIA]
    assert held.index("END VIAS") < held.index("COMPONENTS 4 ;")


def test_hold_adds_a_diode_of_the_trunk_route(tmp_path, wide_lef):
    result, out = hold(tmp_path, wide_lef, routed="routed_diode.def")
    assert result.returncode == 0
    held = out.read_text()
    cells = statements(held, "COMPONENTS")
    assert flat(cells["ANTENNA_7"]) == "- ANTENNA_7 sg13g2_antennanp + PLACED ( 45000 79600 ) N ;"
    assert "( root_core X ) ( leaf_core A ) ( ANTENNA_7 A )" in flat(statements(held, "SPECIALNETS")["core_trunk"])
    assert "1 diodes of the trunk route added" in verdict(result)


@pytest.mark.parametrize("case, message", [
    ("routed_taper.def", "1 trunk nets are tapered in the trunk route, such as core_trunk"),
    ("routed_unrouted.def", "1 trunk nets have no wiring, such as core_trunk"),
    ("routed_pins.def", "trunk net core_trunk has other pins in the trunk route"),
    ("routed_added_buffer.def", "trunk net core_trunk has other pins in the trunk route"),
])
def test_hold_fails_on_a_faulty_trunk_route(tmp_path, wide_lef, case, message):
    result, out = hold(tmp_path, wide_lef, routed=case)
    assert result.returncode == 1
    assert verdict(result) == f"trunk wiring: FAIL, cannot run: {message}"
    assert not out.exists()


# trunk wiring spliced back

def test_splice_writes_the_trunks_back_as_routed_nets_under_the_rule(tmp_path):
    result, out = splice(tmp_path, "signals.def")
    assert result.returncode == 0
    assert verdict(result) == f"trunk wiring: 2 trunk nets written back under clock_trunk in {out}"
    layout, spliced = (CASES / "signals.def").read_text(), out.read_text()
    routed = statements((CASES / "routed.def").read_text(), "NETS")
    nets, specials = statements(spliced, "NETS"), statements(spliced, "SPECIALNETS")
    assert list(nets) == ["core_leaf", "data_in", "core_clk", "core_trunk"]
    assert list(specials) == ["VDD", "VSS"]

    # check the trunk wiring, core_trunk given the USE that it lacked
    assert flat(nets["core_clk"]) == flat(routed["core_clk"][:-1] + " + NONDEFAULTRULE clock_trunk ;")
    assert flat(nets["core_trunk"]) == flat(routed["core_trunk"][:-1] + " + USE CLOCK + NONDEFAULTRULE clock_trunk ;")
    assert "+ ROUTED Metal5 ( 0 50000 ) ( 20000 * )" in nets["core_clk"]

    # check that the signal nets, vias and rule stay as routed
    signal_nets = statements(layout, "NETS")
    assert {name: nets[name] for name in signal_nets} == signal_nets
    # The trunk via ends the VIAS of routed.def but not of signals.def, so it
    # must still read as the same via.
    assert statements(spliced, "VIAS") == statements(layout, "VIAS")
    assert section(spliced, "NONDEFAULTRULES") == section(layout, "NONDEFAULTRULES")


def test_splice_fails_on_a_trunk_net_not_held(tmp_path):
    result, out = splice(tmp_path, "signals_unheld.def")
    assert result.returncode == 1
    assert verdict(result) == ("trunk wiring: FAIL, cannot run: 1 trunk nets are not held in "
                               f"{CASES / 'signals_unheld.def'}")
    assert not out.exists()


def test_splice_fails_on_a_via_name_with_two_definitions(tmp_path):
    result, out = splice(tmp_path, "signals_via_clash.def")
    assert result.returncode == 1
    assert verdict(result) == f"trunk wiring: FAIL, cannot run: via {TRUNK_VIA} differs between the two layouts"
    assert not out.exists()



def offlayer(folder, text):
    layout = folder / "trunk_route.def"
    layout.write_text(text)
    out = folder / "rule_nets.txt"
    result = run("offlayer", "--def", layout, "--nets", nets_file(folder), "--layers", "Metal5", "TopMetal1",
                 "--access", "2.0", "--out", out)
    return result, out


def test_offlayer_lists_no_net_whose_pieces_off_the_trunk_layers_are_short(tmp_path):
    result, out = offlayer(tmp_path, (CASES / "routed.def").read_text())
    assert result.returncode == 0
    assert verdict(result).startswith("trunk wiring: 0 of 2 trunk nets leave the trunk layers")
    assert out.read_text() == ""


def test_offlayer_lists_a_net_with_a_piece_off_the_trunk_layers_over_the_allowance(tmp_path):
    # core_clk's Metal3 piece grows from 0.5 um to 2.5 um; 2.0 um stays access
    text = (CASES / "routed.def").read_text().replace("NEW Metal3 ( 30500 81200 ) ( 30000 * ) ;",
                                                      "NEW Metal3 ( 30500 81200 ) ( 28000 * ) ;")
    result, out = offlayer(tmp_path, text)
    assert result.returncode == 0
    assert "trunk wiring: core_clk leaves the trunk layers for 2.50 um" in result.stdout
    assert out.read_text() == "core_clk\n"
    text = (CASES / "routed.def").read_text().replace("NEW Metal3 ( 30500 81200 ) ( 30000 * ) ;",
                                                      "NEW Metal3 ( 30500 81200 ) ( 28500 * ) ;")
    result, out = offlayer(tmp_path, text)
    assert out.read_text() == ""


def test_offlayer_fails_on_wiring_it_cannot_read(tmp_path):
    text = (CASES / "routed.def").read_text().replace("NEW Metal4 ( 30500 80000 ) ( * 81200 ) Via3_XY",
                                                      "NEW Metal4 ( 30500 80000 ) Via3_XY ( * 81200 )")
    result, _ = offlayer(tmp_path, text)
    assert result.returncode == 1
    assert verdict(result).startswith("trunk wiring: FAIL, cannot run: unread wiring of core_clk")


# mirrored tree buffers

LONG_PIECE = ("NEW Metal3 ( 30500 81200 ) ( 30000 * ) ;", "NEW Metal3 ( 30500 81200 ) ( 28000 * ) ;")


def mirror(folder, routed_text, layout_text=None, names=("core_clk",), extra=()):
    routed = folder / "trunk_route.def"
    routed.write_text(routed_text)
    layout = folder / "placed.def"
    layout.write_text(layout_text or (CASES / "global.def").read_text())
    out = folder / "mirrored.def"
    result = run("mirror", "--def", layout, "--routed", routed, "--nets", nets_file(folder, list(names)),
                 "--layers", "Metal5", "TopMetal1", "--access", "2.0", "--cell-lef", CASES / "cells.lef",
                 "--cells", r"^sg13g2_(buf|inv)_[0-9]+$", "--out", out, *extra)
    return result, out


def crowd(folder, tried_text, reach="40"):
    """mirror core_clk's long piece with every trunk net listed and the buffers
    of earlier rounds in tried.txt"""
    every = folder / "every_net.txt"
    every.write_text("\n".join(TRUNKS) + "\n")
    tried = folder / "tried.txt"
    tried.write_text(tried_text)
    result, out = mirror(folder, (CASES / "routed.def").read_text().replace(*LONG_PIECE),
                         extra=("--all-nets", every, "--tried", tried, "--crowd-reach", reach))
    return result, out, tried


def test_mirror_flips_the_tree_buffer_at_a_long_piece(tmp_path):
    # core_clk's 2.5 um Metal3 piece starts on root_core's input
    result, out = mirror(tmp_path, (CASES / "routed.def").read_text().replace(*LONG_PIECE))
    assert result.returncode == 0
    assert "trunk wiring: root_core mirrored from N to FN at the off-layer piece of core_clk" in result.stdout
    assert verdict(result) == f"trunk wiring: 1 tree buffers mirrored, layout written to {out}"
    kit = (CASES / "global.def").read_text()
    assert out.read_text() == kit.replace("- root_core sg13g2_buf_4 + PLACED ( 29600 79600 ) N ;",
                                          "- root_core sg13g2_buf_4 + PLACED ( 29600 79600 ) FN ;")


def test_mirror_flips_back_and_keeps_the_other_orientations(tmp_path):
    layout = (CASES / "global.def").read_text().replace("( 29600 79600 ) N ;", "( 29600 79600 ) FS ;")
    result, out = mirror(tmp_path, (CASES / "routed.def").read_text().replace(*LONG_PIECE), layout)
    assert result.returncode == 0
    assert out.read_text() == layout.replace("( 29600 79600 ) FS ;", "( 29600 79600 ) S ;")


def test_mirror_leaves_a_piece_far_from_every_tree_buffer(tmp_path):
    # the TopMetal1 wire taken down to Metal4 runs 9.6 um or more from root_core
    text = (CASES / "routed.def").read_text().replace("NEW TopMetal1 ( 20000 50000 ) ( * 80000 )",
                                                      "NEW Metal4 ( 20000 50000 ) ( * 70000 )")
    result, out = mirror(tmp_path, text)
    assert result.returncode == 0
    assert "trunk wiring: no tree buffer of core_clk within 1.0 um of its piece at (20.00, 50.00)" in result.stdout
    assert verdict(result) == f"trunk wiring: 0 tree buffers mirrored, layout written to {out}"
    assert out.read_text() == (CASES / "global.def").read_text()


def test_mirror_fails_on_a_listed_net_without_a_long_piece(tmp_path):
    result, out = mirror(tmp_path, (CASES / "routed.def").read_text())
    assert result.returncode == 1
    assert verdict(result) == "trunk wiring: FAIL, cannot run: no piece off the trunk layers over 2.0 um on core_clk"
    assert not out.exists()


def test_mirror_fails_on_a_buffer_outside_the_row_orientations(tmp_path):
    layout = (CASES / "global.def").read_text().replace("( 29600 79600 ) N ;", "( 29600 79600 ) E ;")
    result, out = mirror(tmp_path, (CASES / "routed.def").read_text().replace(*LONG_PIECE), layout)
    assert result.returncode == 1
    assert verdict(result) == "trunk wiring: FAIL, cannot run: root_core stands in E, not in a row's orientation"
    assert not out.exists()


def test_mirror_records_the_own_buffer_as_tried(tmp_path):
    result, out, tried = crowd(tmp_path, "")
    assert result.returncode == 0
    assert "trunk wiring: root_core mirrored from N to FN at the off-layer piece of core_clk" in result.stdout
    assert tried.read_text() == "core_clk root_core\n"


def test_mirror_turns_to_a_crowding_trunk_once_the_own_buffer_was_tried(tmp_path):
    # core_trunk's Metal5 wire passes 1.5 um from the piece, and its load
    # leaf_core stands 30 um away, within a reach of 40 um
    result, out, tried = crowd(tmp_path, "core_clk root_core\n")
    assert result.returncode == 0
    assert "trunk wiring: leaf_core mirrored from N to FN at the off-layer piece of core_clk" in result.stdout
    assert verdict(result) == f"trunk wiring: 1 tree buffers mirrored, layout written to {out}"
    assert out.read_text() == (CASES / "global.def").read_text().replace(
        "- leaf_core sg13g2_buf_4 + PLACED ( 60300 79600 ) N ;", "- leaf_core sg13g2_buf_4 + PLACED ( 60300 79600 ) FN ;")
    assert tried.read_text() == "core_clk root_core\ncore_clk leaf_core\n"


def test_mirror_leaves_a_piece_whose_buffers_were_all_tried(tmp_path):
    for tried_text, reach in [("core_clk root_core\ncore_clk leaf_core\n", "40"), ("core_clk root_core\n", "10")]:
        result, out, tried = crowd(tmp_path, tried_text, reach)
        assert result.returncode == 0
        assert "trunk wiring: no tree buffer left to mirror at the piece of core_clk at (30.50, 81.20)" in result.stdout
        assert verdict(result) == f"trunk wiring: 0 tree buffers mirrored, layout written to {out}"
        assert out.read_text() == (CASES / "global.def").read_text()
        assert tried.read_text() == tried_text


def shift_case(folder, layout_text):
    """core_clk's piece with root_core tried and no crowding buffer in reach, moved with --shift"""
    every = folder / "every_net.txt"
    every.write_text("\n".join(TRUNKS) + "\n")
    tried = folder / "tried.txt"
    tried.write_text("core_clk root_core\n")
    result, out = mirror(folder, (CASES / "routed.def").read_text().replace(*LONG_PIECE), layout_text,
                         extra=("--all-nets", every, "--tried", tried, "--crowd-reach", "10", "--shift", "10"))
    return result, out, tried


ROW_LINE = "ROW ROW_0 CoreSite 0 79600 N DO 200 BY 1 STEP 480 0 ;\n"


def test_mirror_moves_a_buffer_with_no_choice_left_toward_its_loads(tmp_path):
    # root_core drives leaf_core 30 um east: it moves 21 sites east and turns
    # so that its output pin, west in the cell, faces east
    layout = (CASES / "global.def").read_text().replace("COMPONENTS 4 ;", ROW_LINE + "COMPONENTS 4 ;")
    result, out, tried = shift_case(tmp_path, layout)
    assert result.returncode == 0
    assert ("trunk wiring: root_core moved +10.08 um along its row and turned from N to FN at the off-layer piece "
            "of core_clk") in result.stdout
    assert out.read_text() == layout.replace("- root_core sg13g2_buf_4 + PLACED ( 29600 79600 ) N ;",
                                             "- root_core sg13g2_buf_4 + PLACED ( 39680 79600 ) FN ;")
    assert tried.read_text() == "core_clk root_core\ncore_clk root_core/moved\n"

    # once moved, it is not moved again
    result, out, tried = shift_case(tmp_path, layout)
    tried.write_text("core_clk root_core\ncore_clk root_core/moved\n")
    result, out = mirror(tmp_path, (CASES / "routed.def").read_text().replace(*LONG_PIECE), layout,
                         extra=("--all-nets", tmp_path / "every_net.txt", "--tried", tried, "--crowd-reach", "10",
                                "--shift", "10"))
    assert verdict(result) == f"trunk wiring: 0 tree buffers mirrored, layout written to {out}"


def test_mirror_moves_a_buffer_to_twice_the_shift_where_nearer_sites_are_taken(tmp_path):
    # a flop takes every place from 10.08 um to just under 20.16 um east of
    # root_core, so it moves to the far end of its window
    blocker = "    - drive sg13g2_buf_1 + PLACED ( 40000 60000 ) N ;"
    layout = (CASES / "global.def").read_text().replace("COMPONENTS 4 ;", ROW_LINE + "COMPONENTS 4 ;").replace(
        blocker, "    - drive sg13g2_dfrbp_1 + PLACED ( 37280 79600 ) N ;")
    result, out, tried = shift_case(tmp_path, layout)
    assert result.returncode == 0
    assert ("trunk wiring: root_core moved +20.16 um along its row and turned from N to FN at the off-layer piece "
            "of core_clk") in result.stdout
    assert out.read_text() == layout.replace("- root_core sg13g2_buf_4 + PLACED ( 29600 79600 ) N ;",
                                             "- root_core sg13g2_buf_4 + PLACED ( 49760 79600 ) FN ;")
    assert tried.read_text() == "core_clk root_core\ncore_clk root_core/moved\n"


def test_mirror_moves_no_buffer_into_taken_sites_or_off_its_row(tmp_path):
    blocker = "    - drive sg13g2_buf_1 + PLACED ( 40000 60000 ) N ;"
    for layout in [
            # a cell takes the sites over the whole shift
            (CASES / "global.def").read_text().replace("COMPONENTS 4 ;", ROW_LINE + "COMPONENTS 4 ;").replace(
                blocker, "    - drive sg13g2_dfrbp_1 + PLACED ( 38000 79600 ) N ;"),
            # no row holds the buffer
            (CASES / "global.def").read_text()]:
        result, out, tried = shift_case(tmp_path, layout)
        assert result.returncode == 0
        assert "trunk wiring: no tree buffer left to mirror at the piece of core_clk at (30.50, 81.20)" in result.stdout
        assert out.read_text() == layout
        assert tried.read_text() == "core_clk root_core\n"


def test_mirror_fails_on_an_unread_tried_line(tmp_path):
    result, out, _ = crowd(tmp_path, "core_clk\n")
    assert result.returncode == 1
    assert verdict(result).startswith("trunk wiring: FAIL, cannot run: unread line in ")
    assert not out.exists()


def test_mirror_fails_on_a_net_outside_the_trunk_nets(tmp_path):
    every = tmp_path / "every_net.txt"
    every.write_text("core_trunk\n")
    result, out = mirror(tmp_path, (CASES / "routed.def").read_text().replace(*LONG_PIECE),
                         extra=("--all-nets", every))
    assert result.returncode == 1
    assert verdict(result).startswith("trunk wiring: FAIL, cannot run: core_clk not among the trunk nets of ")
    assert not out.exists()


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
