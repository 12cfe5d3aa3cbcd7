# Clock-to-output step above 10 fF

# Raise the late cell_rise of south_obs_valid by 15 ps at every load above
# 10 fF, at every clock transition. The view then reads right at 5 fF and
# 15 ps late at 20 fF.
set pin_name south_obs_valid
set step 15.0
set above 10.0

set handle [open $::env(STEP_LIBERTY)]
set lines [split [read -nonewline $handle] \n]
close $handle

set pin ""
set table ""
set indexes {}
set values ""
set raised 0
set out [open $::env(STEP_OUT) w]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set table ""
  } elseif {$pin eq $pin_name && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> name]} {
    set table $name
    set indexes {}
  }
  if {$pin ne $pin_name || $table ne "cell_rise"} {
    puts $out $line
    continue
  }

  # Take the table's indexes, the last one over the load
  if {[regexp {^\s*index_\d\("([^"]+)"\)} $line -> text]} {
    lappend indexes [lmap value [split $text ,] { string trim $value }]
    puts $out $line
    continue
  }

  # Gather the values, which may run over several lines
  if {$values eq "" && ![regexp {^\s*values\(} $line]} {
    puts $out $line
    continue
  }
  append values $line \n
  if {![regexp {\);\s*$} $line]} continue
  set loads [lindex $indexes end]

  # Keep the segment that a 5 fF lookup reads below the step
  set following ""
  foreach load $loads { if {$load > 5.5} { set following $load; break } }
  if {$following eq "" || $following > $above} {
    error "liberty_load_step: a 5 fF lookup reaches past $above fF in $loads"
  }

  regexp {^(\s*)} $values -> indent
  set rows {}
  foreach {- text} [regexp -all -inline {"([^"]*)"} $values] {
    set row [lmap value [split $text ,] { string trim $value }]
    if {[llength $row] != [llength $loads]} { error "liberty_load_step: the cell_rise table of $pin_name does not match its load index" }
    lappend rows [format {"%s"} [join [lmap load $loads value $row {
      if {$load > $above} { incr raised; format %.5f [expr {$value + $step}] } else { set value }
    }] {, }]]
  }
  puts $out "${indent}values([join $rows ", \\\n$indent       "]);"
  set values ""
  set table ""
}
close $out

if {!$raised} { error "liberty_load_step: no cell_rise point of $pin_name above $above fF in $::env(STEP_LIBERTY)" }
puts "liberty_load_step: $pin_name cell_rise raised by $step ps at $raised points above $above fF, in $::env(STEP_OUT)"
