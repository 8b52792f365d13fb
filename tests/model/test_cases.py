"""The committed bench cases: current with their generator and in the agreed format."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
NAMES = ["workload", "stalls", "edges", "frames", "mesh_late", "core_reset", "error_retire",
         "error_framing", "error_deadlock", "registers", "stall_row_end", "frame_sample",
         "error_mesh_repeat", "error_mesh_resend", "tile_later_kind"]
DIGITS = {"stream.hex": 40, "expect_base.hex": 18, "expect_final.hex": 18, "config.hex": 6,
          "meta.hex": 8}


def read_words(path, digits):
    lines = path.read_text().splitlines()
    assert all(len(line) == digits for line in lines), path
    return [int(line, 16) for line in lines]


def test_cases_match_generator():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


def test_cases_stay_small():
    assert sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file()) < 6_500_000


@pytest.mark.parametrize("name", NAMES)
def test_case_files_agree(name):
    folder = CASES / name
    words = {file_name: read_words(folder / file_name, digits) for file_name, digits in DIGITS.items()}
    meta = words["meta.hex"]
    stream_writes = folder / "stream_writes.hex"
    assert len(meta) == 8
    assert meta[7] == (len(read_words(stream_writes, 12)) if stream_writes.exists() else 0)
    assert meta[0] == len(words["stream.hex"])
    assert meta[1] == len(words["expect_base.hex"]) == len(words["expect_final.hex"])
    assert meta[2] == len(words["config.hex"])

    stream = words["stream.hex"]
    frames = [index for index, word in enumerate(stream) if (word >> 128) & 7 == 7]
    assert len(frames) == meta[6] and frames[-1] == meta[3]

    for file_name in ("expect_base.hex", "expect_final.hex"):
        pixels = words[file_name]
        starts = [index for index, word in enumerate(pixels) if word >> 65]
        assert (starts[-1] if starts else 0) == meta[4]
        assert all((word >> 64 & 1) == (index % 256 == 255) for index, word in enumerate(pixels))
    assert (meta[5] & 0x7 != 0) == name.startswith("error_")
