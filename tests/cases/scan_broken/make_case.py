#!/usr/bin/env python3
"""Writes a small stitched netlist in which chain 5 is cut, for the scan shift check's bad case."""

import sys
from pathlib import Path

CHAINS = 8
FLOPS = 12
BROKEN_CHAIN = 5
BROKEN_FLOP = 7

lines = [
    "module scan_case (core_clk, core_rst_n, scan_en, scan_in, scan_out);",
    " input core_clk;",
    " input core_rst_n;",
    " input scan_en;",
    f" input [{CHAINS - 1}:0] scan_in;",
    f" output [{CHAINS - 1}:0] scan_out;",
    " wire tie_low;",
    " TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));",
]
for chain in range(CHAINS):
    previous = f"scan_in[{chain}]"
    for flop in range(FLOPS):
        net = f"chain{chain}_q{flop}"
        lines.append(f" wire {net};")
        # The cut: this flop's scan input comes from a tie cell in place of the flop before it.
        scan_input = "tie_low" if (chain, flop) == (BROKEN_CHAIN, BROKEN_FLOP) else previous
        lines.append(f" SDFHx1_ASAP7_75t_R u_chain{chain}_flop{flop} (.CLK(core_clk), .D({net}), "
                     f".SE(scan_en), .SI({scan_input}), .QN({net}));")
        previous = net
    lines.append(f" assign scan_out[{chain}] = {previous};")
lines.append("endmodule")

out = Path(sys.argv[1])
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(lines) + "\n")
print(f"wrote {out}: {CHAINS} chains of {FLOPS} flops, chain {BROKEN_CHAIN} cut at flop {BROKEN_FLOP}")
