# ============================================================================
# clock_tree.tcl
# Insertion, skew and trunk latency of the clock trees
# ============================================================================

source checks/common.tcl
set mode $::env(CHECK_MODE)
check_begin clocks_$mode

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set insertion_limit [limit insertion_ps 350 max]
set skew_limit      [limit skew_ps       80 max]
set trunk_limit     [limit trunk_ps     170 max]
set spread_limit    [limit spread_ps     20 max]

set trees       {clk_core clk_host}
set trunk_gates {u_cg_read u_cg_frame u_cg_turn u_cg_lane}
set trunk_scene ss

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Shift mode is measured with scan_en free, so that the gated flops see the
# scan clock at all (see scan_en_free).
switch $mode {
    func    { set sdc $check_sdc_func }
    shift   { set sdc [scan_en_free $check_sdc_shift] }
    default { abort "CHECK_MODE is $mode, not func or shift" }
}
set scenes $::env(CHECK_CORNERS)
if {$mode eq "func" && $trunk_scene ni $scenes} { abort "the trunk is judged at $trunk_scene, which is not among $scenes" }
load_design $sdc $scenes

# ----------------------------------------------------------------------------
# Sinks by tree
# ----------------------------------------------------------------------------
# In shift mode one clock enters all three ports, so sinks are sorted by the
# port that they trace back to, in both modes.
set flops  {}
set macros {}
set depth  {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [clock_trace $iterm] port gates repeaters
    if {$port eq ""} { abort "no clock port found behind [get_full_name $pin]" }
    if {$port ni $trees} continue
    dict set depth $port [expr {max($repeaters, [dict exists $depth $port] ? [dict get $depth $port] : 0)}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend macros $port $pin
    } else {
        dict lappend flops $port $pin
    }
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------
# Both are judged on the late latency at flop clock pins, derates included.
# The spread from the earliest early to the latest late latency, which the
# tool's own latency report calls skew, is given for reference. Macro clock
# pins are driven early on purpose for the macros' hold, so they are left out
# here and reported apart.
proc latencies {pins scenes side} {
    set index [expr {$side eq "early" ? 0 : 1}]
    set found {}
    foreach scene $scenes { dict set found $scene {} }
    foreach pin $pins {
        set latency [clock_latency $pin]
        foreach scene $scenes {
            set time [expr {[dict exists $latency $scene] ? [lindex [dict get $latency $scene] $index] : ""}]
            dict lappend found $scene $time
        }
    }
    return $found
}

foreach tree $trees {
    if {![dict exists $flops $tree]} { abort "no flop found on $tree" }
    figure ${tree}_flops [llength [dict get $flops $tree]] %d
    figure ${tree}_depth [dict get $depth $tree] %d
    if {[dict get $depth $tree] == 0} { note "$tree has no buffer between its port and any sink" }

    set late  [latencies [dict get $flops $tree] $scenes late]
    set early [latencies [dict get $flops $tree] $scenes early]
    set macro [latencies [expr {[dict exists $macros $tree] ? [dict get $macros $tree] : {}}] $scenes late]
    foreach scene $scenes {
        set prefix ${tree}_${mode}_$scene
        set times [dict get $late $scene]
        set clocked [lsearch -all -inline -not -exact $times ""]
        set unclocked [expr {[llength $times] - [llength $clocked]}]
        figure ${prefix}_unclocked $unclocked %d
        judge [expr {$unclocked == 0}] "$unclocked $tree flops unclocked at $scene"
        if {![llength $clocked]} continue

        set insertion [tcl::mathfunc::max {*}$clocked]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$clocked]}]
        set earliest [tcl::mathfunc::min {*}[lsearch -all -inline -not -exact [dict get $early $scene] ""]]
        figure ${prefix}_insertion_ps $insertion
        figure ${prefix}_skew_ps $skew
        figure ${prefix}_early_late_spread_ps [expr {$insertion - $earliest}]
        judge [expr {$insertion <= $insertion_limit}] [format "%s insertion %.1f ps at %s over %g" $tree $insertion $scene $insertion_limit]
        judge [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps at %s over %g" $tree $skew $scene $skew_limit]

        set times [lsearch -all -inline -not -exact [dict get $macro $scene] ""]
        if {[llength $times]} {
            figure ${prefix}_macro_min_ps [tcl::mathfunc::min {*}$times]
            figure ${prefix}_macro_max_ps [tcl::mathfunc::max {*}$times]
        }
    }
}

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------
# The trunk is the same wire in both modes, so it is judged in func mode at
# SS only and reported at the other corners.
if {$mode eq "func"} {
    set gates [regional_gates $trunk_gates]
    set trunk {}
    foreach name $trunk_gates {
        set pin [inst_pin [dict get $gates $name] CLK]
        lassign [clock_trace [sta::sta_to_db_pin $pin]] port behind
        if {$port ne "clk_core" || [llength $behind]} { abort "$name is not on the clk_core trunk (port '$port', gates '$behind')" }
        set latency [clock_latency $pin]
        foreach scene $scenes {
            if {![dict exists $latency $scene]} { abort "no clock reaches $name at $scene" }
            set late [lindex [dict get $latency $scene] 1]
            figure trunk_${scene}_${name}_ps $late
            dict lappend trunk $scene $late
        }
    }
    foreach scene $scenes {
        set times  [dict get $trunk $scene]
        set latest [tcl::mathfunc::max {*}$times]
        set spread [expr {$latest - [tcl::mathfunc::min {*}$times]}]
        figure trunk_${scene}_latency_ps $latest
        figure trunk_${scene}_spread_ps $spread
        if {$scene ne $trunk_scene} continue
        judge [expr {$latest <= $trunk_limit}] [format "trunk latency %.1f ps at %s over %g" $latest $scene $trunk_limit]
        judge [expr {$spread <= $spread_limit}] [format "trunk spread %.1f ps at %s over %g" $spread $scene $spread_limit]
    }
}

finish
