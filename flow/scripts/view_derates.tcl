# ============================================================================
# view_derates.tcl    On-chip variation in a timing view's check arcs
# ============================================================================

# write_timing_model leaves set_timing_derate out: a view written with the
# SDC's derates and one written without them are the same file, byte for
# byte. The reading level derates the model's delay arcs like its own
# cells' (clock to output, and the clock tree path that it adds at the
# model's clock pin). A setup or hold value is a check, though, which no
# cell derate reaches, so the block's own data path from an input to its
# register would be timed there without its 5%. For each data input, the
# worst path from the pin is timed with the derates on data paths only and
# with none, from an input delay of zero on the pin's clock, at the edge
# that the model of that check is written with. Its slack is the worst
# over every path from the pin (slack_max, slack_min), in ps, and the slack
# that the derates take is the amount by which the view's checks of that
# pin grow.

# The SDC's derates are recorded while it is read, so that they can be taken
# off and put back. Call with on before read_checked_sdc and off after it.
proc record_view_derates {state} {
  if {$state eq "on"} {
    set ::view_derates {}
    rename set_timing_derate sdc_set_timing_derate
    proc set_timing_derate {args} {
      lappend ::view_derates $args
      sdc_set_timing_derate {*}$args
    }
  } else {
    rename set_timing_derate {}
    rename sdc_set_timing_derate set_timing_derate
  }
}

# ring_inputs: ports timed on ring_clk (outputs among them are left out);
# every other data input is timed on clk.
# setup_edges: pairs of transition (ps) and ports, set in order before setup
# is timed; hold is timed with an ideal edge on every input. Returns a dict
# of input name to {setup ps hold ps}. The session's input delays and
# transitions are left changed.
proc view_check_derates {ring_inputs setup_edges} {
  if {![info exists ::view_derates] || ![llength $::view_derates]} {
    error "view derates: the SDC sets no derate"
  }
  set data_inputs [all_inputs -no_clocks]
  set ring_names  [lmap port $ring_inputs {get_full_name $port}]
  set core_inputs {}
  set ring_inputs {}
  foreach port $data_inputs {
    if {[get_full_name $port] in $ring_names} {
      lappend ring_inputs $port
    } else {
      lappend core_inputs $port
    }
  }
  set_input_delay 0.0 -clock clk      $core_inputs
  set_input_delay 0.0 -clock ring_clk $ring_inputs

  set slacks [dict create]
  foreach state {derated plain} {
    unset_timing_derate
    if {$state eq "derated"} {
      foreach derate $::view_derates {
        set_timing_derate -data {*}$derate
      }
    }
    foreach {check delay} {setup max hold min} {
      set_input_transition 0.0 $data_inputs
      if {$check eq "setup"} {
        foreach {transition ports} $setup_edges {
          set_input_transition $transition $ports
        }
      }
      foreach port $data_inputs {
        set slack [get_property $port slack_$delay]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        dict set slacks [get_full_name $port] $check $state $slack
      }
    }
  }
  unset_timing_derate
  foreach derate $::view_derates {
    set_timing_derate {*}$derate
  }

  set costs [dict create]
  dict for {name by_check} $slacks {
    foreach check {setup hold} {
      set cost 0.0
      if {[dict exists $by_check $check derated] && [dict exists $by_check $check plain]} {
        set cost [expr {max(0.0, [dict get $by_check $check plain] - [dict get $by_check $check derated])}]
      }
      dict set costs $name $check $cost
    }
  }
  if {![dict size $costs]} {
    error "view derates: no data input has a timed path"
  }
  return $costs
}

# Rewrites a Liberty view in place: each setup and recovery value of an
# input grows by its setup figure, each hold and removal value by its hold
# figure. Writes the figures to report_path, largest setup first, and
# returns the number of values changed.
proc add_view_check_derates {lib_path costs report_path} {
  set channel [open $lib_path]
  set lines [split [read $channel] \n]
  close $channel

  set timing_type ""
  set value_pin ""
  set changed 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name]} {
      set value_pin [string map {\\ ""} $pin_name]
    }
    regexp {timing_type\s*:\s*(\w+)} $line -> timing_type
    set check ""
    if {[regexp {^(setup|recovery)_} $timing_type]} { set check setup }
    if {[regexp {^(hold|removal)_} $timing_type]}   { set check hold }
    if {$check ne "" && [regexp {^\s*values\(} $line] && [dict exists $costs $value_pin]} {
      if {![regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} $line -> head value tail]} {
        error "view derates: a check of $value_pin in $lib_path is not one scalar: $line"
      }
      set line [format "%s%.5f%s" $head [expr {$value + [dict get $costs $value_pin $check]}] $tail]
      incr changed
    }
    lappend out $line
  }
  if {$changed == 0} {
    error "view derates: no check value in $lib_path took its derate"
  }
  set channel [open $lib_path w]
  puts -nonewline $channel [join $out \n]
  close $channel

  set rows {}
  set largest {setup 0.0 hold 0.0}
  dict for {name cost} $costs {
    lappend rows [list [dict get $cost setup] [dict get $cost hold] $name]
    foreach check {setup hold} {
      if {[dict get $cost $check] > [dict get $largest $check]} {
        dict set largest $check [dict get $cost $check]
      }
    }
  }
  set report [open $report_path w]
  puts $report "# input, then the derate's cost added to its setup and to its hold values (ps)"
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row setup hold name
    puts $report [format "%-24s %6.1f %6.1f" $name $setup $hold]
  }
  close $report
  puts [format "view derates: %d check values of %s grew, by up to %.1f ps on setup and %.1f ps on hold" \
          $changed [file tail $lib_path] [dict get $largest setup] [dict get $largest hold]]
  return $changed
}
