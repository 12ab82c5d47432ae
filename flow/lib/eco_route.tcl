# ============================================================================
# eco_route.tcl
# Edit, legalisation and incremental route of a routed database
# ============================================================================

# The caller has loaded the routed database and defines eco_edit, which
# changes the netlist, and route_not_kept, which decides what a failed route
# leaves. It also sets mode (for messages), block, reports, output and
# eco_sdc, the constraints written beside the result.

# ----------------------------------------------------------------------------
# Edit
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
eco_edit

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
# two sites first and then of one. Their names carry the mode, since a later
# ECO on the same database finds the earlier one's filler in place.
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
                set inst [odb::dbInst_create $block $master eco_${mode}_fill_[incr added_fill]]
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
write_stage $output $eco_sdc
