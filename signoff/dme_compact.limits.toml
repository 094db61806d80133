# dme_compact, the compact derivative of the dme depth estimator: revision 1
# in an outline about a fifth smaller, at the release's clock and budgets.
# The specification's limits. Paths, modes' SDC files, corners, macros and
# lists that follow the implementation belong in signoff/dme_compact.toml,
# which includes this file.

kind = "block"
kit = "asap7"

# Planned size about 50,000 instances beside the eleven SRAMs; ceiling at
# twice that, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[timing]
# crossings between clk and pclk, and the asynchronous resets, bounded by one core period
max_delay_ns = 1.1223

# Clocks. Core 891 MHz, APB 100 MHz; scan shift runs both at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1223
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# Drivers and loads of every port, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# West: window fill and current windows.
[[timing.port]]
name = ["wf_*", "cw_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# North: prior records in, new records out.
[[timing.port]]
name = ["pr_*", "nr_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# East: depth; the renderer drives ready from across the die.
[[timing.port]]
name = "dp_*"
modes = ["func"]
input_ns = [0.0, 0.73]
output_ns = [0.0, 0.73]

# South: APB on pclk.
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# South: test ports in functional mode, where a chip's test logic samples them.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift: every port against the 100 MHz shift clocks.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained throughput: one block per 12 cycles, printed by the workload run
# of the testbench as 'FIGURE block_cycles N'.
[[goal]]
figure = "bench_block_cycles"
max = 12.0

# Outline: about 70% utilization at the floorplan, spares included, gives
# about 155.5 x 217.8 um; 1.4:1 with the long edges west and east, as the
# release.
[[goal]]
figure = "die_area_um2"
max = 34000.0

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.39
max = 1.41
