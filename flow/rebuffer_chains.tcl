# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells one after another along
# a path and then fail on it. Every rebuffer cell that drives only another
# one is taken out, and a second pass repairs by sizing, pin swaps and
# cloning alone. remove_buffers strips every buffer, the clock tree too,
# when its list is empty, so it runs only on a list that is not.
set chained {}
foreach cell [get_cells -quiet rebuffer*] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
        lappend chained [get_full_name $cell]
    }
}
utl::info FLW 151 "[llength $chained] chained rebuffer cells."
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics $::parasitics_source
    repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone"
}
