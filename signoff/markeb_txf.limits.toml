# Markeb-TXF transmit framer: the specification's limits for sign-off.
# Times in ns. Corners are the kit's SS, TT and FF; setup is judged at SS and
# hold at SS and FF, each with 5% on-chip variation.

kind = "block"
kit = "asap7"

# The first plan put the block at about 50,000 instances with three round
# units. The first synthesis of the whole RTL gave about 84,000 cells, and the
# plan was corrected to that count. The bar stays at 100,000, with the
# command's own allowance above it.
cells = 100000

[limits]
# 3% of the supply per rail at 1.25 times peak-workload power. Static drop is
# linear in current, so at the workload's own power the bar is 3 / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core period.
max_delay_ns = 0.941

# Clocks. Functional mode: core 1.0625 GHz, register port 250 MHz, asynchronous.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift runs both clocks at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode, against the mean clock arrival at the registers.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["desc_*", "resync_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan ports in functional mode, and every port in shift mode: 40% of the clock's period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port, every mode: a mid-size neighbour driver and a short wire to its load.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput under the peak workload (back-to-back AES-256 records, connection
# changing every segment): clock cycles per 16 bytes leaving on the output stream.
[[goal]]
figure = "bench_cycles_per_block"
max = 4.7

# Outline at RTL freeze: core 252.72 x 194.40 um at 46% starting utilization,
# about 1.3:1, in a die of 257.04 x 198.72 um.
[[goal]]
figure = "die_area_um2"
max = 51079.0
