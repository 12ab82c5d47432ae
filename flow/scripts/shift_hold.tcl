# ============================================================================
# shift_hold.tcl
# Hold repair with the shift-mode constraints
# ============================================================================

source flow/lib/openroad.tcl
set ::clock_tree_built 1

# In shift mode one scan clock enters all three clock ports, so the crossings
# between the trees become same-clock paths that the functional repair never
# sees. This session reads the shift constraints with scan_en free and
# repairs hold on them. It runs on the tree stage with placement parasitics
# and on the global route with its own, and writes the database back.
set stage $::env(HOLD_STAGE)
load_stage $build/$stage.odb $sdc_shift
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Paths within one tree keep their functional clocks, derates and
# uncertainty in shift mode, so the functional repair has already met their
# hold. They are cut from this repair, which cannot see functional setup and
# would otherwise load setup-critical nets with hold buffers.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set inst  [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set trees {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend trees [clock_port_of $iterm] [get_cells -of_objects $pin]
}
dict for {port cells} $trees {
    if {$port eq ""} { error "[llength $cells] registers with no clock port found" }
    set_false_path -hold -from $cells -to $cells
    puts "shift hold: paths within the $port tree left to the functional repair, [llength $cells] registers"
}

set routed [expr {[grt::have_routes]}]
# A placement estimate ahead of the global-route one clears the nets that
# earlier edits left invalid, on which repair stops (EST-0104).
proc refresh {} {
    estimate_parasitics -placement
    if {$::routed} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
clock_nets_dont_touch 1
refresh
report_slack_figures ${stage}_shift_before

if {$routed} { global_route -start_incremental }
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
set hold_stopped [catch { repair_timing -hold -hold_margin 15 } hold_message]
if {$hold_stopped} { puts "WARNING: hold repair stopped: $hold_message" }
set_dont_use $hold_cells
clock_nets_dont_touch 0
detailed_placement
check_placement -verbose
if {$routed} { global_route -end_incremental }

refresh
report_slack_figures ${stage}_shift_after
write_db $build/$stage.odb
if {$hold_stopped} { error "shift-mode hold repair stopped: $hold_message" }
