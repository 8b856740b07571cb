import csv

import klayout.db as db

from check_run import run

METAL_ONLY = "M1..M4,V1..V3"
CELL_LAYERS = {(1, 0), (2, 0), (7, 0), (19, 0), (19, 251), (100, 0)}


def write_stream(path, wire_end=4000, cell_shift=0, cell_pin_x=100):
    layout = db.Layout()
    layout.dbu = 0.00025

    # standard cell with base layers
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 540, 648, 1080))
    cell.shapes(layout.layer(2, 0)).insert(db.Box(0, 1012, 648, 1040))
    cell.shapes(layout.layer(7, 0)).insert(db.Box(68, -20, 148, 1102))
    cell.shapes(layout.layer(19, 0)).insert(db.Box(cell_pin_x, 108, cell_pin_x + 72, 972))
    cell.shapes(layout.layer(19, 251)).insert(db.Text("A", db.Trans(db.Vector(cell_pin_x + 36, 546))))
    cell.shapes(layout.layer(100, 0)).insert(db.Box(0, 0, 648, 1080))

    # via between M1 and M2
    via = layout.create_cell("VIA_VIA12")
    via.shapes(layout.layer(19, 0)).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layout.layer(21, 0)).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layout.layer(20, 0)).insert(db.Box(-36, -36, 36, 36))

    # top with two cells, a net on M2 and a pin on M3
    top = layout.create_cell("belitung_eq")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(0, 0))))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(2160 + cell_shift, 0))))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(136, 540))))
    top.shapes(layout.layer(20, 0)).insert(db.Box(100, 504, wire_end, 576))
    top.shapes(layout.layer(20, 0)).insert(db.Box(100, 2000, 4000, 2072))
    top.shapes(layout.layer(30, 0)).insert(db.Box(3900, 0, 3972, 3000))
    top.shapes(layout.layer(30, 251)).insert(db.Text("out", db.Trans(db.Vector(3936, 1500))))
    layout.write(str(path))
    return path


def changed_layers(table):
    with open(table) as rows:
        return {(int(row["layer"]), int(row["datatype"])): row for row in csv.DictReader(rows) if row["changed"] == "yes"}


def compare(tmp_path, old, new, *options):
    table = tmp_path / "mask_list.csv"
    result = run("mask_list.py", old, new, "--out", table, *options)
    return result, table


def test_equal_streams_list_nothing(tmp_path):
    old = write_stream(tmp_path / "old.gds")
    new = write_stream(tmp_path / "new.gds")
    result, table = compare(tmp_path, old, new, "--allowed", METAL_ONLY)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 of 10 layers differ" in result.stdout
    assert changed_layers(table) == {}


def test_changed_wire_lists_its_layer_only(tmp_path):
    old = write_stream(tmp_path / "old.gds")
    new = write_stream(tmp_path / "new.gds", wire_end=4400)
    result, table = compare(tmp_path, old, new, "--allowed", METAL_ONLY)
    assert result.returncode == 0, result.stdout + result.stderr
    changed = changed_layers(table)
    assert set(changed) == {(20, 0)}
    assert changed[(20, 0)]["name"] == "M2"
    assert changed[(20, 0)]["shapes"] == "1"
    assert "allowed layers: PASS" in result.stdout


def test_moved_instance_lists_its_cell_layers_and_fails_the_allowed_list(tmp_path):
    old = write_stream(tmp_path / "old.gds")
    new = write_stream(tmp_path / "new.gds", cell_shift=216)
    result, table = compare(tmp_path, old, new, "--allowed", METAL_ONLY)
    assert result.returncode == 1, result.stdout + result.stderr
    changed = changed_layers(table)
    assert set(changed) == CELL_LAYERS
    assert changed[(7, 0)]["name"] == "GATE"
    assert all(row["shapes"] == "2" for row in changed.values())
    assert "not an allowed layer: 7/0 GATE" in result.stdout
    assert "not an allowed layer: 19/0" not in result.stdout
    assert "allowed layers: FAIL, 5 changed layers outside the list" in result.stdout


def test_changed_cell_counts_every_placement(tmp_path):
    old = write_stream(tmp_path / "old.gds")
    new = write_stream(tmp_path / "new.gds", cell_pin_x=300)
    result, table = compare(tmp_path, old, new)
    assert result.returncode == 0, result.stdout + result.stderr
    changed = changed_layers(table)
    assert set(changed) == {(19, 0), (19, 251)}
    assert changed[(19, 0)]["shapes"] == "4"
    assert changed[(19, 251)]["shapes"] == "4"


def test_unknown_allowed_layer_fails(tmp_path):
    old = write_stream(tmp_path / "old.gds")
    result, _ = compare(tmp_path, old, old, "--allowed", "M1,M10")
    assert result.returncode == 2
    assert "allowed layer M10 is neither" in result.stdout


def test_missing_stream_fails(tmp_path):
    old = write_stream(tmp_path / "old.gds")
    result, _ = compare(tmp_path, old, tmp_path / "eco.gds")
    assert result.returncode == 2
    assert "no stream" in result.stdout
