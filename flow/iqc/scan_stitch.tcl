# Scan chain stitching by location

# Add the spare clusters first, so that their flops join the chains
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set through [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $through]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# A synchronizer's first stage feeds a single flop of its own domain, through
# buffers or inverters at most, and takes its data from the other domain or an
# asynchronous reset within two cells
proc first_stage {flop domain} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { return 0 }
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return 0 }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { break }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  if {[[$load getMTerm] getName] ne "D"} { return 0 }
  set front [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n presetn}} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          if {[clock_port [$inst findITerm CLK]] ne $domain} { return 1 }
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} { lappend next [$pin getNet] }
        }
      }
    }
    set front $next
  }
  return 0
}

# Add a cell beside a flop, its pins joined to the given nets
proc add_cell {master_name name pins near} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  dict for {pin net} $pins { [$cell findITerm $pin] connect $net }
  $cell setLocation {*}[$near getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

# The net on a flop's QN, made if the flop's output was unused
proc output_net {flop} {
  set qn [$flop findITerm QN]
  if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create [ord::get_db_block] "scan_link_[$flop getName]"] }
  return [$qn getNet]
}

# Sort the scan flops into clock domains
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk pclk}} { error "Scan: [$inst getName] is clocked from '$port', not from clk or pclk" }
  dict lappend domains $port $inst
}

# Give pclk its listed chains and clk the rest
set chain_ports [dict create pclk $::env(SCAN_PCLK_CHAINS) clk {}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain ni $::env(SCAN_PCLK_CHAINS)} { dict lappend chain_ports clk $chain }
}

# Cut each domain into horizontal bands of equal count, south to north, one band a
# chain. A chain runs east along the upper half of its band and back west along
# the lower half, so that both ends sit near the scan ports on the west edge.
set orders {}
dict for {domain flops} $domains {
  set chains [dict get $chain_ports $domain]
  set by_y [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 1] [lindex [$flop getLocation] 0] }]]
  set count [llength $by_y]
  set index 0
  foreach chain $chains {
    set low [expr {$index * $count / [llength $chains]}]
    set high [expr {($index + 1) * $count / [llength $chains] - 1}]
    set band [lrange $by_y $low $high]
    set middle [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$middle - 1}]]]
    set upper [lsort -integer -increasing -index 2 [lrange $band $middle end]]
    set order [lmap item [concat $upper $lower] { lindex $item 0 }]

    # End the chain on the last flop that is no synchronizer's first stage
    set end [llength $order]
    while {[incr end -1] > 0 && [first_stage [lindex $order $end] $domain]} {}
    if {$end <= 0} { error "Scan: chain $chain has no flop to end on" }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    dict set orders $chain [list $domain $order]
    incr index
  }
}

# Stitch each chain: scan_in through a buffer to the first SI, each QN to the next
# SI, and the last QN to scan_out through an AND with scan_en and a buffer. The
# AND keeps scan_out low outside shift, as the netlist's constant did, so the
# functional mode sees no path there.
dict for {chain entry} $orders {
  lassign $entry domain order
  set first [lindex $order 0]
  set last [lindex $order end]
  set scan_enable [[$first findITerm SE] getNet]

  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head [odb::dbNet_create $block "scan_in_buffered_$chain"]
  add_cell BUFx2_ASAP7_75t_L "scan_in_buffer_$chain" [dict create A $scan_in Y $head] $first
  [$first findITerm SI] connect $head

  set previous $first
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] connect [output_net $previous]
    set previous $flop
  }

  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal]} continue
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "Scan: scan_out\[$chain\] is driven by [$driver getName], not by a constant"
    }
    odb::dbInst_destroy $driver
  }
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  add_cell AND2x2_ASAP7_75t_L "scan_out_gate_$chain" [dict create A [output_net $last] B $scan_enable Y $gated] $last
  add_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$chain" [dict create A $gated Y $scan_out] $last
  puts [format "Scan: chain %2d on %-4s %4d flops" $chain $domain [llength $order]]
}

# Fail unless every scan flop of each domain sits on exactly one chain of that domain
set chained 0
dict for {chain entry} $orders { incr chained [llength [lindex $entry 1]] }
set total 0
dict for {domain flops} $domains { incr total [llength $flops] }
if {$chained != $total} { error "Scan: $chained of $total flops on chains" }
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "Scan: [$inst getName] is on no chain"
  }
}
puts "Scan: $total flops on [dict size $orders] chains"
