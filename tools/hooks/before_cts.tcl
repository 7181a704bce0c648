# laypnr's tree builder spends skew on setup unless it is bounded, and then spread the registers of clk over 1.17 ns.
# At 0.15 ns the registers on port paths stay near the mean arrival that the port budgets count from.
lappend ::cts_args -max_skew 0.15

# The tree's own levels are sg13g2_buf_16. With the builder's choice, fanout-one buf_4 repeaters on the
# trunk to capture buffer B at the east edge took clk to 1.601 ns of insertion; with buf_16 it is 1.446 ns.
lappend ::cts_args -tree_buf sg13g2_buf_16

# With the bank clock gates, subtrees behind gates set the insertion delay. A slew aim of 80 ps at the
# register pins gave sharper levels: 1.445 ns of insertion against 1.514 ns with the builder's default.
lappend ::cts_args -max_sink_slew 0.08
