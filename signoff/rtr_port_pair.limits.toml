# rtr_port_pair: the port-pair partition, hardened once and placed four times

kind = "block"
kit = "ihp-sg13g2"

# Size ceiling: twice the estimate of 16,000 cells for one partition, since synthesis settings alone move the count by half
cells = 32000

[limits]
# Static drop: 2% at 1.25 times full load is 1.6% at full load (all eight ports busy, random payload), the power of
# the workload's window. Of that the partition has 0.6% and the top 1.0%: the first sign-off runs measured the top's
# share at about two thirds of the sum (0.272% and 0.141% at one power), so the split was turned round, the sum kept.
ir_drop_pct = 0.6

[routing]
# Signals on Metal1 to Metal5, supply grid on Metal5 and TopMetal1
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 133 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz, alone in shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: 931,155 um2 of routed cells and macros at 52% is 1.79 mm2 of core, plus the core margin
[[goal]]
figure = "die_area_um2"
max = 1850000
