# =============================================================================
# eco_flow_hash.tcl : top round of the flow-hash ECO
# =============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/timing.tcl
source $flow_dir/lib/eco_round.tcl

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------
# Repair: header bits that the released partition left unread were never
# timed at the top, and their wiring misses the partition's 600 ps budget.
# Flat timing read these paths about 12 ps worse than the partition's views
# do, so the setup margin is the release's 3 ps plus 25 ps.
set setup_margin 28
set hold_margin  3

# -----------------------------------------------------------------------------
# Paths into the partitions' header pins
# -----------------------------------------------------------------------------
proc report_header_paths {name} {
    set endpoints [get_pins u_port_*/hdr_data*]
    foreach corner $::corners {
        foreach {check delay} {setup max hold min} {
            set file $::build_dir/reports/${name}_${corner}_header_$check.txt
            report_checks -corner $corner -path_delay $delay -to $endpoints -group_path_count 40 \
                -endpoint_path_count 1 -format end -digits 1 > $file
            report_checks -corner $corner -path_delay $delay -to $endpoints -digits 1 \
                -fields {fanout capacitance slew} >> $file
        }
        puts [format "%s %s header pins: setup %.1f ps" $name $corner [worst_slack -corner $corner -max]]
    }
}

eco_start [file normalize $::env(START_DIR)] 7_eco.spef
report_header_paths 7_eco

# -----------------------------------------------------------------------------
# Repair, placement and route
# -----------------------------------------------------------------------------
eco_repair $setup_margin $hold_margin
eco_finish 8_flow_hash {}
report_header_paths 8_flow_hash
report_stage 8_flow_hash
