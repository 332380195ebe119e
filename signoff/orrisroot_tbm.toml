include = "signoff/orrisroot_tbm.limits.toml"
design = "design.json"
patience = 3

# the flow's results folder; -D results=FOLDER judges another build
[vars]
results = "build/orrisroot_tbm"

[files]
synth = "$results/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clocks, from the clock block below and the register-port master
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# resets, asynchronous, bounded by set_max_delay
[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

# scan ports, left untimed in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan ports from the tester in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# functional ports in shift, at their functional budgets
[[timing.port]]
name = "grant_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "enc*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rlc_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[[fault]]
patch = "tests/faults/stall_lane.patch"
fails = "bench"

# resets, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset reaches only two-stage synchronizers in functional mode, where test_mode holds the bypass off, and rst_core_n has a second one on clk_reg for the register port"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode takes both resets around their synchronizers in shift, and the tester holds them steady"

# register-port handshake, levels through two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port/request_level*"]
to = ["u_register_port/u_sync_request/stage1*"]
reason = "request level from clk_reg into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port/acknowledge_level*"]
to = ["u_register_port/u_sync_acknowledge/stage1*"]
reason = "acknowledge level from the core into clk_reg"

# register-port words, held while their level is synchronized
[[crossing]]
scheme = "qualified"
from = ["u_register_port/request_we*", "u_register_port/request_addr*", "u_register_port/request_wdata*"]
gated_by = ["u_register_port/u_sync_request/stage2*"]
reason = "request word held from the request until its acknowledge, taken into the core when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_port/response_data*"]
gated_by = ["u_register_port/u_sync_acknowledge/stage2*"]
reason = "response word loaded before the acknowledge rises and held until the request falls, taken on clk_reg only while its own request, raised after any core reset, is high and the synchronized acknowledge is seen"

# lockup latches that scan stitching puts where a chain passes between clocks
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the launching clock's data for half a cycle where a scan chain passes from clk_reg to clk_core flops"

# reserved bits of the status record, driven 0 as the interface states
[[allow]]
what = "constant_output"
names = ["rlc_sts_data[59]", "rlc_sts_data[60]", "rlc_sts_data[61]", "rlc_sts_data[62]", "rlc_sts_data[63]"]
reason = "bits 63 to 59 of the status record are reserved and always 0"

# reserved bits of the grant word, which the block ignores
[[allow]]
what = "unread_input"
names = ["grant_data[93]", "grant_data[94]", "grant_data[95]"]
reason = "bits 95 to 93 of the grant word are reserved and ignored"
