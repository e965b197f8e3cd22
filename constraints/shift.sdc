# Scan shift mode of harq_rx

set_units -time ps -capacitance fF

# Clocks
# The tester runs every clock pin at 100 MHz in shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
create_clock -name rx_fclk -period 10000 [get_ports rx_fclk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks ctrl_clk]
set_clock_uncertainty -setup 40 [get_clocks rx_fclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctrl_clk rx_fclk}]

# Scan enabled
# Shift mode holds the scan enable high, so the chains and the paths that shift leaves live are timed.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM macros
# Their views are typical only, so their delays carry 10% of derate in place of 5%, and their setup and hold
# requirements grow by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Budgets from the mean clock arrival at the port registers, 30% of the period at every port
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]
set rx_outside [at_mean_arrival rx_fclk]

# MAC lanes
set lanes [get_ports {rx_data[*] rx_side[*]}]
set_input_delay {*}$rx_outside -min 0 $lanes
set_input_delay {*}$rx_outside -max 3000 $lanes

# AXI4-Stream egress, NACK link and feedthrough
set core_inputs [get_ports {m_axis_tready nack_ready ft_in[*]}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tid m_axis_tuser[*] m_axis_tvalid
  nack_data[*] nack_valid ft_out[*]}]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 3000 $core_outputs

# AXI4-Lite register bus
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$ctrl_outside -min 0 $register_inputs
set_input_delay {*}$ctrl_outside -max 3000 $register_inputs
set_output_delay {*}$ctrl_outside -min 0 $register_outputs
set_output_delay {*}$ctrl_outside -max 3000 $register_outputs

# Scan ports, each on its chain's clock
source constraints/scan_ports.tcl
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 3000 [get_ports scan_en]
set outside [dict create core_clk $core_outside ctrl_clk $ctrl_outside rx_fclk $rx_outside]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set clock [scan_chain_clock $port {core_clk ctrl_clk rx_fclk}]
  if {$clock eq ""} {
    set clock core_clk
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}[dict get $outside $clock] -min 0 $port
    set_input_delay {*}[dict get $outside $clock] -max 3000 $port
  } else {
    set_output_delay {*}[dict get $outside $clock] -min 0 $port
    set_output_delay {*}[dict get $outside $clock] -max 3000 $port
  }
}

# Ingress FIFO crossing
# Gray pointers and FIFO words cross between rx_fclk and core_clk through synchronizers, so each path is bounded to
# one core cycle and has no hold check.
set_max_delay 1176.47 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_max_delay 1176.47 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk]

# Reset pins
# Each reset pin is asynchronous and enters a two-flop synchronizer in its own domain, so its path is bounded to one
# core cycle and has no hold check. The zero input delay only gives the bound a clock to start from.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ctrl_clk 0 [get_ports ctrl_rst_n]
set_input_delay -clock rx_fclk 0 [get_ports rx_rst_n]
set resets [get_ports {core_rst_n ctrl_rst_n rx_rst_n}]
set_max_delay 1176.47 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
