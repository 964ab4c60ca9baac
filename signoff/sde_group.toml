include = "signoff/sde_group.limits.toml"
design = "designs/sde_group.json"
patience = 4

# The final layout is the ECO's. The ECO reads the parasitics that
# sign-off extracts from the base layout, with -D layout=base.
[vars]
layout = "eco"

[files]
synth = "build/flow/group/results/ihp-sg13g2/sde_group/base/1_2_yosys.v"
odb = "build/flow/group/results/ihp-sg13g2/sde_group/$layout/6_final.odb"
gds = "build/flow/group/results/ihp-sg13g2/sde_group/$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The bench runs the whole top, so the header SRAM's model is needed here too.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sde_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sde_group.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, open while the earlier branch's clock is low"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[6]", "cfg_rdata[7]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "a crossbar select is six bits, so the top two bits of each byte of a map word read back as zero"

[[allow]]
what = "unread_input"
names = ["test_mode", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the top two bits of each byte of a map word have no select bit to write, and the group holds no reset synchronizer or clock mux for test_mode to bypass; the pin is kept so that the partition's test pins match the plan"

# PORT BUDGETS
# The partition's share of each boundary path, rebudgeted once from the
# first flat run and frozen (doc/constraints.rst). The lowest budgets apply
# to every port and the named groups tighten them.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 3.95]

[[timing.port]]
name = ["rst_n", "test_mode", "scan_en"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["cr_*"]
modes = ["func"]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 4.85]

[[timing.port]]
name = ["ch_*"]
modes = ["func"]
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0
