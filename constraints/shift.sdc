# Scan shift mode constraints

source /opt/signoff/sdc.tcl

# Speed grade
# Shift mode runs on scan_clk alone, whose period and budgets are the same at both grades
# (SPEED_GRADE, as in the functional constraints). Only the grade's name is checked here.
foreach source {::SPEED_GRADE ::env(SPEED_GRADE)} {
    if {[info exists $source] && [set $source] ni {1400 1500}} {
        error "SPEED_GRADE is [set $source], not 1400 or 1500"
    }
}

set functional_clocks [get_ports {core_clk adc_a_clk adc_b_clk bus_clk}]
set inputs [get_ports {adc_a_rst_n adc_a_data[*] adc_b_rst_n adc_b_data[*] core_rst_n cfg_valid cfg_data[*]
    sts_ready bus_rst_n mbus_in[*] test_mode scan_en scan_in[*]}]

# Clock, in ps like the ASAP7 Liberty
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have typical Liberty views only, so they take 10% either way.
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Mode
# test_mode high selects scan_clk in every test clock mux and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# scan_en high selects the scan inputs of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clocks low while it shifts. Without this the clock mux cells,
# which synthesis builds with a consensus term, pass them as untimed clocks.
set_case_analysis 0 $functional_clocks

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports
# The reset pins drive each domain straight through the synchronizer bypass, so they are timed
# against scan_clk like every other input. The tester's timing at the block's pins is not
# specified, so every input may change at scan_clk's mean arrival (0 ps minimum delay).
set scan_mean [at_mean_arrival scan_clk]
set_input_delay {*}$scan_mean -max 4000 $inputs
set_input_delay {*}$scan_mean -min 0 $inputs
set_output_delay {*}$scan_mean -max 4000 [all_outputs]
set_output_delay {*}$scan_mean -min 0 [all_outputs]

# Reset synchronizers
# test_mode bypasses the DFFASRHQNx1 synchronizers, which are left out of the chains, and the tester
# holds the reset pins steady while it shifts. Their removal checks against scan_clk are dropped.
set resets [get_ports {core_rst_n adc_a_rst_n adc_b_rst_n bus_rst_n}]
set_false_path -hold -from $resets -to [get_pins {u_*_reset.u_stage*/SETN u_*_reset.u_stage*/RESETN}]

# Synchronizer first stages
# The first stage of each synchronizer takes its D pin only in functional mode, where its source is
# asynchronous to it. In shift mode scan_en selects the scan input, so the D pin's hold check against
# another domain's tree, now also on scan_clk, guards nothing. The scan shift run checks this: every
# such first stage sits in a chain, its D pin sees the other domain's flops shifting, and each chain
# must return its pattern bit for bit.
set_false_path -hold -to [get_pins {u_capture_*.u_*.u_*_sync.stage1*/D}]
