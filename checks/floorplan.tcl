# ============================================================================
# floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source flow/lib/asap7.tcl
source flow/vihren_fa/setup.tcl
set floorplan_db $::env(FLOORPLAN_DB)
set placed_db    $::env(PLACED_DB)

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "miss: $text"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

foreach path [list $floorplan_db $placed_db] {
    if {![file exists $path]} {
        puts "CHECK FAIL floorplan: $path is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Utilisation at the floorplan
# ----------------------------------------------------------------------------
# The start utilisation counts the synthesised cells and the macros over the
# L-shaped core, before taps, repair buffers and the clock tree.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set block [[$start_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_height [um [[$block getDieArea] dy]]
set start_util [expr {100.0 * ($cell_area + $macro_area) / (1.5 * $die_height * $die_height)}]
puts [format "FIGURE start_utilisation_pct %.1f" $start_util]
if {$start_util > 100.0 * $utilisation + 0.5 || $start_util < 100.0 * $utilisation - 3.0} {
    fail [format "start utilisation %.1f%% against %.0f%%" $start_util [expr {100.0 * $utilisation}]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
read_db $placed_db
set block [ord::get_db_block]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set H    [um [$die dy]]
set half [expr {$H / 2.0}]
puts [format "FIGURE die_width_um %.3f" [um [$die dx]]]
puts [format "FIGURE die_height_um %.3f" [um [$die dy]]]
if {abs([um [$die dx]] - 2 * $H) > 0.01} {
    fail "die is [um [$die dx]] x $H um, not 2:1"
}
if {[[$block getDieAreaPolygon] isRect]} {
    fail "die is a rectangle, not the L polygon"
}

# Nothing may stand in the notch (x above H and y above H/2).
proc in_notch {box} {
    global H half
    return [expr {[um [$box xMax]] > $H + 0.001 && [um [$box yMax]] > $half + 0.001}]
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} { fail "row [$row getName] reaches into the notch" }
}
set notch_cells 0
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} { incr notch_cells }
}
if {$notch_cells} { fail "$notch_cells instances reach into the notch" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro keeps its pins on a vertical edge (R0, MY, MX or R180), because
# they are on M4 along one long edge. FIFO macros sit in the west 40 um. The
# turn macros stand in two columns whose pin edges face one channel of 18 um
# or more.
set fifo {}
set turn {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} { lappend fifo $inst }
    if {$master eq "fakeram7_256x256"}  { lappend turn $inst }
}
if {[llength $fifo] != 8 || [llength $turn] != 4} {
    fail "found [llength $fifo] FIFO and [llength $turn] turn macros, expected 8 and 4"
}
foreach inst [concat $fifo $turn] {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} { fail "[$inst getName] is $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
}
foreach inst $fifo {
    if {[um [[$inst getBBox] xMax]] > 40.0} { fail "[$inst getName] lies east of x 40" }
}
set west_edges {}
set east_edges {}
foreach inst $turn {
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        lappend west_edges [um [$box xMax]]
    } else {
        lappend east_edges [um [$box xMin]]
    }
}
if {[llength $west_edges] == 2 && [llength $east_edges] == 2} {
    set channel [expr {[tcl::mathfunc::min {*}$east_edges] - [tcl::mathfunc::max {*}$west_edges]}]
    puts [format "FIGURE turn_channel_um %.2f" $channel]
    if {$channel < 18.0 - 0.01} { fail [format "turn channel is %.2f um" $channel] }
} else {
    fail "turn macros are not two mirrored columns facing one channel"
}

# No standard cell inside a macro's halo.
set halo_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro [concat $fifo $turn] {
        set mbox [$macro getBBox]
        set gap [expr {max([um [$mbox xMin]] - [um [$box xMax]], [um [$box xMin]] - [um [$mbox xMax]],
                           [um [$mbox yMin]] - [um [$box yMax]], [um [$box yMin]] - [um [$mbox yMax]])}]
        if {$gap < 2.16 - 0.001} { incr halo_cells; break }
    }
}
puts "FIGURE cells_in_macro_halo $halo_cells"
if {$halo_cells} { fail "$halo_cells cells inside a macro halo" }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_box {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { return {} }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                         [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc edge_of {x y} {
    global H half
    if {$x < 0.2} { return west }
    if {$y < 0.2} { return south }
    if {abs($x - $H) < 0.2 && $y >= $half - 0.2} { return notch_v }
    if {abs($y - $half) < 0.2 && $x >= $H - 0.2} { return notch_h }
    return other
}

set sides {
    host_*    west
    clk_host  west
    apb_*     south
    scan_*    south
    rst_*     south
    clk_apb   south
}
set unplaced 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set place [pin_box $name]
    if {$place eq {}} { incr unplaced; continue }
    lassign $place x y layer
    if {$layer ni {M4 M5 M6 M7}} { fail "$name is on $layer" }
    foreach {pattern side} $sides {
        if {[string match $pattern $name] && [edge_of $x $y] ne $side} {
            fail "$name is on the [edge_of $x $y] edge, not $side"
        }
    }
}
if {$unplaced} { fail "$unplaced ports have no pin" }

# Lanes run from the inner corner, bit 0 first, within 90 um of it.
foreach {lane edge axis} {ofec_lane0 notch_v 1 ofec_lane1 notch_h 0} {
    set previous -1.0
    for {set bit 0} {$bit < 256} {incr bit} {
        set place [pin_box "$lane\[$bit\]"]
        if {$place eq {}} break
        lassign $place x y
        set along [expr {$axis ? $y - $half : $x - $H}]
        if {[edge_of $x $y] ne $edge} { fail "$lane\[$bit\] is off the $edge edge" }
        if {$along <= $previous} { fail "$lane\[$bit\] is out of order" }
        if {$along > 90.0} { fail [format "%s\[%d\] is %.1f um from the corner" $lane $bit $along] }
        set previous $along
    }
}
foreach name {clk_core ofec_req ofec_sob ofec_sor ofec_ready line_up} {
    set place [pin_box $name]
    if {$place eq {}} continue
    lassign $place x y
    set distance [expr {abs($x - $H) + abs($y - $half)}]
    if {$distance > 5.0} { fail [format "%s is %.1f um from the inner corner" $name $distance] }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {$signal_layers ne "M2-M7"} { fail "signal layers are $signal_layers, not M2-M7" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every flop but the reset synchronisers is a scan flop with its enable on
# scan_en. The placement stage stitches the chains, so each scan_in drives a
# scan input.
# The enable may pass a buffer tree that placement repair built on it.
proc reaches_port {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return 0 }
        foreach term [$net getBTerms] {
            if {[$term getName] eq $port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set plain 0
set scan 0
set enable_open 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
        if {![reaches_port [[$inst findITerm SE] getNet] $scan_enable_port]} { incr enable_open }
    } elseif {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
        incr plain
    }
}
puts "FIGURE scan_flops $scan"
puts "FIGURE plain_flops $plain"
if {$plain} { fail "$plain flops are not scan flops" }
if {$enable_open} { fail "$enable_open scan flops have SE off scan_en" }
# The port buffer and any hold buffers of the shift path lie between a
# scan_in port and its first scan input, so the search passes through
# buffers.
proc reaches_scan_input {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set net $next
    }
    return 0
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} continue
    if {[reaches_scan_input $net]} { incr stitched }
}
puts "FIGURE scan_chains $stitched"
if {$stitched != 8} { fail "$stitched of 8 chains reach a scan input" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    puts "CHECK FAIL floorplan: [llength $failures] misses"
    exit 1
}
puts "CHECK PASS floorplan"
exit 0
