# SRAM CLOCK PINS
# The SRAM clock pins are taken off clk_core before the tree is built, so
# that the tree balances the registers alone. The post-tree hook hangs each
# SRAM on an earlier point of the tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 161 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net."
