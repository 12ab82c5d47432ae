# ============================================================================
# power_estimate.tcl
# Power of a stage database at TT, per instance
# ============================================================================

source flow/lib/openroad.tcl
set stage $::env(STAGE)
set out   $::env(POWER_DIR)
file mkdir $out

# The flow times SS and FF; power is judged at TT, as at sign-off.
set corners        {tt}
set corner_tag(tt) TT
load_stage $build/$stage.odb $sdc_func
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints $sdc_func

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Without a workload trace, register outputs and inputs toggle at the
# default rate, so only the clock network and leakage are exact. A trace of
# the final netlist names the same registers and logic as every stage.
if {[info exists ::env(POWER_VCD)]} {
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
report_power
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
write_verilog $out/netlist.v
