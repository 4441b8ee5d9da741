# CLOCK TREE FIGURES
# Insertion delay and skew are read at the register clock pins of each
# clock, the SRAM clock pins apart, in the slow corner. The clock pin slew
# is the worst over both corners and every clock sink.
proc report_clock_tree {file_name} {
    set report [open $file_name w]
    puts $report [format "%-9s %6s %8s %8s %8s %8s %10s" clock sinks min mean max skew slew_max]
    set worst_slew 0.0
    set worst_pin ""
    foreach clock {clk_core clk_cmd} {
        set arrivals {}
        set slew 0.0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set pin_slew [get_property $pin slew_max]
            if {$pin_slew > $slew} {
                set slew $pin_slew
            }
            if {$pin_slew > $worst_slew} {
                set worst_slew $pin_slew
                set worst_pin [get_full_name $pin]
            }
            if {[string match RM_IHPSG13* [get_property $cell ref_name]]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f %10.3f" $clock [llength $arrivals] \
            [lindex $arrivals 0] $mean [lindex $arrivals end] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $slew]
    }
    puts $report "worst clock pin slew [format %.3f $worst_slew] ns at $worst_pin"
    close $report
    foreach corner {slow fast} {
        report_clock_skew -corner $corner >> $file_name
    }
    report_clock_latency >> $file_name
}
