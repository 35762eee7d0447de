# the lockup latch of chain 0 taken out, its rx_clk register driving the next clk register directly
set block [ord::get_db_block]
set latch [$block findInst u_scan_lockup_0_0]
set source [[$latch findITerm D] getNet]
set target [[$latch findITerm Q] getNet]
foreach iterm [$target getITerms] {
    if {[$iterm getInst] ne $latch} {
        $iterm disconnect
        $iterm connect $source
    }
}
set tie [[[$latch findITerm RESET_B] getNet] getITerms]
odb::dbInst_destroy $latch
foreach iterm $tie {
    if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
    }
}
