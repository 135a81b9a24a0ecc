# ============================================================================
# wire_layers.tcl    Routed wire length by layer of the long nets
# ============================================================================

# Length of one net's routed wires by layer, in um, from the wire's own
# path encoding. Vias count no length.
proc routed_length_by_layer {net dbu} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + \
                           abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set previous $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      set layer [expr {$layer eq [[$via getBottomLayer] getName] ? \
                         [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layer [expr {$layer eq [[$via getBottomLayer] getName] ? \
                         [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
    }
  }
  return $lengths
}

# Nets of the spine lanes, from each tile's bc_in pin back through the
# buffers and inverters to the spine flip-flop
proc lane_nets {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match "g_tile*" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![string match "bc_in_*" [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} break
        set inputs {}
        foreach other [[$driver getInst] getITerms] {
          if {[$other isInputSignal]} { lappend inputs $other }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
      }
    }
  }
  return [dict values $nets]
}

# Request and grant nets by their names (place.tcl), and the lanes
proc report_routed_layers {tag} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set classes {request_hop request grant_hop grant lane}
  foreach class $classes {
    set count($class) 0
    foreach layer {M2 M3 M4 M5 M6 M7} { set total($class,$layer) 0.0 }
  }
  set members(lane) [lane_nets $block]
  set members(named) {}
  foreach net [$block getNets] {
    foreach pattern {request_hop_* request_* grant_hop_* grant_*} class {request_hop request grant_hop grant} {
      if {[string match $pattern [$net getName]]} {
        lappend members(named) [list $class $net]
        break
      }
    }
  }
  set entries [concat $members(named) [lmap net $members(lane) {list lane $net}]]
  foreach entry $entries {
    lassign $entry class net
    incr count($class)
    dict for {layer length} [routed_length_by_layer $net $dbu] {
      if {![info exists total($class,$layer)]} { set total($class,$layer) 0.0 }
      set total($class,$layer) [expr {$total($class,$layer) + $length}]
    }
  }
  puts "\n---- $tag: routed wire by layer (um)"
  puts [format "  %-12s %6s %10s %10s %10s %10s %10s %10s  %s" class nets M2 M3 M4 M5 M6 M7 "M6 share"]
  foreach class $classes {
    set row {}
    set sum 0.0
    foreach layer {M2 M3 M4 M5 M6 M7} {
      lappend row [format %.1f $total($class,$layer)]
      set sum [expr {$sum + $total($class,$layer)}]
    }
    puts [format "  %-12s %6d %10s %10s %10s %10s %10s %10s  %5.1f%%" $class $count($class) {*}$row \
      [expr {$sum > 0 ? 100.0 * $total($class,M6) / $sum : 0.0}]]
  }
}
