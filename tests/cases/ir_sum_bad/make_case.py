#!/usr/bin/env python3
"""Writes two sign-off reports whose drops add to more than 3% on VDD, for the IR sum's bad case."""

import json
import sys
from pathlib import Path

DROPS = {"ibc_part": {"VDD": 1.9, "VSS": 0.8}, "ibc_top": {"VDD": 1.4, "VSS": 1.1}}

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for level, rails in DROPS.items():
    items = [{"name": rail, "status": "pass", "figures": {"ir_drop_pct": drop}} for rail, drop in rails.items()]
    report = {"name": level, "figures": {"ir_drop_pct": max(rails.values())},
              "checks": {"ir": {"status": "pass", "items": items}}}
    (out / f"{level}.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"wrote {out / (level + '.json')}")
