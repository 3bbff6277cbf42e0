# assabet_voq functional mode

# core clock
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# control clock
# The control clock gate passes every second clk edge, so clk_ctrl is created on its output as clk divided by two.
# The cell's only arc to GCLK starts at CLK, so the latency is traced through the gate and never through the phase register.
create_generated_clock -name clk_ctrl -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins u_clock_reset.u_ctrl_gate.u_icg/GCLK]
set_clock_uncertainty -setup 0.4 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ctrl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# Scan shift and the reset bypass are off in functional mode. The flow sets scan_enable_free and leaves scan enable
# free, so that its repairs also see the shift paths.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# flow sessions
# With both corners in one session the control clock takes the slow corner's source latency at the fast one too, so
# the flow's hold repair would pad crossings between the two clocks that hold at each corner alone. Sign-off times
# every corner in a session of its own, with these paths.
if {[info exists ::flow_corners] && $::flow_corners > 1} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ctrl]
    set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so their delays get twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# slew
# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets, so those pins are held to this
# design limit instead.
set_max_transition 0.75 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival clk_ctrl]

# descriptor input
set_input_delay {*}$core_clock -max 5.3 [get_ports {enq_valid enq_desc[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {enq_valid enq_desc[*]}]
set_output_delay {*}$core_clock -max 5.3 [get_ports enq_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports enq_ready]

# fabric port
set_output_delay {*}$core_clock -max 6.7 [get_ports {fab_valid fab_last fab_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {fab_valid fab_last fab_data[*]}]
set_input_delay {*}$core_clock -max 6.7 [get_ports fab_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports fab_ready]

# credit return
set_input_delay {*}$core_clock -max 7.3 [get_ports {crd_valid crd_dest[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {crd_valid crd_dest[*]}]

# control interface, 40% of the clk_ctrl period
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$control_clock -max 10.666 $axi_inputs
set_input_delay {*}$control_clock -min 0.0 $axi_inputs
set_output_delay {*}$control_clock -max 10.666 $axi_outputs
set_output_delay {*}$control_clock -min 0.0 $axi_outputs

# control phase, 40% of the clk period
set_input_delay {*}$core_clock -max 5.333 [get_ports ctrl_phase]
set_input_delay {*}$core_clock -min 0.0 [get_ports ctrl_phase]

# scan ports, 40% of the clk period
set_input_delay {*}$core_clock -max 5.333 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 5.333 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# resets
# The raw resets are asynchronous and reach only the first stage of their synchronizers. Their wires are bounded
# so that they stay short, and hold is not checked because the synchronizer resolves the level.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
