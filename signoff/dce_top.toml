include = ["signoff/dce_top.limits.toml", "signoff/dce_top_bumps.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/flow/dce_top/results/asap7/dce_top/base/1_2_yosys.v"
odb = "build/flow/dce_top/results/asap7/dce_top/base/6_final.odb"
gds = "build/flow/dce_top/results/asap7/dce_top/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Hardened lane, placed eight times
[[macro]]
name = "dce_lane"
lef = "build/flow/dce_lane/abstract/dce_lane.lef"
gds = "build/flow/dce_lane/results/asap7/dce_lane/base/6_final.gds"
lib = { slow = "build/flow/dce_lane/abstract/dce_lane_slow.lib", typical = "build/flow/dce_lane/abstract/dce_lane_typical.lib", fast = "build/flow/dce_lane/abstract/dce_lane_fast.lib" }

# Runs of the top bench beyond the twelve that design.json holds
[[extra_bench]]
top = "dce_top_tb"
files = ["tb/dce_tb_pkg.sv", "tb/dce_tb_ring.sv", "tb/dce_top_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reopen", "+test=races", "+test=slow_credits", "+test=dispatch", "+test=event_pairs"]

# Drivers and loads of every port, as the plan gives them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan lockup latches, named by instance because the resizer changes their drive strength
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the lanes of a row chain, open while their clock is low, so that a bit shifted out of one lane's segment is held for half a cycle before the next lane takes it"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address aligned to four bytes (the interface specification, register port), so its two low bits are always zero and the register port decodes reg_addr[15:2]"

[[mode]]
name = "func"
sdc = ["constraints/dce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and lockup latches are added after floorplan and the chains stitched after global placement; the lanes' scan_in pins, tied low in the RTL, are then driven by the top's chains, and with scan_en at 0 no lane reads them"

# Clock-domain crossings, as the interface specification's register port and reset sections give them
[[crossing]]
scheme = "synchroniser"
from = ["u_register_cfg.request_level", "u_register_core.done", "u_event_queue.irq"]
reason = "the register port's request level (cfg_clk to core_clk) and done level (core_clk to cfg_clk) are levels held until the other side answers, and the interrupt is a level; each passes a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_cfg.request_write", "u_register_cfg.request_addr", "u_register_cfg.request_wdata"]
reason = "the NPU holds write, address and data stable from reg_req until reg_ack falls, and core_clk takes them only on the edge of the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_register_core.read_data"]
reason = "read data is held in core_clk from the access until the next request, and cfg_clk captures it only on the edge of the synchronized done level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "cfg_rst_n"]
reason = "each reset pin is asserted asynchronously and released through a two-flop synchronizer of its own clock"
