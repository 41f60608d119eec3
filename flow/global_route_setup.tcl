# Global route set-up

# Keep the global route repair's hold cells to the margin
# The flow's global route step calls its repair helper without options, and the repair would pad
# every endpoint that meets the hold margin narrowly.
if {$::env(HOLD_REPAIR_MISSED_ONLY)} {
    rename ::repair_timing_helper ::repair_timing_helper_flow
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_flow {*}$args {*}$::env(HOLD_REPAIR_ARGS)
    }
}
