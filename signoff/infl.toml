# Onomichi-INFL top level
# The supply sources are written from the floorplan (flow/supply_sources.py)
include = ["signoff/infl.limits.toml", "signoff/infl_supply.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = "constraints/infl_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/infl_shift.sdc"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "infl_lane"
lef = "build/infl_lane/infl_lane.lef"
gds = "build/infl_lane/infl_lane.gds"
lib = { slow = "build/infl_lane/infl_lane_slow.lib", typical = "build/infl_lane/infl_lane_typical.lib", fast = "build/infl_lane/infl_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# The database that sign-off reads; the flow names another for an extraction of its own
[vars]
database = "build/infl/final.odb"

[files]
synth = "build/infl/synth.v"
odb = "$database"
gds = "build/infl/final.gds"

# coverage exclusions
[[coverage.exclude]]
module = "infl_crc_combiner"
text = ["default: begin"]
reason = "the fold state has three codes in two bits and no transition writes the fourth"

[[coverage.exclude]]
module = "infl_merger"
text = ["default: begin"]
reason = "the merge state has three codes in two bits and no transition writes the fourth"

[[coverage.exclude]]
module = "infl_reg_port"
text = ["default: begin"]
reason = "the port state has three codes in two bits and no transition writes the fourth"

[[coverage.exclude]]
module = "infl_resolver"
text = ["if (entry_tokens[y] >= WINDOW) begin"]
reason = "a token-mode store holds at most 24,576 tokens, which is less than the 32 KiB window"

# structure
[[allow]]
what = "unread_input"
names = ["reg_wdata[2]"]
reason = "CHUNK_MIN and BLOCK_SPLIT hold bits 14 to 3 of a write clamped to 1024 to 16376, and CTRL reads bits 0 and 1, so bit 2 never changes a register; synthesis removes its request flop"

# crossings
# The shift constraints leave scan_en free, so the functional paths and their crossings
# stand in shift mode too, through the same synchronizers.
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "shift"]
reason = "the register port's reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "the core reset is asserted asynchronously and released through the top's two-flop synchronizer before its pipeline"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge", "u_reg_port.request"]
modes = ["func", "shift"]
reason = "the register port's request and acknowledge are level toggles, each through a two-flop synchronizer on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_address", "u_reg_port.request_data", "u_reg_port.request_write"]
modes = ["func", "shift"]
reason = "the request's address, data and direction have no reset and change only at the reg_clk edge that raises the request, never while the port is in reset, so they are steady at every clk edge at which the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.acknowledge_data"]
modes = ["func", "shift"]
reason = "the read data is held from before the acknowledge toggles until the next request, and the port takes it on the synchronized acknowledge"
