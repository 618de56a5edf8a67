# Gonbad-ADR, speed grade 1.5 GHz: the specification's limits for sign-off of the block
# gonbad_adr with its core clock at 1.5 GHz. Everything but the core clock's period, the SRAM
# power estimates and the power goal is as in the limits of the 1.35 GHz block.
# Source: the Gonbad-ADR statement of work (Targets; Function), the architecture plan (names of
# clocks, modes and port groups) and the speed grade's change of the core clock. ASAP7 corners
# are the kit's SS, TT and FF: setup at SS (0.63 V, 100 C), hold at every corner, FF included.

kind = "block"
kit = "asap7"
# Planned size about 82,000 cells; this bar is twice that, since synthesis settings alone
# move the count by half.
cells = 164000

[limits]
# Static IR drop within 3% per rail.
ir_drop_pct = 3.0

[routing]
# Signals route on M1 to M7; M8 and M9 carry the power grid.
top_layer = "M7"
top_supply_layer = "M9"

# Clocks. Functional mode: core clock 1.5 GHz (666.7 ps), fabric clock 400 MHz.
# Setup uncertainty 25 ps (core) and 75 ps (fabric); hold uncertainty 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at the 200 MHz tester rate on both clock ports.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

# Port budgets in functional mode, in picoseconds as for the 1.35 GHz block: the neighbours'
# launch and wire delays do not shrink with this block's clock. Each stream's figure holds for
# all of its signals, its ready included. Minimum delays are 0: hold is met with no help from
# outside.
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.1]

# Scan shift: every port at 2.0 ns, 40% of the tester period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port, clocks included, in every mode: driven by a mid-size buffer of the
# neighbouring block, and loaded by its input and about 25 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
# SRAM power estimates of the statement of work (4 mW per frame bank, 1.5 mW for the template
# bank and each period buffer at 1.35 GHz), scaled with the clock to 1.5 GHz.
macro_mw.fakeram_256x128 = 4.444
macro_mw.fakeram7_128x64 = 1.667
macro_mw.fakeram7_256x32 = 1.667

# Throughput: from the first beat of a frame accepted to the last beat of its result accepted,
# input at line rate and output always ready. The statement of work gives about 38,000 core
# cycles at 11 lanes, of which correlation is 8,192 x ceil(32/L). The lane count is set to 8 by
# the cell count (about 82,000 cells), which adds one pass: 38,000 + 8,192 = 46,192 cycles.
# The bench's workload run prints it as the line 'FIGURE frame_cycles N'.
[[goal]]
figure = "bench_frame_cycles"
max = 46192

# Outline fixed at RTL freeze: a rectangle 1.4 times as wide as it is tall at 56% starting
# utilization, from the first synthesis at 8 lanes: core 307.692 x 219.780 um, die 311.472 x
# 222.480 um = 69,296 um2.
[[goal]]
figure = "die_area_um2"
max = 69300

# Power: the standard cells' part of the sign-off's power on the workload at TT, that is the
# whole figure less the SRAM macros (their views' own power plus the estimates above). The
# 1.35 GHz block's bar of 39.0 mW, scaled with the clock: the energy per cycle may not grow.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 43.3
