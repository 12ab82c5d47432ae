# ============================================================================
# eco.tcl
# Repair on extracted parasitics and incremental route
# ============================================================================

source flow/lib/openroad.tcl
set ::clock_tree_built 1
set reports $build/reports
file mkdir $reports

# ECO_MODE is func or shift, and each runs in a session of its own, since
# OpenSTA keeps one set of constraints. In both, scan_en is left free so that
# the scan paths through the clock gates are timed as well.
set mode   $::env(ECO_MODE)
set input  $::env(ECO_IN)
set output $::env(ECO_OUT)
switch $mode {
    func    { set sdc $build/5_route.sdc }
    shift   { set sdc $sdc_shift }
    default { error "ECO_MODE is $mode, not func or shift" }
}
load_stage $build/$input.odb $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable_port]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Clock nets are dont_touch through the repair, and marked ahead of the
# parasitics, which the marking would leave out of step otherwise.
clock_nets_dont_touch 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$output.$mode.spef
foreach corner $corners {
    read_spef -corner $corner $build/$output.$mode.spef
}
report_slack_figures eco_${mode}_before

proc violations {mode} {
    set count 0
    foreach {check scene} {max ss min ff min ss} {
        incr count [llength [find_timing_paths -path_delay $check -scenes $scene \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    }
    if {$mode eq "func"} {
        incr count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    }
    return $count
}

set found [violations $mode]
puts "figure eco $mode violations before $found"
# Extraction drops the router's patches from the database in memory, so a
# stage that changes nothing passes its input file on as it is.
proc pass_on {} {
    global build input output
    file copy -force $build/$input.odb $build/$output.odb
    file copy -force $build/5_route.sdc $build/$output.sdc
}

if {$found == 0} {
    puts "eco $mode: nothing to repair"
    pass_on
    exit
}

# The incremental route of the repair is held back. On a trial on the R13
# routed database its detailed route reported 1,031,842 markers in its
# first pass, since the global route rebuilt guides for every net, so the
# stage measures and passes the database on unchanged unless ECO_ROUTE is 1.
if {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ne "1"} {
    puts "eco $mode: $found violations left unrepaired, the ECO route is held back"
    pass_on
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Filler comes out first. Every placed cell is then locked, so that
# legalisation moves only the new and resized ones, and its master and place
# are kept to find what changed.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
if {$mode eq "func"} {
    repair_design
    repair_timing -setup -repair_tns 100
}
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
macro_hold_margin
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
clock_nets_dont_touch 0
report_vt_share $vt_fast_share

# Resized cells are freed with the new ones, since a wider cell may overlap
# its locked neighbour.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name]
            && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
# Nets on every new, resized or moved cell lose their wires and are routed
# again.
set added {}
set resized 0
set moved 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name]} {
        dict incr added [[$inst getMaster] getName]
    } elseif {$now ne [dict get $before $name]} {
        if {[lindex $now 0] ne [lindex [dict get $before $name] 0]} { incr resized } else { incr moved }
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
set removed 0
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set added_total [tcl::mathop::+ 0 {*}[dict values $added]]
puts "figure eco $mode cells added $added_total, resized $resized, moved $moved, removed $removed, nets rerouted [dict size $nets]"
dict for {master count} $added { puts "eco $mode added $count $master" }

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -end_incremental
place_fill
detailed_route -verbose 1 -output_drc $reports/$output.drc.rpt -drc_report_iter_step 5
if {![design_is_routed]} { error "nets left unrouted after the ECO route" }
set markers [drt::detailed_route_num_drvs]
puts "figure eco $mode route_drc_violations $markers"

write_stage $output $build/5_route.sdc
