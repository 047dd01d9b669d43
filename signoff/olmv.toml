include = ["signoff/olmv.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/olmv/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/olmv/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/olmv/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# test ports have no budget in the specification: 40% of their clock outside the block
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn"]
driver = "sg13g2_buf_2"

# functional budgets do not bind while the chains shift; every port still has a delay
[[timing.port]]
name = ["ed_*", "it_*", "rc_*", "mc_*", "dma_*", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
reason = "the fabric reset level, seen in the core to block captures and clear the core end of each handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_param_cdc.start_request", "u_param_cdc.done_ack"]
reason = "four-phase start request and done acknowledge from the fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_param_cdc.core_down", "u_param_cdc.start_ack", "u_param_cdc.done_request", "u_sequencer.busy_level", "u_sequencer.orphan_level"]
reason = "core reset, start acknowledge, done request and status levels to the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_regs.next_*"]
reason = "the next parameter set is held stable while the start request is high and is loaded into the pending set on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the reset synchronizer"
