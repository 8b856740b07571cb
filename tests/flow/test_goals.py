from check_run import CASES, run

CASE = CASES / "goals"
GOOD = {
    "--hold eq_tile": "hold_tile.json",
    "--hold belitung_eq": "hold_top.json",
    "--def eq_tile": "tile.def",
    "--def belitung_eq": "top.def",
    "--power eq_tile": "power_tile.tsv",
    "--power belitung_eq": "power_top.tsv",
    "--flat": "flat.json",
}


def goals(*extra, **files):
    """The check on the good inputs, with some swapped: goals(hold_eq_tile="...") replaces --hold eq_tile"""
    chosen = dict(GOOD)
    for key, name in files.items():
        option, _, level = key.partition("_")
        key = f"--{option} {level}" if level else f"--{option}"
        assert key in chosen, key
        chosen[key] = name
    arguments = ["--copies", "eq_tile=2", *extra]
    for key, name in chosen.items():
        if name is None:
            continue
        option, _, level = key.partition(" ")
        arguments += [option, f"{level}={CASE / name}" if level else CASE / name]
    return run("goals.py", *arguments)


def line(stdout, start):
    """The line that starts so, with its columns' padding taken out"""
    lines = [" ".join(text.split()) for text in stdout.splitlines()]
    return next(text for text in lines if text.startswith(start))


def text(stdout):
    return "\n".join(" ".join(row.split()) for row in stdout.splitlines())


def test_good_inputs_pass():
    result = goals()
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "goals: PASS"
    assert line(result.stdout, "hold eq_tile").endswith(": PASS")
    assert "1,430 cells, at most 1,430" in result.stdout
    assert "1,668 cells, at most 1,668" in result.stdout


# Hold cells

def test_tile_hold_over_its_bound_fails():
    result = goals(hold_eq_tile="hold_tile_over.json")
    assert result.returncode == 1
    assert "1,431 cells, at most 1,430" in line(result.stdout, "hold eq_tile")
    assert line(result.stdout, "hold eq_tile").endswith(": FAIL")
    assert line(result.stdout, "hold belitung_eq").endswith(": PASS")
    assert result.stdout.splitlines()[-1] == "goals: FAIL"


def test_top_hold_over_its_bound_fails():
    result = goals(hold_belitung_eq="hold_top_over.json")
    assert result.returncode == 1
    assert "1,669 cells, at most 1,668" in line(result.stdout, "hold belitung_eq")


def test_hold_classes_off_their_total_fail():
    result = goals(hold_eq_tile="hold_tile_unbalanced.json")
    assert result.returncode == 1
    assert "the classes add up to 1400, the total is 1430: FAIL" in result.stdout


def test_truncated_hold_file_fails():
    result = goals(hold_eq_tile="hold_tile_truncated.json")
    assert result.returncode == 1
    assert "hold_tile_truncated.json is no JSON" in result.stdout


def test_missing_hold_file_fails():
    result = goals(hold_belitung_eq="no_such_file.json")
    assert result.returncode == 1
    assert line(result.stdout, "hold belitung_eq: cannot read").endswith(": FAIL")


def test_hold_file_not_given_fails():
    result = goals(hold_belitung_eq=None)
    assert result.returncode == 1
    assert "hold belitung_eq: no file given" in result.stdout


# Placed cells

def test_cells_leave_out_macros_physical_cells_and_spares():
    result = goals()
    assert line(result.stdout, "cells eq_tile") == "cells eq_tile 4 placed, spares 1 (release 1.1 23,429)"
    assert line(result.stdout, "cells belitung_eq").startswith("cells belitung_eq 4 placed, spares 2")
    assert "cells block 12 placed (2 x 4 + 4), spares 4, at most 207,480 (release 1.1 218,407)" in text(result.stdout)
    assert line(result.stdout, "cells block").endswith(": PASS")


def test_block_over_its_bound_fails():
    result = goals("--cells-max", "11")
    assert result.returncode == 1
    assert "12 placed (2 x 4 + 4), spares 4, at most 11" in line(result.stdout, "cells block")
    assert line(result.stdout, "cells block").endswith(": FAIL")


def test_copies_other_than_the_top_holds_fail():
    result = goals("--copies", "eq_tile=8")
    assert result.returncode == 1
    assert "cells: 2 instances of eq_tile in the top, 8 given: FAIL" in result.stdout


def test_short_components_section_fails():
    result = goals(def_belitung_eq="top_short.def")
    assert result.returncode == 1
    assert "top_short.def declares 6 components, 5 read: FAIL" in result.stdout
    assert "cells block: no count without both levels: FAIL" in result.stdout


def test_def_without_components_fails():
    result = goals(def_eq_tile="tile_no_components.def")
    assert result.returncode == 1
    assert "tile_no_components.def has no COMPONENTS section: FAIL" in result.stdout


def test_swapped_defs_fail():
    result = goals(def_eq_tile="top.def", def_belitung_eq="tile.def")
    assert result.returncode == 1
    assert "top.def holds design belitung_eq, not eq_tile: FAIL" in result.stdout


# Leakage

def test_leakage_split_and_change():
    result = goals()
    tile = line(result.stdout, "leakage eq_tile")
    assert "18.000 uW of 4 cells (SLVT 8.000, LVT 9.000, RVT 1.000), -21.7% against release 1.1 22.994" in tile
    assert tile.endswith("at most 18.395 (-20%): PASS")
    top = line(result.stdout, "leakage belitung_eq")
    assert "20.000 uW of 5 cells (SLVT 6.000, LVT 12.000, RVT 2.000), -21.0%" in top
    assert top.endswith(": PASS")


def test_leakage_less_than_a_fifth_under_fails():
    result = goals(power_eq_tile="power_tile_over.tsv")
    assert result.returncode == 1
    tile = line(result.stdout, "leakage eq_tile")
    assert "18.500 uW" in tile and "-19.5%" in tile
    assert tile.endswith(": FAIL")


def test_power_line_without_figures_fails():
    result = goals(power_belitung_eq="power_top_unreadable.tsv")
    assert result.returncode == 1
    assert "unparsed line 'hold3\\tHB2xp67_ASAP7_75t_L" in result.stdout


def test_power_file_without_header_fails():
    result = goals(power_eq_tile="power_tile_no_header.tsv")
    assert result.returncode == 1
    assert "power_tile_no_header.tsv has no header line" in result.stdout


# Flat setup at SS

def test_flat_setup_takes_the_worst_class_at_ss_only():
    result = goals()
    assert line(result.stdout, "flat setup ss") == \
        "flat setup ss +24.6 ps (func inside_tile), at least +20.0 (release 1.1 +27.5): PASS"


def test_flat_setup_under_its_bound_fails():
    result = goals(flat="flat_under.json")
    assert result.returncode == 1
    assert line(result.stdout, "flat setup ss").startswith("flat setup ss +19.6 ps (func inside_tile), at least +20.0")
    assert line(result.stdout, "flat setup ss").endswith(": FAIL")


def test_flat_setup_bound_can_be_raised():
    result = goals("--flat-setup-min", "25")
    assert result.returncode == 1
    assert "at least +25.0" in result.stdout


def test_flat_table_without_a_class_fails():
    result = goals(flat="flat_missing_row.json")
    assert result.returncode == 1
    assert "has no ss setup row for shift inside_tile: FAIL" in result.stdout


def test_flat_table_of_another_format_fails():
    result = goals(flat="hold_tile.json")
    assert result.returncode == 1
    assert "is not a flat class table" in result.stdout


def test_missing_flat_file_fails():
    result = goals(flat="no_such_file.json")
    assert result.returncode == 1
    assert "flat setup ss: cannot read" in result.stdout
