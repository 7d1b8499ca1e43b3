# Tagus-PRM 1 GHz grade: targets added to the partition's limits
kind = "block"
kit = "asap7"

# core clock at 1,000 MHz
[[goal]]
figure = "period_ns"
max = 1.0
