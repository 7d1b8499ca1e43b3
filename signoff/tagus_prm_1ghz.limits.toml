# Tagus-PRM 1 GHz grade: targets added to the top's limits
kind = "block"
kit = "asap7"

# core clock at 1,000 MHz
[[goal]]
figure = "period_ns"
max = 1.0

# control clock divided by two from the core clock
[[goal]]
figure = "period_ctl_clk_ns"
max = 2.0

# five cycles per posted-and-matched message, millions per second
[[goal]]
figure = "bench_match_rate_mps"
min = 199.0

# one cycle per unmatched header, millions per second
[[goal]]
figure = "bench_miss_rate_mps"
min = 995.0
