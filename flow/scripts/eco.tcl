# ============================================================================
# eco.tcl
# Repair on extracted parasitics and incremental route
# ============================================================================

source flow/lib/openroad.tcl
set ::clock_tree_built 1
set reports $build/reports
file mkdir $reports

# ECO_MODE is func or shift, and each runs in sessions of its own, since
# OpenSTA keeps one set of constraints. In both, scan_en is left free so that
# the scan paths through the clock gates are timed as well.
#
# ECO_STEP measure extracts the input database, writes its SPEF and counts
# the violations. ECO_STEP repair reads the input database afresh with that
# SPEF, repairs and routes what changed. Extraction rewrites the wires of the
# database in memory and drops the router's patches, so a database that is
# extracted is never routed or written: on a trial that did both in one
# session (R13 database) the detailed route found 1,031,842 markers.
set mode   $::env(ECO_MODE)
set step   $::env(ECO_STEP)
set input  $::env(ECO_IN)
set output $::env(ECO_OUT)
switch $mode {
    func    { set sdc $build/5_route.sdc }
    shift   { set sdc $sdc_shift }
    default { error "ECO_MODE is $mode, not func or shift" }
}
if {$step ni {measure repair}} { error "ECO_STEP is $step, not measure or repair" }
load_stage $build/$input.odb $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable_port]
set block [ord::get_db_block]
set spef  $build/$output.$mode.spef
set count_file $build/$output.$mode.count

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

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# The clock stage balances clk_core on estimated wires, and the extracted
# trees come out slower in places: in R19 the turn and frame regions' upper
# levels were 25 to 35 ps over their estimate, and 120 turn flops sat over
# the 350 ps insertion limit at SS (358.0 ps, skew 81.4 ps; the clock stage
# had estimated 326.2 ps). The stage measures the late arrival of every
# clk_core flop at SS on the extracted parasitics, and where the latest lie
# over the target it swaps clock cells above them from LVT to SLVT. The tree
# buffers are SLVT already, so this reaches the LVT delay pads that the
# clock stage put after the region gates. An LVT and an SLVT cell of one
# function share their layout and pins, so the swap needs no new route. A
# cell is taken only if the earliest flop below it is at least
# clock_floor_gap_ps later than the earliest clk_core flop, so that the
# skew's early end hardly moves; of the cells above a late flop the one nearest the root that
# qualifies is taken. A swap that takes the worst hold slack at FF or SS
# below zero is undone. On R19's routed database (dev run R19c) three pads
# were swapped: insertion 347.3 ps and skew 70.8 ps at SS.
set clock_insertion_limit_ps 350.0
set clock_margin_ps          6.0
set clock_floor_gap_ps       5.0
set clock_target_ps [expr {$clock_insertion_limit_ps - $clock_margin_ps}]

proc late_arrival_ss {pin} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> tag_scene] || $tag_scene ne "ss"} continue
        set time [expr {1e12 * [$path arrival]}]
        if {$found eq "" || $time > $found} { set found $time }
    }
    $paths finish
    return $found
}

# Late arrival at SS of each clk_core flop (macros left out), by clock pin.
proc core_flop_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set time [late_arrival_ss $pin]
        if {$time ne ""} { dict set arrivals [get_full_name $pin] [list $iterm $time] }
    }
    return $arrivals
}

# The buffers and inverters that drive a clock pin, from the pin's own
# driver up to the first cell that is not one (a clock gate) or a port.
proc clock_chain {iterm} {
    set chain {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} break
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { set input $term; break }
        }
        if {$input eq ""} break
        lappend chain $inst
        set iterm $input
    }
    return $chain
}

proc clock_slvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} { return NULL }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc core_clock_figures {arrivals} {
    set times [lmap {pin entry} $arrivals { lindex $entry 1 }]
    set latest [tcl::mathfunc::max {*}$times]
    return [list $latest [expr {$latest - [tcl::mathfunc::min {*}$times]}]]
}

proc balance_core_clock {} {
    global clock_target_ps clock_floor_gap_ps mode
    set swapped 0
    set kept_back 0
    set hold_before [hold_slack]
    set arrivals [core_flop_arrivals]
    lassign [core_clock_figures $arrivals] latest skew
    puts [format "figure eco %s clk_core before balance: insertion %.1f ps, skew %.1f ps at ss (target %.1f ps)" \
        $mode $latest $skew $clock_target_ps]
    set tried {}
    for {set round 1} {$round <= 6 && $latest > $clock_target_ps} {incr round} {
        # Earliest flop below each buffer, over every clk_core flop.
        set chains {}
        set below {}
        dict for {pin entry} $arrivals {
            lassign $entry iterm time
            set chain [clock_chain $iterm]
            dict set chains $pin $chain
            foreach inst $chain {
                set name [$inst getName]
                if {![dict exists $below $name] || $time < [dict get $below $name]} { dict set below $name $time }
            }
        }
        set floor [expr {[tcl::mathfunc::min {*}[lmap {pin entry} $arrivals { lindex $entry 1 }]] + $clock_floor_gap_ps}]
        set picks {}
        dict for {pin entry} $arrivals {
            if {[lindex $entry 1] <= $clock_target_ps} continue
            # The chain runs from the flop up; the pick is the qualifying
            # buffer nearest the root that is still LVT.
            foreach inst [lreverse [dict get $chains $pin]] {
                set name [$inst getName]
                if {[dict get $below $name] < $floor || [dict exists $tried $name]} continue
                if {[clock_slvt_master $inst] eq "NULL"} continue
                dict set picks $name $inst
                break
            }
        }
        set count 0
        dict for {name inst} $picks {
            dict set tried $name 1
            set old [$inst getMaster]
            $inst swapMaster [clock_slvt_master $inst]
            if {[hold_slack] < min(0.0, $hold_before)} {
                $inst swapMaster $old
                incr kept_back
                continue
            }
            incr count
            puts "eco $mode: clock buffer $name ([$old getName]) to SLVT, earliest flop below at [format %.1f [dict get $below $name]] ps"
        }
        incr swapped $count
        set arrivals [core_flop_arrivals]
        lassign [core_clock_figures $arrivals] latest skew
        puts [format "eco %s: clock round %d, %d buffers to SLVT, insertion %.1f ps, skew %.1f ps at ss" \
            $mode $round $count $latest $skew]
        if {!$count} break
    }
    puts [format "figure eco %s clock buffers swapped to SLVT %d, kept back for hold %d, clk_core insertion %.1f ps, skew %.1f ps at ss" \
        $mode $swapped $kept_back $latest $skew]
    return $swapped
}

# A stage that changes nothing passes its input file on as it is.
proc pass_on {} {
    global build input output
    file copy -force $build/$input.odb $build/$output.odb
    file copy -force $build/5_route.sdc $build/$output.sdc
}

# ----------------------------------------------------------------------------
# Extraction and count
# ----------------------------------------------------------------------------
# Clock nets are dont_touch through the repair, and marked ahead of the
# parasitics, which the marking would leave out of step otherwise.
clock_nets_dont_touch 1
if {$step eq "measure"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    report_slack_figures eco_${mode}_before
    set found [violations $mode]
    puts "figure eco $mode violations before $found"
    # A clk_core insertion over the target counts too, so that the repair
    # step balances it.
    if {$mode eq "func"} {
        lassign [core_clock_figures [core_flop_arrivals]] latest skew
        puts [format "figure eco %s clk_core insertion %.1f ps, skew %.1f ps at ss" $mode $latest $skew]
        if {$latest > $clock_target_ps} { incr found }
    }
    set out [open $count_file w]
    puts $out $found
    close $out
    if {$found == 0} {
        puts "eco $mode: nothing to repair"
        pass_on
    }
    exit
}

set in [open $count_file]
set found [string trim [read $in]]
close $in
if {![string is integer -strict $found]} { error "$count_file holds no count" }
if {$found == 0} {
    puts "eco $mode: nothing to repair, the measure step passed the database on"
    exit
}
# What the threshold swap leaves is repaired and routed again (ECO_ROUTE=0
# holds the route back). On the R16 routed database (dev run E17, func mode)
# a repair of 80 cells and 241 nets left 2,157 markers after two full passes
# of about 40 minutes at six threads; on the R17 database a repair of 21
# cells and 42 nets (dev runs E18 and E19) stopped once on DRT-1231 and
# routed again. A route that ends with markers, or that the router stops, is
# not kept: the database after the swap stands, and the violations stay for
# sign-off to report.
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_slack_figures eco_${mode}_read

# ----------------------------------------------------------------------------
# Threshold swap
# ----------------------------------------------------------------------------
# Without the route, the stage repairs by threshold swap alone: LVT and SLVT
# cells of one function share their layout, pins and footprint, so a swap
# changes no wire and needs no new route. Each round takes the failing setup
# paths at SS and swaps their LVT logic cells to SLVT, and in func mode the
# drivers of the pins over the slew limit. Flops, clock cells and cells
# whose swap breaks hold at FF or SS are left as they were.
proc slvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} { return NULL }
    if {[[$inst getMaster] isSequential] || [string match ICG* $name] || [$inst isDoNotTouch]} { return NULL }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return NULL }
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc hold_slack {} {
    set worst 1e30
    foreach scene {ff ss} {
        set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths { set worst [expr {min($worst, [$path slack])}] }
    }
    return $worst
}

proc swap_candidates {mode} {
    set insts {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $::eco_setup_margin_ps] {
        foreach pin [[$path path] pins] {
            if {[$pin is_top_level_port]} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            dict set insts [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    if {$mode eq "func"} {
        foreach net [$::block getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver ""
            set over 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
                set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {$pin ne "" && [get_property $pin slew_max] > $::eco_slew_limit_ps} { set over 1 }
            }
            if {$over && $driver ne ""} { dict set insts [$driver getName] $driver }
        }
    }
    return $insts
}

set eco_slew_limit_ps 320.0

# Paths within the margin are swapped too. Swapping only the failing ones
# left R28's lane multiplexer paths at +0.1 ps, with nothing in hand for the
# repair route that follows.
set eco_setup_margin_ps 10.0

set clock_swapped [expr {$mode eq "func" ? [balance_core_clock] : 0}]
set hold_before [hold_slack]
set swapped 0
set kept_back 0
for {set round 1} {$round <= 8} {incr round} {
    set count 0
    dict for {name inst} [swap_candidates $mode] {
        set master [slvt_master $inst]
        if {$master eq "NULL"} continue
        set old [$inst getMaster]
        $inst swapMaster $master
        if {[hold_slack] < min(0.0, $hold_before)} {
            $inst swapMaster $old
            incr kept_back
            continue
        }
        incr count
    }
    incr swapped $count
    puts "eco $mode: swap round $round, $count cells to SLVT"
    if {!$count} break
}
set left [violations $mode]
puts "figure eco $mode cells swapped to SLVT $swapped, kept back for hold $kept_back, violations left $left"
report_vt_share $vt_fast_share
report_slack_figures eco_${mode}_swapped

# The database after the swap, written or passed on, is the stage's result
# unless a clean route replaces it.
if {$swapped || $clock_swapped} {
    write_stage $output $build/5_route.sdc
} else {
    pass_on
}
if {!$left} exit
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"} {
    puts "eco $mode: $left violations left, the ECO route is held back (ECO_ROUTE=0)"
    exit
}
proc route_not_kept {reason} {
    puts "WARNING: eco $::mode: the ECO route is not kept ($reason); the database after the swap stands"
    puts "figure eco $::mode route kept 0"
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
proc eco_edit {} {
    global mode vt_fast_share
    if {$mode eq "func"} {
        repair_design
        repair_timing -setup -repair_tns 100 -skip_buffer_removal
    }
    set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    unset_dont_use $hold_cells
    # The macro hold margin of the earlier stages is left out: it stands in
    # for the estimate's error, and here the parasitics are extracted. The
    # macro pins keep the 45 ps that the specification asks at FF by their
    # own check.
    repair_timing -hold -hold_margin 10
    set_dont_use $hold_cells
    clock_nets_dont_touch 0
    report_vt_share $vt_fast_share
}

set eco_sdc $build/5_route.sdc
source flow/lib/eco_route.tcl
