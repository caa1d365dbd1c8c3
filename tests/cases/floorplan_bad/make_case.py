#!/usr/bin/env python3
"""Write a small placed partition that breaks the floorplan and scan targets."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
DIE = (265.248, 133.92)
CORE = (1.08, 1.08, 264.168, 132.84)


def um(value):
    return int(round(value * UNITS))


def main():
    components = []
    macros = [("u_ctu_buf/half_0/u_macro", "fakeram7_64x256", 1.296, 1.104, "FN"),
              ("u_ctu_buf/half_1/u_macro", "fakeram7_64x256", 1.296, 48.96, "FN"),
              ("u_dec_buf/bank_0/u_macro", "fakeram_256x64", 247.104, 1.104, "N"),
              ("u_dec_buf/bank_1/u_macro", "fakeram_256x64", 247.104, 44.16, "N")]
    tile_x = [50.544, 77.76, 95.472, 122.688, 140.832, 168.048, 186.192, 213.408]
    for bank, x in enumerate(tile_x):
        orient = "FN" if bank % 2 == 0 else "N"
        if bank == 2:
            orient = "N"  # planned MY
        macros.append(("u_tile_cache/bank_%d/u_macro" % bank, "fakeram_256x128", x, 1.104, orient))
    for name, master, x, y, orient in macros:
        components.append("- %s %s + FIXED ( %d %d ) %s ;" % (name, master, um(x), um(y), orient))

    # One chain of 600 flops in the logic area above the macros.
    flops = 600
    for index in range(flops):
        x = 40.0 + (index % 150) * 1.35
        y = 100.0 + (index // 150) * 0.27
        components.append("- chain_flop_%d SDFHx1_ASAP7_75t_R + PLACED ( %d %d ) N ;" % (index, um(x), um(y)))

    rows = []
    for row in range(int((CORE[3] - 96.12) / 0.27)):
        y = 96.12 + row * 0.27
        rows.append("ROW ROW_%d asap7sc7p5t %d %d N DO %d BY 1 STEP 54 0 ;"
                    % (row, um(CORE[0]), um(y), int((CORE[2] - CORE[0]) / 0.054)))
    rows.append("ROW ROW_corner asap7sc7p5t %d %d N DO 4 BY 1 STEP 54 0 ;" % (um(CORE[0]), um(CORE[1])))

    pins = []
    def pin(name, direction, layer, x, y, use="SIGNAL"):
        pins.append("- %s + NET %s + DIRECTION %s + USE %s\n  + PORT\n    + LAYER %s ( -12 -42 ) ( 12 42 )\n"
                    "    + PLACED ( %d %d ) N ;" % (name, name, direction, use, layer, um(x), um(y)))
    pin("core_clk", "INPUT", "M5", 132.6, DIE[1] - 0.042)
    pin("core_rst_n", "INPUT", "M5", 132.8, DIE[1] - 0.042)
    pin("scan_in[0]", "INPUT", "M5", 100.0, DIE[1] - 0.042)
    pin("scan_out[0]", "OUTPUT", "M5", 101.0, DIE[1] - 0.042)
    pin("res_valid", "OUTPUT", "M4", 0.012, 60.0)  # planned on the spine edge
    pin("VDD", "INOUT", "M6", 50.0, 131.577, "POWER")
    pin("VSS", "INOUT", "M6", 50.0, 131.193, "GROUND")

    blockages = []
    for name, master, x, y, orient in macros:
        if name == "u_tile_cache/bank_5/u_macro":
            continue  # no hold-buffer keep-out
        width = {"fakeram7_64x256": 33.25, "fakeram_256x64": 16.72, "fakeram_256x128": 16.72}[master]
        height = {"fakeram7_64x256": 46.8, "fakeram_256x64": 42.0, "fakeram_256x128": 84.0}[master]
        if orient == "FN":
            box = (x + width, y, x + width + 2.0, y + height)
        else:
            box = (x - 2.0, y, x, y + height)
        blockages.append("- PLACEMENT + SOFT RECT ( %d %d ) ( %d %d ) ;" % tuple(um(v) for v in box))

    nets = ["- core_clk ( PIN core_clk ) %s ;" % " ".join("( chain_flop_%d CLK )" % i for i in range(flops))]
    nets.append("- scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI )\n"
                "  + ROUTED M6 ( %d %d ) ( %d * ) ;" % (um(40.0), um(120.0), um(100.0)))
    for index in range(flops - 1):
        nets.append("- chain_%d ( chain_flop_%d QN ) ( chain_flop_%d SI ) ;" % (index, index, index + 1))
    nets.append("- scan_out[0] ( chain_flop_%d QN ) ( PIN scan_out[0] )\n"
                "  + ROUTED M7 ( %d %d ) ( * %d ) ;" % (flops - 1, um(101.0), um(101.0), um(DIE[1])))

    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ibc_part ;",
            "UNITS DISTANCE MICRONS %d ;" % UNITS,
            "DIEAREA ( 0 0 ) ( %d %d ) ;" % (um(DIE[0]), um(DIE[1]))]
    text += rows
    for section, entries in (("COMPONENTS", components), ("PINS", pins), ("BLOCKAGES", blockages), ("NETS", nets)):
        text.append("%s %d ;" % (section, len(entries)))
        text += ["    " + entry for entry in entries]
        text.append("END %s" % section)
    text.append("END DESIGN")
    with open(os.path.join(HERE, "placed.def"), "w") as handle:
        handle.write("\n".join(text) + "\n")

    expected = [
        "is not near the starting 62%",
        "tile SRAM u_tile_cache/bank_2/u_macro is N, planned FN",
        "a row lies inside the halo of u_ctu_buf/half_0/u_macro",
        "no hold-buffer keep-out on the pin edge of u_tile_cache/bank_5/u_macro",
        "pin res_valid is on the left edge, planned top",
        "the reserved M6 band",
        "1 scan chains are over the limit of 500 flops, the longest from scan_in[0] with 600",
        "1 signal nets are routed above M6",
        "1 signal nets have M6 wires in the reserved band",
    ]
    with open(os.path.join(HERE, "expected.txt"), "w") as handle:
        handle.write("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
