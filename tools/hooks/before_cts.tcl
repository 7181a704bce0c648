# laypnr's tree builder spends skew on setup unless it is bounded, and then spread the registers of clk over 1.17 ns.
# At 0.15 ns the registers on port paths stay near the mean arrival that the port budgets count from.
lappend ::cts_args -max_skew 0.15
