include = "signoff/dce_lane.limits.toml"
design = "designs/dce_lane.json"
patience = 4

[files]
synth = "build/flow/dce_lane/results/asap7/dce_lane/base/1_2_yosys.v"
odb = "build/flow/dce_lane/results/asap7/dce_lane/base/6_final.odb"
gds = "build/flow/dce_lane/results/asap7/dce_lane/base/6_final.gds"

# Runs of the lane bench beyond those that design.json holds
[[extra_bench]]
top = "dce_lane_tb"
files = ["tb/dce_tb_pkg.sv", "tb/dce_tb_ring.sv", "tb/dce_lane_tb.sv"]
inc = ["tb"]
plusargs = ["+test=residency", "+test=block_ends", "+test=no_last"]

# Behavioural models: the platform ships stubs for two shapes, and its 256x32 model ORs writes
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Lane port budgets, derived from the hub timing in the plan's flow section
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

# Ports that the interface specification defines for every lane but that this lane never drives or reads
[[allow]]
what = "constant_output"
names = ["ltok_data[63]"]
reason = "token bit 63 is the slot valid bit, which the top sets when it places the token in a beat"

[[allow]]
what = "unread_input"
names = ["lreg_wdata", "lcm_rsp_tag"]
reason = "every writable lane register is a counter that any write clears, so the write data is not used; the context memory returns a lane's reads in the order issued, so the lane takes responses in order and the tag serves the top's return path"

[[mode]]
name = "func"
sdc = ["constraints/dce_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_lane.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"

[[retimed]]
registers = ["nibbles"]
reason = "nibbles has no reset and every load writes its top bit to 1 ({1'b0, window[1:0]} + 4), so synthesis keeps that bit as a constant with no register"
