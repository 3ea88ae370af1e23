# ABRAXAS-AQ hold repair of the 1.25 GHz grade (a hook of the clock tree and global route steps)
# laypnr's repair_timing pads hold ends that already meet the margin unless it is given -hold_missed_only:
# at global route it added hundreds of hold buffers, most in the west channel, after two ends had been mended.
# The grade repairs only the ends under the margin; HOLD_SLACK_MARGIN sets the slack kept in hand.
proc ::repair_timing_helper {args} {
    set additional_args {}
    append_env_var additional_args SETUP_SLACK_MARGIN -setup_margin 1
    append_env_var additional_args HOLD_SLACK_MARGIN -hold_margin 1
    append_env_var additional_args TNS_END_PERCENT -repair_tns 1
    lappend additional_args {*}$args -hold_missed_only -verbose
    log_cmd repair_timing {*}$additional_args
}
