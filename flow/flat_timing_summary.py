#!/usr/bin/env python3
"""Table of the flat timing runs: WNS, TNS and worst hold for each corner and mode."""

import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
rows = []
failed = False
for log in sorted(folder.glob("*_*.log")):
    corner, mode = log.stem.split("_", 1)
    text = log.read_text(errors="replace")
    figures = {}
    for name, pattern in (("wns", r"^worst slack max\s+(\S+)"), ("hold", r"^worst slack min\s+(\S+)"),
                          ("tns", r"^tns max\s+(\S+)")):
        found = re.findall(pattern, text, re.M)
        figures[name] = float(found[-1]) if found else None
    notes = re.findall(r"^flat: note, (.*)$", text, re.M)
    rows.append((corner, mode, figures, notes))

if not rows:
    sys.exit(f"flat_timing: FAIL, no runs in {folder}")
print(f"{'corner':<8}{'mode':<7}{'WNS ps':>10}{'TNS ps':>12}{'hold ps':>10}")
for corner, mode, figures, notes in rows:
    cells = [f"{figures[name]:.1f}" if figures[name] is not None else "missing" for name in ("wns", "tns", "hold")]
    print(f"{corner:<8}{mode:<7}{cells[0]:>10}{cells[1]:>12}{cells[2]:>10}")
    for note in notes:
        print(f"        note: {note}")
    if None in figures.values() or figures["wns"] < 0 or figures["hold"] < 0:
        failed = True
print("flat_timing: FAIL" if failed else "flat_timing: PASS")
sys.exit(1 if failed else 0)
