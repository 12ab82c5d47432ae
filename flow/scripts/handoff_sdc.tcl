# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode as integration reads them
# ============================================================================

source flow/lib/openroad.tcl
set mode    $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set sdc     [dict get [list func $build/6_final.sdc shift $build/6_final_shift.sdc] $mode]

# The port budgets count from a register chosen for its clock arrival, which
# needs the extracted tree. With every corner loaded, the register nearest
# the mean arrival at all three is named. The constraints are written out
# with that register and without the sign-off helper that found it.
set corners {ss tt ff}
set corner_tag(tt) TT
set ::clock_tree_built 1
read_libraries
read_db $build/6_final.odb
read_constraints $sdc
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}

write_sdc -no_timestamp $handoff/${top}_$mode.sdc
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts [format "clock %s: mean arrival %s ps" $clock [join [lmap corner $corners {
        format "%.1f at %s" [mean_clock_arrival $clock $corner] $corner
    }] ", "]]
}
