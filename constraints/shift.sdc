# txdsp scan shift mode, in ps and fF

# Clocks
# The tester drives every clock at 100 MHz, all starting at 0.
set shift_period 10000

create_clock -name clk_dsp -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk_dsp]
create_clock -name clk_half -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk_half]
create_clock -name clk_rx -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk_rx]
create_clock -name clk_apb -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk_apb]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Chains shift with every clock gate open and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [expr {0.40 * $shift_period}]

# clk_dsp: DAC port and scan chains 0 to 4
set dsp_clock [at_mean_arrival clk_dsp]
set dsp_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set dsp_outputs [get_ports {dac_valid dac_xi[*] dac_xq[*] dac_yi[*] dac_yq[*] dac_tag[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$dsp_clock -max $outside $dsp_inputs
set_input_delay {*}$dsp_clock -min 0 $dsp_inputs
set_output_delay {*}$dsp_clock -max $outside $dsp_outputs
set_output_delay {*}$dsp_clock -min 0 $dsp_outputs

# clk_half: framer port and scan chain 5
set half_clock [at_mean_arrival clk_half]
set half_inputs [get_ports {fr_valid fr_first fr_data[*] scan_in[5]}]
set half_outputs [get_ports {fr_ready scan_out[5]}]
set_input_delay {*}$half_clock -max $outside $half_inputs
set_input_delay {*}$half_clock -min 0 $half_inputs
set_output_delay {*}$half_clock -max $outside $half_outputs
set_output_delay {*}$half_clock -min 0 $half_outputs

# clk_rx: feedback port and scan chain 6
set rx_clock [at_mean_arrival clk_rx]
set rx_inputs [get_ports {fb_valid fb_data[*] scan_in[6]}]
set_input_delay {*}$rx_clock -max $outside $rx_inputs
set_input_delay {*}$rx_clock -min 0 $rx_inputs
set_output_delay {*}$rx_clock -max $outside [get_ports {scan_out[6]}]
set_output_delay {*}$rx_clock -min 0 [get_ports {scan_out[6]}]

# clk_apb: APB port and scan chain 7
set apb_clock [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_clock -max $outside $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $outside $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Feedback FIFO between clk_rx and clk_dsp
# No chain crosses a domain, and the trees of clk_rx and clk_apb are not
# balanced against the others. The functional crossings keep their bound of
# one period and no hold check, as in functional mode.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_rx] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_dsp]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_dsp] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_rx]

# Register handshakes between clk_apb and each domain
# Functional crossings only, bounded to one period as above with no hold
# check, since no chain crosses a domain.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_apb] -to [get_clocks {clk_dsp clk_half clk_rx}]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks {clk_dsp clk_half clk_rx}]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks {clk_dsp clk_half clk_rx}] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks {clk_dsp clk_half clk_rx}] -to [get_clocks clk_apb]

# Resets
# The resets reach the flip-flops directly while scan_mode bypasses the
# synchronizers. They stay asynchronous inputs, bounded to one period.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_dsp_n rst_half_n rst_rx_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_half_n rst_rx_n rst_apb_n}]
