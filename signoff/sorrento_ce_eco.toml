# Sorrento-CE sign-off of the functional ECO
# Release 1.1 is the released routed database of 1.0 with the patches in eco/, applied by
# make eco. Its settings are the base's, with the patched copy of the design, its netlists
# and layout, and the frozen comparison with the base's routed database.
include = ["signoff/sorrento_ce.limits.toml", "signoff/power_sources.toml"]
name = "sorrento_ce"
design = "$build/eco/design.json"
related_clocks = [["mclk", "hclk"]]
# The constraint audit of the routed block ran past the 60-minute time-out in capture mode
# (run main4; the functional one took 64 minutes), so every time-out is tripled.
patience = 3

[vars]
build = "build"

[files]
synth = "$build/eco/synth/sorrento_ce.v"
def = "$build/eco/layout/6_final.def"
gds = "$build/eco/layout/6_final.gds"

# the released routed database, rebuilt by make from the frozen design
[frozen]
start = "$build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO targets: one OR gate in each clock controller, and no cell of the released layout
# moved, resized or removed
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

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

[[allow]]
what = "unread_input"
names = ["ch0_wack_tag[0]", "ch0_wack_tag[1]", "ch0_wack_tag[2]", "ch0_wack_tag[3]",
         "ch1_wack_tag[0]", "ch1_wack_tag[1]", "ch1_wack_tag[2]", "ch1_wack_tag[3]",
         "ch2_wack_tag[0]", "ch2_wack_tag[1]", "ch2_wack_tag[2]", "ch2_wack_tag[3]",
         "ch3_wack_tag[0]", "ch3_wack_tag[1]", "ch3_wack_tag[2]", "ch3_wack_tag[3]"]
reason = "a write acknowledge counts against its tracker alone, so the line bits of the echoed tag go unread"

# clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["ahb_*"]
reason = "in capture the tester holds the AHB inputs and only the mclk and hclk domains capture at speed"

[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["u_*"]
to = ["scan_out"]
reason = "the last flop of each chain reaches scan_out, which is sampled only in shift, where every flop runs on tclk"

[[crossing]]
scheme = "reset"
from = ["por_n", "mrst_n", "hrst_n", "frst_n"]
reason = "each reset input is synchronized in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["test_trig_a", "test_trig_b"]
reason = "the capture triggers come from the chip test controller at any time"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cmd_req", "u_job_ctrl.cmd_ack", "u_job_ctrl.job_abort_lvl", "u_job_ctrl.job_done_lvl", "u_job_ctrl.reread_lvl"]
reason = "request and acknowledge of the command handshake, and job status levels toward the AHB registers"

[[crossing]]
scheme = "reset"
from = ["u_mclk_reset.stop"]
reason = "the mclk domain's reset level tells the AHB registers to end a command in flight"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cmd_op", "u_ahb_regs.cmd_job", "u_ahb_regs.cmd_arg0", "u_ahb_regs.cmd_arg1"]
reason = "command words are held while the request is high and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_job_ctrl.rsp0", "u_job_ctrl.rsp1", "u_job_ctrl.rsp_err"]
reason = "response words are held while the acknowledge is high and taken once the synchronized acknowledge is seen"
