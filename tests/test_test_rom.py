import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import test_rom  # noqa: E402


def test_committed_contents_are_current():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "test_rom.py"), "--check"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr


def test_every_half_names_its_own_row():
    for address in range(test_rom.WORDS):
        assert test_rom.decode(test_rom.word(address)) == (2 * address, 2 * address + 1)


def test_each_row_order_gives_its_own_readings():
    for address in (0, 1, 0x155, 0x1FF):
        readings = {test_rom.reading(rows(address)) for _, rows in test_rom.CASES}
        assert len(readings) == len(test_rom.CASES)
        for name, rows in test_rom.CASES:
            assert test_rom.decode(test_rom.reading(rows(address))) == rows(address), name


def test_a_stale_file_fails(tmp_path, monkeypatch):
    stale = tmp_path / "test_rom.hex"
    lines = test_rom.text().splitlines(keepends=True)
    lines[1] = f"{test_rom.word(0) ^ 1:09x}\n"
    stale.write_text("".join(lines))
    monkeypatch.setattr(test_rom, "HEX", stale)
    monkeypatch.setattr(sys, "argv", ["test_rom.py", "--check"])
    monkeypatch.setattr(test_rom, "ROOT", tmp_path)
    assert test_rom.main() == 1
