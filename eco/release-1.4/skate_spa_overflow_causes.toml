# revision 2, a metal-only change of the base layout, signed off from the root of the patched copy that
# make builds; the base's final layout stands one folder above that root
include = "signoff/skate_spa.limits.toml"
design = "design.json"

# both clocks come from one generator, axi_clk rising on every second clk edge
related_clocks = [["clk", "axi_clk"]]

[vars]
eco = "build/skate_spa_overflow_causes"
base = "../skate_spa"

[files]
synth = "build/skate_spa/synth/skate_spa.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# cells, their places, the clock tree, the ports and the grid's layers stay as in the base
[frozen]
start = "$base/final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "TopMetal1", "Via4", "TopVia1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets whose pins the change alters, as the change's script counts them
[[goal]]
figure = "nets_rerouted"
max = 44

# the revision's own targets of timing and power, over the lines' window of the workload
[[goal]]
figure = "setup_slack_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "power_mw"
max = 40.0

[[mode]]
name = "func"
sdc = ["constraints/skate_spa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skate_spa.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through each domain's reset synchronizer"

# scan ports carry data only in shift, so a nominal 1 ns keeps their functional paths timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after global placement"

# registers and table words are 32 bits wide and aligned, so the two low byte-address bits select nothing
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the interface ignores the two low address bits of every access, since all registers and table words are 32-bit aligned"

# power while the workload field's lines stream, as in the base
[power]
from_ns = "field_start_ns"
to_ns = "field_lines_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the kit's extra rules run apart, as in the base
[decks]
extra_rules = false

# every corner with the kit's own stdcell Liberty, as in the base
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
