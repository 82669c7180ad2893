# txdsp functional mode of the 28 GBd grade (release 2.1), in ps and fF
#
# Release 2.0's functional constraints with clk_dsp at 857 ps and clk_half at
# 1,714 ps. Every budget and bound below follows the period variables.

# Clocks
set dsp_period 857
set half_period 1714
set rx_period 1280
set apb_period 10000

create_clock -name clk_dsp -period $dsp_period -waveform [list 0 [expr {$dsp_period / 2}]] [get_ports clk_dsp]
set_clock_uncertainty -setup [expr {0.03 * $dsp_period}] [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# clk_half is clk_dsp divided upstream, so both waveforms start at 0 and
# every path between them is timed on the common origin.
create_clock -name clk_half -period $half_period -waveform [list 0 [expr {$half_period / 2}]] [get_ports clk_half]
set_clock_uncertainty -setup [expr {0.03 * $half_period}] [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

create_clock -name clk_rx -period $rx_period -waveform [list 0 [expr {$rx_period / 2}]] [get_ports clk_rx]
set_clock_uncertainty -setup [expr {0.03 * $rx_period}] [get_clocks clk_rx]
set_clock_uncertainty -hold 8 [get_clocks clk_rx]

create_clock -name clk_apb -period $apb_period -waveform [list 0 [expr {$apb_period / 2}]] [get_ports clk_apb]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}] [get_clocks clk_apb]
set_clock_uncertainty -hold 8 [get_clocks clk_apb]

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

# Scan shift and the reset synchronizer bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# clk_dsp: DAC port
set dsp_clock [at_mean_arrival clk_dsp]
set dac_outputs [get_ports {dac_valid dac_xi[*] dac_xq[*] dac_yi[*] dac_yq[*] dac_tag[*]}]
set_output_delay {*}$dsp_clock -max [expr {0.50 * $dsp_period}] $dac_outputs
set_output_delay {*}$dsp_clock -min 0 $dac_outputs

# clk_dsp: scan chains 0 to 4
set dsp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$dsp_clock -max [expr {0.40 * $dsp_period}] $dsp_scan_inputs
set_input_delay {*}$dsp_clock -min 0 $dsp_scan_inputs
set_output_delay {*}$dsp_clock -max [expr {0.40 * $dsp_period}] $dsp_scan_outputs
set_output_delay {*}$dsp_clock -min 0 $dsp_scan_outputs

# clk_half: framer port
set half_clock [at_mean_arrival clk_half]
set framer_inputs [get_ports {fr_valid fr_first fr_data[*]}]
set_input_delay {*}$half_clock -max [expr {0.45 * $half_period}] $framer_inputs
set_input_delay {*}$half_clock -min 0 $framer_inputs
set_output_delay {*}$half_clock -max [expr {0.45 * $half_period}] [get_ports fr_ready]
set_output_delay {*}$half_clock -min 0 [get_ports fr_ready]

# clk_half: scan chain 5
set_input_delay {*}$half_clock -max [expr {0.40 * $half_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$half_clock -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$half_clock -max [expr {0.40 * $half_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$half_clock -min 0 [get_ports {scan_out[5]}]

# clk_rx: feedback port
set rx_clock [at_mean_arrival clk_rx]
set feedback_inputs [get_ports {fb_valid fb_data[*]}]
set_input_delay {*}$rx_clock -max [expr {0.40 * $rx_period}] $feedback_inputs
set_input_delay {*}$rx_clock -min 0 $feedback_inputs

# clk_rx: scan chain 6
set_input_delay {*}$rx_clock -max [expr {0.40 * $rx_period}] [get_ports {scan_in[6]}]
set_input_delay {*}$rx_clock -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$rx_clock -max [expr {0.40 * $rx_period}] [get_ports {scan_out[6]}]
set_output_delay {*}$rx_clock -min 0 [get_ports {scan_out[6]}]

# clk_apb: APB port
set apb_clock [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max [expr {0.40 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max [expr {0.40 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# clk_apb: scan chain 7
set_input_delay {*}$apb_clock -max [expr {0.40 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max [expr {0.40 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]

# Feedback FIFO between clk_rx and clk_dsp
# The Gray pointers and the write side's reset acknowledge cross through
# two-stage synchronizers. The bound of one clk_dsp period keeps the skew
# between pointer bits under one write, and hold between unrelated clocks
# has no meaning.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_rx] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_dsp]
# The read pointer returns to the write side through a two-stage
# synchronizer, bounded like the write pointer.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_dsp] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_rx]

# Register handshakes between clk_apb and each domain
# A request crosses through a two-stage synchronizer, and the address and
# write data are held until it is acknowledged. The bound of one period of
# the domain's clock lets the held data settle before the synchronized
# request selects it.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_apb] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_dsp]
set_max_delay -ignore_clock_latency $half_period -from [get_clocks clk_apb] -to [get_clocks clk_half]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_half]
set_max_delay -ignore_clock_latency $rx_period -from [get_clocks clk_apb] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_rx]
# The acknowledge crosses back through a two-stage synchronizer in clk_apb,
# and the read data is held until the request falls. The same bound of one
# domain period applies.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_dsp] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_apb]
set_max_delay -ignore_clock_latency $half_period -from [get_clocks clk_half] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_half] -to [get_clocks clk_apb]
set_max_delay -ignore_clock_latency $rx_period -from [get_clocks clk_rx] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_apb]

# Resets
# Each reset asserts asynchronously and is released through a two-stage
# synchronizer in every domain that it clears. The bound covers the release
# at the synchronizers and the assertion's path through them to fr_ready and
# apb_pready. It is one period of the slowest domain in which each reset has
# synchronizers: clk_half for rst_dsp_n and rst_half_n.
set_max_delay -ignore_clock_latency $half_period -from [get_ports {rst_dsp_n rst_half_n}]
set_max_delay -ignore_clock_latency $rx_period -from [get_ports rst_rx_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports {rst_dsp_n rst_half_n rst_rx_n rst_apb_n}]
