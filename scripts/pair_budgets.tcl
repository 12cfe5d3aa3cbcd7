# Pair port budgets by corner

source [file join [file dirname [info script]] .. constraints iqc_pair_budgets.tcl]

# Print every row's port paths, in ps
puts [format "%-4s %12s %11s %13s %12s" row in_shortest in_longest out_shortest out_longest]
dict for {row terms} $iqc_pair_terms {
  puts [format "%-4s %12.1f %11.1f %13.1f %12.1f" $row \
    [dict get $terms in_shortest] [dict get $terms in_longest] [dict get $terms out_shortest] [dict get $terms out_longest]]
}

# Print every row's budgets, in ps from the pair's clock port
puts ""
puts [format "%-4s %-6s %-10s %-5s %9s %9s %10s %10s" row mode interface clock in_min in_max out_min out_max]
dict for {row terms} $iqc_pair_terms {
  foreach {mode interface clock directions} {
    func west clk input func east clk output func north clk input func south clk output
    func apb pclk {input output} shift all clk {input output} shift all pclk {input output}
  } {
    set budget [iqc_pair_budget $row $mode $interface $clock]
    set figures {}
    foreach direction {input output} {
      foreach side {min max} {
        lappend figures [expr {$direction in $directions ? [dict get $budget ${direction}_$side] : "-"}]
      }
    }
    puts [format "%-4s %-6s %-10s %-5s %9s %9s %10s %10s" $row $mode $interface $clock {*}$figures]
  }
}

# Print the bounds that hold at every row, as signoff/iqc_pair.toml states them
# in ns: the largest minimum and the smallest maximum
puts ""
puts [format "%-6s %-10s %-5s %-22s %-22s" mode interface clock input_ns output_ns]
foreach {mode interface clock} {func west clk func east clk func north clk func south clk func apb pclk shift all clk shift all pclk} {
  set bounds {}
  foreach direction {input output} {
    set lows {}
    set highs {}
    foreach row [dict keys $iqc_pair_terms] {
      set budget [iqc_pair_budget $row $mode $interface $clock]
      lappend lows [dict get $budget ${direction}_min]
      lappend highs [dict get $budget ${direction}_max]
    }
    lappend bounds [format {[%.3f, %.3f]} [expr {[tcl::mathfunc::max {*}$lows] / 1000.0}] [expr {[tcl::mathfunc::min {*}$highs] / 1000.0}]]
  }
  puts [format "%-6s %-10s %-5s %-22s %-22s" $mode $interface $clock {*}$bounds]
}
