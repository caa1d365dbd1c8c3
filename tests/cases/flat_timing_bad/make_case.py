#!/usr/bin/env python3
"""Writes flat timing logs with a hold miss at FF in shift mode, for the summary's bad case."""

import sys
from pathlib import Path

RUNS = {
    ("SS", "func"): (12.0, 0.0, 18.5),
    ("SS", "shift"): (8120.0, 0.0, 22.1),
    ("FF", "func"): (310.4, 0.0, 4.2),
    ("FF", "shift"): (8901.7, 0.0, -6.3),
}

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for (corner, mode), (setup, tns, hold) in RUNS.items():
    text = f"flat: corner {corner} mode {mode}\nworst slack max {setup:.2f}\nworst slack min {hold:.2f}\ntns max {tns:.2f}\n"
    (out / f"{corner}_{mode}.log").write_text(text)
print(f"wrote {len(RUNS)} logs in {out}")
