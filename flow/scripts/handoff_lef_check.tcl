# ============================================================================
# handoff_lef_check.tcl
# LEF abstract as a top reads it
# ============================================================================

source flow/lib/asap7.tcl
source $::env(SETUP)
set lef $::env(HANDOFF_LEF)

read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The kit's technology LEF has no OVERLAP layer, so the reader warns and
# drops that entry, which the abstract puts last.
read_lef $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "CHECK FAIL handoff_lef: no macro $top in $lef"
    exit 1
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# The notch is the part of the outline's box outside the die polygon, at its
# upper right. No obstruction may reach into it.
set xs {}
set ys {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
    lappend xs [[$vertices get $i] getX]
    lappend ys [[$vertices get $i] getY]
}
set box_x [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
set box_y [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
set notch_x [tcl::mathfunc::min {*}[lmap x $xs { if {$x in $box_x} continue; set x }]]
set notch_y [tcl::mathfunc::min {*}[lmap y $ys { if {$y in $box_y} continue; set y }]]

set faults {}
set layers [dict create]
foreach shape [$master getObstructions] {
    set layer [[$shape getTechLayer] getName]
    dict incr layers $layer
    if {[$shape xMax] > $notch_x && [$shape yMax] > $notch_y} {
        lappend faults "an obstruction on $layer reaches into the notch"
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} { lappend faults "no obstruction on $layer" }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set mterms [lmap mterm [$master getMTerms] { $mterm getName }]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $mterms} { lappend faults "port [$bterm getName] has no pin" }
}
if {[llength $mterms] != [llength [$block getBTerms]]} {
    lappend faults "[llength $mterms] pins for [llength [$block getBTerms]] ports"
}

puts [format "FIGURE handoff_lef_pins %d" [llength $mterms]]
puts [format "NOTE obstructions on %s, notch from %.2f %.2f" [join [lsort -dictionary [dict keys $layers]] { }] \
    [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}]]
if {[llength $faults]} {
    puts "CHECK FAIL handoff_lef: [join [lrange [lsort -unique $faults] 0 9] {; }]"
    exit 1
}
puts "CHECK PASS handoff_lef"
