# ============================================================================
# tile_view.tcl    Tile timing model with its input bounds
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top times its own drivers and wires into the tile's pins. The SDC's
# set_driving_cell would add the driver's delay to every arc of the model,
# and write_timing_model adds its input loads to the pins' capacitance,
# which set_load can't take back. Both are ignored while it is read.
source flow/scripts/view_derates.tcl

proc read_tile_view_sdc {path} {
  record_view_derates on
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  rename set_load sdc_set_load
  proc set_load {args} {
    foreach object [lindex $args end] {
      if {[get_property $object direction] eq "input"} return
    }
    sdc_set_load {*}$args
  }
  set ::clock_tree_built 1
  read_checked_sdc $path
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  rename set_load {}
  rename sdc_set_load set_load
  record_view_derates off
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# A view holds one scalar constraint for each input arc. Setup and recovery
# are written with every data input at its transition bound, where they are
# largest, and hold and removal with an ideal edge, where they are largest.
# Between the two the top may deliver any edge up to the bound.
proc write_tile_view {directory tag} {
  foreach name {lane_transition edge_transition} {
    if {![info exists ::$name]} {
      error "tile view: the SDC sets no $name"
    }
  }
  # scan_en is held by case analysis in both modes, so no path times its
  # edge. Its pin carries about 36 fF, more than the smallest buffer drives
  # within 50 ps, and repair_design stops on such a limit (RSZ-0090), so it
  # takes the lanes' bound.
  set data_inputs [all_inputs -no_clocks]
  set lane_inputs [get_ports {bc_in_* scan_en}]

  set_input_transition $::edge_transition $data_inputs
  set_input_transition $::lane_transition $lane_inputs
  write_timing_model -library_name swz_tile_$tag -cell_name swz_tile $directory/swz_tile_${tag}_bound.lib

  set_input_transition 0.0 $data_inputs
  write_timing_model -library_name swz_tile_$tag -cell_name swz_tile $directory/swz_tile_${tag}_edge.lib

  # The derates' cost at each input, at the same edges (view_derates.tcl)
  set check_derates [view_check_derates [get_ports {ring_in_* ring_rst scan_in[7]}] \
                       [list $::edge_transition $data_inputs $::lane_transition $lane_inputs]]

  # Both models come from one design in one session, so their lines pair up
  # and differ only in values. Hold and removal values are taken from the
  # ideal edge. Every data input gets its bound as max_transition, which the
  # top's repair holds. Then each check value grows by its input's derate.
  set limits [dict create]
  foreach port $data_inputs {
    dict set limits [get_full_name $port] $::edge_transition
  }
  foreach port $lane_inputs {
    dict set limits [get_full_name $port] $::lane_transition
  }

  set bound_file [open $directory/swz_tile_${tag}_bound.lib]
  set edge_file  [open $directory/swz_tile_${tag}_edge.lib]
  set view_file  [open $directory/swz_tile_$tag.lib w]
  set timing_type ""
  set limited 0
  while {[gets $bound_file bound_line] >= 0} {
    if {[gets $edge_file edge_line] < 0} {
      error "tile view: the ideal-edge model of $tag ends early"
    }
    set is_value [regexp {^\s*values\(} $bound_line]
    if {!$is_value && $bound_line ne $edge_line} {
      error "tile view: the models of $tag differ outside values: $bound_line"
    }
    regexp {timing_type\s*:\s*(\w+)} $bound_line -> timing_type
    if {$is_value && [regexp {^(hold|removal)_} $timing_type]} {
      puts $view_file $edge_line
    } else {
      puts $view_file $bound_line
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $bound_line -> pin_name]} {
      set current_pin [string map {\\ ""} $pin_name]
    }
    if {[regexp {^(\s*)direction\s*:\s*input;} $bound_line -> indent]
        && [info exists current_pin] && [dict exists $limits $current_pin]} {
      puts $view_file [format "%smax_transition : %.1f;" $indent [dict get $limits $current_pin]]
      incr limited
      unset current_pin
    }
  }
  if {[gets $edge_file edge_line] >= 0} {
    error "tile view: the ideal-edge model of $tag is longer"
  }
  close $bound_file
  close $edge_file
  close $view_file
  file delete $directory/swz_tile_${tag}_bound.lib $directory/swz_tile_${tag}_edge.lib

  if {$limited != [dict size $limits]} {
    error "tile view: $limited of [dict size $limits] data inputs got a max_transition"
  }
  add_view_check_derates $directory/swz_tile_$tag.lib $check_derates \
    $directory/swz_tile_${tag}_check_derates.rpt
  puts "wrote $directory/swz_tile_$tag.lib, $limited inputs with a max_transition"
}
