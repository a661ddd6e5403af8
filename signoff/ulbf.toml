include = "signoff/ulbf.limits.toml"
design = "designs/ulbf.json"

# Tool time-outs scaled for a top of 133,000 cells and eight hardened tiles
patience = 8

# The tile's views: the routed tile's by default, the placed tile's in CI
[vars]
tile_views = "build/ulbf_tile"
tile_gds = "build/ulbf_tile/final.gds"

[files]
synth = "build/ulbf/synth.v"
odb = "build/ulbf/final.odb"
gds = "build/ulbf/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ulbf_func.sdc"]

[[mode]]
name = "mute"
sdc = ["flow/constraints/ulbf_func.sdc", "flow/constraints/ulbf_mute.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ulbf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the placement script swaps every flop of the top outside the synchronizers for a scan flop, stitches its four chains to scan ports 32 to 35, and joins the tiles' chains to ports 0 to 31"

[[allow]]
what = "unread_input"
names = ["est_tuser[5]", "est_tuser[6]", "est_tuser[7]"]
reason = "bits 7:5 of the estimate stream's tuser are specified as zero, and the top reads none of them"

[[crossing]]
scheme = "synchroniser"
from = ["pm_sw_pgood"]
reason = "the power manager's power-good, asynchronous to clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mute"]
reason = "asserted asynchronously and released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives the resets"

# APB bridge
# The request and acknowledge form a four-phase handshake of levels. Each side's words
# are held while its level is high and are read only after the other side's synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_slave.request"]
modes = ["func", "mute"]
reason = "the bridge's request, held high until the acknowledge returns, into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_registers.acknowledge"]
modes = ["func", "mute"]
reason = "the bridge's acknowledge, held high until the request falls, into a two-flop synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_stage.rst_n_stage"]
modes = ["func", "mute"]
reason = "the register file's reset on clk, read on pclk through a two-flop synchronizer as clk_ready, so that a transfer which meets rst_n ends with pslverr"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_slave.request_write", "u_apb.u_slave.request_addr", "u_apb.u_slave.request_wdata", "u_apb.u_slave.request_strb"]
to = ["u_apb.u_registers.access_write", "u_apb.u_registers.access_addr", "u_apb.u_registers.access_wdata", "u_apb.u_registers.access_strb"]
modes = ["func", "mute"]
reason = "request words load on the pclk edge that raises the request and only while the synchronized acknowledge is low, and the clk side copies them once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_registers.response_rdata", "u_apb.u_registers.response_error"]
to = ["u_apb.u_slave.prdata_q", "u_apb.u_slave.pslverr_q"]
modes = ["func", "mute"]
reason = "response words are set no later than the acknowledge and held until the request falls, and pclk takes them once its synchronized acknowledge is high. A rst_n that clears them meanwhile is caught by the three-cycle wait on clk_ready, which turns the transfer into an error"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_registers.irq"]
modes = ["func", "mute"]
reason = "the interrupt level, set and cleared on clk, into a two-flop synchronizer on pclk ahead of the irq port"

# The tile is hardened and placed eight times. Its views are written by the tile's flow,
# one corner a session.
[[macro]]
name = "ulbf_tile"
lef = "$tile_views/ulbf_tile.lef"
gds = "$tile_gds"
lib = { SS = "$tile_views/ulbf_tile_SS.lib", TT = "$tile_views/ulbf_tile_TT.lib", FF = "$tile_views/ulbf_tile_FF.lib" }

# Scan ports and every port while shifting run at 10 ns, timed as a share of the period
[[timing.port]]
name = "scan_*"
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Bump feed points: two rows of 16 um pads on a 50 um pitch, three M9 straps under each
# pad, VDD_SW over tiles 0 to 3 only, as the floorplan document's Bumps section plans them
sources.VDD = [["M9", 433.000, 43.58], ["M9", 427.600, 43.58], ["M9", 422.200, 43.58], ["M9", 481.600, 93.58], ["M9", 476.200, 93.58], ["M9", 470.800, 93.58], ["M9", 530.200, 43.58], ["M9", 524.800, 43.58], ["M9", 519.400, 43.58], ["M9", 578.800, 93.58], ["M9", 573.400, 93.58], ["M9", 568.000, 93.58], ["M9", 632.800, 43.58], ["M9", 627.400, 43.58], ["M9", 622.000, 43.58], ["M9", 681.400, 93.58], ["M9", 676.000, 93.58], ["M9", 670.600, 93.58], ["M9", 730.000, 43.58], ["M9", 724.600, 43.58], ["M9", 719.200, 43.58], ["M9", 778.600, 93.58], ["M9", 773.200, 93.58], ["M9", 767.800, 93.58], ["M9", 832.600, 43.58], ["M9", 827.200, 43.58], ["M9", 821.800, 43.58], ["M9", 881.200, 93.58], ["M9", 875.800, 93.58], ["M9", 870.400, 93.58], ["M9", 929.800, 43.58], ["M9", 924.400, 43.58], ["M9", 919.000, 43.58], ["M9", 978.400, 93.58], ["M9", 973.000, 93.58], ["M9", 967.600, 93.58], ["M9", 1032.400, 43.58], ["M9", 1027.000, 43.58], ["M9", 1021.600, 43.58], ["M9", 1081.000, 93.58], ["M9", 1075.600, 93.58], ["M9", 1070.200, 93.58], ["M9", 373.600, 93.58], ["M9", 379.000, 93.58]]
sources.VDD_SW = [["M9", 28.000, 43.58], ["M9", 22.600, 43.58], ["M9", 17.200, 43.58], ["M9", 82.000, 93.58], ["M9", 76.600, 93.58], ["M9", 71.200, 93.58], ["M9", 130.600, 43.58], ["M9", 125.200, 43.58], ["M9", 119.800, 43.58], ["M9", 179.200, 93.58], ["M9", 173.800, 93.58], ["M9", 168.400, 93.58], ["M9", 227.800, 43.58], ["M9", 222.400, 43.58], ["M9", 217.000, 43.58], ["M9", 281.800, 93.58], ["M9", 276.400, 93.58], ["M9", 271.000, 93.58], ["M9", 330.400, 43.58], ["M9", 325.000, 43.58], ["M9", 319.600, 43.58]]
sources.VSS = [["M9", 30.600, 93.58], ["M9", 25.200, 93.58], ["M9", 19.800, 93.58], ["M9", 79.200, 43.58], ["M9", 73.800, 43.58], ["M9", 68.400, 43.58], ["M9", 127.800, 93.58], ["M9", 122.400, 93.58], ["M9", 117.000, 93.58], ["M9", 181.800, 43.58], ["M9", 176.400, 43.58], ["M9", 171.000, 43.58], ["M9", 230.400, 93.58], ["M9", 225.000, 93.58], ["M9", 219.600, 93.58], ["M9", 279.000, 43.58], ["M9", 273.600, 43.58], ["M9", 268.200, 43.58], ["M9", 327.600, 93.58], ["M9", 322.200, 93.58], ["M9", 381.600, 43.58], ["M9", 376.200, 43.58], ["M9", 430.200, 93.58], ["M9", 424.800, 93.58], ["M9", 419.400, 93.58], ["M9", 478.800, 43.58], ["M9", 473.400, 43.58], ["M9", 468.000, 43.58], ["M9", 532.800, 93.58], ["M9", 527.400, 93.58], ["M9", 522.000, 93.58], ["M9", 581.400, 43.58], ["M9", 576.000, 43.58], ["M9", 570.600, 43.58], ["M9", 630.000, 93.58], ["M9", 624.600, 93.58], ["M9", 619.200, 93.58], ["M9", 678.600, 43.58], ["M9", 673.200, 43.58], ["M9", 667.800, 43.58], ["M9", 732.600, 93.58], ["M9", 727.200, 93.58], ["M9", 721.800, 93.58], ["M9", 781.200, 43.58], ["M9", 775.800, 43.58], ["M9", 770.400, 43.58], ["M9", 829.800, 93.58], ["M9", 824.400, 93.58], ["M9", 819.000, 93.58], ["M9", 878.400, 43.58], ["M9", 873.000, 43.58], ["M9", 867.600, 43.58], ["M9", 932.400, 93.58], ["M9", 927.000, 93.58], ["M9", 921.600, 93.58], ["M9", 981.000, 43.58], ["M9", 975.600, 43.58], ["M9", 970.200, 43.58], ["M9", 1029.600, 93.58], ["M9", 1024.200, 93.58], ["M9", 1018.800, 93.58], ["M9", 1078.200, 43.58], ["M9", 1072.800, 43.58], ["M9", 1067.400, 43.58]]
