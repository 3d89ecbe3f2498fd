# =============================================================================
# summary.tcl  Slack of each corner, written after every stage
# =============================================================================

# Worst setup and hold slack of each path group at each corner, and the
# totals over both corners, appended to the stage's summary file.
proc timing_summary {file stage} {
    set summary [open $file a]
    puts $summary "$stage"
    foreach corner {SS FF} {
        foreach {side label} {max setup min hold} {
            with_output_to_variable groups {
                report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
            }
            foreach line [split $groups \n] {
                if {[regexp {^(\S+)\s+(-?[0-9.]+)\s*$} $line -> group slack]} {
                    puts $summary [format "  %-3s %-6s %-14s %9.1f" $corner $label $group $slack]
                }
            }
        }
    }
    foreach side {max min} {
        with_output_to_variable worst {report_worst_slack -$side -digits 1}
        with_output_to_variable total {report_tns -$side -digits 1}
        puts $summary "  [string trim $worst], [string trim $total]"
    }
    close $summary
}

# Reports of the worst paths of a stage
proc timing_paths {prefix} {
    report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1 > ${prefix}_setup_ss.rpt
    report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1 > ${prefix}_hold_ff.rpt
}
