# ============================================================================
# worst_paths.tcl
# Worst setup and hold endpoints of a stage in one mode
# ============================================================================

source flow/lib/openroad.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
set mode  $::env(MODE)
set sdc   [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
load_stage $build/$stage.odb $sdc

# Parasitics from the extracted SPEF where the stage has one, else from the
# global route, else from placement.
if {[file exists $build/$stage.spef]} {
    foreach corner $corners { read_spef -corner $corner $build/$stage.spef }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

foreach {check scene} {max ss min ff min ss} {
    puts "=== $mode [expr {$check eq "max" ? "setup" : "hold"}] at $scene, 20 worst endpoints"
    report_checks -path_delay $check -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay $check -scenes $scene -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
