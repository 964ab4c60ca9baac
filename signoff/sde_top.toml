include = "signoff/sde_top.limits.toml"
design = "designs/sde_top.json"
patience = 6
related_clocks = [["clk", "clk_axi"]]

# The final layout is the second ECO pass's (eco2). Each pass reads the
# parasitics that sign-off extracts from the layout before it, with
# -D layout=base and -D layout=eco.
[vars]
layout = "eco2"

[files]
synth = "build/flowtop/work/results/ihp-sg13g2/sde_top/base/1_2_yosys.v"
odb = "build/flowtop/work/results/ihp-sg13g2/sde_top/$layout/6_final.odb"
gds = "build/flowtop/work/results/ihp-sg13g2/sde_top/$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "sde_group"
lef = "build/flowtop/views/sde_group.lef"
gds = "build/flow/group/results/ihp-sg13g2/sde_group/eco/6_final.gds"
lib = { slow = "build/flowtop/views/sde_group_slow.lib", typical = "build/flowtop/views/sde_group_typ.lib", fast = "build/flowtop/views/sde_group_fast.lib" }
report = "build/signoff/sde_group/report.json"

[[mode]]
name = "func"
sdc = ["constraints/sde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sde_top.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each taken through its own two-stage synchronizer on assertion and release"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2), so bit 0 of each response is always zero"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word and the slave decodes word addresses, so the byte offset within a word is not read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The resets come from the chip's reset controller beside the block, the
# scan pins from the tester's pads, and axi_phase goes to the AXI master,
# which has the link's budget.
[[timing.port]]
name = ["rst_n", "axi_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["axi_phase"]
modes = ["func"]
output_ns = [0.0, 4.2]

# DECKS
# The extra rules run flat, one thread each. In the sign-off run of
# top-route-7 two of their decks had not ended after more than two hours,
# so the top leaves them out, as a release does above 10,000 cells. The
# partition's runs keep them.
[decks]
extra_rules = false
