include = ["signoff/olmv.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# about 89,000 cells (run r11) and a 3 mm outline: every tool gets three times its usual time
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/olmv/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/olmv/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/olmv/base/6_final.gds"

# the release leaves the extra rule sets out of a block over 10,000 cells; on
# run r21 four of the six ended with no marker, and two ran single-threaded
# over the flat layout for 100 minutes without ending
[decks]
extra_rules = false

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
name = ["clk", "hclk", "rst_n"]
driver = "sg13g2_buf_2"

# hresetn is a signal of the AHB-Lite interface, released synchronously to hclk, and takes its budget in both modes
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 6.7]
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

# the locked testbench's direct run with late colocated words, so that each
# direct read waits for a word still to arrive (interface, section Memories)
[[extra_bench]]
top = "olmv_tb"
files = ["tb/olmv_tb_pkg.sv", "tb/olmv_tb_source.sv", "tb/olmv_tb_sink.sv", "tb/olmv_tb_decoder.sv", "tb/olmv_tb.sv",
         "tb/olmv_tb_late_colocated.sv"]
plusargs = ["+test=direct +case=direct +seed=8 +colocated_hold=3000"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_param_cdc.u_fabric_reset_sync.stage1"]
reason = "the fabric reset level, seen in the core to block captures and clear the core end of each handshake"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "the reset of the hclk registers themselves, released synchronously to hclk by the fabric outside the block, so that a transfer in the first cycle after the release is served"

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

# fields that the interface document fixes at zero or ignores
[[allow]]
what = "constant_output"
names = ["mc_data[68]", "mc_data[69]", "mc_data[70]", "mc_data[71]", "mc_data[72]", "mc_data[73]", "mc_data[74]", "mc_data[75]", "mc_data[76]", "mc_data[77]", "mc_data[78]", "mc_data[79]", "mc_data[80]", "mc_data[81]", "mc_data[82]", "mc_data[83]", "mc_data[84]", "mc_data[85]", "mc_data[86]", "mc_data[87]", "mc_data[88]", "mc_data[89]", "mc_data[90]", "mc_data[91]", "mc_data[92]", "mc_data[93]", "mc_data[94]", "mc_data[95]"]
reason = "bits 95:68 of an mc_ word are zero"

[[allow]]
what = "constant_output"
names = ["dma_anc_data[47]", "dma_anc_data[48]", "dma_anc_data[49]", "dma_anc_data[50]", "dma_anc_data[51]", "dma_anc_data[52]", "dma_anc_data[53]", "dma_anc_data[54]", "dma_anc_data[55]", "dma_anc_data[56]", "dma_anc_data[57]", "dma_anc_data[58]", "dma_anc_data[59]", "dma_anc_data[60]", "dma_anc_data[61]", "dma_anc_data[62]", "dma_anc_data[63]"]
reason = "bits 63:47 of an anchor word are zero"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[15]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a field at these bits, so they read 0"

[[allow]]
what = "unread_input"
names = ["dma_col_data[33]", "dma_col_data[34]", "dma_col_data[35]", "dma_col_data[36]", "dma_col_data[37]", "dma_col_data[38]", "dma_col_data[39]", "dma_col_data[40]", "dma_col_data[41]", "dma_col_data[42]", "dma_col_data[43]", "dma_col_data[44]", "dma_col_data[45]", "dma_col_data[46]", "dma_col_data[47]", "dma_col_data[48]", "dma_col_data[49]", "dma_col_data[50]", "dma_col_data[51]", "dma_col_data[52]", "dma_col_data[53]", "dma_col_data[54]", "dma_col_data[55]", "dma_col_data[56]", "dma_col_data[57]", "dma_col_data[58]", "dma_col_data[59]", "dma_col_data[60]", "dma_col_data[61]", "dma_col_data[62]", "dma_col_data[63]"]
reason = "only bits 32:0 of a colocated word are read"

[[allow]]
what = "unread_input"
names = ["ed_data[13]", "ed_data[14]", "ed_data[15]", "ed_data[27]", "ed_data[28]", "ed_data[29]", "ed_data[30]", "ed_data[31]", "ed_data[33]", "ed_data[34]", "ed_data[35]", "ed_data[36]", "ed_data[37]", "ed_data[38]", "ed_data[39]", "ed_data[40]", "ed_data[41]", "ed_data[42]", "ed_data[43]", "ed_data[44]", "ed_data[45]", "ed_data[46]", "ed_data[47]", "ed_data[48]", "ed_data[49]", "ed_data[50]", "ed_data[51]", "ed_data[52]", "ed_data[53]", "ed_data[54]", "ed_data[55]", "ed_data[56]", "ed_data[57]", "ed_data[58]", "ed_data[59]"]
reason = "no ed_ word has a field at these bits, which are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the slave ignores the byte address of its 32-bit registers and serves SEQ transfers as NONSEQ"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has a field at these bits"

# outline fixed at the release-1.1 RTL freeze: 2697 x 1798 um bounding box of the L
[[goal]]
figure = "die_area_um2"
max = 4849206

# the latency and throughput checks of the testbench, each seen to fail
[[fault]]
patch = "tests/faults/rowbuf_fourth_stage.patch"
fails = "bench:run/test=workload,case=workload"

[[fault]]
patch = "tests/faults/rowbuf_fourth_stage_netlist.patch"
fails = "bench:run/test=workload,case=workload"

[[fault]]
patch = "tests/faults/starved_refill.patch"
fails = "bench:run/test=workload,case=workload"

# a direct read that goes ahead once the intake has reached the macroblock's row
[[fault]]
name = "direct_read_early"
patch = "tests/faults/direct_read_early.patch"
command = "scripts/late_colocated.sh"
says = "late colocated: FAIL"
