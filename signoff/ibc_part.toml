include = "signoff/ibc_part.limits.toml"
design = "designs/ibc_part.json"

[vars]
views = "build/platform/asap7"
libs = "build/platform/asap7/lib/NLDM"

[files]
synth = "build/ibc_part/synth.v"
def = "build/ibc_part/routed.def"
gds = "build/ibc_part/ibc_part.gds"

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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ibc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_part_shift.sdc"]

# PORT BUDGETS
# The chains reach the top's south edge without a register, so they get the larger share.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The read-data broadcast comes from the top's half-die copy next to the partition.
[[timing.port]]
name = "rd_*"
input_ns = [0.02, 0.50]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# HAND-OFF VIEWS
# The committed abstract and timing models equal the ones the routed partition gives.
[[rebuilt]]
committed = "views/ibc_part/ibc_part.lef"
built = "build/ibc_part/ibc_part.lef"

[[rebuilt]]
committed = "views/ibc_part/ibc_part_*.lib"
built = "build/ibc_part/ibc_part_*.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"
