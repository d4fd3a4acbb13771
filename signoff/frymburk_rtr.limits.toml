# frymburk_rtr: the top level, with the allocators, crossbar, registers and BIST control

kind = "block"
kit = "ihp-sg13g2"

# Size ceiling for the top's own logic: twice the estimate of 16,000 cells, since synthesis settings alone move the count by half
cells = 32000

[limits]
# Static drop: 2% at 1.25 times full load is 1.6% at full load (all eight ports busy, random payload), the power of
# the workload's window. Of that the top has 1.0% and the partition 0.6%: the first sign-off runs measured the top's
# share at about two thirds of the sum (0.272% and 0.141% at one power), so the split was turned round, the sum kept.
ir_drop_pct = 1.0

[routing]
# TopMetal2 carries power only
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, 133 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.25]

# AXI4-Lite clock, the core clock divided by 2
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz, alone in shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Link receive ports; the link-layer blocks abut
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Link transmit ports
[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# AXI4-Lite, 7.0 ns against its own clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Test and other control ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Sustained permutation workload: one flit per cycle on every port
[[goal]]
figure = "bench_throughput_permille"
min = 999

# Head flit from input pins to output pins without contention
[[goal]]
figure = "bench_head_latency_max"
max = 8

# Outline at RTL freeze: the top's own 476,113 um2 of routed cells at 54% need 881,700 um2 of rows; with the pin
# strip's rows, the partitions, a 170 um routing band and the north margin that is 4,309 x 2,083 um, about 2.07 to 1
[[goal]]
figure = "die_area_um2"
max = 9000000
