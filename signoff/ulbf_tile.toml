include = "signoff/ulbf_tile.limits.toml"
design = "designs/ulbf_tile.json"

# Tool time-outs scaled for a tile of 43,000 cells
patience = 3

[files]
synth = "build/ulbf_tile/synth.v"
odb = "build/ulbf_tile/final.odb"
gds = "build/ulbf_tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ulbf_tile_func.sdc"]

# Each slot's valid and layer bits on the chain (chain_in 7:4 and 59:56) only feed the
# latency assertions, since a tile takes its slots from its own token. The status
# chain shifts by four bits a tile, so the west tile's oldest event (status_in 31:28)
# leaves the chain there.
[[allow]]
what = "unread_input"
names = ["chain_in[4]", "chain_in[5]", "chain_in[6]", "chain_in[7]", "chain_in[56]", "chain_in[57]", "chain_in[58]", "chain_in[59]", "status_in[28]", "status_in[29]", "status_in[30]", "status_in[31]"]
reason = "chain valid and layer bits are checked by assertions only; the oldest status event leaves the chain at each tile"

# Slot 1 carries lanes 5 and 6, which a LANES = 4 build has not, so its valid is
# always low here and its layer select has one live arm.
[[coverage.exclude]]
module = "ulbf_tile_lanes"
text = ["assign slot1_layer = slot1_valid ? slot0_layer + 3'd1 : 3'd0;"]
reason = "slot 1 is used only with 5 or 6 lanes, and the design is built with 4"

[[mode]]
name = "shift"
sdc = ["flow/constraints/ulbf_tile_shift.sdc"]

# Port budgets of the tile, as its constraints derive them from the top's. A hop between
# neighbours is one cycle: 200 ps in the sending tile, 60 ps in the channel and the
# clamp, 740 ps in the receiving tile.

[[timing.port]]
name = "chain_in*"
input_ns = [0.0, 0.26]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "status_in*"
input_ns = [0.0, 0.26]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bus_in*"
input_ns = [0.0, 0.26]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "chain_out*"
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "status_out*"
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "bus_out*"
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Antenna stream: the top's 450 ps at its port, and 50 ps in and 60 ps out through the
# port strip
[[timing.port]]
name = "ant_t*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Reset and head mode from registers in the top
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "head_mode"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan data, timed at the core clock in functional mode and at half the shift cycle
# while shifting
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clock and static test pins
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_mode"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The tile holds no memory. The top's bench, which tests the tile in place, needs the
# models of the top's memories.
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
reason = "the placement script swaps every flop for a scan flop and stitches the chains"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
