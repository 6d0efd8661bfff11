include = "signoff/accordion_cal.limits.toml"
design = "design.json"
# The top holds some 80,000 cells with the lanes, so every tool gets four times its usual time.
patience = 4

# The routed lane's views, with its clock tree in their arcs. Runs before the lane is routed (CI, early)
# read the placed lane's views with -D lane_views=build/views/cal_lane.
[vars]
lane_views = "build/views/cal_lane_routed"
# The flow variant whose databases are judged (make TOP_VARIANT=...); a run records it in its name.
top_variant = "base"

[files]
synth = "build/results/ihp-sg13g2/accordion_cal/$top_variant/1_2_yosys.v"
odb = "build/results/ihp-sg13g2/accordion_cal/$top_variant/6_final.odb"
gds = "build/results/ihp-sg13g2/accordion_cal/$top_variant/6_final.gds"

# PORT BUDGETS
# The specification's budgets hold in the functional modes; shift keeps the same delays. The scan port
# has 2 ns on both sides in every mode.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "chop_*"
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/accordion_cal_func.sdc"]

[[mode]]
name = "bypass"
sdc = ["constraints/accordion_cal_bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/accordion_cal_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "cal_lane"
lef = "$lane_views/cal_lane.lef"
gds = "build/results/ihp-sg13g2/cal_lane/base/6_final.gds"
lib = { slow = "$lane_views/cal_lane_slow.lib", typical = "$lane_views/cal_lane_typ.lib", fast = "$lane_views/cal_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in mux-D scan flops before placement and stitches chains 16 to 20 after it; the RTL ties those scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_cfg_n"]
modes = ["func", "bypass"]
reason = "outside pins, each asserted asynchronously on registers of its own domain only and released through the two-flop synchronizer of that domain"

[[crossing]]
scheme = "other"
from = ["rst_adc_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode routes each reset pin past its synchronizer, so that shifting never depends on it"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port/cross_req*"]
reason = "the register port's request, taken into clk_adc by the bridge's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port/cross_write*", "u_cfg_port/cross_addr*", "u_cfg_port/cross_wdata*"]
reason = "held stable while the request is up and taken only once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge/adc_ready*", "u_cfg_bridge/cross_ack*"]
reason = "the bridge's ready and acknowledge, which the clk_adc reset clears at any time, taken into clk_cfg only by the port's synchronizers, which the clk_cfg reset alone clears"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge/cross_rdata*"]
reason = "held stable from before the acknowledge until the next request and taken with the synchronized acknowledge"
