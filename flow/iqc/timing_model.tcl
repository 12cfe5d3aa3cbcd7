# Late and early timing models of a block

# Transitions at a pin in ps (of the clock, and of the data at a constrained
# input), and external loads in fF, at which the models are measured. The
# loads are closely spaced below 5 fF, where the seam of iqc_pair lies.
proc timing_model_slews {} { return {0 10 20 40 80} }
proc timing_model_loads {} { return {0 0.5 1 2 3.5 5 7.5 10 15 20 40 80} }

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

# Copy the parasitics of the nets that reach a port, with the header and name
# map, so that the port nets can be annotated again in a fraction of a second
proc timing_model_port_spef {spef output} {
  set in [open $spef]
  fconfigure $in -buffersize 1048576
  set out [open $output w]
  set inside 0
  set count 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set inside 1
      set net [list $line]
      set port 0
      continue
    }
    if {!$inside} {
      puts $out $line
      continue
    }
    lappend net $line
    if {[string match {\*P *} $line]} { set port 1 }
    if {[string match {\*END*} $line]} {
      if {$port} {
        puts $out [join $net \n]
        incr count
      }
      set inside 0
    }
  }
  close $in
  close $out
  if {!$count} { error "Timing model: no port net in $spef" }
  puts "Timing model: $count port nets of $spef in $output"
}

# Write the late and early models from the model that write_timing_model wrote.
# model: that file; late, early: the files to write, with their library names;
# load: the specification's output load in fF, one of timing_model_loads;
# derated, underated: the input slacks of timing_model_input_slacks under the
# derates and without them, with an ideal clock edge; annotate: the command
# that annotates the parasitics, such as read_spef FILE; clocked: the derated
# input slacks at each of timing_model_slews at the clock and at the data
# pins, as a dict over the clock's transition and then the data's.
#
# write_timing_model gives each clock-to-output arc one table over the load,
# with an ideal clock edge at the pin, the load lumped at the output buffer and
# the wire to the port counted twice. A clock that arrives with the slew of a
# real tree (about 30 ps at the pins of iqc_pair) delays the block's own tree,
# by 9 ps at SS. Each clock-to-output table (delay and transition, rise and
# fall) is therefore written again over the clock pin's transition and the
# load, from the block itself: the latest (late model) or earliest (early
# model) arrival and transition at the port, indexed at the pin capacitance
# plus the external load, where a level above looks it up. The session must
# hold the block at one corner under the constraints that the model was
# written with, and without the derates, because a level above derates these
# arcs itself.
#
# The setup and hold arcs of write_timing_model leave the derates out, so each
# is moved by the slack that the derates take from its input. With clocked,
# each setup and hold arc becomes a table over the clock pin's transition and
# the data pin's, moved by the slack at that pair of transitions, because a
# 30 ps data edge at the seam of iqc_pair takes 8 ps of setup at SS from the
# first stage inside the block and gives hold as much back.
#
# Each input pin also gets its net's capacitance range, because the cells'
# pins inside have one (BUFx16f's A runs from 1.62 to 2.26 fF) and OpenSTA
# takes the bottom of a range on early paths. With one capacitance, the early
# clock in iqc_pair saw 8.79 fF at the driver of an instance's clock pin
# against 8.17 fF flat, arrived 0.6 ps later with a 32.0 ps edge against 30.0
# ps, and the early clock-to-output arcs read 1.3 to 2.2 ps late. Hold with
# the data edge then read up to 2.6 ps optimistic on the chained paths (run
# 11), and with an ideal data edge up to 7.1 ps pessimistic (run 14). With
# both, the chained paths read within 1.1 ps of flat timing at SS, TT and FF
# (runs/15_views_capacitance_range.rst).
proc write_timing_models {model late late_name early early_name load derated underated {annotate {}} {clocked {}}} {
  set slews [timing_model_slews]
  set loads [timing_model_loads]
  if {[lsearch -exact -real $loads $load] < 0} { error "Timing model: the load $load fF is not among the loads $loads" }
  if {[dict size $clocked]} {
    foreach slew $slews {
      foreach data_slew $slews {
        if {![dict exists $clocked $slew $data_slew]} {
          error "Timing model: no input slacks with $slew ps at the clock and $data_slew ps at the data"
        }
      }
    }
  }
  set handle [open $model]
  set lines [split [read $handle] \n]
  close $handle

  # Find each output pin's capacitance, its clock-to-output tables and the
  # setup and hold values, by line number
  set pin ""
  set clock ""
  set arc ""
  set table ""
  set direction ""
  set tables {}
  set headers {}
  set indexes {}
  set constraints {}
  set constraint_headers {}
  set constraint ""
  set clocks {}
  set capacitances {}
  set capacitance_lines {}
  set template_line ""
  set number 0
  foreach line $lines {
    if {$template_line eq "" && [regexp {^\s*lu_table_template\(} $line]} {
      set template_line $number
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set arc ""
      set direction ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> name]} {
      set direction $name
    } elseif {$pin ne "" && $direction in {input output} && ![dict exists $capacitance_lines $pin] \
                && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value]} {
      if {$direction eq "output"} { dict set capacitances $pin $value }
      dict set capacitance_lines $pin [list $number $value]
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set clock $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      set arc $type
    } elseif {[regexp {^(setup|hold)_rising$} $arc -> check] && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$template ne "scalar"} { error "Timing model: the $check arc of $pin is not scalar" }
      set constraint [list $pin $check $edge]
      dict set constraint_headers $number $check
    } elseif {$constraint ne "" && [regexp {^\s*values\("([-0-9.eE+]+)"\)} $line -> value]} {
      dict set constraints $number [concat $constraint [list $value]]
      set constraint ""
    } elseif {$arc eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> name]} {
      set table $name
      set header $number
      set index_line ""
      set index {}
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
      set index [lmap value [split $text ,] { string trim $value }]
      set index_line $number
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> text]} {
      set values [lmap value [split $text ,] { string trim $value }]
      if {$index_line eq "" || [llength $index] < 2 || [llength $index] != [llength $values]} {
        error "Timing model: the $table table of $pin is not a one-dimensional table over the load"
      }
      dict set tables $number [list $pin $clock $table $index $values]
      dict set headers $header $table
      dict set indexes $index_line $pin
      dict lappend clocks $pin $clock
      set table ""
    }
    incr number
  }
  if {![dict size $tables]} { error "Timing model: no clock-to-output table in $model" }
  if {$template_line eq ""} { error "Timing model: no lu_table_template in $model" }

  # Give each pin the capacitance range of its net in the block: the model's
  # single capacitance is the net's largest, which a level above then also
  # reads on its early paths, where the cells' own pins give their smallest
  # (rise_capacitance_range and fall_capacitance_range). The range keeps the
  # model's capacitance as its top, and its bottom lies below it by the
  # difference between the net's largest and smallest capacitance. An input's
  # model capacitance must match its net's largest (an output's net also
  # carries the constraints' load, which the difference leaves out).
  set scene [sta::cmd_scene]
  set ranges {}
  set smallest_capacitances {}
  set largest_mismatch 0.0
  set largest_range 0.0
  dict for {pin entry} $capacitance_lines {
    lassign $entry line value
    set net [get_nets -quiet $pin]
    if {[llength $net] != 1} { error "Timing model: no net of the block is named after the pin $pin" }
    set high [expr {[$net capacitance $scene max] * 1e15}]
    set low [expr {[$net capacitance $scene min] * 1e15}]
    if {$low > $high || $low < 0} { error "Timing model: the capacitance of $pin runs from $low to $high fF" }
    if {![dict exists $capacitances $pin] && abs($high - $value) > abs($largest_mismatch)} {
      set largest_mismatch [expr {$high - $value}]
      set mismatched $pin
    }
    set bottom [expr {max(0.0, $value - ($high - $low))}]
    dict set smallest_capacitances $pin $bottom
    if {$value - $bottom < 0.0005} continue
    if {$value - $bottom > $largest_range} { set largest_range [expr {$value - $bottom}] }
    dict set ranges $line [list $pin $bottom $value]
  }
  if {abs($largest_mismatch) > 0.05} {
    error [format "Timing model: the capacitance of %s in the model differs from its net's largest by %+.3f fF" $mismatched $largest_mismatch]
  }

  # Give each port its clock, with the output delay and uncertainty set to zero
  set_clock_uncertainty -hold 0 [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set ports [dict keys $clocks]
  foreach port $ports {
    set clock [lsort -unique [dict get $clocks $port]]
    if {[llength $clock] != 1} { error "Timing model: $port has clock-to-output arcs from [join $clock { and }]" }
    if {![dict exists $capacitances $port]} { error "Timing model: $port has no capacitance" }
    dict set clocks $port $clock
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  set clock_ports [get_ports [lsort -unique [dict values $clocks]]]

  # Measure the latest and earliest arrival and transition at each port, at
  # each load and clock transition, under the key "port table kind slew". The
  # parasitics are annotated again after each change of load, because OpenSTA
  # keeps a net's reduced parasitics, with the load that they were reduced
  # with, across set_load.
  set measured {}
  foreach external $loads {
    set_load $external [get_ports $ports]
    if {[llength $annotate]} { uplevel #0 $annotate }
    foreach slew $slews {
      set_input_transition $slew $clock_ports
      foreach port $ports {
        set object [get_ports $port]
        set period [get_property [get_clocks [dict get $clocks $port]] period]
        foreach {delay transition edge} {cell_rise rise_transition rise cell_fall fall_transition fall} {
          foreach property [list slack_max_$edge slack_min_$edge slew_max_$edge slew_min_$edge] {
            set value [get_property $object $property]
            if {![string is double -strict $value] || abs($value) > 1e6} {
              error "Timing model: no $property at $port with $slew ps at the clock and $external fF"
            }
            set $property $value
          }
          dict lappend measured [list $port $delay late $slew] [expr {$period - [set slack_max_$edge]}]
          dict lappend measured [list $port $delay early $slew] [set slack_min_$edge]
          dict lappend measured [list $port $transition late $slew] [set slew_max_$edge]
          dict lappend measured [list $port $transition early $slew] [set slew_min_$edge]
        }
      }
    }
  }
  set_input_transition 0 $clock_ports

  # Refuse a delay that falls as the load grows
  dict for {key values} $measured {
    lassign $key port table kind slew
    if {![string match cell_* $table]} continue
    foreach before [lrange $values 0 end-1] after [lrange $values 1 end] {
      if {$after < $before - 0.01} {
        error "Timing model: the $kind $table of $port at $slew ps falls from $before to $after ps as the load grows"
      }
    }
  }

  # Write both models. Each table gets its own load index, the pin capacitance
  # plus each load, under a template with as many points.
  set template_text [list \
    "  lu_table_template(clock_output) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"[join [lmap value $slews { format %.5f $value }] {, }]\");" \
    "    index_2(\"[join [lmap value $loads { format %.5f $value }] {, }]\");" \
    "  \}"]
  if {[dict size $clocked]} {
    lappend template_text \
      "  lu_table_template(setup_constraint) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join [lmap value $slews { format %.5f $value }] {, }]\");" \
      "    index_2(\"[join [lmap value $slews { format %.5f $value }] {, }]\");" \
      "  \}" \
      "  lu_table_template(hold_constraint) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join [lmap value $slews { format %.5f $value }] {, }]\");" \
      "    index_2(\"[join [lmap value $slews { format %.5f $value }] {, }]\");" \
      "  \}"
  }
  set at [lsearch -exact -real $loads $load]
  foreach {kind file name} [list late $late $late_name early $early $early_name] {
    set out [open $file w]
    set number 0
    set moved 0
    set largest_delay 0.0
    set largest_transition 0.0
    set derated_arcs 0
    set largest_derate 0.0
    set largest_clocked 0.0
    set largest_data 0.0
    set untimed {}
    foreach line $lines {
      if {$number == 0 && ![regsub {^library\s*\(\s*[^)]+\)} $line "library ($name)" line]} {
        error "Timing model: $model does not open with a library group"
      }
      if {$number == $template_line} { puts $out [join $template_text \n] }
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
        if {[dict size $clocked]} {
          set rows {}
          foreach slew $slews {
            set row {}
            foreach data_slew $slews {
              set after [dict get $clocked $slew $data_slew $port $property]
              if {($before eq "") != ($after eq "")} {
                error "Timing model: $property at $port with $slew ps at the clock and $data_slew ps at the data is timed on one side only"
              }
              set moved_by [expr {$before eq "" ? 0.0 : $before - $after}]
              if {$data_slew == [lindex $slews 0] && abs($moved_by - $derate) > abs($largest_clocked)} {
                set largest_clocked [expr {$moved_by - $derate}]
              }
              if {$slew == [lindex $slews 0] && abs($moved_by - $derate) > abs($largest_data)} {
                set largest_data [expr {$moved_by - $derate}]
              }
              lappend row [format %.5f [expr {$value + $moved_by}]]
            }
            lappend rows [format {"%s"} [join $row {, }]]
          }
          set line "${indent}index_1(\"[join [lmap value $slews { format %.5f $value }] {, }]\");\n"
          append line "${indent}index_2(\"[join [lmap value $slews { format %.5f $value }] {, }]\");\n"
          append line "${indent}values([join $rows ", \\\n$indent       "]);"
        } else {
          set line "${indent}values(\"[format %.5f [expr {$value + $derate}]]\");"
        }
        incr derated_arcs
      }
      if {[dict size $clocked] && [dict exists $constraint_headers $number]} {
        set line [regsub {\(scalar\)} $line ([dict get $constraint_headers $number]_constraint)]
      }
      if {[dict exists $headers $number]} {
        set line [regsub {\(\w+\)} $line (clock_output)]
      }
      if {[dict exists $indexes $number]} {
        set capacitance [dict get [expr {$kind eq "early" ? $smallest_capacitances : $capacitances}] [dict get $indexes $number]]
        regexp {^(\s*)} $line -> indent
        set line "${indent}index_1(\"[join [lmap value $slews { format %.5f $value }] {, }]\");\n"
        append line "${indent}index_2(\"[join [lmap value $loads { format %.5f [expr {$capacitance + $value}] }] {, }]\");"
      }
      if {[dict exists $ranges $number]} {
        lassign [dict get $ranges $number] port bottom top
        regexp {^(\s*)} $line -> indent
        foreach edge {rise fall} {
          append line [format "\n%s%s_capacitance_range (%.5f, %.5f);" $indent $edge $bottom $top]
        }
      }
      if {[dict exists $tables $number]} {
        lassign [dict get $tables $number] port clock table index values
        set written [lmap slew $slews { dict get $measured [list $port $table $kind $slew] }]
        set lookup [expr {[dict get [expr {$kind eq "early" ? $smallest_capacitances : $capacitances}] $port] + $load}]
        set change [expr {[lindex $written 0 $at] - [timing_model_lookup $index $values $lookup]}]
        set largest [expr {[string match cell_* $table] ? "largest_delay" : "largest_transition"}]
        if {abs($change) > abs([set $largest])} { set $largest $change }
        regexp {^(\s*)} $line -> indent
        set rows [lmap row $written { format {"%s"} [join [lmap value $row { format %.5f $value }] {, }] }]
        set line "${indent}values([join $rows ", \\\n$indent       "]);"
        incr moved
      }
      puts $out $line
      incr number
    }
    close $out
    if {$moved != [dict size $tables]} { error "Timing model: wrote $moved of [dict size $tables] tables" }
    if {$derated_arcs != [dict size $constraints]} { error "Timing model: derated $derated_arcs of [dict size $constraints] checks" }
    puts [format "Timing model: %s, %d clock-to-output tables at %d ports, measured at clock transitions of %s ps and loads of %s fF" \
      $file $moved [llength $ports] [join $slews {, }] [join $loads {, }]]
    puts [format "Timing model: %s, at %s ps and %s fF the delay moved by up to %+.1f ps and the transition by up to %+.1f ps" \
      $file [lindex $slews 0] $load $largest_delay $largest_transition]
    puts [format "Timing model: %s, %d setup and hold arcs derated by up to %+.1f ps" $file $derated_arcs $largest_derate]
    puts [format "Timing model: %s, %d pins with a capacitance range, the widest %.3f fF; the model's capacitances within %+.3f fF of their nets' largest" \
      $file [dict size $ranges] $largest_range $largest_mismatch]
    if {[dict size $clocked]} {
      puts [format "Timing model: %s, the setup and hold arcs over clock and data transitions of %s ps, moved from ideal edges by up to %+.1f ps (clock) and %+.1f ps (data)" \
        $file [join $slews {, }] $largest_clocked $largest_data]
    }
    if {[llength $untimed]} {
      puts "Timing model: $file, [llength $untimed] arcs left as written, untimed in the block: [join [lsort -unique $untimed] {, }]"
    }
  }
}
