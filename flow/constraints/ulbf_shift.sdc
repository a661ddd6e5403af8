# ulbf, scan shift (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Shift
# scan_mode also forces isolation, head mode and the tiles' reset off and
# holds pm_sw_off_req low, so the chains of tiles 0 to 3 shift through.
# The flow's own view (ulbf_flow_view) leaves scan_mode free, because OpenSTA passes
# no clock through an ICG whose SE is held at 1.
if {![info exists ::ulbf_flow_view]} {
  set_case_analysis 1 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models are typical only, so they get 10%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan data. Chain 35 holds pclk's flops alone, so its ports are timed on pclk
# and the other chains' on clk.
set clk_chain_inputs {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend clk_chain_inputs "scan_in\[$chain\]"
  lappend clk_chain_outputs "scan_out\[$chain\]"
}
set clk_chain_inputs [get_ports $clk_chain_inputs]
set clk_chain_outputs [get_ports $clk_chain_outputs]
set_input_delay {*}$core -max 1000 $clk_chain_inputs
set_input_delay {*}$core -min 0 $clk_chain_inputs
set_output_delay {*}$core -max 1000 $clk_chain_outputs
set_output_delay {*}$core -min 0 $clk_chain_outputs
set_input_delay {*}$apb -max 1000 [get_ports {scan_in[35]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb -max 1000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[35]}]

# Scan enable
# Left free, so that this mode times the capture cycle as well as the shift. It changes
# around every capture edge of a stuck-at pattern, and has a tenth of the shift period
# like the chains.
set_input_delay {*}$core -max 1000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Functional ports, which still reach the tiles' abstracts while shifting
set core_inputs [get_ports {ant*_tdata* ant*_tvalid ant*_tlast ant*_tuser* est_tdata* est_tvalid est_tlast est_tuser* lyr_tready}]
set core_outputs [get_ports {ant*_tready est_tready lyr_tdata* lyr_tvalid lyr_tlast lyr_tuser*}]
set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 1000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 1000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Bridge between pclk and clk
# The clocks are asynchronous and every crossing passes a two-flop
# synchronizer or is held by one, so each is bounded at one clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
# While scan_mode is set, rst_n drives the clk domain's resets directly.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Power handshake
# pm_sw_pgood is asynchronous and enters a two-flop synchronizer. scan_mode
# holds pm_sw_off_req low, so it needs no bound here.
set_max_delay 10000 -ignore_clock_latency -from [get_ports pm_sw_pgood]
set_false_path -hold -from [get_ports pm_sw_pgood]
