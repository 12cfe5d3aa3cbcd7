# Pair budgets without the fast row

source constraints/iqc_pair_budgets.tcl
dict unset iqc_pair_terms FF
