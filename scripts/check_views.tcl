set design skate_spa
set views_dir $::env(VIEWS_DIR)
set tech_lef $::env(TECH_LEF)
set corners $::env(VIEW_CORNERS)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ports of the netlist, bit by bit
set handle [open $views_dir/$design.v]
set text [read $handle]
close $handle
set start [string first "module $design (" $text]
set end [string first "\nendmodule" $text $start]
if {$start < 0 || $end < 0} {
  puts "FAIL no module $design in $design.v"
  exit 1
}
set body [string range $text $start $end]
set ports {}
foreach {-> direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $body] {
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports $name\[$bit\] $direction
  }
}
set expected [lsort [lmap {name direction} $ports {list $name $direction}]]
puts "netlist: [dict size $ports] ports"

# abstract
read_lef $tech_lef
read_lef $views_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL no macro $design in $design.lef"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set found {}
set supplies {VDD {} VSS {}}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supplies $name [[$box getTechLayer] getName]
      }
    }
    continue
  }
  lappend found [list $name [string tolower [$mterm getIoType]]]
  set box [$mterm getBBox]
  if {[$box yMax] != $height && [$box xMin] != 0} {
    fail "$design.lef: pin $name is on neither the north nor the west edge"
  }
}
if {[lsort $found] ne $expected} {
  fail "$design.lef: [llength $found] signal pins differ from the netlist's [llength $expected] ports"
}
foreach name {VDD VSS} {
  if {[lsort -unique [dict get $supplies $name]] ne "TopMetal1"} {
    fail "$design.lef: $name has no pins, or pins off TopMetal1"
  }
}
if {![llength [$master getObstructions]]} {
  fail "$design.lef: no obstructions"
}
puts [format "abstract: %.2f x %.2f um, %d signal pins, %d VDD and %d VSS pins" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [llength $found] \
  [llength [dict get $supplies VDD]] [llength [dict get $supplies VSS]]]

# timing views
foreach corner $corners {
  set library ${design}_$corner
  read_liberty $views_dir/$library.lib
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fail "$library.lib: no cell $design"
    continue
  }
  set found {}
  foreach pin [get_lib_pins $library/$design/*] {
    if {![$pin is_bus]} {
      lappend found [list [get_name $pin] [get_property $pin direction]]
    }
  }
  if {[lsort $found] ne $expected} {
    fail "$library.lib: [llength $found] pins differ from the netlist's [llength $expected] ports"
  }
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      fail "$library.lib: no $role arcs"
    }
  }
  puts "$library: [llength $found] pins, arcs [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }]"
}

if {$failures} {
  puts "views: $failures failures"
  exit 1
}
puts "views: all pass"
