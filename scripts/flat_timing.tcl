# ============================================================================
# flat_timing.tcl    Flat timing of the top with every tile
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_netlist  [setting FLAT_TOP_NETLIST  build/swz_top/final.v]
set top_spef     [setting FLAT_TOP_SPEF     build/swz_top/final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST build/swz_tile/final.v]
set tile_spef    [setting FLAT_TILE_SPEF    build/swz_tile/final.spef]
set top_sdc      [setting FLAT_SDC          flow/constraints/swz_top.sdc]
set tile_sdc     [setting FLAT_TILE_SDC     flow/constraints/swz_tile.sdc]
set mode         [setting FLAT_MODE         func]
set corner       [setting FLAT_CORNER       slow]
set clocks       [setting FLAT_CLOCKS       propagated]
set reports      [setting FLAT_REPORTS      build/own/flat_timing]
set path_count   [setting FLAT_PATHS        5]

set failures 0
proc fail {item text} {
  incr ::failures
  puts [format "FAIL  %-16s %s" $item $text]
}
proc pass {item text} {
  puts [format "PASS  %-16s %s" $item $text]
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc finish {} {
  puts "flat_timing: $::mode at $::corner, [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

puts "flat_timing: mode $mode, corner $corner, clocks $clocks"
foreach {label path} [list "top netlist" $top_netlist "top SPEF" $top_spef \
                           "tile netlist" $tile_netlist "tile SPEF" $tile_spef \
                           "top SDC" $top_sdc "tile SDC" $tile_sdc] {
  puts [format "  %-14s %s" $label $path]
  if {![file readable $path]} {
    fail inputs "cannot read $label '$path'"
  }
}
if {$mode ni {func shift}} { fail inputs "mode '$mode', not func or shift" }
if {$corner ni {slow fast}} { fail inputs "corner '$corner', not slow or fast" }
if {$clocks ni {propagated tiles}} { fail inputs "clocks '$clocks', not propagated or tiles" }
if {$failures} finish
file mkdir $reports
set tag "${mode}_$corner"

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The kit's NLDM views in the flow's three flavours, one corner per session.
# The fast views are those of the flow's slow files' release, since the kit
# holds a second, later release of one fast file.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    if {[llength $files] != 1} {
      fail liberty "[llength $files] slow files for $group $vt"
      finish
    }
    set file [lindex $files 0]
    if {$corner eq "fast"} {
      set file [string map {_SS_nldm_ _FF_nldm_} $file]
    }
    if {![file readable $file]} {
      fail liberty "cannot read $file"
      finish
    }
    read_liberty $file
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $top_netlist
read_verilog $tile_netlist
if {[catch {link_design swz_top} message]} {
  fail link $message
  finish
}

# Taps have no timing view. Any other cell without one is unlinked.
set unlinked {}
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name]]} continue
  lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
}
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == swz_tile" *] {get_full_name $cell}]]
set tiles [setting FLAT_TILE_INSTANCES $tiles]
if {[llength $unlinked]} {
  fail link "[llength $unlinked] unlinked instances, first [lindex $unlinked 0]"
} elseif {[llength $tiles] != 8} {
  fail link "[llength $tiles] tile instances, expected 8"
} else {
  pass link "$leaves leaf instances, 8 tiles, no unlinked cell"
}
if {$failures} finish

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[catch {read_spef $top_spef} message]} {
  fail parasitics "top SPEF: $message"
}
foreach tile $tiles {
  if {[catch {read_spef -path $tile $tile_spef} message]} {
    fail parasitics "tile SPEF on '$tile': $message"
  }
}
if {$failures} finish

# A driver whose net has no load is left out, such as a scan input of the
# top before its chain is stitched.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
set unannotated {}
set unloaded {}
if {[llength $listed] != 4} {
  fail parasitics "annotation report not understood"
} elseif {[lindex $listed 1] + [lindex $listed 3] > 1000} {
  fail parasitics "[lindex $listed 1] unannotated and [lindex $listed 3] partially annotated drivers"
} else {
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    # A port's net carries the port's name
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
    if {$pin ne "NULL" && $net eq "NULL"} { set net [get_nets -quiet $name] }
    if {$net ne "NULL" && $net ne "" && ![llength [sta::net_load_pins $net]]} {
      lappend unloaded $name
    } else {
      lappend unannotated "$name ($section)"
    }
  }
  if {[llength $unannotated]} {
    fail parasitics "[llength $unannotated] drivers not fully annotated, first [lindex $unannotated 0]"
  } else {
    pass parasitics "every loaded driver annotated, [llength $unloaded] without load left out"
  }
  if {[llength $unloaded]} {
    puts "  without load: [join [lrange $unloaded 0 7] {, }][expr {[llength $unloaded] > 8 ? ", ..." : ""}]"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# With the top's clock tree built, the SDC propagates every clock and
# budgets ports from the mean arrival. Before the top has a tree, its
# clocks stay ideal and propagate from each tile's clock pins.
set ::SIGNOFF_MODE $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {source $top_sdc} message]} {
  fail constraints "top SDC: $message"
  finish
}

# The tile's SDC below sets the same names in its own scope
set top_scan_in  [expr {[info exists core_scan_in]  ? $core_scan_in  : {}}]
set top_scan_out [expr {[info exists core_scan_out] ? $core_scan_out : {}}]

# The tile's own exceptions on its synchronizers, in every instance. Its
# SDC is read in the instance's scope with the commands that set clocks,
# budgets, derates and loads turned off, since those come from the top.
# tile_id is tied at the top, so the tile's exception from it has no start
# point here, which OpenSTA reports for every bit (1554).
suppress_msg 1554
set scoped_off {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
                set_driving_cell set_load set_input_delay set_output_delay}
proc scoped_ports {args} {
  set pins {}
  sta::set_current_instance [sta::top_instance]
  foreach pattern [lindex $args end] {
    lappend pins {*}[get_pins -quiet [escaped $::scoped_tile]/$pattern]
  }
  sta::set_current_instance [get_cells [escaped $::scoped_tile]]
  return $pins
}
proc scoped_arrival {clock} {
  return [list -clock $clock]
}
proc scoped_source {args} {}

foreach tile $tiles {
  set ::scoped_tile $tile
  foreach command [concat $scoped_off get_ports at_mean_arrival source] {
    rename $command ::scoped_saved_$command
  }
  foreach command $scoped_off {
    proc ::$command {args} {}
  }
  rename scoped_ports   ::get_ports
  rename scoped_arrival ::at_mean_arrival
  rename scoped_source  ::source
  sta::set_current_instance [get_cells [escaped $tile]]
  set status [catch {::scoped_saved_source $tile_sdc} message]
  sta::set_current_instance [sta::top_instance]
  rename ::get_ports       scoped_ports
  rename ::at_mean_arrival scoped_arrival
  rename ::source          scoped_source
  foreach command $scoped_off {
    rename ::$command {}
  }
  foreach command [concat $scoped_off get_ports at_mean_arrival source] {
    rename ::scoped_saved_$command ::$command
  }
  if {$status} {
    fail constraints "tile SDC in $tile: $message"
    finish
  }
}

if {$clocks eq "tiles"} {
  foreach tile $tiles {
    foreach port {clk ring_clk} {
      set loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [escaped $tile]/$port] -filter "direction == input"] {
        if {[string first $tile/ [get_full_name $pin]] == 0} { lappend loads $pin }
      }
      if {![llength $loads]} {
        fail constraints "no clock pin inside $tile on $port"
        finish
      }
      # The top's unbuffered clock net would give these pins nanoseconds of
      # delay and slew, so they take the ideal clock's instead.
      set_drive 0.0 [get_ports $port]
      set_assigned_delay -net -from [get_ports $port] -to $loads 0.0
      set_assigned_transition 0.0 $loads
      set_propagated_clock $loads
    }
  }
}

# ----------------------------------------------------------------------------
# Scan ports in the functional mode
# ----------------------------------------------------------------------------

# The SDC makes setup false on the core chains' ports in this mode. That
# holds while each scan_in reaches SI pins alone, which scan_en at 0
# deselects, and each scan_out carries one scan flop's state. Their hold
# paths stay timed, so the paths name every endpoint and start point.
if {$mode eq "func"} {
  if {![llength $top_scan_in] || ![llength $top_scan_out]} {
    fail scan_ports "the top SDC names no core scan ports"
  } else {
    set stray {}
    set reached 0
    foreach port $top_scan_in {
      foreach end [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
        incr reached
        set pin [get_full_name [$end pin]]
        if {![string match */SI $pin]} { lappend stray "[get_full_name $port] reaches $pin" }
      }
    }
    foreach port $top_scan_out {
      set sources [lsort -unique [lmap end [find_timing_paths -to $port -path_delay min -group_path_count 1000 \
                                              -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        regsub {/[^/]+$} [get_full_name [get_property $end startpoint]] {}
      }]]
      set flop [lindex $sources 0]
      if {[llength $sources] != 1 || ![string match SDFH* [get_property [get_cells [escaped $flop]] ref_name]]} {
        lappend stray "[get_full_name $port] carries [llength $sources] sources, first '$flop'"
      }
    }
    if {[llength $stray]} {
      fail scan_ports "[llength $stray] paths leave the scan path, first [lindex $stray 0]"
    } elseif {$reached != [llength $top_scan_in]} {
      fail scan_ports "$reached SI pins reached from [llength $top_scan_in] scan_in ports"
    } else {
      pass scan_ports "[llength $top_scan_in] scan_in ports reach one SI pin each, [llength $top_scan_out] scan_out ports carry one scan flop each"
    }
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc slack_line {item side} {
  set worst [worst_slack $side]
  set total [total_negative_slack $side]
  if {$worst > 1e20} {
    fail $item "no timed path"
    return
  }
  set text [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
  if {$worst < 0} {
    fail $item $text
  } else {
    pass $item $text
  }
}

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  -fields {slew capacitance fanout} > $reports/$tag.max.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/$tag.min.rpt

# Setup is judged at the slow corner and hold at both
if {$corner eq "slow"} {
  slack_line "setup_$corner" -max
}
slack_line "hold_$corner" -min

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------

set boundary {}
foreach tile $tiles {
  foreach pin [get_pins [escaped $tile]/*] {
    if {[regsub {^.*/} [get_full_name $pin] {}] in {clk ring_clk}} continue
    lappend boundary $pin
  }
}

proc boundary_paths {side boundary count path} {
  report_checks -through $boundary -path_delay $side -group_path_count $count \
    -endpoint_path_count 1 -digits 1 > $path
  set rows {}
  foreach end [find_timing_paths -through $boundary -path_delay $side \
                 -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [format "    %8.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return $rows
}

set sides [expr {$corner eq "slow" ? {max min} : {min}}]
foreach side $sides {
  set name [dict get {max setup min hold} $side]
  puts "  worst $name paths across the tile boundary (slack ps, from -> to)"
  foreach row [boundary_paths $side $boundary $path_count $reports/$tag.boundary_$name.rpt] {
    puts $row
  }
}
# ----------------------------------------------------------------------------
# Paths inside each tile
# ----------------------------------------------------------------------------

# For comparison with the tile's own sign-off, which times it alone
foreach side $sides {
  set name [dict get {max setup min hold} $side]
  set worst {}
  foreach tile $tiles {
    set cells [get_cells [escaped $tile]/*]
    foreach end [find_timing_paths -from $cells -to $cells -path_delay $side \
                   -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $tile [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  if {$worst eq ""} {
    puts "  worst $name path inside a tile: none found"
  } else {
    puts [format "  worst %s path inside a tile: %.1f ps at %s" $name [lindex $worst 0] [lindex $worst 2]]
  }
}
puts "  reports in $reports/$tag.*.rpt"

finish
