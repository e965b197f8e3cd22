# Adapazari-HARQ receiver: the specification's limits

kind = "block"
kit = "asap7"

# planned size, corrected after the first synthesis (about 97,000 cells against the 50,000 estimate)
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# static IR drop is a target at SS (0.63 V), like every other target
corner = "SS"
macro_mw.fakeram_256x128 = 12
macro_mw.fakeram_256x64 = 7

[timing]
# one core_clk period bounds the rx_fclk to core_clk crossing and the reset inputs
max_delay_ns = 1.17647

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.17647
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["rx_fclk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 2.35294
uncertainty_ns = [0.008, 0.060]

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["rx_fclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# MAC lanes, source-synchronous to rx_fclk at the pins
[[timing.port]]
name = ["rx_data*", "rx_side*"]
modes = ["func"]
input_ns = [0.080, 0.240]
against = "pin"

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["nack_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# packetizer feedthrough, endpoints a block away
[[timing.port]]
name = ["ft_in*", "ft_out*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# scan ports in functional mode, and every port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained line rate with the MAC sending on every rx_fclk cycle
[[goal]]
figure = "bench_ingress_gbps"
min = 100.0

# outline fixed at RTL freeze: 53% utilization on a 3:2 rectangle, die 287.33 x 192.24 um
[[goal]]
figure = "die_area_um2"
min = 55150.0
max = 55330.0
