# nce_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 22000                  # twice the top's own 11,000-cell estimate

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop; each tile has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 5.0  # assumed power of each SRAM for static drop

[timing]
max_delay_ns = 0.904           # crossings and asynchronous inputs within one core period

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.904              # 1.10592 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB at 100 MHz
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets in func
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.360]        # residual input, west
output_ns = [0.0, 0.360]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.410]        # whitening output, east
output_ns = [0.0, 0.410]

[[timing.port]]
name = "chest_in*"
modes = ["func"]
input_ns = [0.0, 0.495]        # channel-estimate bus in, west

[[timing.port]]
name = "chest_out*"
modes = ["func"]
output_ns = [0.0, 0.450]       # channel-estimate bus out, east

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"            # LVT, the flavour every level uses
load_ff = 4.0

# outline at RTL freeze: two rows of tiles around the spine, 2:1
[[goal]]
figure = "die_area_um2"
max = 305000                   # 775.98 x 387.99 um (301,073 um2); height = two tile heights + spine

# throughput and latency from the workload run of the testbench
[[goal]]
figure = "bench_rb_interval_cycles"
max = 1000

[[goal]]
figure = "bench_rb_latency_cycles"
max = 4800
