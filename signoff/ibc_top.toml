include = "signoff/ibc_top.limits.toml"
design = "design.json"

[vars]
views = "build/platform/asap7"
libs = "build/platform/asap7/lib/NLDM"

[files]
synth = "build/ibc_top/synth.v"
def = "build/ibc_top/routed.def"
gds = "build/ibc_top/ibc_top.gds"

[platform]
lef = [
  "$views/lef/asap7_tech_1x_201209.lef",
  "$views/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$views/lef/asap7sc7p5t_28_L_1x_220121a.lef",
]
gds = [
  "$views/gds/asap7sc7p5t_28_R_220121a.gds",
  "$views/gds/asap7sc7p5t_28_L_220121a.gds",
]

[[corner]]
name = "SS"
lib = [
  "$libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
lib = [
  "$libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
lib = [
  "$libs/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
]

[[macro]]
name = "fakeram_256x128"
lef = "$views/lef/fakeram_256x128.lef"
lib = "$libs/fakeram_256x128.lib"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$views/lef/fakeram_256x64.lef"
lib = "$libs/fakeram_256x64.lib"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$views/lef/fakeram7_64x256.lef"
lib = "$libs/fakeram7_64x256.lib"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "ibc_part"
lef = "build/ibc_part/ibc_part.lef"
gds = "build/ibc_part/ibc_part.gds"
lib = { slow = "build/ibc_part/ibc_part_SS.lib", typical = "build/ibc_part/ibc_part_TT.lib", fast = "build/ibc_part/ibc_part_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ibc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_top_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# While shifting, the functional ports keep the smallest of their interface shares.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.request_seen", "u_regs.clear_order_toggle", "u_regs.clear_axi_toggle", "u_regs.status_core"]
reason = "request and acknowledge toggles of the configuration transfer, sticky clear toggles and independent status levels, each into its own ibc_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow"]
reason = "the shadow changes only with the request toggle and the core takes it once the synchronized toggle differs from the last one seen"

# POWER
# Bumps at 50 um per rail on the M9 straps, VDD and VSS interleaved on the diagonal. Each
# bump feeds the strap under its 16 um pad at three points.
[power]
sources.VDD = [
  ["M9", 40.0, 34.0], ["M9", 40.0, 40.0], ["M9", 40.0, 46.0],
  ["M9", 90.0, 34.0], ["M9", 90.0, 40.0], ["M9", 90.0, 46.0],
  ["M9", 140.0, 34.0], ["M9", 140.0, 40.0], ["M9", 140.0, 46.0],
  ["M9", 190.0, 34.0], ["M9", 190.0, 40.0], ["M9", 190.0, 46.0],
  ["M9", 240.0, 34.0], ["M9", 240.0, 40.0], ["M9", 240.0, 46.0],
  ["M9", 290.0, 34.0], ["M9", 290.0, 40.0], ["M9", 290.0, 46.0],
  ["M9", 340.0, 34.0], ["M9", 340.0, 40.0], ["M9", 340.0, 46.0],
  ["M9", 390.0, 34.0], ["M9", 390.0, 40.0], ["M9", 390.0, 46.0],
  ["M9", 440.0, 34.0], ["M9", 440.0, 40.0], ["M9", 440.0, 46.0],
  ["M9", 490.0, 34.0], ["M9", 490.0, 40.0], ["M9", 490.0, 46.0],
  ["M9", 540.0, 34.0], ["M9", 540.0, 40.0], ["M9", 540.0, 46.0],
  ["M9", 590.0, 34.0], ["M9", 590.0, 40.0], ["M9", 590.0, 46.0],
  ["M9", 640.0, 34.0], ["M9", 640.0, 40.0], ["M9", 640.0, 46.0],
  ["M9", 690.0, 34.0], ["M9", 690.0, 40.0], ["M9", 690.0, 46.0],
  ["M9", 740.0, 34.0], ["M9", 740.0, 40.0], ["M9", 740.0, 46.0],
  ["M9", 790.0, 34.0], ["M9", 790.0, 40.0], ["M9", 790.0, 46.0],
  ["M9", 840.0, 34.0], ["M9", 840.0, 40.0], ["M9", 840.0, 46.0],
  ["M9", 890.0, 34.0], ["M9", 890.0, 40.0], ["M9", 890.0, 46.0],
  ["M9", 940.0, 34.0], ["M9", 940.0, 40.0], ["M9", 940.0, 46.0],
  ["M9", 990.0, 34.0], ["M9", 990.0, 40.0], ["M9", 990.0, 46.0],
  ["M9", 1040.0, 34.0], ["M9", 1040.0, 40.0], ["M9", 1040.0, 46.0],
  ["M9", 40.0, 84.0], ["M9", 40.0, 90.0], ["M9", 40.0, 96.0],
  ["M9", 90.0, 84.0], ["M9", 90.0, 90.0], ["M9", 90.0, 96.0],
  ["M9", 140.0, 84.0], ["M9", 140.0, 90.0], ["M9", 140.0, 96.0],
  ["M9", 190.0, 84.0], ["M9", 190.0, 90.0], ["M9", 190.0, 96.0],
  ["M9", 240.0, 84.0], ["M9", 240.0, 90.0], ["M9", 240.0, 96.0],
  ["M9", 290.0, 84.0], ["M9", 290.0, 90.0], ["M9", 290.0, 96.0],
  ["M9", 340.0, 84.0], ["M9", 340.0, 90.0], ["M9", 340.0, 96.0],
  ["M9", 390.0, 84.0], ["M9", 390.0, 90.0], ["M9", 390.0, 96.0],
  ["M9", 440.0, 84.0], ["M9", 440.0, 90.0], ["M9", 440.0, 96.0],
  ["M9", 490.0, 84.0], ["M9", 490.0, 90.0], ["M9", 490.0, 96.0],
  ["M9", 540.0, 84.0], ["M9", 540.0, 90.0], ["M9", 540.0, 96.0],
  ["M9", 590.0, 84.0], ["M9", 590.0, 90.0], ["M9", 590.0, 96.0],
  ["M9", 640.0, 84.0], ["M9", 640.0, 90.0], ["M9", 640.0, 96.0],
  ["M9", 690.0, 84.0], ["M9", 690.0, 90.0], ["M9", 690.0, 96.0],
  ["M9", 740.0, 84.0], ["M9", 740.0, 90.0], ["M9", 740.0, 96.0],
  ["M9", 790.0, 84.0], ["M9", 790.0, 90.0], ["M9", 790.0, 96.0],
  ["M9", 840.0, 84.0], ["M9", 840.0, 90.0], ["M9", 840.0, 96.0],
  ["M9", 890.0, 84.0], ["M9", 890.0, 90.0], ["M9", 890.0, 96.0],
  ["M9", 940.0, 84.0], ["M9", 940.0, 90.0], ["M9", 940.0, 96.0],
  ["M9", 990.0, 84.0], ["M9", 990.0, 90.0], ["M9", 990.0, 96.0],
  ["M9", 1040.0, 84.0], ["M9", 1040.0, 90.0], ["M9", 1040.0, 96.0],
  ["M9", 40.0, 134.0], ["M9", 40.0, 140.0], ["M9", 40.0, 146.0],
  ["M9", 90.0, 134.0], ["M9", 90.0, 140.0], ["M9", 90.0, 146.0],
  ["M9", 140.0, 134.0], ["M9", 140.0, 140.0], ["M9", 140.0, 146.0],
  ["M9", 190.0, 134.0], ["M9", 190.0, 140.0], ["M9", 190.0, 146.0],
  ["M9", 240.0, 134.0], ["M9", 240.0, 140.0], ["M9", 240.0, 146.0],
  ["M9", 290.0, 134.0], ["M9", 290.0, 140.0], ["M9", 290.0, 146.0],
  ["M9", 340.0, 134.0], ["M9", 340.0, 140.0], ["M9", 340.0, 146.0],
  ["M9", 390.0, 134.0], ["M9", 390.0, 140.0], ["M9", 390.0, 146.0],
  ["M9", 440.0, 134.0], ["M9", 440.0, 140.0], ["M9", 440.0, 146.0],
  ["M9", 490.0, 134.0], ["M9", 490.0, 140.0], ["M9", 490.0, 146.0],
  ["M9", 540.0, 134.0], ["M9", 540.0, 140.0], ["M9", 540.0, 146.0],
  ["M9", 590.0, 134.0], ["M9", 590.0, 140.0], ["M9", 590.0, 146.0],
  ["M9", 640.0, 134.0], ["M9", 640.0, 140.0], ["M9", 640.0, 146.0],
  ["M9", 690.0, 134.0], ["M9", 690.0, 140.0], ["M9", 690.0, 146.0],
  ["M9", 740.0, 134.0], ["M9", 740.0, 140.0], ["M9", 740.0, 146.0],
  ["M9", 790.0, 134.0], ["M9", 790.0, 140.0], ["M9", 790.0, 146.0],
  ["M9", 840.0, 134.0], ["M9", 840.0, 140.0], ["M9", 840.0, 146.0],
  ["M9", 890.0, 134.0], ["M9", 890.0, 140.0], ["M9", 890.0, 146.0],
  ["M9", 940.0, 134.0], ["M9", 940.0, 140.0], ["M9", 940.0, 146.0],
  ["M9", 990.0, 134.0], ["M9", 990.0, 140.0], ["M9", 990.0, 146.0],
  ["M9", 1040.0, 134.0], ["M9", 1040.0, 140.0], ["M9", 1040.0, 146.0],
  ["M9", 40.0, 184.0], ["M9", 40.0, 190.0], ["M9", 40.0, 196.0],
  ["M9", 90.0, 184.0], ["M9", 90.0, 190.0], ["M9", 90.0, 196.0],
  ["M9", 140.0, 184.0], ["M9", 140.0, 190.0], ["M9", 140.0, 196.0],
  ["M9", 190.0, 184.0], ["M9", 190.0, 190.0], ["M9", 190.0, 196.0],
  ["M9", 240.0, 184.0], ["M9", 240.0, 190.0], ["M9", 240.0, 196.0],
  ["M9", 290.0, 184.0], ["M9", 290.0, 190.0], ["M9", 290.0, 196.0],
  ["M9", 340.0, 184.0], ["M9", 340.0, 190.0], ["M9", 340.0, 196.0],
  ["M9", 390.0, 184.0], ["M9", 390.0, 190.0], ["M9", 390.0, 196.0],
  ["M9", 440.0, 184.0], ["M9", 440.0, 190.0], ["M9", 440.0, 196.0],
  ["M9", 490.0, 184.0], ["M9", 490.0, 190.0], ["M9", 490.0, 196.0],
  ["M9", 540.0, 184.0], ["M9", 540.0, 190.0], ["M9", 540.0, 196.0],
  ["M9", 590.0, 184.0], ["M9", 590.0, 190.0], ["M9", 590.0, 196.0],
  ["M9", 640.0, 184.0], ["M9", 640.0, 190.0], ["M9", 640.0, 196.0],
  ["M9", 690.0, 184.0], ["M9", 690.0, 190.0], ["M9", 690.0, 196.0],
  ["M9", 740.0, 184.0], ["M9", 740.0, 190.0], ["M9", 740.0, 196.0],
  ["M9", 790.0, 184.0], ["M9", 790.0, 190.0], ["M9", 790.0, 196.0],
  ["M9", 840.0, 184.0], ["M9", 840.0, 190.0], ["M9", 840.0, 196.0],
  ["M9", 890.0, 184.0], ["M9", 890.0, 190.0], ["M9", 890.0, 196.0],
  ["M9", 940.0, 184.0], ["M9", 940.0, 190.0], ["M9", 940.0, 196.0],
  ["M9", 990.0, 184.0], ["M9", 990.0, 190.0], ["M9", 990.0, 196.0],
  ["M9", 1040.0, 184.0], ["M9", 1040.0, 190.0], ["M9", 1040.0, 196.0],
  ["M9", 40.0, 234.0], ["M9", 40.0, 240.0], ["M9", 40.0, 246.0],
  ["M9", 90.0, 234.0], ["M9", 90.0, 240.0], ["M9", 90.0, 246.0],
  ["M9", 140.0, 234.0], ["M9", 140.0, 240.0], ["M9", 140.0, 246.0],
  ["M9", 190.0, 234.0], ["M9", 190.0, 240.0], ["M9", 190.0, 246.0],
  ["M9", 240.0, 234.0], ["M9", 240.0, 240.0], ["M9", 240.0, 246.0],
  ["M9", 290.0, 234.0], ["M9", 290.0, 240.0], ["M9", 290.0, 246.0],
  ["M9", 340.0, 234.0], ["M9", 340.0, 240.0], ["M9", 340.0, 246.0],
  ["M9", 390.0, 234.0], ["M9", 390.0, 240.0], ["M9", 390.0, 246.0],
  ["M9", 440.0, 234.0], ["M9", 440.0, 240.0], ["M9", 440.0, 246.0],
  ["M9", 490.0, 234.0], ["M9", 490.0, 240.0], ["M9", 490.0, 246.0],
  ["M9", 540.0, 234.0], ["M9", 540.0, 240.0], ["M9", 540.0, 246.0],
  ["M9", 590.0, 234.0], ["M9", 590.0, 240.0], ["M9", 590.0, 246.0],
  ["M9", 640.0, 234.0], ["M9", 640.0, 240.0], ["M9", 640.0, 246.0],
  ["M9", 690.0, 234.0], ["M9", 690.0, 240.0], ["M9", 690.0, 246.0],
  ["M9", 740.0, 234.0], ["M9", 740.0, 240.0], ["M9", 740.0, 246.0],
  ["M9", 790.0, 234.0], ["M9", 790.0, 240.0], ["M9", 790.0, 246.0],
  ["M9", 840.0, 234.0], ["M9", 840.0, 240.0], ["M9", 840.0, 246.0],
  ["M9", 890.0, 234.0], ["M9", 890.0, 240.0], ["M9", 890.0, 246.0],
  ["M9", 940.0, 234.0], ["M9", 940.0, 240.0], ["M9", 940.0, 246.0],
  ["M9", 990.0, 234.0], ["M9", 990.0, 240.0], ["M9", 990.0, 246.0],
  ["M9", 1040.0, 234.0], ["M9", 1040.0, 240.0], ["M9", 1040.0, 246.0],
]
sources.VSS = [
  ["M9", 65.0, 59.0], ["M9", 65.0, 65.0], ["M9", 65.0, 71.0],
  ["M9", 115.0, 59.0], ["M9", 115.0, 65.0], ["M9", 115.0, 71.0],
  ["M9", 165.0, 59.0], ["M9", 165.0, 65.0], ["M9", 165.0, 71.0],
  ["M9", 215.0, 59.0], ["M9", 215.0, 65.0], ["M9", 215.0, 71.0],
  ["M9", 265.0, 59.0], ["M9", 265.0, 65.0], ["M9", 265.0, 71.0],
  ["M9", 315.0, 59.0], ["M9", 315.0, 65.0], ["M9", 315.0, 71.0],
  ["M9", 365.0, 59.0], ["M9", 365.0, 65.0], ["M9", 365.0, 71.0],
  ["M9", 415.0, 59.0], ["M9", 415.0, 65.0], ["M9", 415.0, 71.0],
  ["M9", 465.0, 59.0], ["M9", 465.0, 65.0], ["M9", 465.0, 71.0],
  ["M9", 515.0, 59.0], ["M9", 515.0, 65.0], ["M9", 515.0, 71.0],
  ["M9", 565.0, 59.0], ["M9", 565.0, 65.0], ["M9", 565.0, 71.0],
  ["M9", 615.0, 59.0], ["M9", 615.0, 65.0], ["M9", 615.0, 71.0],
  ["M9", 665.0, 59.0], ["M9", 665.0, 65.0], ["M9", 665.0, 71.0],
  ["M9", 715.0, 59.0], ["M9", 715.0, 65.0], ["M9", 715.0, 71.0],
  ["M9", 765.0, 59.0], ["M9", 765.0, 65.0], ["M9", 765.0, 71.0],
  ["M9", 815.0, 59.0], ["M9", 815.0, 65.0], ["M9", 815.0, 71.0],
  ["M9", 865.0, 59.0], ["M9", 865.0, 65.0], ["M9", 865.0, 71.0],
  ["M9", 915.0, 59.0], ["M9", 915.0, 65.0], ["M9", 915.0, 71.0],
  ["M9", 965.0, 59.0], ["M9", 965.0, 65.0], ["M9", 965.0, 71.0],
  ["M9", 1015.0, 59.0], ["M9", 1015.0, 65.0], ["M9", 1015.0, 71.0],
  ["M9", 65.0, 109.0], ["M9", 65.0, 115.0], ["M9", 65.0, 121.0],
  ["M9", 115.0, 109.0], ["M9", 115.0, 115.0], ["M9", 115.0, 121.0],
  ["M9", 165.0, 109.0], ["M9", 165.0, 115.0], ["M9", 165.0, 121.0],
  ["M9", 215.0, 109.0], ["M9", 215.0, 115.0], ["M9", 215.0, 121.0],
  ["M9", 265.0, 109.0], ["M9", 265.0, 115.0], ["M9", 265.0, 121.0],
  ["M9", 315.0, 109.0], ["M9", 315.0, 115.0], ["M9", 315.0, 121.0],
  ["M9", 365.0, 109.0], ["M9", 365.0, 115.0], ["M9", 365.0, 121.0],
  ["M9", 415.0, 109.0], ["M9", 415.0, 115.0], ["M9", 415.0, 121.0],
  ["M9", 465.0, 109.0], ["M9", 465.0, 115.0], ["M9", 465.0, 121.0],
  ["M9", 515.0, 109.0], ["M9", 515.0, 115.0], ["M9", 515.0, 121.0],
  ["M9", 565.0, 109.0], ["M9", 565.0, 115.0], ["M9", 565.0, 121.0],
  ["M9", 615.0, 109.0], ["M9", 615.0, 115.0], ["M9", 615.0, 121.0],
  ["M9", 665.0, 109.0], ["M9", 665.0, 115.0], ["M9", 665.0, 121.0],
  ["M9", 715.0, 109.0], ["M9", 715.0, 115.0], ["M9", 715.0, 121.0],
  ["M9", 765.0, 109.0], ["M9", 765.0, 115.0], ["M9", 765.0, 121.0],
  ["M9", 815.0, 109.0], ["M9", 815.0, 115.0], ["M9", 815.0, 121.0],
  ["M9", 865.0, 109.0], ["M9", 865.0, 115.0], ["M9", 865.0, 121.0],
  ["M9", 915.0, 109.0], ["M9", 915.0, 115.0], ["M9", 915.0, 121.0],
  ["M9", 965.0, 109.0], ["M9", 965.0, 115.0], ["M9", 965.0, 121.0],
  ["M9", 1015.0, 109.0], ["M9", 1015.0, 115.0], ["M9", 1015.0, 121.0],
  ["M9", 65.0, 159.0], ["M9", 65.0, 165.0], ["M9", 65.0, 171.0],
  ["M9", 115.0, 159.0], ["M9", 115.0, 165.0], ["M9", 115.0, 171.0],
  ["M9", 165.0, 159.0], ["M9", 165.0, 165.0], ["M9", 165.0, 171.0],
  ["M9", 215.0, 159.0], ["M9", 215.0, 165.0], ["M9", 215.0, 171.0],
  ["M9", 265.0, 159.0], ["M9", 265.0, 165.0], ["M9", 265.0, 171.0],
  ["M9", 315.0, 159.0], ["M9", 315.0, 165.0], ["M9", 315.0, 171.0],
  ["M9", 365.0, 159.0], ["M9", 365.0, 165.0], ["M9", 365.0, 171.0],
  ["M9", 415.0, 159.0], ["M9", 415.0, 165.0], ["M9", 415.0, 171.0],
  ["M9", 465.0, 159.0], ["M9", 465.0, 165.0], ["M9", 465.0, 171.0],
  ["M9", 515.0, 159.0], ["M9", 515.0, 165.0], ["M9", 515.0, 171.0],
  ["M9", 565.0, 159.0], ["M9", 565.0, 165.0], ["M9", 565.0, 171.0],
  ["M9", 615.0, 159.0], ["M9", 615.0, 165.0], ["M9", 615.0, 171.0],
  ["M9", 665.0, 159.0], ["M9", 665.0, 165.0], ["M9", 665.0, 171.0],
  ["M9", 715.0, 159.0], ["M9", 715.0, 165.0], ["M9", 715.0, 171.0],
  ["M9", 765.0, 159.0], ["M9", 765.0, 165.0], ["M9", 765.0, 171.0],
  ["M9", 815.0, 159.0], ["M9", 815.0, 165.0], ["M9", 815.0, 171.0],
  ["M9", 865.0, 159.0], ["M9", 865.0, 165.0], ["M9", 865.0, 171.0],
  ["M9", 915.0, 159.0], ["M9", 915.0, 165.0], ["M9", 915.0, 171.0],
  ["M9", 965.0, 159.0], ["M9", 965.0, 165.0], ["M9", 965.0, 171.0],
  ["M9", 1015.0, 159.0], ["M9", 1015.0, 165.0], ["M9", 1015.0, 171.0],
  ["M9", 65.0, 209.0], ["M9", 65.0, 215.0], ["M9", 65.0, 221.0],
  ["M9", 115.0, 209.0], ["M9", 115.0, 215.0], ["M9", 115.0, 221.0],
  ["M9", 165.0, 209.0], ["M9", 165.0, 215.0], ["M9", 165.0, 221.0],
  ["M9", 215.0, 209.0], ["M9", 215.0, 215.0], ["M9", 215.0, 221.0],
  ["M9", 265.0, 209.0], ["M9", 265.0, 215.0], ["M9", 265.0, 221.0],
  ["M9", 315.0, 209.0], ["M9", 315.0, 215.0], ["M9", 315.0, 221.0],
  ["M9", 365.0, 209.0], ["M9", 365.0, 215.0], ["M9", 365.0, 221.0],
  ["M9", 415.0, 209.0], ["M9", 415.0, 215.0], ["M9", 415.0, 221.0],
  ["M9", 465.0, 209.0], ["M9", 465.0, 215.0], ["M9", 465.0, 221.0],
  ["M9", 515.0, 209.0], ["M9", 515.0, 215.0], ["M9", 515.0, 221.0],
  ["M9", 565.0, 209.0], ["M9", 565.0, 215.0], ["M9", 565.0, 221.0],
  ["M9", 615.0, 209.0], ["M9", 615.0, 215.0], ["M9", 615.0, 221.0],
  ["M9", 665.0, 209.0], ["M9", 665.0, 215.0], ["M9", 665.0, 221.0],
  ["M9", 715.0, 209.0], ["M9", 715.0, 215.0], ["M9", 715.0, 221.0],
  ["M9", 765.0, 209.0], ["M9", 765.0, 215.0], ["M9", 765.0, 221.0],
  ["M9", 815.0, 209.0], ["M9", 815.0, 215.0], ["M9", 815.0, 221.0],
  ["M9", 865.0, 209.0], ["M9", 865.0, 215.0], ["M9", 865.0, 221.0],
  ["M9", 915.0, 209.0], ["M9", 915.0, 215.0], ["M9", 915.0, 221.0],
  ["M9", 965.0, 209.0], ["M9", 965.0, 215.0], ["M9", 965.0, 221.0],
  ["M9", 1015.0, 209.0], ["M9", 1015.0, 215.0], ["M9", 1015.0, 221.0],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"
