# ============================================================================
# eco_function.tcl
# Functional ECO of the underflow episode end
# ============================================================================

source flow/lib/openroad.tcl
set ::clock_tree_built 1
set reports $build/reports
file mkdir $reports
set base   $::env(ECO_BASE)
set mode   function
set output 5_4_function
load_stage $base/5_3_skew.odb $base/5_3_skew.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set eco_sdc $base/5_3_skew.sdc

# Hold is repaired on the base's extracted parasitics. Clock nets are
# dont_touch through the repair, and marked ahead of the parasitics.
clock_nets_dont_touch 1
foreach corner $corners {
    read_spef -corner $corner $base/5_3_skew.spef
}

source flow/lib/eco_episode.tcl

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# The new gate goes to the centre of the cells whose pins it drives, and
# legalisation moves it from there.
proc eco_edit {} {
    lassign [episode_edit] gate moved
    set sum_x 0
    set sum_y 0
    foreach inst $moved {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $gate setPlacementStatus PLACED

    # The gate gives take_fifo_q, on the free branch, a path of three gates
    # to episode_q on the read branch, whose clock comes about 58 ps later
    # at FF. Without repair that path missed hold by 17.3 ps in a trial.
    set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 10
    set_dont_use $hold_cells
    clock_nets_dont_touch 0
}

# A function ECO that does not route clean has no fallback.
proc route_not_kept {reason} {
    error "eco function: route not kept ($reason)"
}

source flow/lib/eco_route.tcl
