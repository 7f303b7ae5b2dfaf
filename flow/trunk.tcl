# nets of a clock's trunk: from the pin through single-load buffers, up to the first net that branches
proc trunk_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets {}
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    lappend nets $net
    set outputs [lmap iterm [[[lindex $loads 0] getInst] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1} {
      break
    }
    set net [[lindex $outputs 0] getNet]
  }
  return $nets
}

# The router enters each pin of a net with a non-default rule through up to 1.3 um of default-width
# wire. On the trunks these tapers are redrawn at the rule's width, and the router then clears any
# spacing that the wider metal takes from its neighbours.
proc draw_trunk_access {nets} {
  set widened 0
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$rule eq "NULL" || $wire eq "NULL"} {
      utl::error FLW 60 "trunk net [$net getName] has no rule or no wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set codes {}
    while {1} {
      set op [$decoder next]
      switch -- $op \
        $odb::dbWireDecoder_END_DECODE {break} \
        $odb::dbWireDecoder_RULE {lappend codes [list $op [$decoder getRule]]} \
        $odb::dbWireDecoder_PATH {lappend codes [list $op [$decoder getLayer] [$decoder getWireType]]} \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {lappend codes [list $op [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]} \
        $odb::dbWireDecoder_POINT {lappend codes [list $op [$decoder getJunctionId] [$decoder getPoint]]} \
        $odb::dbWireDecoder_POINT_EXT {lappend codes [list $op [$decoder getJunctionId] [$decoder getPoint_ext]]} \
        $odb::dbWireDecoder_VIA {lappend codes [list $op [$decoder getJunctionId] [$decoder getVia]]} \
        $odb::dbWireDecoder_TECH_VIA {lappend codes [list $op [$decoder getJunctionId] [$decoder getTechVia]]} \
        $odb::dbWireDecoder_RECT {lappend codes [list $op [$decoder getRect]]} \
        $odb::dbWireDecoder_ITERM {lappend codes [list $op [$decoder getITerm]]} \
        $odb::dbWireDecoder_BTERM {lappend codes [list $op [$decoder getBTerm]]} \
        default {utl::error FLW 61 "trunk net [$net getName]: wire code $op not handled"}
    }

    # the same wire again, every path on the rule
    odb::dbWire_destroy $wire
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set pending {}
    set junctions [dict create]
    foreach code $codes {
      set op [lindex $code 0]
      if {$op == $odb::dbWireDecoder_RULE} {
        lset pending 3 [lindex $code 1]
        continue
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        lassign $code op layer type junction
        if {$op != $odb::dbWireDecoder_PATH} {
          set junction [dict get $junctions $junction]
        }
        set pending [list $op $layer $type NULL $junction]
        continue
      }
      if {[llength $pending]} {
        lassign $pending path_op layer type layer_rule junction
        if {$layer_rule eq "NULL"} {
          set layer_rule [$rule getLayerRule $layer]
          incr widened
        }
        switch -- $path_op \
          $odb::dbWireDecoder_PATH {$encoder newPath $layer $type $layer_rule} \
          $odb::dbWireDecoder_JUNCTION {$encoder newPath $junction $type $layer_rule} \
          $odb::dbWireDecoder_SHORT {$encoder newPathShort $junction $layer $type $layer_rule} \
          $odb::dbWireDecoder_VWIRE {$encoder newPathVirtualWire $junction $layer $type $layer_rule}
        set pending {}
      }
      switch -- $op \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {dict set junctions [lindex $code 1] [$encoder addPoint {*}[lindex $code 2]]} \
        $odb::dbWireDecoder_VIA {dict set junctions [lindex $code 1] [$encoder addVia [lindex $code 2]]} \
        $odb::dbWireDecoder_TECH_VIA {dict set junctions [lindex $code 1] [$encoder addTechVia [lindex $code 2]]} \
        $odb::dbWireDecoder_RECT {$encoder addRect {*}[lindex $code 1]} \
        $odb::dbWireDecoder_ITERM {$encoder addITerm [lindex $code 1]} \
        $odb::dbWireDecoder_BTERM {$encoder addBTerm [lindex $code 1]}
    }
    $encoder end
  }
  return $widened
}

# redraw and reroute until no tapered path is left on the trunks, since a reroute that clears a
# spacing fault can taper a trunk net again
proc route_trunk_access {route_options} {
  set trunk [concat [trunk_nets clk] [trunk_nets axi_clk]]
  for {set round 1} {$round <= 4} {incr round} {
    set widened [draw_trunk_access $trunk]
    utl::info FLW 62 "round $round: $widened tapered paths redrawn on [llength $trunk] trunk nets"
    if {$widened == 0} {
      return
    }
    detailed_route {*}$route_options
  }
  utl::warn FLW 63 "trunk nets still tapered after four rounds"
}
