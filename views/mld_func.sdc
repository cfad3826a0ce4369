# written by make views (flow/scripts/views.tcl) from final.odb and flow/constraints/mld_func.sdc
# core clock, 1.125 GHz
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# apb clock, 100 MHz, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

set_propagated_clock [all_clocks]

# data slews stay inside the kit's characterised range, whose tables end at 320 ps
set_max_transition 320 [current_design]
# clock pins keep to the 60 ps slew limit at the registers at every corner, not only at typical
set_max_transition -clock_path 60 [all_clocks]
# 32 inputs load a net with about 20 fF, near the 23 fF to which the kit's smallest drivers
# are characterised, so larger fanouts go through a buffer tree
set_max_fanout 32 [current_design]

# scan shift never runs in the functional mode, so scan_en is held low here. This
# keeps the scan inputs of the flops and the test enables of the clock gates out of
# the functional paths.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the srams have typical views only
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# clock roots from the chip's clock spine
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk pclk}]

# doppler stream from the abutting azimuth compressor
set stream_in_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set stream_in_outputs [get_ports s_axis_tready]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_in_inputs
set_load 4 $stream_in_outputs

# pixel stream to the output formatter
set stream_out_inputs [get_ports m_axis_tready]
set stream_out_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_out_inputs
set_load 10 $stream_out_outputs

# apb and interrupt
set apb_inputs [get_ports {presetn paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs
set_load 10 $apb_outputs

# core reset and scan
set core_test_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_test_inputs [get_ports {scan_in[7]}]
set apb_test_outputs [get_ports {scan_out[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n scan_en scan_in*}]
set_load 10 [get_ports scan_out*]

# port budgets from the register nearest the mean clock arrival at SS and FF
# clk arrival in ps: SS mean 251.6, register 251.7; FF mean 170.3, register 170.3
# pclk arrival in ps: SS mean 79.1, register 79.1; FF mean 52.7, register 52.7
set_input_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -max 356 $stream_in_inputs
set_input_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -min 0 $stream_in_inputs
set_output_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -max 356 $stream_in_outputs
set_output_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -min 0 $stream_in_outputs

set_input_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -max 444 $stream_out_inputs
set_input_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -min 0 $stream_out_inputs
set_output_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -max 444 $stream_out_outputs
set_output_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -min 0 $stream_out_outputs

set_input_delay -clock pclk -reference_pin [get_pins {u_apb.req_addr[4]_reg/CLK}] -max 5000 $apb_inputs
set_input_delay -clock pclk -reference_pin [get_pins {u_apb.req_addr[4]_reg/CLK}] -min 0 $apb_inputs
set_output_delay -clock pclk -reference_pin [get_pins {u_apb.req_addr[4]_reg/CLK}] -max 5000 $apb_outputs
set_output_delay -clock pclk -reference_pin [get_pins {u_apb.req_addr[4]_reg/CLK}] -min 0 $apb_outputs

set_input_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -max 444 $core_test_inputs
set_input_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -min 0 $core_test_inputs
set_output_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -max 444 $core_test_outputs
set_output_delay -clock clk -reference_pin [get_pins {u_ifft.g_stage[0].u_stage.line_real[3][10]_reg/CLK}] -min 0 $core_test_outputs
set_input_delay -clock pclk -reference_pin [get_pins {u_apb.req_addr[4]_reg/CLK}] -max 444 $apb_test_inputs
set_input_delay -clock pclk -reference_pin [get_pins {u_apb.req_addr[4]_reg/CLK}] -min 0 $apb_test_inputs
set_output_delay -clock pclk -reference_pin [get_pins {u_apb.req_addr[4]_reg/CLK}] -max 444 $apb_test_outputs
set_output_delay -clock pclk -reference_pin [get_pins {u_apb.req_addr[4]_reg/CLK}] -min 0 $apb_test_outputs

# apb crossing
set apb_request [get_cells {u_apb.req*_reg}]
set core_response [get_cells {u_regs.ack*_reg u_regs.irq_level*_reg}]

# the request is passed through a two-flop synchronizer, and its address, direction and
# write data are held stable while it is up, so one core period bounds their skew
set_max_delay 888.889 -ignore_clock_latency -from $apb_request -to [get_clocks clk]
# hold has no meaning between asynchronous clocks, and the synchronizer takes any arrival
set_false_path -hold -from $apb_request -to [get_clocks clk]

# the acknowledge and the interrupt level are passed through two-flop synchronizers, and
# the error flag and read data are held stable while the acknowledge is up
set_max_delay 888.889 -ignore_clock_latency -from $core_response -to [get_clocks pclk]
# hold has no meaning between asynchronous clocks, and the synchronizers take any arrival
set_false_path -hold -from $core_response -to [get_clocks pclk]
