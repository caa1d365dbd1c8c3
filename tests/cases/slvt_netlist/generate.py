#!/usr/bin/env python3
"""Writes a small gate netlist with one SLVT inverter among regular cells."""

from pathlib import Path

CELLS = [
    ("DFFHQNx1_ASAP7_75t_R", "u_flop", {"CLK": "core_clk", "D": "data_in", "QN": "stored_n"}),
    ("INVx1_ASAP7_75t_SL", "u_invert", {"A": "stored_n", "Y": "stored"}),
    ("BUFx2_ASAP7_75t_L", "u_drive", {"A": "stored", "Y": "data_out"}),
]

lines = ["module slvt_case (core_clk, data_in, data_out);",
         "  input core_clk;", "  input data_in;", "  output data_out;",
         "  wire stored_n;", "  wire stored;"]
for master, name, pins in CELLS:
    connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
    lines.append(f"  {master} {name} ({connections});")
lines.append("endmodule")
Path(__file__).with_name("slvt_case.v").write_text("\n".join(lines) + "\n")
