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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "reserved bits of the register port's write data: no register field takes them, and writes ignore them (Interface specification, register map)"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "a partition reads its scan_in only while scan_en is high; functional mode holds scan_en low, so the ports reach no register's functional input"

[[crossing]]
scheme = "other"
from = ["u_regs.*"]
to = ["scan_out[36]", "scan_out[37]"]
modes = ["func"]
reason = "the reg_clk chains end on scan_out[36] and [37], which carry the last register of each chain only for a tester in shift mode; nothing samples them in functional mode, and the stitch picks which register ends each chain"
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.request_seen", "u_regs.clear_order_toggle", "u_regs.clear_axi_toggle", "u_regs.status_core", "u_reg_reset_sync.rst_n"]
reason = "request and acknowledge toggles of the configuration transfer, sticky clear toggles, the register-side reset as a level into the core, and independent status levels, each into its own ibc_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow"]
reason = "the shadow changes only with the request toggle and the core takes it once the synchronized toggle differs from the last one seen"

# POWER
# Bumps at 50 um per rail on the M9 straps, VDD and VSS interleaved on the diagonal. Each
# bump feeds the strap under its 16 um pad at three points. Generated from the routed DEF
# by flow/bump_sources.py.
[power]
sources.VDD = [
  ["M9", 42.184, 34.0], ["M9", 42.184, 40.0], ["M9", 42.184, 46.0],
  ["M9", 92.184, 34.0], ["M9", 92.184, 40.0], ["M9", 92.184, 46.0],
  ["M9", 142.184, 34.0], ["M9", 142.184, 40.0], ["M9", 142.184, 46.0],
  ["M9", 192.184, 34.0], ["M9", 192.184, 40.0], ["M9", 192.184, 46.0],
  ["M9", 242.184, 34.0], ["M9", 242.184, 40.0], ["M9", 242.184, 46.0],
  ["M9", 292.184, 34.0], ["M9", 292.184, 40.0], ["M9", 292.184, 46.0],
  ["M9", 342.184, 34.0], ["M9", 342.184, 40.0], ["M9", 342.184, 46.0],
  ["M9", 392.184, 34.0], ["M9", 392.184, 40.0], ["M9", 392.184, 46.0],
  ["M9", 442.184, 34.0], ["M9", 442.184, 40.0], ["M9", 442.184, 46.0],
  ["M9", 492.184, 34.0], ["M9", 492.184, 40.0], ["M9", 492.184, 46.0],
  ["M9", 542.184, 34.0], ["M9", 542.184, 40.0], ["M9", 542.184, 46.0],
  ["M9", 592.184, 34.0], ["M9", 592.184, 40.0], ["M9", 592.184, 46.0],
  ["M9", 642.184, 34.0], ["M9", 642.184, 40.0], ["M9", 642.184, 46.0],
  ["M9", 692.184, 34.0], ["M9", 692.184, 40.0], ["M9", 692.184, 46.0],
  ["M9", 742.184, 34.0], ["M9", 742.184, 40.0], ["M9", 742.184, 46.0],
  ["M9", 792.184, 34.0], ["M9", 792.184, 40.0], ["M9", 792.184, 46.0],
  ["M9", 842.184, 34.0], ["M9", 842.184, 40.0], ["M9", 842.184, 46.0],
  ["M9", 892.184, 34.0], ["M9", 892.184, 40.0], ["M9", 892.184, 46.0],
  ["M9", 942.184, 34.0], ["M9", 942.184, 40.0], ["M9", 942.184, 46.0],
  ["M9", 992.184, 34.0], ["M9", 992.184, 40.0], ["M9", 992.184, 46.0],
  ["M9", 1042.184, 34.0], ["M9", 1042.184, 40.0], ["M9", 1042.184, 46.0],
  ["M9", 1092.184, 34.0], ["M9", 1092.184, 40.0], ["M9", 1092.184, 46.0],
  ["M9", 1142.184, 34.0], ["M9", 1142.184, 40.0], ["M9", 1142.184, 46.0],
  ["M9", 1192.184, 34.0], ["M9", 1192.184, 40.0], ["M9", 1192.184, 46.0],
  ["M9", 1242.184, 34.0], ["M9", 1242.184, 40.0], ["M9", 1242.184, 46.0],
  ["M9", 42.184, 84.0], ["M9", 42.184, 90.0], ["M9", 42.184, 96.0],
  ["M9", 92.184, 84.0], ["M9", 92.184, 90.0], ["M9", 92.184, 96.0],
  ["M9", 142.184, 84.0], ["M9", 142.184, 90.0], ["M9", 142.184, 96.0],
  ["M9", 192.184, 84.0], ["M9", 192.184, 90.0], ["M9", 192.184, 96.0],
  ["M9", 242.184, 84.0], ["M9", 242.184, 90.0], ["M9", 242.184, 96.0],
  ["M9", 292.184, 84.0], ["M9", 292.184, 90.0], ["M9", 292.184, 96.0],
  ["M9", 342.184, 84.0], ["M9", 342.184, 90.0], ["M9", 342.184, 96.0],
  ["M9", 392.184, 84.0], ["M9", 392.184, 90.0], ["M9", 392.184, 96.0],
  ["M9", 442.184, 84.0], ["M9", 442.184, 90.0], ["M9", 442.184, 96.0],
  ["M9", 492.184, 84.0], ["M9", 492.184, 90.0], ["M9", 492.184, 96.0],
  ["M9", 542.184, 84.0], ["M9", 542.184, 90.0], ["M9", 542.184, 96.0],
  ["M9", 592.184, 84.0], ["M9", 592.184, 90.0], ["M9", 592.184, 96.0],
  ["M9", 642.184, 84.0], ["M9", 642.184, 90.0], ["M9", 642.184, 96.0],
  ["M9", 692.184, 84.0], ["M9", 692.184, 90.0], ["M9", 692.184, 96.0],
  ["M9", 742.184, 84.0], ["M9", 742.184, 90.0], ["M9", 742.184, 96.0],
  ["M9", 792.184, 84.0], ["M9", 792.184, 90.0], ["M9", 792.184, 96.0],
  ["M9", 842.184, 84.0], ["M9", 842.184, 90.0], ["M9", 842.184, 96.0],
  ["M9", 892.184, 84.0], ["M9", 892.184, 90.0], ["M9", 892.184, 96.0],
  ["M9", 942.184, 84.0], ["M9", 942.184, 90.0], ["M9", 942.184, 96.0],
  ["M9", 992.184, 84.0], ["M9", 992.184, 90.0], ["M9", 992.184, 96.0],
  ["M9", 1042.184, 84.0], ["M9", 1042.184, 90.0], ["M9", 1042.184, 96.0],
  ["M9", 1092.184, 84.0], ["M9", 1092.184, 90.0], ["M9", 1092.184, 96.0],
  ["M9", 1142.184, 84.0], ["M9", 1142.184, 90.0], ["M9", 1142.184, 96.0],
  ["M9", 1192.184, 84.0], ["M9", 1192.184, 90.0], ["M9", 1192.184, 96.0],
  ["M9", 1242.184, 84.0], ["M9", 1242.184, 90.0], ["M9", 1242.184, 96.0],
  ["M9", 42.184, 134.0], ["M9", 42.184, 140.0], ["M9", 42.184, 146.0],
  ["M9", 92.184, 134.0], ["M9", 92.184, 140.0], ["M9", 92.184, 146.0],
  ["M9", 142.184, 134.0], ["M9", 142.184, 140.0], ["M9", 142.184, 146.0],
  ["M9", 192.184, 134.0], ["M9", 192.184, 140.0], ["M9", 192.184, 146.0],
  ["M9", 242.184, 134.0], ["M9", 242.184, 140.0], ["M9", 242.184, 146.0],
  ["M9", 292.184, 134.0], ["M9", 292.184, 140.0], ["M9", 292.184, 146.0],
  ["M9", 342.184, 134.0], ["M9", 342.184, 140.0], ["M9", 342.184, 146.0],
  ["M9", 392.184, 134.0], ["M9", 392.184, 140.0], ["M9", 392.184, 146.0],
  ["M9", 442.184, 134.0], ["M9", 442.184, 140.0], ["M9", 442.184, 146.0],
  ["M9", 492.184, 134.0], ["M9", 492.184, 140.0], ["M9", 492.184, 146.0],
  ["M9", 542.184, 134.0], ["M9", 542.184, 140.0], ["M9", 542.184, 146.0],
  ["M9", 592.184, 134.0], ["M9", 592.184, 140.0], ["M9", 592.184, 146.0],
  ["M9", 642.184, 134.0], ["M9", 642.184, 140.0], ["M9", 642.184, 146.0],
  ["M9", 692.184, 134.0], ["M9", 692.184, 140.0], ["M9", 692.184, 146.0],
  ["M9", 742.184, 134.0], ["M9", 742.184, 140.0], ["M9", 742.184, 146.0],
  ["M9", 792.184, 134.0], ["M9", 792.184, 140.0], ["M9", 792.184, 146.0],
  ["M9", 842.184, 134.0], ["M9", 842.184, 140.0], ["M9", 842.184, 146.0],
  ["M9", 892.184, 134.0], ["M9", 892.184, 140.0], ["M9", 892.184, 146.0],
  ["M9", 942.184, 134.0], ["M9", 942.184, 140.0], ["M9", 942.184, 146.0],
  ["M9", 992.184, 134.0], ["M9", 992.184, 140.0], ["M9", 992.184, 146.0],
  ["M9", 1042.184, 134.0], ["M9", 1042.184, 140.0], ["M9", 1042.184, 146.0],
  ["M9", 1092.184, 134.0], ["M9", 1092.184, 140.0], ["M9", 1092.184, 146.0],
  ["M9", 1142.184, 134.0], ["M9", 1142.184, 140.0], ["M9", 1142.184, 146.0],
  ["M9", 1192.184, 134.0], ["M9", 1192.184, 140.0], ["M9", 1192.184, 146.0],
  ["M9", 1242.184, 134.0], ["M9", 1242.184, 140.0], ["M9", 1242.184, 146.0],
  ["M9", 42.184, 184.0], ["M9", 42.184, 190.0], ["M9", 42.184, 196.0],
  ["M9", 92.184, 184.0], ["M9", 92.184, 190.0], ["M9", 92.184, 196.0],
  ["M9", 142.184, 184.0], ["M9", 142.184, 190.0], ["M9", 142.184, 196.0],
  ["M9", 192.184, 184.0], ["M9", 192.184, 190.0], ["M9", 192.184, 196.0],
  ["M9", 242.184, 184.0], ["M9", 242.184, 190.0], ["M9", 242.184, 196.0],
  ["M9", 292.184, 184.0], ["M9", 292.184, 190.0], ["M9", 292.184, 196.0],
  ["M9", 342.184, 184.0], ["M9", 342.184, 190.0], ["M9", 342.184, 196.0],
  ["M9", 392.184, 184.0], ["M9", 392.184, 190.0], ["M9", 392.184, 196.0],
  ["M9", 442.184, 184.0], ["M9", 442.184, 190.0], ["M9", 442.184, 196.0],
  ["M9", 492.184, 184.0], ["M9", 492.184, 190.0], ["M9", 492.184, 196.0],
  ["M9", 542.184, 184.0], ["M9", 542.184, 190.0], ["M9", 542.184, 196.0],
  ["M9", 592.184, 184.0], ["M9", 592.184, 190.0], ["M9", 592.184, 196.0],
  ["M9", 642.184, 184.0], ["M9", 642.184, 190.0], ["M9", 642.184, 196.0],
  ["M9", 692.184, 184.0], ["M9", 692.184, 190.0], ["M9", 692.184, 196.0],
  ["M9", 742.184, 184.0], ["M9", 742.184, 190.0], ["M9", 742.184, 196.0],
  ["M9", 792.184, 184.0], ["M9", 792.184, 190.0], ["M9", 792.184, 196.0],
  ["M9", 842.184, 184.0], ["M9", 842.184, 190.0], ["M9", 842.184, 196.0],
  ["M9", 892.184, 184.0], ["M9", 892.184, 190.0], ["M9", 892.184, 196.0],
  ["M9", 942.184, 184.0], ["M9", 942.184, 190.0], ["M9", 942.184, 196.0],
  ["M9", 992.184, 184.0], ["M9", 992.184, 190.0], ["M9", 992.184, 196.0],
  ["M9", 1042.184, 184.0], ["M9", 1042.184, 190.0], ["M9", 1042.184, 196.0],
  ["M9", 1092.184, 184.0], ["M9", 1092.184, 190.0], ["M9", 1092.184, 196.0],
  ["M9", 1142.184, 184.0], ["M9", 1142.184, 190.0], ["M9", 1142.184, 196.0],
  ["M9", 1192.184, 184.0], ["M9", 1192.184, 190.0], ["M9", 1192.184, 196.0],
  ["M9", 1242.184, 184.0], ["M9", 1242.184, 190.0], ["M9", 1242.184, 196.0],
  ["M9", 42.184, 234.0], ["M9", 42.184, 240.0], ["M9", 42.184, 246.0],
  ["M9", 92.184, 234.0], ["M9", 92.184, 240.0], ["M9", 92.184, 246.0],
  ["M9", 142.184, 234.0], ["M9", 142.184, 240.0], ["M9", 142.184, 246.0],
  ["M9", 192.184, 234.0], ["M9", 192.184, 240.0], ["M9", 192.184, 246.0],
  ["M9", 242.184, 234.0], ["M9", 242.184, 240.0], ["M9", 242.184, 246.0],
  ["M9", 292.184, 234.0], ["M9", 292.184, 240.0], ["M9", 292.184, 246.0],
  ["M9", 342.184, 234.0], ["M9", 342.184, 240.0], ["M9", 342.184, 246.0],
  ["M9", 392.184, 234.0], ["M9", 392.184, 240.0], ["M9", 392.184, 246.0],
  ["M9", 442.184, 234.0], ["M9", 442.184, 240.0], ["M9", 442.184, 246.0],
  ["M9", 492.184, 234.0], ["M9", 492.184, 240.0], ["M9", 492.184, 246.0],
  ["M9", 542.184, 234.0], ["M9", 542.184, 240.0], ["M9", 542.184, 246.0],
  ["M9", 592.184, 234.0], ["M9", 592.184, 240.0], ["M9", 592.184, 246.0],
  ["M9", 642.184, 234.0], ["M9", 642.184, 240.0], ["M9", 642.184, 246.0],
  ["M9", 692.184, 234.0], ["M9", 692.184, 240.0], ["M9", 692.184, 246.0],
  ["M9", 742.184, 234.0], ["M9", 742.184, 240.0], ["M9", 742.184, 246.0],
  ["M9", 792.184, 234.0], ["M9", 792.184, 240.0], ["M9", 792.184, 246.0],
  ["M9", 842.184, 234.0], ["M9", 842.184, 240.0], ["M9", 842.184, 246.0],
  ["M9", 892.184, 234.0], ["M9", 892.184, 240.0], ["M9", 892.184, 246.0],
  ["M9", 942.184, 234.0], ["M9", 942.184, 240.0], ["M9", 942.184, 246.0],
  ["M9", 992.184, 234.0], ["M9", 992.184, 240.0], ["M9", 992.184, 246.0],
  ["M9", 1042.184, 234.0], ["M9", 1042.184, 240.0], ["M9", 1042.184, 246.0],
  ["M9", 1092.184, 234.0], ["M9", 1092.184, 240.0], ["M9", 1092.184, 246.0],
  ["M9", 1142.184, 234.0], ["M9", 1142.184, 240.0], ["M9", 1142.184, 246.0],
  ["M9", 1192.184, 234.0], ["M9", 1192.184, 240.0], ["M9", 1192.184, 246.0],
  ["M9", 1242.184, 234.0], ["M9", 1242.184, 240.0], ["M9", 1242.184, 246.0],
  ["M9", 42.184, 284.0], ["M9", 42.184, 290.0], ["M9", 42.184, 296.0],
  ["M9", 92.184, 284.0], ["M9", 92.184, 290.0], ["M9", 92.184, 296.0],
  ["M9", 142.184, 284.0], ["M9", 142.184, 290.0], ["M9", 142.184, 296.0],
  ["M9", 192.184, 284.0], ["M9", 192.184, 290.0], ["M9", 192.184, 296.0],
  ["M9", 242.184, 284.0], ["M9", 242.184, 290.0], ["M9", 242.184, 296.0],
  ["M9", 292.184, 284.0], ["M9", 292.184, 290.0], ["M9", 292.184, 296.0],
  ["M9", 342.184, 284.0], ["M9", 342.184, 290.0], ["M9", 342.184, 296.0],
  ["M9", 392.184, 284.0], ["M9", 392.184, 290.0], ["M9", 392.184, 296.0],
  ["M9", 442.184, 284.0], ["M9", 442.184, 290.0], ["M9", 442.184, 296.0],
  ["M9", 492.184, 284.0], ["M9", 492.184, 290.0], ["M9", 492.184, 296.0],
  ["M9", 542.184, 284.0], ["M9", 542.184, 290.0], ["M9", 542.184, 296.0],
  ["M9", 592.184, 284.0], ["M9", 592.184, 290.0], ["M9", 592.184, 296.0],
  ["M9", 642.184, 284.0], ["M9", 642.184, 290.0], ["M9", 642.184, 296.0],
  ["M9", 692.184, 284.0], ["M9", 692.184, 290.0], ["M9", 692.184, 296.0],
  ["M9", 742.184, 284.0], ["M9", 742.184, 290.0], ["M9", 742.184, 296.0],
  ["M9", 792.184, 284.0], ["M9", 792.184, 290.0], ["M9", 792.184, 296.0],
  ["M9", 842.184, 284.0], ["M9", 842.184, 290.0], ["M9", 842.184, 296.0],
  ["M9", 892.184, 284.0], ["M9", 892.184, 290.0], ["M9", 892.184, 296.0],
  ["M9", 942.184, 284.0], ["M9", 942.184, 290.0], ["M9", 942.184, 296.0],
  ["M9", 992.184, 284.0], ["M9", 992.184, 290.0], ["M9", 992.184, 296.0],
  ["M9", 1042.184, 284.0], ["M9", 1042.184, 290.0], ["M9", 1042.184, 296.0],
  ["M9", 1092.184, 284.0], ["M9", 1092.184, 290.0], ["M9", 1092.184, 296.0],
  ["M9", 1142.184, 284.0], ["M9", 1142.184, 290.0], ["M9", 1142.184, 296.0],
  ["M9", 1192.184, 284.0], ["M9", 1192.184, 290.0], ["M9", 1192.184, 296.0],
  ["M9", 1242.184, 284.0], ["M9", 1242.184, 290.0], ["M9", 1242.184, 296.0],
]
sources.VSS = [
  ["M9", 17.184, 59.0], ["M9", 17.184, 65.0], ["M9", 17.184, 71.0],
  ["M9", 67.184, 59.0], ["M9", 67.184, 65.0], ["M9", 67.184, 71.0],
  ["M9", 117.184, 59.0], ["M9", 117.184, 65.0], ["M9", 117.184, 71.0],
  ["M9", 167.184, 59.0], ["M9", 167.184, 65.0], ["M9", 167.184, 71.0],
  ["M9", 217.184, 59.0], ["M9", 217.184, 65.0], ["M9", 217.184, 71.0],
  ["M9", 267.184, 59.0], ["M9", 267.184, 65.0], ["M9", 267.184, 71.0],
  ["M9", 317.184, 59.0], ["M9", 317.184, 65.0], ["M9", 317.184, 71.0],
  ["M9", 367.184, 59.0], ["M9", 367.184, 65.0], ["M9", 367.184, 71.0],
  ["M9", 417.184, 59.0], ["M9", 417.184, 65.0], ["M9", 417.184, 71.0],
  ["M9", 467.184, 59.0], ["M9", 467.184, 65.0], ["M9", 467.184, 71.0],
  ["M9", 517.184, 59.0], ["M9", 517.184, 65.0], ["M9", 517.184, 71.0],
  ["M9", 567.184, 59.0], ["M9", 567.184, 65.0], ["M9", 567.184, 71.0],
  ["M9", 617.184, 59.0], ["M9", 617.184, 65.0], ["M9", 617.184, 71.0],
  ["M9", 667.184, 59.0], ["M9", 667.184, 65.0], ["M9", 667.184, 71.0],
  ["M9", 717.184, 59.0], ["M9", 717.184, 65.0], ["M9", 717.184, 71.0],
  ["M9", 767.184, 59.0], ["M9", 767.184, 65.0], ["M9", 767.184, 71.0],
  ["M9", 817.184, 59.0], ["M9", 817.184, 65.0], ["M9", 817.184, 71.0],
  ["M9", 867.184, 59.0], ["M9", 867.184, 65.0], ["M9", 867.184, 71.0],
  ["M9", 917.184, 59.0], ["M9", 917.184, 65.0], ["M9", 917.184, 71.0],
  ["M9", 967.184, 59.0], ["M9", 967.184, 65.0], ["M9", 967.184, 71.0],
  ["M9", 1017.184, 59.0], ["M9", 1017.184, 65.0], ["M9", 1017.184, 71.0],
  ["M9", 1067.184, 59.0], ["M9", 1067.184, 65.0], ["M9", 1067.184, 71.0],
  ["M9", 1117.184, 59.0], ["M9", 1117.184, 65.0], ["M9", 1117.184, 71.0],
  ["M9", 1167.184, 59.0], ["M9", 1167.184, 65.0], ["M9", 1167.184, 71.0],
  ["M9", 1217.184, 59.0], ["M9", 1217.184, 65.0], ["M9", 1217.184, 71.0],
  ["M9", 1267.184, 59.0], ["M9", 1267.184, 65.0], ["M9", 1267.184, 71.0],
  ["M9", 17.184, 109.0], ["M9", 17.184, 115.0], ["M9", 17.184, 121.0],
  ["M9", 67.184, 109.0], ["M9", 67.184, 115.0], ["M9", 67.184, 121.0],
  ["M9", 117.184, 109.0], ["M9", 117.184, 115.0], ["M9", 117.184, 121.0],
  ["M9", 167.184, 109.0], ["M9", 167.184, 115.0], ["M9", 167.184, 121.0],
  ["M9", 217.184, 109.0], ["M9", 217.184, 115.0], ["M9", 217.184, 121.0],
  ["M9", 267.184, 109.0], ["M9", 267.184, 115.0], ["M9", 267.184, 121.0],
  ["M9", 317.184, 109.0], ["M9", 317.184, 115.0], ["M9", 317.184, 121.0],
  ["M9", 367.184, 109.0], ["M9", 367.184, 115.0], ["M9", 367.184, 121.0],
  ["M9", 417.184, 109.0], ["M9", 417.184, 115.0], ["M9", 417.184, 121.0],
  ["M9", 467.184, 109.0], ["M9", 467.184, 115.0], ["M9", 467.184, 121.0],
  ["M9", 517.184, 109.0], ["M9", 517.184, 115.0], ["M9", 517.184, 121.0],
  ["M9", 567.184, 109.0], ["M9", 567.184, 115.0], ["M9", 567.184, 121.0],
  ["M9", 617.184, 109.0], ["M9", 617.184, 115.0], ["M9", 617.184, 121.0],
  ["M9", 667.184, 109.0], ["M9", 667.184, 115.0], ["M9", 667.184, 121.0],
  ["M9", 717.184, 109.0], ["M9", 717.184, 115.0], ["M9", 717.184, 121.0],
  ["M9", 767.184, 109.0], ["M9", 767.184, 115.0], ["M9", 767.184, 121.0],
  ["M9", 817.184, 109.0], ["M9", 817.184, 115.0], ["M9", 817.184, 121.0],
  ["M9", 867.184, 109.0], ["M9", 867.184, 115.0], ["M9", 867.184, 121.0],
  ["M9", 917.184, 109.0], ["M9", 917.184, 115.0], ["M9", 917.184, 121.0],
  ["M9", 967.184, 109.0], ["M9", 967.184, 115.0], ["M9", 967.184, 121.0],
  ["M9", 1017.184, 109.0], ["M9", 1017.184, 115.0], ["M9", 1017.184, 121.0],
  ["M9", 1067.184, 109.0], ["M9", 1067.184, 115.0], ["M9", 1067.184, 121.0],
  ["M9", 1117.184, 109.0], ["M9", 1117.184, 115.0], ["M9", 1117.184, 121.0],
  ["M9", 1167.184, 109.0], ["M9", 1167.184, 115.0], ["M9", 1167.184, 121.0],
  ["M9", 1217.184, 109.0], ["M9", 1217.184, 115.0], ["M9", 1217.184, 121.0],
  ["M9", 1267.184, 109.0], ["M9", 1267.184, 115.0], ["M9", 1267.184, 121.0],
  ["M9", 17.184, 159.0], ["M9", 17.184, 165.0], ["M9", 17.184, 171.0],
  ["M9", 67.184, 159.0], ["M9", 67.184, 165.0], ["M9", 67.184, 171.0],
  ["M9", 117.184, 159.0], ["M9", 117.184, 165.0], ["M9", 117.184, 171.0],
  ["M9", 167.184, 159.0], ["M9", 167.184, 165.0], ["M9", 167.184, 171.0],
  ["M9", 217.184, 159.0], ["M9", 217.184, 165.0], ["M9", 217.184, 171.0],
  ["M9", 267.184, 159.0], ["M9", 267.184, 165.0], ["M9", 267.184, 171.0],
  ["M9", 317.184, 159.0], ["M9", 317.184, 165.0], ["M9", 317.184, 171.0],
  ["M9", 367.184, 159.0], ["M9", 367.184, 165.0], ["M9", 367.184, 171.0],
  ["M9", 417.184, 159.0], ["M9", 417.184, 165.0], ["M9", 417.184, 171.0],
  ["M9", 467.184, 159.0], ["M9", 467.184, 165.0], ["M9", 467.184, 171.0],
  ["M9", 517.184, 159.0], ["M9", 517.184, 165.0], ["M9", 517.184, 171.0],
  ["M9", 567.184, 159.0], ["M9", 567.184, 165.0], ["M9", 567.184, 171.0],
  ["M9", 617.184, 159.0], ["M9", 617.184, 165.0], ["M9", 617.184, 171.0],
  ["M9", 667.184, 159.0], ["M9", 667.184, 165.0], ["M9", 667.184, 171.0],
  ["M9", 717.184, 159.0], ["M9", 717.184, 165.0], ["M9", 717.184, 171.0],
  ["M9", 767.184, 159.0], ["M9", 767.184, 165.0], ["M9", 767.184, 171.0],
  ["M9", 817.184, 159.0], ["M9", 817.184, 165.0], ["M9", 817.184, 171.0],
  ["M9", 867.184, 159.0], ["M9", 867.184, 165.0], ["M9", 867.184, 171.0],
  ["M9", 917.184, 159.0], ["M9", 917.184, 165.0], ["M9", 917.184, 171.0],
  ["M9", 967.184, 159.0], ["M9", 967.184, 165.0], ["M9", 967.184, 171.0],
  ["M9", 1017.184, 159.0], ["M9", 1017.184, 165.0], ["M9", 1017.184, 171.0],
  ["M9", 1067.184, 159.0], ["M9", 1067.184, 165.0], ["M9", 1067.184, 171.0],
  ["M9", 1117.184, 159.0], ["M9", 1117.184, 165.0], ["M9", 1117.184, 171.0],
  ["M9", 1167.184, 159.0], ["M9", 1167.184, 165.0], ["M9", 1167.184, 171.0],
  ["M9", 1217.184, 159.0], ["M9", 1217.184, 165.0], ["M9", 1217.184, 171.0],
  ["M9", 1267.184, 159.0], ["M9", 1267.184, 165.0], ["M9", 1267.184, 171.0],
  ["M9", 17.184, 209.0], ["M9", 17.184, 215.0], ["M9", 17.184, 221.0],
  ["M9", 67.184, 209.0], ["M9", 67.184, 215.0], ["M9", 67.184, 221.0],
  ["M9", 117.184, 209.0], ["M9", 117.184, 215.0], ["M9", 117.184, 221.0],
  ["M9", 167.184, 209.0], ["M9", 167.184, 215.0], ["M9", 167.184, 221.0],
  ["M9", 217.184, 209.0], ["M9", 217.184, 215.0], ["M9", 217.184, 221.0],
  ["M9", 267.184, 209.0], ["M9", 267.184, 215.0], ["M9", 267.184, 221.0],
  ["M9", 317.184, 209.0], ["M9", 317.184, 215.0], ["M9", 317.184, 221.0],
  ["M9", 367.184, 209.0], ["M9", 367.184, 215.0], ["M9", 367.184, 221.0],
  ["M9", 417.184, 209.0], ["M9", 417.184, 215.0], ["M9", 417.184, 221.0],
  ["M9", 467.184, 209.0], ["M9", 467.184, 215.0], ["M9", 467.184, 221.0],
  ["M9", 517.184, 209.0], ["M9", 517.184, 215.0], ["M9", 517.184, 221.0],
  ["M9", 567.184, 209.0], ["M9", 567.184, 215.0], ["M9", 567.184, 221.0],
  ["M9", 617.184, 209.0], ["M9", 617.184, 215.0], ["M9", 617.184, 221.0],
  ["M9", 667.184, 209.0], ["M9", 667.184, 215.0], ["M9", 667.184, 221.0],
  ["M9", 717.184, 209.0], ["M9", 717.184, 215.0], ["M9", 717.184, 221.0],
  ["M9", 767.184, 209.0], ["M9", 767.184, 215.0], ["M9", 767.184, 221.0],
  ["M9", 817.184, 209.0], ["M9", 817.184, 215.0], ["M9", 817.184, 221.0],
  ["M9", 867.184, 209.0], ["M9", 867.184, 215.0], ["M9", 867.184, 221.0],
  ["M9", 917.184, 209.0], ["M9", 917.184, 215.0], ["M9", 917.184, 221.0],
  ["M9", 967.184, 209.0], ["M9", 967.184, 215.0], ["M9", 967.184, 221.0],
  ["M9", 1017.184, 209.0], ["M9", 1017.184, 215.0], ["M9", 1017.184, 221.0],
  ["M9", 1067.184, 209.0], ["M9", 1067.184, 215.0], ["M9", 1067.184, 221.0],
  ["M9", 1117.184, 209.0], ["M9", 1117.184, 215.0], ["M9", 1117.184, 221.0],
  ["M9", 1167.184, 209.0], ["M9", 1167.184, 215.0], ["M9", 1167.184, 221.0],
  ["M9", 1217.184, 209.0], ["M9", 1217.184, 215.0], ["M9", 1217.184, 221.0],
  ["M9", 1267.184, 209.0], ["M9", 1267.184, 215.0], ["M9", 1267.184, 221.0],
  ["M9", 17.184, 259.0], ["M9", 17.184, 265.0], ["M9", 17.184, 271.0],
  ["M9", 67.184, 259.0], ["M9", 67.184, 265.0], ["M9", 67.184, 271.0],
  ["M9", 117.184, 259.0], ["M9", 117.184, 265.0], ["M9", 117.184, 271.0],
  ["M9", 167.184, 259.0], ["M9", 167.184, 265.0], ["M9", 167.184, 271.0],
  ["M9", 217.184, 259.0], ["M9", 217.184, 265.0], ["M9", 217.184, 271.0],
  ["M9", 267.184, 259.0], ["M9", 267.184, 265.0], ["M9", 267.184, 271.0],
  ["M9", 317.184, 259.0], ["M9", 317.184, 265.0], ["M9", 317.184, 271.0],
  ["M9", 367.184, 259.0], ["M9", 367.184, 265.0], ["M9", 367.184, 271.0],
  ["M9", 417.184, 259.0], ["M9", 417.184, 265.0], ["M9", 417.184, 271.0],
  ["M9", 467.184, 259.0], ["M9", 467.184, 265.0], ["M9", 467.184, 271.0],
  ["M9", 517.184, 259.0], ["M9", 517.184, 265.0], ["M9", 517.184, 271.0],
  ["M9", 567.184, 259.0], ["M9", 567.184, 265.0], ["M9", 567.184, 271.0],
  ["M9", 617.184, 259.0], ["M9", 617.184, 265.0], ["M9", 617.184, 271.0],
  ["M9", 667.184, 259.0], ["M9", 667.184, 265.0], ["M9", 667.184, 271.0],
  ["M9", 717.184, 259.0], ["M9", 717.184, 265.0], ["M9", 717.184, 271.0],
  ["M9", 767.184, 259.0], ["M9", 767.184, 265.0], ["M9", 767.184, 271.0],
  ["M9", 817.184, 259.0], ["M9", 817.184, 265.0], ["M9", 817.184, 271.0],
  ["M9", 867.184, 259.0], ["M9", 867.184, 265.0], ["M9", 867.184, 271.0],
  ["M9", 917.184, 259.0], ["M9", 917.184, 265.0], ["M9", 917.184, 271.0],
  ["M9", 967.184, 259.0], ["M9", 967.184, 265.0], ["M9", 967.184, 271.0],
  ["M9", 1017.184, 259.0], ["M9", 1017.184, 265.0], ["M9", 1017.184, 271.0],
  ["M9", 1067.184, 259.0], ["M9", 1067.184, 265.0], ["M9", 1067.184, 271.0],
  ["M9", 1117.184, 259.0], ["M9", 1117.184, 265.0], ["M9", 1117.184, 271.0],
  ["M9", 1167.184, 259.0], ["M9", 1167.184, 265.0], ["M9", 1167.184, 271.0],
  ["M9", 1217.184, 259.0], ["M9", 1217.184, 265.0], ["M9", 1217.184, 271.0],
  ["M9", 1267.184, 259.0], ["M9", 1267.184, 265.0], ["M9", 1267.184, 271.0],
  ["M9", 17.184, 309.0], ["M9", 17.184, 315.0], ["M9", 17.184, 321.0],
  ["M9", 67.184, 309.0], ["M9", 67.184, 315.0], ["M9", 67.184, 321.0],
  ["M9", 117.184, 309.0], ["M9", 117.184, 315.0], ["M9", 117.184, 321.0],
  ["M9", 167.184, 309.0], ["M9", 167.184, 315.0], ["M9", 167.184, 321.0],
  ["M9", 217.184, 309.0], ["M9", 217.184, 315.0], ["M9", 217.184, 321.0],
  ["M9", 267.184, 309.0], ["M9", 267.184, 315.0], ["M9", 267.184, 321.0],
  ["M9", 317.184, 309.0], ["M9", 317.184, 315.0], ["M9", 317.184, 321.0],
  ["M9", 367.184, 309.0], ["M9", 367.184, 315.0], ["M9", 367.184, 321.0],
  ["M9", 417.184, 309.0], ["M9", 417.184, 315.0], ["M9", 417.184, 321.0],
  ["M9", 467.184, 309.0], ["M9", 467.184, 315.0], ["M9", 467.184, 321.0],
  ["M9", 517.184, 309.0], ["M9", 517.184, 315.0], ["M9", 517.184, 321.0],
  ["M9", 567.184, 309.0], ["M9", 567.184, 315.0], ["M9", 567.184, 321.0],
  ["M9", 617.184, 309.0], ["M9", 617.184, 315.0], ["M9", 617.184, 321.0],
  ["M9", 667.184, 309.0], ["M9", 667.184, 315.0], ["M9", 667.184, 321.0],
  ["M9", 717.184, 309.0], ["M9", 717.184, 315.0], ["M9", 717.184, 321.0],
  ["M9", 767.184, 309.0], ["M9", 767.184, 315.0], ["M9", 767.184, 321.0],
  ["M9", 817.184, 309.0], ["M9", 817.184, 315.0], ["M9", 817.184, 321.0],
  ["M9", 867.184, 309.0], ["M9", 867.184, 315.0], ["M9", 867.184, 321.0],
  ["M9", 917.184, 309.0], ["M9", 917.184, 315.0], ["M9", 917.184, 321.0],
  ["M9", 967.184, 309.0], ["M9", 967.184, 315.0], ["M9", 967.184, 321.0],
  ["M9", 1017.184, 309.0], ["M9", 1017.184, 315.0], ["M9", 1017.184, 321.0],
  ["M9", 1067.184, 309.0], ["M9", 1067.184, 315.0], ["M9", 1067.184, 321.0],
  ["M9", 1117.184, 309.0], ["M9", 1117.184, 315.0], ["M9", 1117.184, 321.0],
  ["M9", 1167.184, 309.0], ["M9", 1167.184, 315.0], ["M9", 1167.184, 321.0],
  ["M9", 1217.184, 309.0], ["M9", 1217.184, 315.0], ["M9", 1217.184, 321.0],
  ["M9", 1267.184, 309.0], ["M9", 1267.184, 315.0], ["M9", 1267.184, 321.0],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"
