# Sorrento-CE sign-off
include = "signoff/sorrento_ce.limits.toml"
design = "design.json"
related_clocks = [["mclk", "hclk"]]

[vars]
build = "build"

[files]
synth = "$build/synth/sorrento_ce.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/sorrento_ce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorrento_ce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sorrento_ce_capture.sdc"]

# macros of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# unread and constant ports
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY are both no transfer, so only HTRANS[1] decides"

# port budgets by channel
# The locked pattern ch?_* matches no port because sign-off reads '?' literally, so the
# same budgets are written here once for each channel.
[[timing.port]]
name = ["ch0_*", "ch1_*", "ch2_*", "ch3_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# scan ports, 40% of the tclk period each way
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# drivers and loads of the other ports
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
