source flow/settings.tcl
source flow/scenes.tcl
set ::clock_tree_built 1
read_scenes 13_eco
set_wire_values
read_scaled_spef $::results_dir/final.spef
# reset release: recovery of the core and axi trees at slow
foreach {name driver} {core u_core_rst.u_bypass/X axi u_axi_rst.u_bypass/X} {
  set paths [find_timing_paths -through [get_pins $driver] -path_delay max -scenes func_slow -group_path_count 1]
  puts [format "reset %s: worst recovery slack %.3f ns at slow" $name [get_property [lindex $paths 0] slack]]
  set paths [find_timing_paths -through [get_pins $driver] -path_delay min -scenes func_fast -group_path_count 1]
  puts [format "reset %s: worst removal slack %.3f ns at fast" $name [get_property [lindex $paths 0] slack]]
}
# latency of each tree from its root buffer's input to its farthest load at slow, case analysis lifted
with_test_pins_free {
  foreach name {scan_en test_mode core_reset axi_reset} {
    set root [get_property [get_pins tree_${name}_root/A] arrival_max]
    set worst 0
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {![string match tree_${name}_*_out [$net getName]]} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match tree_* [[$iterm getInst] getName]]} continue
        set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max]
        if {$arrival ne "" && $arrival > $worst} { set worst $arrival }
        incr count
      }
    }
    puts [format "tree %s: %d loads, latency from the root's input %.3f ns at slow" $name $count [expr {$worst - $root}]]
  }
}
