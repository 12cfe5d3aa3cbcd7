# IQC pair port budgets by corner

# Measured terms for each corner, in ps. L is the mean insertion at the
# registers of the routed iqc in each mode (make pair-insertion), C the mean
# arrival at the instances' clock pins in the routed pair. The port paths run
# from a pair input to the instance pin (in) and from the instance pin to the
# pair output (out), and each direction keeps its shortest and its longest
# port (make pair-terms). Each row is one corner of sign-off.
set iqc_pair_terms {
  SS {clk_func 245.9 pclk_func 139.7 clk_shift 238.7 pclk_shift 139.7 clk_tree 72.6 pclk_tree 72.9
      in_shortest 22.4 in_longest 34.5 out_shortest 33.6 out_longest 36.6}
  TT {clk_func 188.3 pclk_func 106.0 clk_shift 183.5 pclk_shift 106.0 clk_tree 57.2 pclk_tree 57.4
      in_shortest 16.1 in_longest 24.1 out_shortest 23.3 out_longest 25.6}
  FF {clk_func 154.7 pclk_func 86.6 clk_shift 151.2 pclk_shift 86.6 clk_tree 48.5 pclk_tree 48.7
      in_shortest 12.3 in_longest 18.1 out_shortest 17.4 out_longest 19.1}
}

# Instances' own budgets from their mean register arrival, in ps: input and
# output maxima by interface and mode. Every minimum is 0.
set iqc_pair_own {
  func {west 355 east 355 north 445 south 445 apb 1800}
  shift {all 4000}
}

# Pick the row. Sign-off names its corner's role; the flat timing script runs
# one corner a session; the flow's own two-corner session takes the row "flow"
# (see iqc_pair_budget).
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
  if {[info exists ::iqc_pair_flow_session]} { return flow }
  error "iqc_pair budgets: no SIGNOFF_ROLE, FLAT_TIMING_CORNER or flow session to choose a row"
}

# Budgets at the pair's ports for one interface, clock and mode:
#   input   max = own + L + C - B_in_shortest    min = L + C - B_in_longest
#   output  max = own - L - C - B_out_shortest   min = -(L + C + B_out_longest)
# Each check takes the port path that makes it hardest, so that no port is
# held to a kinder check than the instance's own. Every figure rounds towards
# the harder side, and an output maximum below 1 ps is raised to 1 ps, the
# least that sign-off takes.
#
# The flow times both corners in one session under one row. It takes the slow
# row with the fast row's output minima, which are the kindest minima of each
# direction, so that the flow repairs no port hold that sign-off, a corner at a
# time under its own row, would not see. The slow row's output minima would
# ask the fast corner for 133 ps of delay on every output.
proc iqc_pair_budget {row mode interface clock} {
  if {$row eq "flow"} {
    set budget [iqc_pair_budget SS $mode $interface $clock]
    dict set budget output_min [dict get [iqc_pair_budget FF $mode $interface $clock] output_min]
    return $budget
  }
  set terms [dict get $::iqc_pair_terms $row]
  set own [dict get $::iqc_pair_own $mode $interface]
  set late [expr {[dict get $terms ${clock}_$mode] + [dict get $terms ${clock}_tree]}]
  return [dict create \
    input_max [expr {int(ceil($own + $late - [dict get $terms in_shortest]))}] \
    input_min [expr {int(floor($late - [dict get $terms in_longest]))}] \
    output_max [expr {max(1, int(ceil($own - $late - [dict get $terms out_shortest])))}] \
    output_min [expr {int(floor(-($late + [dict get $terms out_longest])))}]]
}
