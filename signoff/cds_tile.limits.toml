# Galatea-CDS tile: limits from the specification

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the 22,000-cell estimate
cells = 44000

# Main clock, functional: 1.0625 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift: 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Static drop, tile share: 1.0% of the 2.4% that equals 3% at 1.25 times the drain-burst power
[limits]
ir_drop_pct = 1.0

# Signal layers M1 to M6
[routing]
top_layer = "M6"

# Outline at RTL freeze: 52% starting utilization, both 288-bit output entries included
[[goal]]
figure = "die_area_um2"
max    = 4700
