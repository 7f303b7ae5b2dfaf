source flow/settings.tcl
source flow/scenes.tcl
source flow/trunk.tcl
read_scenes 7_place_detail
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $routing_layers
set_thread_count $thread_count
check_macros
set block [ord::get_db_block]

# a buffer at every port but the clocks
# buffer_ports leaves out the test pins, which are under case analysis in func, so a buffer is put
# on any port that still meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk}} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] != 1 || ![string match sg13g2_buf_* [lindex $cells 0]]} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer -net_name port_buffer
  }
}
detailed_placement

# clock trees for clk and axi_clk
# The skew bound keeps the builder from spending skew on data paths, which would break the plan's 0.6 ns.
# A bound of 0.20 ns with no skew on purpose left the registers as far apart after routing (0.354 against
# 0.348 ns) and balanced the SRAM clock pins with the registers, losing the plan's lead (layout g8).
# The trees are built on the capacitance of routed clock wire, one value for every layer, and the flow's
# own values return after the axi balance. The placement estimate prices short clock nets near 0.19 fF/um
# and nets over 800 um near 0.12, so long branches of a tree balanced on it came out late after routing.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_layer_rc -layer $layer -capacitance $clock_wire_capacitance
}
clock_tree_synthesis -buf_list $clock_cells -tree_buf $clock_branch_cells -sink_clustering_buffer $clock_leaf_cell \
  -max_slew $clock_leaf_slew -sink_clustering_size $clock_fanout -sink_clustering_max_diameter $clock_leaf_span \
  -max_skew $clock_skew_bound -apply_ndr none

# The builder sized the trunk of clk from its own estimate. With buf_8 there, the first branch of the
# tree drove 0.42 pF and the whole tree came 0.15 ns later (run b2), so the trunk takes the largest buffer.
foreach net [trunk_nets clk] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne $clock_trunk_cell} {
      replace_cell [$inst getName] $clock_trunk_cell
    }
  }
}

# axi_clk against clk at the crossing registers
# The small axi tree arrives about 1 ns before the core tree, which would need hold cells on every
# crossing from axi_clk. Buffers on its trunk, near the pin, delay the whole tree to the core's mean.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_mean [mean_arrival [dict get [clock_arrivals clk func_slow] register]]
set axi_pin [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set delay_x [expr {([$axi_pin xMax] + 80 * $dbu) / double($dbu)}]
set delay_y [expr {([$axi_pin yMin] + [$axi_pin yMax]) / 2.0 / $dbu}]
set delay_count 0
while {1} {
  set axi_mean [mean_arrival [dict get [clock_arrivals axi_clk func_slow] register]]
  set gap [expr {$core_mean - $axi_mean}]
  if {$gap < $clock_balance_step || $delay_count >= 40} {
    break
  }
  insert_buffer -net [[[$block findBTerm axi_clk] getNet] getName] -buffer_cell $clock_delay_cell \
    -location [list $delay_x $delay_y] -buffer_name axi_clk_delay -net_name axi_clk_delay
  incr delay_count
  estimate_parasitics -placement
}
utl::info FLW 42 [format "axi_clk delayed by %d buffers: mean %.3f ns against clk %.3f ns at slow" \
  $delay_count $axi_mean $core_mean]
set_wire_values

# trunk from each clock pin to the first branch of its tree, through the delay buffers of axi_clk
# The first buffer is moved level with its pin, so that the trunk runs straight in from the edge.
# Placed lower, the router reached it through a jog of 21 um along the edge at default width.
create_ndr -name clock_trunk -width *2 -spacing *2
set core [$block getCoreArea]
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set first [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set height [[$first getMaster] getHeight]
  $first setLocation [expr {max([$core xMin], [lindex [$first getLocation] 0])}] \
    [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
}
foreach port {clk axi_clk} {
  set nets [trunk_nets $port]
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  utl::info FLW 40 "trunk of $port: [llength $nets] nets, [lmap net $nets {$net getName}]"
}

detailed_placement
check_placement -verbose

# port budgets follow the tree
read_mode_constraints
estimate_parasitics -placement

check_clock_targets 8_cts
report_cts -out_file $reports_dir/8_cts_tree.txt
report_scene_slacks 8_cts

write_db $results_dir/8_cts.odb
