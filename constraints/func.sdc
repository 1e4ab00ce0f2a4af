# clocks
# the speed grade runs clk_dsp at 7.69 ns and sets DSP_PERIOD
set dsp_period [expr {[info exists ::env(DSP_PERIOD)] && $::env(DSP_PERIOD) ne "" ? $::env(DSP_PERIOD) : 8.51}]
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_fab -period 16.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the bank and weight input registers capture on the falling edge of clk_dsp,
# so paths into them get half a period from an ordinary setup check

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds the scan enable and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# spare registers
# The clock gate of each group of spare registers has its functional enable
# tied low, and the timer holds the gate's output at 0 from that tie alone,
# even with the test enable at 1. The enable is taken as 1, so the spare
# registers and their chain links are timed as clocked. In shift that is
# what the test enable does; in function the spares get no clock, and the
# checks on them only add to the ones that matter.
set spare_enables [get_pins -quiet spare_gate_*/GATE]
if {[llength $spare_enables]} {
    set_case_analysis 1 $spare_enables
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dsp clk_fab}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set fab [at_mean_arrival clk_fab]

# range input, west edge
set rx_inputs [get_ports {rx_valid rx_sol rx_pulse[*] rx_i[*] rx_q[*]}]
set_input_delay {*}$dsp -max 3.4 $rx_inputs
set_input_delay {*}$dsp -min 0.0 $rx_inputs
set_output_delay {*}$dsp -max 3.4 [get_ports rx_ready]
set_output_delay {*}$dsp -min 0.0 [get_ports rx_ready]

# resampled output, east edge
set_input_delay {*}$dsp -max 3.8 [get_ports az_ready]
set_input_delay {*}$dsp -min 0.0 [get_ports az_ready]
set az_outputs [get_ports {az_valid az_sol az_i[*] az_q[*]}]
set_output_delay {*}$dsp -max 3.8 $az_outputs
set_output_delay {*}$dsp -min 0.0 $az_outputs

# ahb-lite slave, north edge
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fab -max 8.0 $ahb_inputs
set_input_delay {*}$fab -min 0.0 $ahb_inputs
set_output_delay {*}$fab -max 8.0 $ahb_outputs
set_output_delay {*}$fab -min 0.0 $ahb_outputs

# reset and test ports, a quarter of the period
# scan chains 6 and 7 hold the clk_fab registers
set dsp_quarter [expr {0.25 * $dsp_period}]
set fab_quarter [expr {0.25 * 16.0}]
set dsp_test_inputs [get_ports {rst_dsp_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set dsp_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fab_test_inputs [get_ports {rst_fab_n scan_in[6] scan_in[7]}]
set fab_test_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$dsp -max $dsp_quarter $dsp_test_inputs
set_input_delay {*}$dsp -min 0.0 $dsp_test_inputs
set_output_delay {*}$dsp -max $dsp_quarter $dsp_test_outputs
set_output_delay {*}$dsp -min 0.0 $dsp_test_outputs
set_input_delay {*}$fab -max $fab_quarter $fab_test_inputs
set_input_delay {*}$fab -min 0.0 $fab_test_inputs
set_output_delay {*}$fab -max $fab_quarter $fab_test_outputs
set_output_delay {*}$fab -min 0.0 $fab_test_outputs

# asynchronous resets
# the reset ports assert without regard to either clock and are released
# through reset_sync in each domain, so they get a bound and no hold check
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports {rst_dsp_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_fab_n}]

# clock domain crossings
# every path between the clocks ends on a sync_2ff first stage or is held data
# (tables, staged and read-back weights) qualified by a synchronizer, so it is
# bounded by the faster clock's period and has no hold check
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_fab]
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
