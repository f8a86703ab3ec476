# RBM slice after its first functional ECO, one flat level. The same limits as the released block.
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signal routing on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 3.0 }   # 3 mW per active SRAM

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.02829]

[[timing.clock]]
name = "mem_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# GOALS
[[goal]]
figure = "bench_ingress_gbps"  # workload run, one 16-byte line a core cycle
min = 16.9

[[goal]]
figure = "bench_egress_gbps"
min = 16.9

[[goal]]
figure = "bench_latency_cycles" # in-order segment, first line in to first line out
max = 10

# OUTLINE
[[goal]]
figure = "die_area_um2"        # frozen at RTL freeze: 199.584 x 166.320 um, 56% utilization, 1.2:1
max = 33195
