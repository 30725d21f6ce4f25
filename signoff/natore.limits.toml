# natore: limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# the specification plans 80,000 cells at a reorder window of 4 (the first synthesis found the table and
# its gating beyond the first estimate of 30,000); this is twice that, since synthesis settings alone move
# the count by half
cells = 160000

# slow with maximum RC, fast with minimum RC, and the typical corner for power and clock slew
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks: setup uncertainty is 3% of each clock's period, hold uncertainty 50 ps

# scan shift: every clock pin is driven by the tester at 20 MHz
[[timing.clock]]
name = ["tb_clk"]
modes = ["shift"]
period_ns = 300.0
uncertainty_ns = [0.05, 9.0]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# operating and BIST modes
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.5734
uncertainty_ns = [0.05, 0.2572]

[[timing.clock]]
name = ["tb_clk"]
modes = ["func", "bist"]
period_ns = 51.4403
uncertainty_ns = [0.05, 1.5432]

[[timing.clock]]
name = ["pkt_rx_clk", "pkt_tx_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# ports: delays count from the clock at the pin

# scan shift: the tester drives and strobes every pin within 40% of the 50 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["pkt_rx_*"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]

# against the forwarded pkt_tx_clk
[[timing.port]]
name = ["pkt_tx_*"]
modes = ["func", "bist"]
output_ns = [0.0, 5.0]

# against tb_clk: 24 ns external delay and 2 ns hold
[[timing.port]]
name = ["tb_in_*"]
modes = ["func", "bist"]
input_ns = [2.0, 24.0]

# against tb_clk: valid at the pin 12 ns after the clock, so 51.4403 - 12 ns are left outside
[[timing.port]]
name = ["tb_out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 39.4403]

[[timing.port]]
name = ["spi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# test pins outside shift take the tester's budget too
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# every pin: a board driver, and a board trace with one receiver
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000.0

# 2% per rail at 1.25 times peak load; static drop scales with load current, so 1.6% at the peak workload's power
[limits]
ir_drop_pct = 1.6

# the final GDS is filled, and the kit's density rules apply
[decks]
density = true

# signals on Metal2 to Metal5; the grid adds both top metals. The chip's ports are bond pads on TopMetal2,
# so the rule is held on the signal wiring of the two top metals rather than as a top routing layer
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0.0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0.0

# outline fixed at RTL freeze: a square die of 3,686 um (13,586,596 um2) from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 13586500.0
max = 13586700.0

# throughput, printed by the sustained workload run
# bytes taken from a full packet receive bus, per pkt_rx_clk cycle of the full-bus window
[[goal]]
figure = "bench_rx_bytes_per_cycle"
min = 1.0

# MEF-8 frames sent per two telecom frames with all 128 bundles enabled
[[goal]]
figure = "bench_tx_packets_per_frame_pair"
min = 128.0
