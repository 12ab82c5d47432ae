# ============================================================================
# openroad.tcl
# Common OpenROAD steps of the stage scripts
# ============================================================================

source flow/lib/asap7.tcl
source $::env(SETUP)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Liberty read sets the units, so an LVT cell file (ps, fF) goes
# ahead of the macros (ns, pF). RVT is read for the port driver of the SDC
# only and is barred from use.
proc read_libraries {} {
    global corners vt_flavours vt_extra_reads macro_names tech_lef
    define_corners {*}$corners
    foreach corner $corners {
        set libs [concat [cell_libs $corner $vt_flavours] \
                         [cell_libs $corner $vt_extra_reads INVBUF] \
                         [macro_libs $macro_names]]
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    read_lef $tech_lef
    foreach lef [concat [cell_lefs [concat $vt_flavours $vt_extra_reads]] [macro_lefs $macro_names]] {
        read_lef $lef
    }
}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------
# M8 and M9 carry no resistance in the platform, which stops the grid
# analysis. They get the extraction rules' values.
proc set_parasitics {} {
    global rc_script
    source $rc_script
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A constraint whose object list matches nothing is only a warning in
# OpenSTA. The flow stops on it instead.
proc read_constraints {sdc} {
    tee -quiet -variable log "read_sdc $sdc"
    puts $log
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $log]
    if {$unmatched} {
        error "$sdc: $unmatched constraint objects match nothing"
    }
}

proc check_constraints {} {
    tee -quiet -variable log { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    puts $log
    if {[string trim $log] ne ""} {
        error "check_setup found unconstrained or ambiguous timing"
    }
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
proc load_stage {odb sdc} {
    read_libraries
    read_db $odb
    set_dont_use $::dont_use_cells
    read_constraints $sdc
    set_parasitics
}

proc write_stage {name sdc} {
    global build
    write_db $build/$name.odb
    file copy -force $sdc $build/$name.sdc
}

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------
proc inside_polygon {x y points} {
    set inside 0
    set count [llength $points]
    for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
        lassign [lindex $points $i] xi yi
        lassign [lindex $points $j] xj yj
        if {$x == $xi && $x == $xj && $y >= min($yi, $yj) && $y <= max($yi, $yj)} { return 1 }
        if {$y == $yi && $y == $yj && $x >= min($xi, $xj) && $x <= max($xi, $xj)} { return 1 }
        if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

# Every macro is fixed, with its pins on a vertical edge, within the die and
# clear of the others.
proc check_macros {} {
    set block  [ord::get_db_block]
    set vertices [[$block getDieAreaPolygon] getPoints]
    set points {}
    for {set i 0} {$i < [$vertices size]} {incr i} {
        set point [$vertices get $i]
        lappend points [list [$point getX] [$point getY]]
    }
    set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "$name is [$inst getOrient]" }
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]] {
            if {![inside_polygon $x $y $points]} { lappend faults "$name corner $x $y lies outside the die" }
        }
        foreach point $points {
            lassign $point x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                lappend faults "$name covers the die corner $x $y"
            }
        }
    }
    foreach a $macros {
        foreach b [lrange $macros [expr {[lsearch $macros $a] + 1}] end] {
            set p [$a getBBox]
            set q [$b getBBox]
            if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
                lappend faults "[$a getName] overlaps [$b getName]"
            }
        }
    }
    if {[llength $faults]} { error "illegal macros:\n[join $faults \n]" }
    puts "check_macros: [llength $macros] macros legal"
}

# Both supply nets form one grid, and every cell and macro has both supply
# pins on them.
proc check_supplies {args} {
    set block  [ord::get_db_block]
    set faults {}
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net {*}$args } message]} {
            lappend faults "$net: $message"
        }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
    if {[llength $faults]} { error "supply faults:\n[join [lrange $faults 0 49] \n]" }
    puts "check_supplies: VDD and VSS connected"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Cells by threshold flavour, taps and endcaps aside.
proc vt_counts {} {
    set counts {L 0 SL 0 R 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc report_vt_share {limit} {
    set counts [vt_counts]
    set total  [tcl::mathop::+ {*}[dict values $counts]]
    set share  [expr {double([dict get $counts SL]) / $total}]
    puts [format "vt share: %d cells, LVT %d, SLVT %d (%.1f%%, limit %.0f%%), RVT %d" \
        $total [dict get $counts L] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $limit}] [dict get $counts R]]
    if {$share > $limit} {
        puts "WARNING: SLVT share [format %.1f [expr {100 * $share}]]% is over the limit"
    }
    return $share
}

# Cells and macros over the L, in um2.
proc utilisation_figures {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set vertices [[$block getDieAreaPolygon] getPoints]
    set twice 0.0
    for {set i 0} {$i < [$vertices size]} {incr i} {
        set p [$vertices get $i]
        set q [$vertices get [expr {($i + 1) % [$vertices size]}]]
        set twice [expr {$twice + double([$p getX]) * [$q getY] - double([$q getX]) * [$p getY]}]
    }
    set die [expr {abs($twice) / 2 / ($dbu * $dbu)}]
    return [dict create cells $count cell_area $cells macro_area $macros die_area $die \
        utilisation [expr {($cells + $macros) / $die}]]
}

# ----------------------------------------------------------------------------
# Slack figures
# ----------------------------------------------------------------------------
# Setup per clock at SS, hold per clock at FF
proc report_slack_figures {stage} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach {check scene} {max ss min ff} {
            set paths [find_timing_paths -path_delay $check -path_group $clock -scenes $scene \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $paths { set total [expr {$total + 1e12 * [$path slack]}] }
            set worst [find_timing_paths -path_delay $check -path_group $clock -scenes $scene -group_path_count 1]
            set slack [expr {[llength $worst] ? [format %.1f [expr {1e12 * [[lindex $worst 0] slack]}]] : "none"}]
            puts [format "figure %s %s %s_%s wns %s ps, tns %.1f ps, %d failing endpoints" $stage \
                [expr {$check eq "max" ? "setup" : "hold"}] $clock $scene $slack $total [llength $paths]]
        }
    }
}

# ----------------------------------------------------------------------------
# Macro hold margin
# ----------------------------------------------------------------------------
# The macros have typical-only views, so their input pins must keep 45 ps of
# hold slack at FF beyond the constraints. Hold repair sees this as clock
# uncertainty on the macro clock pins: the 10 ps of the constraints, the
# 45 ps and 5 ps for routing. It is set in the flow only, never in the
# sign-off constraints.
proc macro_hold_margin {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [string match *clk* [[$iterm getMTerm] getName]]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set_clock_uncertainty -hold 60.0 $pins
    puts "macro hold margin on [llength $pins] macro clock pins"
}

# ----------------------------------------------------------------------------
# Clock nets during repair
# ----------------------------------------------------------------------------
# Timing repair once cloned a clock root buffer and hung 14 synchroniser
# flops on the copy, 120 ps ahead of the rest. Clock nets are therefore
# marked dont_touch around every repair and freed after it, since the clock
# balance edits them.
proc clock_nets_dont_touch {on} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend nets [get_nets [$net getName]] }
    }
    if {$on} { set_dont_touch $nets } else { unset_dont_touch $nets }
    puts "clock nets dont_touch $on: [llength $nets] nets"
}

# ----------------------------------------------------------------------------
# Decap and filler
# ----------------------------------------------------------------------------
# Every row is filled ahead of the detailed route, with decap and filler in
# every flavour, RVT for the taps included, since the placer matches the
# threshold implant beside each gap (DPL-0050).
proc place_fill {} {
    set masters {}
    foreach vt [concat $::vt_flavours $::vt_extra_reads] {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend masters ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $masters
    global_connect
    check_placement -verbose
}
