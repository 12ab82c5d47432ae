# ============================================================================
# unstitch_chains.tcl
# Deliberate test bug: placed design without scan chains
# ============================================================================

read_db build/vihren_fa/3_place.odb
set block [ord::get_db_block]

# Each scan input port is cut from its net, so no chain starts.
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] { $iterm disconnect }
    }
}
write_db build/vihren_fa/3_place.odb
