#!/usr/bin/env python3
"""Writes a reset synchronizer that never asserts its output, for the reset check's bad case."""

import sys
from pathlib import Path

source = Path(__file__).resolve().parents[3] / "rtl" / "ibc_reset_sync.sv"
out = Path(sys.argv[1])
text = source.read_text()

# The asynchronous assertion goes, so the registers behind it keep their unknown start.
for old, new in (("posedge clk or negedge arst_n", "posedge clk"), ("if (!arst_n)", "if (1'b0)")):
    if old not in text:
        sys.exit(f"make_case: '{old}' not found in {source}")
    text = text.replace(old, new)

out.mkdir(parents=True, exist_ok=True)
(out / "ibc_reset_sync.sv").write_text(text)
print(f"wrote {out / 'ibc_reset_sync.sv'}")
