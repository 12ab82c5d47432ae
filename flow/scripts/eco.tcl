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
# Filler and decap come out first, and each one's place is kept. Every placed
# cell is then locked, so that legalisation moves only the new and resized
# ones, and its master and place are kept to find what changed.
set fill_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        set box [$inst getBBox]
        lappend fill_cells [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$box xMin] [$box yMin]]
    }
}
remove_fillers
set before {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# The pins of every signal net, to find the nets whose connections the
# repair changed (a buffer put in or taken out, pins swapped, a gate cloned).
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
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
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
}
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
# The macro hold margin of the earlier stages is left out: it stands in for
# the estimate's error, and here the parasitics are extracted. The macro
# pins keep the 45 ps that the specification asks at FF by their own check.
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
set reconnected 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $nets $name]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
        incr reconnected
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
puts "figure eco $mode cells added $added_total, resized $resized, moved $moved, removed $removed, nets reconnected $reconnected, nets rerouted [dict size $nets]"
dict for {master count} $added { puts "eco $mode added $count $master" }

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Every filler and decap that the new and changed cells leave clear goes back
# in its old place, and only the gaps beside those cells are filled anew, with
# plain filler, which has no metal. With the whole row filled again (dev run
# E18 on the R17 database), decap cells, which carry M1 shapes, landed under
# wires that the router leaves in place for its first iterations: 21 new
# cells and 42 rerouted nets left 250 markers after the first iteration, and
# each iteration took about 15 minutes at six threads. The placer's filler
# command cannot fill around the cells put back, since it takes filler for
# free space (DPL-0033 on dev run E19).
set changed_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [list [[$inst getMaster] getName] {*}[$inst getLocation]] eq [dict get $before $name]} continue
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set gaps {}
foreach cell $fill_cells {
    lassign $cell name master_name x y orient x0 y0
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    set clear 1
    foreach box $changed_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { set clear 0; break }
    }
    if {!$clear} {
        dict lappend gaps $y0 [list $x0 $x1 $orient]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    if {[$box xMin] != $x0 || [$box yMin] != $y0} { error "filler $name put back at [$box xMin] [$box yMin], not $x0 $y0" }
    incr restored
}
# A resized cell that came out narrower leaves a gap at its right.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
    set box [$inst getBBox]
    if {[$old getWidth] > [$box getDX]} {
        dict lappend gaps [$box yMin] [list [$box xMax] [expr {[$box xMin] + [$old getWidth]}] [$inst getOrient]]
    }
}
# The gaps of each row, less the cells that now stand there, take filler of
# two sites first and then of one.
set wide [[ord::get_db] findMaster FILLER_ASAP7_75t_L]
set narrow [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L]
set added_fill 0
dict for {y0 intervals} $gaps {
    set cuts {}
    foreach box $changed_boxes {
        if {[lindex $box 1] == $y0} { lappend cuts [list [lindex $box 0] [lindex $box 2]] }
    }
    foreach interval $intervals {
        lassign $interval x0 x1 orient
        set pieces [list [list $x0 $x1]]
        foreach cut $cuts {
            lassign $cut c0 c1
            set next {}
            foreach piece $pieces {
                lassign $piece p0 p1
                if {$c1 <= $p0 || $c0 >= $p1} { lappend next $piece; continue }
                if {$c0 > $p0} { lappend next [list $p0 $c0] }
                if {$c1 < $p1} { lappend next [list $c1 $p1] }
            }
            set pieces $next
        }
        foreach piece $pieces {
            lassign $piece x x_end
            while {$x < $x_end} {
                set master [expr {$x_end - $x >= [$wide getWidth] ? $wide : $narrow}]
                if {$x + [$master getWidth] > $x_end} { error "gap at $x $y0 to $x_end is not a whole number of sites" }
                set inst [odb::dbInst_create $block $master eco_fill_[incr added_fill]]
                $inst setOrient $orient
                $inst setLocation $x $y0
                set box [$inst getBBox]
                if {[$box xMin] != $x || [$box yMin] != $y0} { $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y0 - [$box yMin]}] }
                $inst setPlacementStatus PLACED
                set x [expr {$x + [$master getWidth]}]
            }
        }
    }
}
global_connect
puts "figure eco $mode filler and decap cells put back $restored of [llength $fill_cells], gap filler added $added_fill"
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -end_incremental

# The detailed route can stop with DRT-1231, a pin with no access point, on a
# net that the repair did not touch (seen on the R16 database at a flop's
# scan-enable pin). The nets on each such pin lose their wires too, and the
# route runs again, up to three rounds. The pins are read from the router's
# messages, which tee keeps as well as printing them.
proc unroute_net {net why} {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco $::mode: [$net getName] loses its wires, $why"
}

proc find_escaped {kind name} {
    set found [$::block find$kind $name]
    if {$found eq "NULL"} { set found [$::block find$kind [string map [list \\ {}] $name]] }
    return $found
}

proc route_changed_nets {pass} {
    global reports output block
    set seen {}
    for {set round 1} {1} {incr round} {
        set stopped [catch {
            tee -variable ::route_log [list detailed_route -verbose 1 -output_drc $reports/$output.drc.rpt -drc_report_iter_step 5]
        } message]
        if {!$stopped} return
        set pins {}
        foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $::route_log] {
            if {$pin ni $seen && $pin ni $pins} { lappend pins $pin }
        }
        if {$round == 3 || ![llength $pins]} { route_not_kept "router stopped in pass $pass, round $round: $message" }
        foreach pin $pins {
            lappend seen $pin
            # The database keeps the escapes of bus brackets in instance
            # names, as the message does.
            set inst [find_escaped Inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} { route_not_kept "$pin names no instance" }
            foreach iterm [$inst getITerms] {
                unroute_net [$iterm getNet] "pass $pass, round $round, at $pin"
            }
        }
    }
}

# The router leaves the wires of untouched nets in place, and a rerouted net
# that has no free track beside them can end in shorts that its later
# iterations do not clear: R18's func repair of 3 cells and 6 nets ended with
# 11 markers. Every net named in a marker then loses its wires, untouched
# ones too, and the route runs again, up to three passes. On R18's database
# (dev run R18b) the second pass put the same 11 shorts back at the same
# places, within the nets' old global-route guides, so these passes alone
# do not clear them; the stage then keeps the swapped database.
for {set pass 1} {1} {incr pass} {
    route_changed_nets $pass
    if {![design_is_routed]} { route_not_kept "nets left unrouted" }
    set markers [drt::detailed_route_num_drvs]
    puts "figure eco $mode route pass $pass drc_violations $markers"
    if {!$markers || $pass == 3} break
    set in [open $reports/$output.drc.rpt]
    set text [read $in]
    close $in
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni $names} { lappend names $name }
    }
    if {![llength $names]} { route_not_kept "$markers router markers name no net" }
    foreach name $names {
        set net [find_escaped Net $name]
        if {$net eq "NULL"} { route_not_kept "router marker names $name, which is no net" }
        unroute_net $net "named in a marker after pass $pass"
    }
}
puts "figure eco $mode route_drc_violations $markers"
if {$markers} { route_not_kept "$markers router markers left" }

puts "figure eco $mode route kept 1"
write_stage $output $build/5_route.sdc
