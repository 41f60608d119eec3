# Functional mode constraints

source /opt/signoff/sdc.tcl

set adc_a_data [get_ports {adc_a_data[*]}]
set adc_b_data [get_ports {adc_b_data[*]}]
set resets [get_ports {core_rst_n adc_a_rst_n adc_b_rst_n bus_rst_n}]
set east_inputs [get_ports {cfg_valid cfg_data[*] sts_ready scan_en}]
set east_outputs [get_ports {cfg_ready sts_valid sts_data[*] soft_valid soft_data[*]}]

# Speed grade
# The block is specified at two speed grades of core_clk, 1.40 GHz and 1.50 GHz (Clocks and
# modes, and Speed grades, in the specification). SPEED_GRADE, a Tcl or an environment variable,
# names the grade in MHz; the 1.40 GHz grade applies when it is unset. Per grade: the core
# period, the ADC period (two samples a period, DDR) and the end of the lane's valid window
# after each edge at the pins.
if {[info exists ::SPEED_GRADE]} {
    set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
} else {
    set speed_grade 1400
}
switch -- $speed_grade {
    1400 { lassign {714 1428 230} core_period adc_period adc_valid_ps }
    1500 { lassign {666 1333 206} core_period adc_period adc_valid_ps }
    default { error "SPEED_GRADE is $speed_grade, not 1400 or 1500" }
}

# Clocks, in ps like the ASAP7 Liberty
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name adc_a_clk -period $adc_period [get_ports adc_a_clk]
create_clock -name adc_b_clk -period $adc_period [get_ports adc_b_clk]
create_clock -name bus_clk -period 1250 [get_ports bus_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {adc_a_clk adc_b_clk}]
set_clock_uncertainty -setup 35 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk adc_a_clk adc_b_clk bus_clk}]

# ADC duty cycle
# The ADC clocks run at a 45 to 55% duty cycle, so either half period can be 5% of the period
# short: 71.4 ps at 1.40 GHz, 66.65 ps at 1.50 GHz.
# Inside each ADC domain the only register-to-register half-cycle transfer is fall_sample to
# write_word[31:16], falling to rising edge, shortened in the 55% case. No transfer runs from a
# rising to a falling edge. Their capture flops take that term on top of the clock's 30 ps.
# The same pins take the clock's 8 ps of hold uncertainty as well. Where a pin's uncertainty
# gives setup alone, OpenROAD's timer checks hold there with no uncertainty at all.
# The lane ports keep the plain 30 ps. Their window is specified around each edge at the pins,
# so a moved edge moves its own data with it. The chain hops out of fall_sample carry no term,
# since they shift on scan_clk alone and carry nothing while an ADC clock runs.
set half_cycle_captures {}
foreach cell [get_cells {u_capture_a.u_write.write_word* u_capture_b.u_write.write_word*}] {
    if {[regexp {write_word\[(\d+)\]} [get_full_name $cell] -> bit] && $bit >= 16} {
        lappend half_cycle_captures [get_pins -of_objects $cell -filter "is_clock"]
    }
}
if {[llength $half_cycle_captures] != 32} {
    error "found [llength $half_cycle_captures] of the 32 half-cycle capture flops"
}
set_clock_uncertainty -setup [expr {30 + 0.05 * $adc_period}] $half_cycle_captures
set_clock_uncertainty -hold 8 $half_cycle_captures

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
# Functional mode runs with test_mode low, which selects the functional clocks in the test clock muxes.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional mode. The layout flow sets SCAN_ENABLE_FREE to leave it open,
# so that repair also fixes hold on the scan shift paths.
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# The tester holds scan_clk low in functional mode. Without this the clock mux cells,
# which synthesis builds with a consensus term, pass scan_clk as an untimed clock.
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ADC lanes
# The lanes are centre-aligned DDR data, launched half a unit interval before the capturing
# edge, so they are timed from both edges against the clock pin. Each lane is valid from
# adc_valid_ps before to adc_valid_ps after each edge at the pins (ADC input delays in the
# specification), so the minimum delay is adc_valid_ps and the maximum is the unit interval,
# half the ADC period, less adc_valid_ps: 230 and 484 ps at 1.40 GHz (714 - 230),
# 206 and 461 ps at 1.50 GHz (1333 / 2 - 206 = 460.5, taken up to the picosecond).
set adc_input_max [expr {int(ceil($adc_period / 2.0 - $adc_valid_ps))}]
foreach {clock ports} [list adc_a_clk $adc_a_data adc_b_clk $adc_b_data] {
    set_input_delay -clock $clock -max $adc_input_max $ports
    set_input_delay -clock $clock -min $adc_valid_ps $ports
    set_input_delay -clock $clock -clock_fall -add_delay -max $adc_input_max $ports
    set_input_delay -clock $clock -clock_fall -add_delay -min $adc_valid_ps $ports
}

# East links
# The specification gives these links their largest delays alone. The sending block's fastest
# clock to output is not stated, so the minimum delay is 0 ps: the data may change at the mean
# core_clk arrival itself, which the top matches between neighbours. Hold repair pads these ports
# for that.
set core_mean [at_mean_arrival core_clk]
set_input_delay {*}$core_mean -max 320 $east_inputs
set_input_delay {*}$core_mean -min 0 $east_inputs
set_output_delay {*}$core_mean -max 285 $east_outputs
set_output_delay {*}$core_mean -min 0 $east_outputs

# Memory bus
# As on the east links, only the 625 ps is given, and the bus may change at bus_clk's mean arrival,
# which matches the DRAM controller's and the switch's trees. The minimum delay is therefore 0 ps.
set bus_mean [at_mean_arrival bus_clk]
set_input_delay {*}$bus_mean -max 625 [get_ports {mbus_in[*]}]
set_input_delay {*}$bus_mean -min 0 [get_ports {mbus_in[*]}]
set_output_delay {*}$bus_mean -max 625 [get_ports {mbus_out[*]}]
set_output_delay {*}$bus_mean -min 0 [get_ports {mbus_out[*]}]

# Scan ports
# Chains 0, 1 and 2 belong to adc_a_clk, adc_b_clk and bus_clk, and the rest to core_clk.
# Their ports take the east-link budgets, so that the shift paths also get hold repair. The chip's
# scan routing is not specified, so the minimum delay is 0 ps from the domain's mean arrival.
set scan_chains {
    adc_a_clk 0
    adc_b_clk 1
    bus_clk 2
    core_clk {3 4 5 6 7 8 9 10 11 12 13 14 15}
}
foreach {clock chains} $scan_chains {
    set scan_inputs [get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
    set scan_outputs [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
    set mean [at_mean_arrival $clock]
    set_input_delay {*}$mean -max 320 $scan_inputs
    set_input_delay {*}$mean -min 0 $scan_inputs
    set_output_delay {*}$mean -max 285 $scan_outputs
    set_output_delay {*}$mean -min 0 $scan_outputs
}

# Where the layout flow leaves scan_en free, bound its own paths loosely. It is held at 0 in this
# mode and at 1 in shift, so it never switches under a running clock, and its tree to every scan
# flop would otherwise be timed against core_clk and, across the domains, against the other clocks.
# A bound keeps its endpoints constrained; the hold check has no edge to guard.
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
    set_max_delay 4000 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# Asynchronous resets
# The reset pins reach only the asynchronous pins of the reset synchronizers in this mode.
# Bound that wire to a pin, a buffer and the flop, and drop the hold check, which has no clock.
set_max_delay 300 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Clock domain crossings
# The ADC and core clocks share a reference but not a phase, so their crossings are asynchronous.
# Every word that crosses is held while it is read, so one core period of the grade bounds each path.
foreach adc_clock {adc_a_clk adc_b_clk} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $adc_clock] -to [get_clocks core_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $adc_clock]
    set_false_path -hold -from [get_clocks $adc_clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $adc_clock]
}

# The Gray pointers and handshakes enter the first stages of the capture units' synchronizers.
# Bound them to 500 ps, so that the bits of a pointer arrive within 500 ps of each other.
set_max_delay 500 -ignore_clock_latency -to [get_pins {u_capture_a.*.stage1*/D u_capture_b.*.stage1*/D}]
