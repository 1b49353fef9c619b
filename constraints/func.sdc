# Tench-RLD functional mode
set_cmd_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

# AXI clock
# The divider flop copies aclk_phase on every clk edge, and the chip drives that pin so that aclk rises on
# the even clk edges. We define aclk at the output of the clock select, the only pin that all its registers
# share, and let the timer trace its latency back through the divider flop.
create_generated_clock -name aclk -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_pins u_clock_reset.u_aclk_mux.u_mux/Y]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# scan_mode is low in functional mode, so the clock select passes the divider and clk never reaches the
# aclk registers.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low in this mode. Sign-off and every flow session hold it there through the variable SCAN_EN,
# and the flow repairs the shift paths' hold in separate steps with the shift constraints.
if {[info exists ::SCAN_EN]} {
    set_case_analysis $::SCAN_EN [get_ports scan_en]
}

# Derates
# The SRAMs have a typical view only, so they carry twice the margin of the kit cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set chain_inputs [get_ports {hist_in_* res_in_valid res_in_data* res_out_ready}]
set chain_outputs [get_ports {hist_out_* res_out_valid res_out_data* res_in_ready}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}]
set control_inputs [get_ports {rst_n aclk_phase scan_en scan_mode scan_in*}]
set control_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $chain_inputs $axi_inputs $control_inputs]
set_load 4 [concat $chain_outputs $control_outputs]
set_load 8 $axi_outputs

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]

# Histogram and result chains, to and from the abutting instances
set_input_delay {*}$at_clk -max 350 $chain_inputs
set_input_delay {*}$at_clk -min 0 $chain_inputs
set_output_delay {*}$at_clk -max 350 $chain_outputs
set_output_delay {*}$at_clk -min 0 $chain_outputs

# AXI4-Lite, from the controller in the middle of the die
set_input_delay {*}$at_aclk -max 900 $axi_inputs
set_input_delay {*}$at_aclk -min 0 $axi_inputs
set_output_delay {*}$at_aclk -max 900 $axi_outputs
set_output_delay {*}$at_aclk -min 0 $axi_outputs

# Reset, AXI clock phase and scan ports
set_input_delay {*}$at_clk -max 350 $control_inputs
set_input_delay {*}$at_clk -min 0 $control_inputs
set_output_delay {*}$at_clk -max 350 $control_outputs
set_output_delay {*}$at_clk -min 0 $control_outputs
