# Bad input for the partition_budgets target: a budget table whose req_valid budget (100 ps) lies far
# below the top's side of that path, so that the target has to fail on it. Only the lines that the target
# reads are here.
set core_period 709
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set core_side_budgets {
    req_valid       in  100
    req_ready       out 426
}
