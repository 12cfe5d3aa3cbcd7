# Late and early timing models of a block, from the model that
# write_timing_model wrote
#
# write_timing_model gives each output one clock-to-output table over the load,
# taken from the latest path to the port and computed with the load lumped at
# the output buffer, while the pin's capacitance holds the wire to the port. A
# user that adds its own load to that capacitance and looks the table up there
# counts the wire twice and leaves out its resistance: 6 to 15 ps late on this
# block, the most at the slow corner. Hold at the level above also needs the
# earliest path, which can be tens of ps shorter than the latest.
#
# This procedure therefore writes two models from the one written:
#   late   each clock-to-output delay table (rise and fall) moved so that, looked
#          up as a user does at the specification's output load, it gives the
#          latest arrival at the port in the loaded design, wire included
#   early  the same, to the earliest arrival
# The tables keep their shape over the load, and the transition tables and the
# setup and hold arcs are copied as they stand (write_timing_model already
# takes the early clock for setup and the late clock for hold). A level above
# reads the late model with read_liberty -max and the early one with -min.
#
# The session must hold the block at one corner, with the constraints that the
# model was written under. Output delays and clock uncertainty are set to zero
# here, so that each port's slacks give its arrivals.

# Linear interpolation in a one-dimensional table, extrapolated at either end
proc timing_model_lookup {index values x} {
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $x > [lindex $index [expr {$segment + 1}]]} { incr segment }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Setup and hold arcs of every input in the model, as a dict of input pin to
# its related clocks
proc timing_model_constrained_inputs {model} {
  set handle [open $model]
  set pin ""
  set inputs {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
      set related $clock
    } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(setup|hold)_rising} $line]} {
      if {![dict exists $inputs $pin] || $related ni [dict get $inputs $pin]} { dict lappend inputs $pin $related }
    }
  }
  close $handle
  return $inputs
}

# Worst setup and hold slack from each constrained input, rise and fall, with
# the input launched at its clocks' ideal edge. A check that the constraints
# remove (the resets' hold) has no slack and is left empty.
proc timing_model_input_slacks {inputs} {
  set slacks {}
  dict for {pin clocks} $inputs {
    set port [get_ports $pin]
    set add {}
    foreach clock $clocks {
      set_input_delay 0 -clock [get_clocks $clock] {*}$add $port
      set add -add_delay
    }
  }
  dict for {pin clocks} $inputs {
    set port [get_ports $pin]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set value [get_property $port $property]
      if {![string is double -strict $value] || abs($value) > 1e6} { set value "" }
      dict set slacks $pin $property $value
    }
  }
  return $slacks
}

# model: the file that write_timing_model wrote; late, early: the files to
# write, with their library names; load: the output load in fF at which the
# models are matched to the design; derated, underated: the input slacks of
# timing_model_input_slacks under the derates and without them. The setup and
# hold arcs of write_timing_model leave the derates out, so each is moved by
# the slack that the derates take from its input.
proc write_timing_models {model late late_name early early_name load derated underated} {
  set handle [open $model]
  set lines [split [read $handle] \n]
  close $handle

  # Find each output pin's capacitance and its clock-to-output delay tables:
  # at the line of each table's values, its pin, clock, table, index and values
  set pin ""
  set clock ""
  set arc ""
  set table ""
  set index {}
  set direction ""
  set tables {}
  set constraints {}
  set constraint ""
  set clocks {}
  set capacitances {}
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set arc ""
      set direction ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> name]} {
      set direction $name
    } elseif {$pin ne "" && $direction eq "output" && ![dict exists $capacitances $pin] \
                && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value]} {
      dict set capacitances $pin $value
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set clock $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      set arc $type
    } elseif {[regexp {^(setup|hold)_rising$} $arc -> check] && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$template ne "scalar"} { error "Timing model: the $check arc of $pin is not scalar" }
      set constraint [list $pin $check $edge]
    } elseif {[info exists constraint] && $constraint ne "" && [regexp {^\s*values\("([-0-9.eE+]+)"\)} $line -> value]} {
      dict set constraints $number [concat $constraint [list $value]]
      set constraint ""
    } elseif {$arc eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> name]} {
      set table $name
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
      set index [lmap value [split $text ,] { string trim $value }]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> text]} {
      set values [lmap value [split $text ,] { string trim $value }]
      if {[llength $index] < 2 || [llength $index] != [llength $values]} {
        error "Timing model: the $table table of $pin is not a one-dimensional table over the load"
      }
      dict set tables $number [list $pin $clock $table $index $values]
      dict lappend clocks $pin $clock
      set table ""
      set index {}
    }
    incr number
  }
  if {![dict size $tables]} { error "Timing model: no clock-to-output table in $model" }

  # Each port's clock, with the output delay and uncertainty set to zero
  set_clock_uncertainty -hold 0 [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set ports [dict keys $clocks]
  foreach port $ports {
    set clock [lsort -unique [dict get $clocks $port]]
    if {[llength $clock] != 1} { error "Timing model: $port has clock-to-output arcs from [join $clock { and }]" }
    if {![dict exists $capacitances $port]} { error "Timing model: $port has no capacitance" }
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    set_load $load [get_ports $port]
  }

  # The latest and the earliest arrival at each port, rise and fall
  set arrivals {}
  foreach port $ports {
    set object [get_ports $port]
    set period [get_property [get_clocks [lindex [dict get $clocks $port] 0]] period]
    foreach {table edge} {cell_rise rise cell_fall fall} {
      set slack_max [get_property $object slack_max_$edge]
      set slack_min [get_property $object slack_min_$edge]
      foreach value [list $slack_max $slack_min] property [list slack_max_$edge slack_min_$edge] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
          error "Timing model: no $property at $port"
        }
      }
      dict set arrivals $port $table late [expr {$period - $slack_max}]
      dict set arrivals $port $table early $slack_min
    }
  }

  # Write both models, each table moved to its arrival at the user's lookup
  foreach {kind file name} [list late $late $late_name early $early $early_name] {
    set out [open $file w]
    set number 0
    set moved 0
    set largest 0.0
    set derated_arcs 0
    set largest_derate 0.0
    set untimed {}
    foreach line $lines {
      if {$number == 0 && ![regsub {^library\s*\(\s*[^)]+\)} $line "library ($name)" line]} {
        error "Timing model: $model does not open with a library group"
      }
      if {[dict exists $constraints $number]} {
        lassign [dict get $constraints $number] port check edge value
        set property [expr {$check eq "setup" ? "slack_max_$edge" : "slack_min_$edge"}]
        if {![dict exists $derated $port $property] || ![dict exists $underated $port $property]} {
          error "Timing model: no derated $property at $port"
        }
        set before [dict get $underated $port $property]
        set after [dict get $derated $port $property]
        if {($before eq "") != ($after eq "")} { error "Timing model: $property at $port is timed on one side only" }
        if {$before eq ""} {
          lappend untimed "$port $check"
          set derate 0.0
        } else {
          set derate [expr {$before - $after}]
        }
        if {abs($derate) > abs($largest_derate)} { set largest_derate $derate }
        regexp {^(\s*)} $line -> indent
        set line "${indent}values(\"[format %.5f [expr {$value + $derate}]]\");"
        incr derated_arcs
      }
      if {[dict exists $tables $number]} {
        lassign [dict get $tables $number] port clock table index values
        set lookup [expr {[dict get $capacitances $port] + $load}]
        set shift [expr {[dict get $arrivals $port $table $kind] - [timing_model_lookup $index $values $lookup]}]
        if {abs($shift) > abs($largest)} { set largest $shift }
        regexp {^(\s*)} $line -> indent
        set line "${indent}values(\"[join [lmap value $values { format %.5f [expr {$value + $shift}] }] {, }]\");"
        incr moved
      }
      puts $out $line
      incr number
    }
    close $out
    if {$moved != [dict size $tables]} { error "Timing model: moved $moved of [dict size $tables] tables" }
    if {$derated_arcs != [dict size $constraints]} { error "Timing model: derated $derated_arcs of [dict size $constraints] checks" }
    puts [format "Timing model: %s, %d clock-to-output tables at %d ports, moved by up to %+.1f ps" \
      $file $moved [llength $ports] $largest]
    puts [format "Timing model: %s, %d setup and hold arcs derated by up to %+.1f ps" $file $derated_arcs $largest_derate]
    if {[llength $untimed]} {
      puts "Timing model: $file, [llength $untimed] arcs left as written, untimed in the block: [join [lsort -unique $untimed] {, }]"
    }
  }
}
