# ============================================================================
# handoff_read.tcl    Integrator's read of the top's hand-off views
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set handoff  [setting HANDOFF_DIR build/handoff]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set levels   {tile swz_tile top swz_top}
set corners  {ss tt ff}

# Each view can also be named alone, as HANDOFF_TOP_LEF, HANDOFF_TILE_TT and
# the like
set views [dict create]
foreach {level design} $levels {
  set prefix HANDOFF_[string toupper $level]
  dict set views $level lef     [setting ${prefix}_LEF     $handoff/$design/$design.lef]
  dict set views $level netlist [setting ${prefix}_NETLIST $handoff/$design/$design.v]
  foreach corner $corners {
    dict set views $level $corner [setting ${prefix}_[string toupper $corner] $handoff/$design/${design}_$corner.lib]
  }
}

set failures 0
proc fail {item text} {
  incr ::failures
  puts [format "FAIL  %-14s %s" $item $text]
}
proc pass {item text} {
  puts [format "PASS  %-14s %s" $item $text]
}
proc finish {} {
  puts "handoff_read: [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}
proc count {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,} number
  return $number
}

puts "handoff_read: views of swz_top and swz_tile"
dict for {level files} $views {
  dict for {view path} $files {
    puts [format "  %-5s %-8s %s" $level $view $path]
    if {![file readable $path]} {
      fail inputs "cannot read $level $view '$path'"
    }
  }
}
if {$failures} finish

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# The kit's LEF and SS Liberty in the three flavours that the levels use,
# then the two blocks, then the top's netlist linked on them
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef [dict get $views tile lef]
  read_lef [dict get $views top lef]

  source $platform/liberty_suppressions.tcl
  foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  foreach {level design} $levels {
    foreach corner $corners {
      read_liberty [dict get $views $level $corner]
    }
  }

  read_verilog [dict get $views top netlist]
  link_design swz_top
} message]} {
  fail read "the views do not load: $message"
  finish
}
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ports of each view
# ----------------------------------------------------------------------------

# Signal ports as name and direction. Supply pins stand in the LEF alone,
# and write_timing_model lists them in Liberty as inputs without arcs.
proc lef_ports {design} {
  set master [$::db findMaster $design]
  if {$master eq "NULL"} { return {} }
  set ports [dict create]
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    dict set ports [$term getName] [string tolower [$term getIoType]]
  }
  return $ports
}

proc lef_supplies {design} {
  set supplies {}
  foreach term [[$::db findMaster $design] getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName] [$term getSigType]
    }
  }
  return $supplies
}

proc liberty_ports {library design supplies} {
  set ports [dict create]
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} { return $ports }
  set members [$cell liberty_port_iterator]
  while {[$members has_next]} {
    set port [$members next]
    set bits [list $port]
    if {[$port has_members]} {
      set bits {}
      set iterator [$port member_iterator]
      while {[$iterator has_next]} { lappend bits [$iterator next] }
      $iterator finish
    }
    foreach bit $bits {
      if {[get_name $bit] in $supplies} continue
      dict set ports [get_name $bit] [sta::liberty_port_direction $bit]
    }
  }
  $members finish
  return $ports
}

proc linked_ports {} {
  set ports [dict create]
  foreach term [$::block getBTerms] {
    dict set ports [$term getName] [string tolower [$term getIoType]]
  }
  return $ports
}

# The tile's netlist is not linked here, so its module header is read as text
proc netlist_ports {path design} {
  set ports [dict create]
  set file [open $path]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp "^\\s*module\\s+$design\\M" $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);} $line -> direction high low names]} continue
    foreach name [split [string map {" " ""} $names] ,] {
      if {$high eq ""} {
        dict set ports $name $direction
        continue
      }
      set step [expr {$high >= $low ? -1 : 1}]
      for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  close $file
  return $ports
}

proc listed {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} { append shown " and [expr {[llength $names] - 5}] more" }
  return $shown
}

# Each view against the netlist: the same names, each with one direction
proc compare_ports {item design reference others} {
  set counts [list "netlist [count [dict size $reference]]"]
  set faults {}
  dict for {view ports} $others {
    lappend counts "$view [count [dict size $ports]]"
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $reference {
      if {![dict exists $ports $name]} {
        lappend missing $name
      } elseif {[dict get $ports $name] ne $direction} {
        lappend turned "$name ($direction, $view [dict get $ports $name])"
      }
    }
    dict for {name direction} $ports {
      if {![dict exists $reference $name]} { lappend extra $name }
    }
    if {[llength $missing]} { lappend faults "[count [llength $missing]] missing from the $view: [listed $missing]" }
    if {[llength $extra]}   { lappend faults "[count [llength $extra]] only in the $view: [listed $extra]" }
    if {[llength $turned]}  { lappend faults "[count [llength $turned]] with another direction: [listed $turned]" }
  }
  if {[dict size $reference] == 0} {
    fail $item "$design: the netlist has no ports"
  } elseif {[llength $faults]} {
    fail $item "$design: [join $counts {, }]; [join $faults {; }]"
  } else {
    pass $item "$design: [count [dict size $reference]] signal ports agree in name and direction in the netlist, the LEF and Liberty at SS, TT and FF"
  }
}

puts [format "  %-10s %9s %9s %9s %9s %9s" "ports" netlist LEF SS TT FF]
foreach {level design} $levels {
  set supplies [dict keys [lef_supplies $design]]
  set others [dict create LEF [lef_ports $design]]
  foreach corner $corners {
    dict set others [string toupper $corner] [liberty_ports ${design}_$corner $design $supplies]
  }
  if {$level eq "top"} {
    set reference [linked_ports]
  } else {
    set reference [netlist_ports [dict get $views tile netlist] $design]
  }
  dict set port_views $level [list $reference $others]
  puts [format "  %-10s %9s %9s %9s %9s %9s" $design [count [dict size $reference]] \
    {*}[lmap view {LEF SS TT FF} { count [dict size [dict get $others $view]] }]]
}
foreach {level design} $levels {
  compare_ports ${level}_ports $design {*}[dict get $port_views $level]
}

# Supply pins
set supply_faults {}
foreach {level design} $levels {
  set supplies [lef_supplies $design]
  if {[lsort -stride 2 $supplies] ne {VDD POWER VSS GROUND}} {
    lappend supply_faults "$design has '$supplies'"
  }
}
if {[llength $supply_faults]} {
  fail supplies "LEF supply pins are not VDD POWER and VSS GROUND: [join $supply_faults {; }]"
} else {
  pass supplies "both LEF macros carry VDD (POWER) and VSS (GROUND), the logical netlist none"
}

# ----------------------------------------------------------------------------
# Cells of the linked top
# ----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set tiles [expr {[dict exists $masters swz_tile] ? [dict get $masters swz_tile] : 0}]
set flavours [dict create L 0 R 0 SL 0]
set unmodelled {}
dict for {master number} $masters {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr flavours $flavour $number
  }
  if {[get_lib_cells -quiet */$master] eq ""} { lappend unmodelled $master }
}
set instances [llength [$block getInsts]]
set cells [expr {$instances - $tiles}]
set mix "[count $cells] kit cells (L [count [dict get $flavours L]], R [count [dict get $flavours R]], SL [count [dict get $flavours SL]]) and $tiles swz_tile"
if {[llength $unmodelled]} {
  fail cells "[count $instances] instances; [llength $unmodelled] masters without Liberty: [listed $unmodelled]"
} elseif {$tiles != 8 || [dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL] != $cells} {
  fail cells "[count $instances] instances, $mix; the top holds eight tiles and kit cells only"
} else {
  pass cells "[count $instances] instances of [dict size $masters] masters link on LEF and Liberty: $mix"
}

# Every signal pin of every tile on a net of the top
set open {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "swz_tile"} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} { lappend open "[$inst getName]/[[$term getMTerm] getName]" }
  }
}
if {[llength $open]} {
  fail tile_pins "[count [llength $open]] tile pins on no net: [listed $open]"
} else {
  pass tile_pins "every signal pin of the $tiles tiles is on a net of the top"
}

# Outline and Liberty area, which write_timing_model takes from the cells
foreach {level design} $levels {
  set master [$db findMaster $design]
  set dbu [$block getDbUnitsPerMicron]
  set area [get_property [lindex [get_lib_cells ${design}_ss/$design] 0] area]
  puts [format "  %-8s LEF outline %.3f x %.3f um, Liberty area %.1f um2" $design \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $area]
}

finish
