include = "signoff/skate_spa.limits.toml"
design = "design.json"

# both clocks come from one generator, axi_clk rising on every second clk edge
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/skate_spa/synth/skate_spa.v"
def = "build/skate_spa/final.def"
gds = "build/skate_spa/final.gds"

# The 125 MHz grade's own targets (block plan, section "Fast grade: 125 MHz on all layers"). The limits give
# the longest periods that the specification allows, so the grade's period, margins and power stand here.
[[goal]]
figure = "period_ns"
max = 8.0

[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# over the lines' window of the workload field
[[goal]]
figure = "power_mw"
max = 46.0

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

# power while the workload field's lines stream, from its first accepted height to its last, as the bench
# prints them; the readout after the last height draws less and is left out, since a production field
# has far more lines than the bench's
[power]
from_ns = "field_start_ns"
to_ns = "field_lines_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the kit's extra rules run on one core each and take over an hour on this die; a release leaves them out above
# 10,000 cells as well
[decks]
extra_rules = false

# Every corner is timed with the kit's own stdcell Liberty (revision 0.1.4), the one that synthesis, the
# layout flow, the hand-off views and the reports read. The flow platform's copy (revision 0.1.3) gives each
# input pin one capacitance, where the kit's gives a range, so its early clock paths (the capture side of a
# setup check) came out later and setup about 0.29 ns better than the flow and the views saw.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
