# ============================================================================
# handoff_abstract.tcl
# LEF abstract, supply netlist and pin table
# ============================================================================

source flow/lib/openroad.tcl
set handoff $::env(HANDOFF_DIR)
set work    $handoff/work
file mkdir $work

read_libraries
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist with supplies
# ----------------------------------------------------------------------------
# Chip-level LVS needs every instance, taps, decap and filler included.
write_verilog -include_pwr_gnd $handoff/${top}_pg.v

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set outline {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
    set point [$vertices get $i]
    lappend outline [list [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
}
if {[lindex $outline 0] eq [lindex $outline end]} { set outline [lrange $outline 0 end-1] }
set xs [lmap point $outline { lindex $point 0 }]
set ys [lmap point $outline { lindex $point 1 }]
set west  [tcl::mathfunc::min {*}$xs]
set east  [tcl::mathfunc::max {*}$xs]
set south [tcl::mathfunc::min {*}$ys]
set north [tcl::mathfunc::max {*}$ys]
puts "outline: [join [lmap point $outline { join $point , }] { }]"

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
# Each pin is named by the edge of the L that it touches. Edges inside the
# outer box are those of the notch.
proc edge_of {box} {
    global outline west east south north
    lassign $box x0 y0 x1 y1
    foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $a ax ay
        lassign $b bx by
        if {$ax == $bx && ($x0 == $ax || $x1 == $ax) && min($y0, $y1) >= min($ay, $by) && max($y0, $y1) <= max($ay, $by)} {
            return [expr {$ax == $west ? "west" : $ax == $east ? "east" : "notch_vertical"}]
        }
        if {$ay == $by && ($y0 == $ay || $y1 == $ay) && min($x0, $x1) >= min($ax, $bx) && max($x0, $x1) <= max($ax, $bx)} {
            return [expr {$ay == $south ? "south" : $ay == $north ? "north" : "notch_horizontal"}]
        }
    }
    return ""
}

set table [open $handoff/${top}_pins.csv w]
puts $table "pin,direction,layer,edge,x_um,y_um"
set signals 0
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "[$bterm getName] has [llength $bpins] pins, expected one shape"
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] { expr {$value / double($dbu)} }]
    set edge [edge_of $box]
    if {$edge eq ""} { error "[$bterm getName] touches no edge of the outline" }
    puts $table [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$shape getTechLayer] getName] $edge \
        [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
    incr signals
}
close $table
puts "pins: $signals signal pins in $handoff/${top}_pins.csv"

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# write_abstract_lef gives the bounding box and blocks the notch on the well,
# implant and pad layers. The fix-up gives every occupied metal layer the L
# as its obstruction and adds the outline on OVERLAP.
write_abstract_lef $work/${top}_raw.lef
set fix_command [list $::env(PYTHON_EXE) flow/scripts/handoff_lef.py --lef $work/${top}_raw.lef \
    --outline [join [lmap point $outline { join $point , }] { }] --out $handoff/$top.lef]
puts $fix_command
exec {*}$fix_command >@ stdout 2>@ stderr
