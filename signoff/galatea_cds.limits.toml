# Galatea-CDS top level: limits from the specification

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells of the top's own logic: twice the 15,000-cell estimate
cells = 30000

# Main clock, functional: 1.0625 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

# AHB-Lite fabric clock, functional: 250 MHz
[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

# Scan shift: 100 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Unload ports: the latch array is adjacent
[[timing.port]]
name      = "unload*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Bank write ports
[[timing.port]]
name      = "bank*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AHB-Lite slave, on hclk
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Static drop, top share: 1.4% of the 2.4% that equals 3% at 1.25 times the drain-burst power
[limits]
ir_drop_pct = 1.4

# Signal layers M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"

# Sustained throughput of the drain burst, in results per cycle
[[goal]]
figure = "bench_codes_per_cycle"
min    = 96.0

# Outline at RTL freeze: two rows of four tiles, channels of at most 10 um, the spine
[[goal]]
figure = "die_area_um2"
max    = 83500
