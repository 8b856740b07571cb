import shutil

from check_run import CASES, run

CASE = CASES / "handoff"


def compare(folder, manifest=CASE / "manifest.csv"):
    return run("handoff.py", "--out", folder, "compare", "--manifest", manifest)


def test_equal_package_passes(tmp_path):
    shutil.copytree(CASE / "package", tmp_path / "package")
    result = compare(tmp_path / "package")
    assert result.returncode == 0, result.stdout
    assert "hand-off compare: PASS, 3 files equal to the manifest" in result.stdout


def test_changed_file_fails(tmp_path):
    shutil.copytree(CASE / "package", tmp_path / "package")
    lines = (tmp_path / "package/signoff/block.txt").read_text().replace("PASS", "FAIL")
    (tmp_path / "package/signoff/block.txt").write_text(lines)
    result = compare(tmp_path / "package")
    assert result.returncode == 1
    assert "checksum differs: signoff/block.txt" in result.stdout
    assert "hand-off compare: FAIL, 1 differences" in result.stdout


def test_every_kind_of_difference_is_listed():
    result = compare(CASE / "package_changed")
    assert result.returncode == 1
    assert "checksum differs: pins/pins.csv" in result.stdout
    assert "size differs: scan/chains.csv (140 bytes in the manifest, 141 here)" in result.stdout
    assert "missing in " in result.stdout and "signoff/block.txt" in result.stdout
    assert "not in the manifest: notes.txt" in result.stdout
    assert "hand-off compare: FAIL, 4 differences" in result.stdout


def test_unreadable_manifest_fails():
    result = compare(CASE / "package", CASE / "manifest_unreadable.csv")
    assert result.returncode == 2
    assert "cannot read row 3" in result.stdout


def test_missing_manifest_fails(tmp_path):
    result = compare(CASE / "package", tmp_path / "manifest.csv")
    assert result.returncode == 2
    assert "no manifest" in result.stdout
