# clocks, both ports at the shift rate
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode holds the scan enable and the reset bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# the tester holds both resets released while it shifts, and with scan_mode
# at 1 they reach every register directly
set_case_analysis 1 [get_ports rst_dsp_n]
set_case_analysis 1 [get_ports rst_fab_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_dsp clk_fab}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival clk_dsp]
set fab [at_mean_arrival clk_fab]
set quarter [expr {0.25 * 40.0}]

# clk_dsp ports
set dsp_inputs [get_ports {rx_valid rx_sol rx_pulse[*] rx_i[*] rx_q[*] az_ready rst_dsp_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set dsp_outputs [get_ports {rx_ready az_valid az_sol az_i[*] az_q[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$dsp -max $quarter $dsp_inputs
set_input_delay {*}$dsp -min 0.0 $dsp_inputs
set_output_delay {*}$dsp -max $quarter $dsp_outputs
set_output_delay {*}$dsp -min 0.0 $dsp_outputs

# clk_fab ports
set fab_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready rst_fab_n scan_in[6] scan_in[7]}]
set fab_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[6] scan_out[7]}]
set_input_delay {*}$fab -max $quarter $fab_inputs
set_input_delay {*}$fab -min 0.0 $fab_inputs
set_output_delay {*}$fab -max $quarter $fab_outputs
set_output_delay {*}$fab -min 0.0 $fab_outputs

# clock domain crossings
# the bound is the functional clk_dsp period of the level
set dsp_period [expr {[info exists ::env(DSP_PERIOD)] && $::env(DSP_PERIOD) ne "" ? $::env(DSP_PERIOD) : 8.51}]

# chains never mix the clocks, and the functional paths between them end on a
# sync_2ff first stage or are held data, so they keep the functional bound and
# have no hold check
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_fab]
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
