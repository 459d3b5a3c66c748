# The 1400 speed grade's own targets, which only that grade's configurations include: clk_core at
# 1.4 GHz (0.7142 ns, rounded down) and each slice's rate at 4 bytes a cycle, from the bench's
# FIGURE min_slice_gbps line at +period_ns=0.7142.
[[goal]]
figure = "period_ns"
max = 0.7142

[[goal]]
figure = "bench_min_slice_gbps"
min = 5.6
