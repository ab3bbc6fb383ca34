import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def test_committed_tables_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "scripts/gen_scale_tables.py"), str(tmp_path)], check=True)
    for name in ("epi_top_recip_table.sv", "epi_top_scale_table.sv"):
        assert (tmp_path / name).read_text() == (ROOT / "rtl" / name).read_text()
