# worst setup slack by clock and the twenty worst paths over every group
proc report_setup {report} {
    report_wns > $report
    report_tns >> $report
    set file [open $report a]
    foreach clock {clk ring_clk test_clk0 test_clk1 test_clk2 test_clk3} {
        set worst [find_timing_paths -path_group $clock -path_delay max]
        if {[llength $worst] > 0} {
            puts $file [format "worst slack %s %.1f" $clock [get_property [lindex $worst 0] slack]]
        }
    }
    close $file

    set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
    sta::set_report_path_fields 0 0 0 1 1 1 0 0
    sta::redirect_file_append_begin $report
    sta::report_path_ends $worst
    sta::redirect_file_end
    report_worst_slack -max
    report_tns
}
