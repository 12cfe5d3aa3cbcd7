# IQC pair port budgets by corner

# Measured terms for each corner, in ps. L is the mean insertion at the
# registers of the routed iqc in each mode (make pair-insertion), C the mean
# arrival at the instances' clock pins in the routed pair, B_in the port path
# from a pair input to the instance pin and B_out from the instance pin to the
# pair output (make pair-terms). Each row is one corner of sign-off.
set iqc_pair_terms {
  SS {clk_func 245.0 pclk_func 138.0 clk_shift 245.0 pclk_shift 138.0 clk_tree 73.0 pclk_tree 73.0 in 22.0 out 37.0}
  TT {clk_func 188.0 pclk_func 106.0 clk_shift 188.0 pclk_shift 106.0 clk_tree 57.0 pclk_tree 57.0 in 17.0 out 26.0}
  FF {clk_func 155.0 pclk_func 88.0 clk_shift 155.0 pclk_shift 88.0 clk_tree 47.0 pclk_tree 47.0 in 14.0 out 19.0}
}

# Instances' own budgets from their mean register arrival, in ps: input and
# output maxima by interface and mode. Every minimum is 0.
set iqc_pair_own {
  func {west 355 east 355 north 445 south 445 apb 1800}
  shift {all 4000}
}

# Pick the row. Sign-off names its corner's role; the flat timing script runs
# one corner a session; the flow's own two-corner session takes the slow row,
# whose minima are the largest, so that the flow repairs no port hold that
# sign-off would not see at that corner.
proc iqc_pair_row {} {
  set rows {slow SS typical TT fast FF}
  foreach source {SIGNOFF_ROLE FLAT_TIMING_CORNER} {
    if {[info exists ::env($source)] && $::env($source) ne ""} {
      if {![dict exists $rows $::env($source)]} {
        error "iqc_pair budgets: $source '$::env($source)' names no row"
      }
      set row [dict get $rows $::env($source)]
      if {![dict exists $::iqc_pair_terms $row]} { error "iqc_pair budgets: no row $row in the table" }
      return $row
    }
  }
  if {[info exists ::iqc_pair_flow_session]} { return SS }
  error "iqc_pair budgets: no SIGNOFF_ROLE, FLAT_TIMING_CORNER or flow session to choose a row"
}

# Budgets at the pair's ports for one interface, clock and mode:
#   input   max = own + L + C - B_in    min = L + C - B_in
#   output  max = own - L - C - B_out   min = -(L + C + B_out)
# Minima and maxima round towards the harder side, and an output maximum
# below 1 ps is raised to 1 ps, the least that sign-off takes.
proc iqc_pair_budget {row mode interface clock} {
  set terms [dict get $::iqc_pair_terms $row]
  set own [dict get $::iqc_pair_own $mode $interface]
  set late [expr {[dict get $terms ${clock}_$mode] + [dict get $terms ${clock}_tree]}]
  set in [dict get $terms in]
  set out [dict get $terms out]
  return [dict create \
    input_max [expr {int(ceil($own + $late - $in))}] \
    input_min [expr {int(floor($late - $in))}] \
    output_max [expr {max(1, int(ceil($own - $late - $out)))}] \
    output_min [expr {int(ceil(-($late + $out)))}]]
}
