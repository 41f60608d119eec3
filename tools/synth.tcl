# Demodulator synthesis

set netlist [lindex $argv 0]
set extra_sources [lrange $argv 1 end]
set root [file normalize [file dirname [info script]]/..]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# Read the SS libraries, RVT first so that flops and clock buffers are RVT
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# Read the macros last, since the first library sets the units
read_liberty [list \
    $library_dir/fakeregfile_64x64.lib \
    $library_dir/fakeram7_256x32.lib \
    $library_dir/fakeram_256x64.lib]

# Bar the cells the layout platform bars, the flops without a scan twin, and flops other than RVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# Keep every register under its RTL name, so that the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set sources [concat [list $root/rtl/demod_pkg.sv] \
    [lsearch -all -inline -not [lsort [glob $root/rtl/*.sv]] */demod_pkg.sv] $extra_sources]
# Keep the units apart, so that every cell name starts with its unit
# A unit given as a black box among the extra sources has no body to keep.
set units {adc_capture stitcher symbol_path calibrator cfg_status mbus_pipe}
foreach source $extra_sources {
    set file [open $source]
    set units [lsearch -all -inline -not -exact $units [lindex [regexp -inline {module\s+(\w+)} [read $file]] 1]]
    close $file
}
set_keep_hierarchy $units
set_flatten_separator .

read_rtl -top demod -empty_blackboxes $sources
link_design demod

read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# Keep the inner stages beside the netlist, as hints for the equivalence check
synthesize -effort high -stages [file dirname $netlist]/stages

write_netlist -flat -paths $netlist

# Report
report_results
report_design_area
report_checks -path_count 5 -format end
report_checks -path_count 1

# Count cells by unit from the netlist
set file [open $netlist]
set text [read $file]
close $file
set instances [regexp -all -inline -line {^\s+\w+\s+\\?(\S+)\s+\($} $text]
set names [lmap {line name} $instances { set name }]
puts "Cells by unit"
foreach unit {u_capture_a u_capture_b u_stitcher u_symbol_path u_calibrator u_cfg_status u_mbus_pipe} {
    puts [format "  %-14s %7d" $unit [llength [lsearch -all -glob $names "$unit.*"]]]
}
puts [format "  %-14s %7d" total [llength $names]]
