# ============================================================================
# floorplan.tcl
# Outline, macros, pins and power grid of vihren_fa
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid {mode round}} {
    return [format %.3f [expr {[tcl::mathfunc::$mode [expr {$value / $grid}]] * $grid}]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The L is a 2H x H rectangle less its upper-right H x H/2 quarter, so its
# area is 1.5 H^2. H is chosen so that cells and macros fill the set share of
# it, rounded up to a grid on which both inner edges of the notch fall on row
# and M4/M5 track boundaries.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$die_height eq ""} {
    set die_height [snap [expr {sqrt(($cell_area + $macro_area) / ($utilisation * 1.5))}] $outline_grid ceil]
}
set H    $die_height
set half [expr {$H / 2.0}]
set m    $core_margin
puts [format "outline: cells %.0f um2, macros %.0f um2, H %.3f um, utilisation %.1f%%" \
    $cell_area $macro_area $H [expr {100.0 * ($cell_area + $macro_area) / (1.5 * $H * $H)}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0  [expr {2*$H}] 0  [expr {2*$H}] $half  $H $half  $H $H  0 $H] \
    -core_area [list $m $m  [expr {2*$H - $m}] $m  [expr {2*$H - $m}] [expr {$half - $m}] \
                     [expr {$H - $m}] [expr {$half - $m}]  [expr {$H - $m}] [expr {$H - $m}]  $m [expr {$H - $m}]]
source $track_script

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macro pins are on M4 along one long edge (west in R0). A y on the 2.16 um
# grid puts every pin of an unflipped macro on an M4 track and every macro
# edge on a row boundary.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-4s %8.3f %8.3f" [$inst getName] $orient $x $y]

    # The router finds no path to a pin off the M4 tracks.
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box   [$iterm getBBox]
        set track [expr {(([$box yMin] + [$box yMax]) / 2.0 / $dbu - 0.012) / 0.048}]
        if {abs($track - round($track)) > 1e-6} {
            error "[$inst getName]/[[$iterm getMTerm] getName] lies off the M4 tracks"
        }
    }
}

# FIFO: two columns of four at the west edge, the west column mirrored, so
# that both face one channel. Entries 0 to 3 go up the west column and 4 to 7
# up the east one, next to the host pins of their bits. The macros stand
# 30.24 um apart, a multiple of both the row height and the M4 pitch.
set fifo_rams    [macros_of fakeregfile_64x64]
set fifo_width   8.36
set fifo_height  28.0
set fifo_gap     2.24
set fifo_channel 10.8
set fifo_west    10.8
set fifo_east    [snap [expr {$fifo_west + $fifo_width + $fifo_channel}] $site_width]
set fifo_bottom  [snap [expr {($H - 4 * $fifo_height - 3 * $fifo_gap) / 2}] $outline_grid]
if {[llength $fifo_rams] != 8} { error "expected 8 fakeregfile_64x64, found [llength $fifo_rams]" }
foreach inst $fifo_rams index {0 1 2 3 4 5 6 7} {
    set y [expr {$fifo_bottom + ($index % 4) * ($fifo_height + $fifo_gap)}]
    if {$index < 4} {
        place_fixed $inst $fifo_west $y MY
    } else {
        place_fixed $inst $fifo_east $y R0
    }
}

# Corner turn: 2 x 2 around one central channel, bank 0 in the lower row and
# bank 1 in the upper, macro A west (mirrored) and B east. The east column
# leaves the strip for the lane 0 registers along the notch. Both rows are
# flipped upside down: the read pins of bank 0 then lie level with the lane
# band of the lower leg, which lane 1 reaches straight across the east
# column, and the write pins of both banks lie within 125 um of each other
# for the rotator.
set turn_rams    [macros_of fakeram7_256x256]
set turn_width   33.25
set turn_height  84.0
set lane0_strip  19.5
set turn_east    [snap [expr {$H - $lane0_strip - $turn_width}] $site_width]
set turn_west    [snap [expr {$turn_east - $turn_channel - $turn_width}] $site_width]
set turn_bottom  $outline_grid
set turn_top     [snap [expr {$H - $m - $turn_height - 0.6}] $outline_grid floor]
if {[llength $turn_rams] != 4} { error "expected 4 fakeram7_256x256, found [llength $turn_rams]" }
# A flipped macro's pins lie a quarter of the M4 pitch off the tracks, so
# each row stands 24 nm above its grid point. The router finds no path to an
# off-track pin.
set flip_shift   0.024
foreach inst $turn_rams x [list $turn_west $turn_east $turn_west $turn_east] \
        y [list $turn_bottom $turn_bottom $turn_top $turn_top] orient {R180 MX R180 MX} {
    place_fixed $inst $x [expr {$y + $flip_shift}] $orient
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows stop 2.16 um short of every macro. Taps stand at most 25 um apart in a
# checkerboard, and every row piece, the short ones in the FIFO channel too,
# gets a tap at each end, so no cell is more than 30 um from a tap.
set macro_halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------
# The halo around every macro is blocked as well as cut from the rows,
# because the global placer sees no rows and would fill it.
foreach inst [concat $fifo_rams $turn_rams] {
    set box [$inst getBBox]
    create_blockage -region [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
                                  [expr {[$box yMin] / double($dbu) - $macro_halo}] \
                                  [expr {[$box xMax] / double($dbu) + $macro_halo}] \
                                  [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# The turn channel is held to 60% so that room is left for the hold buffers
# on the macro inputs, which have a 50 ps hold at every corner.
create_blockage -region [list [expr {$turn_west + $turn_width + $macro_halo}] $turn_bottom \
                              [expr {$turn_east - $macro_halo}] [expr {$turn_top + $turn_height}]] -max_density 60

# ----------------------------------------------------------------------------
# Register anchors in the turn channel
# ----------------------------------------------------------------------------
# The write-data registers and the lane register after the lane multiplexers
# are set beside the macro pins they serve: write data level with the write
# pins of its macro, on that macro's side of the channel, and the lane
# register in the east half, lane 0 level with the read pins of bank 1 and
# lane 1 level with those of bank 0. Each copy of the lane multiplexer
# selects sits in the middle of the 64-bit slice that it serves. The placer
# then keeps the rotator and
# the lane multiplexers in the channel, and only the lane bits cross the east
# column. The anchors are fixed for global placement and freed for
# legalisation. Pin i of a turn macro is centred 0.06 + 0.144 i um (read) or
# 39.756 + 0.144 i um (write) from its lower edge in R0.
set anchor_west [expr {$turn_west + $turn_width + $macro_halo + 0.6}]
set anchor_east [expr {$turn_east - $macro_halo - 0.6}]
set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set row_orient  [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_fill    [dict create]

proc place_anchor {inst pin_y side} {
    global m row_height row_orient row_fill anchor_west anchor_east site_width dbu
    set row   [expr {int(($pin_y - $m) / $row_height)}]
    set y     [expr {$m + $row * $row_height}]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set key   "$side $row"
    if {$side eq "west"} {
        set x [expr {[dict exists $row_fill $key] ? [dict get $row_fill $key] : $anchor_west}]
        dict set row_fill $key [expr {$x + $width}]
    } else {
        set x [expr {([dict exists $row_fill $key] ? [dict get $row_fill $key] : $anchor_east) - $width}]
        dict set row_fill $key $x
    }
    set x [snap $x $site_width [expr {$side eq "west" ? "ceil" : "floor"}]]
    $inst setOrient [dict get $row_orient [expr {round($y * $dbu)}]]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc pin_height {macro offset} {
    global dbu
    set box [$macro getBBox]
    if {[$macro getOrient] in {MX R180}} {
        return [expr {[$box yMax] / double($dbu) - $offset}]
    }
    return [expr {[$box yMin] / double($dbu) + $offset}]
}

set lane_anchors   0
set write_anchors  0
set select_anchors 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^push_lane([01])\\?\[([0-9]+)\\?\]} $name -> lane bit]} {
        set macro [lindex $turn_rams [expr {$lane == 0 ? 3 : 1}]]
        place_anchor $inst [pin_height $macro [expr {0.06 + 0.144 * $bit}]] east
        incr lane_anchors
    } elseif {[regexp {^u_turn\.read_(bank|odd)2_q\\?\[([0-9]+)\\?\]} $name -> select copy]} {
        set macro [lindex $turn_rams [expr {$copy < 4 ? 3 : 1}]]
        set bit   [expr {64 * ($copy % 4) + ($select eq "bank" ? 16 : 48)}]
        place_anchor $inst [pin_height $macro [expr {0.06 + 0.144 * $bit}]] east
        incr select_anchors
    } elseif {[regexp {^ram_write_data\\?\[([0-9]+)\\?\]} $name -> index]} {
        set macro [lindex $turn_rams [expr {$index / 256}]]
        place_anchor $inst [pin_height $macro [expr {39.756 + 0.144 * ($index % 256)}]] \
            [expr {[$macro getOrient] in {R0 MX} ? "east" : "west"}]
        incr write_anchors
    }
}
if {$lane_anchors != 512 || $write_anchors != 1024 || $select_anchors != 16} {
    error "anchors: found $lane_anchors lane, $write_anchors write-data and $select_anchors select flops"
}
puts "anchors: $lane_anchors lane, $write_anchors write-data and $select_anchors select flops"

# ----------------------------------------------------------------------------
# Lower leg
# ----------------------------------------------------------------------------
# The lower leg holds the lane unit along the notch and the register file at
# its east end. The rest of it is closed to the global placer, which would
# otherwise spread the writer pipeline into it and send every word across
# the lower east turn macro twice.
set leg_west  [expr {$turn_east + $turn_width + $macro_halo}]
set lane_band 46.0
set apb_west  [expr {2 * $H - 74.0}]
set apb_top   40.0
create_blockage -region [list $leg_west $m $apb_west [expr {$half - $m - $lane_band}]] -max_density 1
create_blockage -region [list [expr {$apb_west - 10.0}] [expr {$half - $m - $lane_band}] \
                              [expr {2 * $H - $m}] [expr {$half - $m}]] -max_density 1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins sit inside the edge on an M4 track (vertical edges) or an M5 track
# (horizontal edges). The notch edges are the inner ones of the L.
set pin_length 0.096
set track_pitch 0.048
set track_offset 0.012

proc on_track {value} {
    global track_pitch track_offset
    return [format %.3f [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]]
}

proc edge_pin {name edge position} {
    global H half pin_length
    switch $edge {
        west   { set layer M4; set x [expr {$pin_length / 2}];        set y [on_track $position] }
        south  { set layer M5; set x [on_track $position];            set y [expr {$pin_length / 2}] }
        notch_v { set layer M4; set x [expr {$H - $pin_length / 2}];   set y [on_track $position] }
        notch_h { set layer M5; set x [on_track $position];            set y [expr {$half - $pin_length / 2}] }
    }
    set size [expr {$layer eq "M4" ? [list $pin_length 0.024] : [list 0.024 $pin_length]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
}

proc edge_row {names edge first pitch} {
    set position $first
    foreach name $names {
        edge_pin $name $edge $position
        set position [expr {$position + $pitch}]
    }
}

# Host: west edge, bit i of both blocks side by side and rising with i, so
# each bit lands level with the FIFO macro that stores it. Valid and the
# clock sit in the middle of the bus.
set host_pins {}
for {set bit 0} {$bit <= 256} {incr bit} {
    if {$bit == 129} { lappend host_pins host_valid clk_host }
    lappend host_pins "host_blk0\[$bit\]" "host_blk1\[$bit\]"
}
set host_pitch 0.192
set host_first [expr {$H / 2 - $host_pitch * [llength $host_pins] / 2}]
edge_row $host_pins west $host_first $host_pitch

# Encoder: clock, request and flags at the inner corner of the notch, lane 0
# up its vertical edge and lane 1 along its horizontal edge, bit 0 first.
set lane_pitch 0.288
set lane_first 2.4
edge_row {clk_core ofec_req ofec_ready} notch_v [expr {$half + 0.6}] 0.6
edge_row {line_up ofec_sob ofec_sor}    notch_h [expr {$H + 0.6}] 0.6
set lane0_pins {}
set lane1_pins {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend lane0_pins "ofec_lane0\[$bit\]"
    lappend lane1_pins "ofec_lane1\[$bit\]"
}
edge_row $lane0_pins notch_v [expr {$half + $lane_first}] $lane_pitch
edge_row $lane1_pins notch_h [expr {$H + $lane_first}] $lane_pitch

# South edge, west to east: host reset, scan, core reset, then the APB port
# with its clock and reset at the east end under the register file.
set scan_pins {scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set apb_pins {rst_apb_n clk_apb apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_irq}
for {set bit 0} {$bit < 12} {incr bit} { lappend apb_pins "apb_paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend apb_pins "apb_pwdata\[$bit\]" "apb_prdata\[$bit\]" }
edge_pin rst_host_n south 20.0
edge_row $scan_pins south 40.0 4.8
edge_pin rst_core_n south [expr {1.25 * $H}]
edge_row $apb_pins south [expr {2 * $H - 8.0 - 0.384 * [llength $apb_pins]}] 0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Followpin rails on M1 and M2, M5 straps over the rows and the macros' M4
# pins, and a dense M8 and M9 mesh that spreads the bump current. M6 and M7
# hold only the via stacks from M5 to M8.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M5 offset puts a VDD strap at each edge of the 6.5 um FIFO channel,
# whose clock buffers otherwise hang 5 um out on the rails. M8 and M9 share
# one 8 um lattice, so that every bump of the 40 um grid lands on a crossing
# of its own net, and keep the 1 um spacing that the deck wants beside wide
# metal.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.6
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 2.0   -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 2.0   -pitch 8.0 -offset 1.0

# Four rows of cuts keep each M6 pad of the M5-to-M8 stacks 0.294 um tall,
# inside the 0.64 um limit of M6 and off its 64 nm multiples. A cut pitch of
# 0.078 um across the strap keeps V6 and V7 45 nm apart and makes the M7
# pads 0.188 and 0.344 um wide, again off the 64 nm multiples.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.08} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# VDD and VSS straps alternate every 0.6 um over a FIFO macro, which draws
# 10 mA from 8.36 um, and stand in pairs 9.6 um apart over a turn macro. One
# pair sits on the centre line of each macro. The halo is wider in y than
# the rows' 2.16 um, so that no core strap is left in the 0.24 um between two
# rows of macros.
set pdn_halo [list $macro_halo 2.4]

define_pdn_grid -name fifo_rams -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $pdn_halo
add_pdn_stripe -grid fifo_rams -layer M5 -width 0.408 -spacing 0.192 -pitch 1.2 -offset 0.28
add_pdn_connect -grid fifo_rams -layers {M4 M5}
add_pdn_connect -grid fifo_rams -layers {M5 M8} -cut_pitch {0.078 0.08} -max_rows 4

define_pdn_grid -name turn_rams -macro -cells fakeram7_256x256 -voltage_domains CORE -halo $pdn_halo
add_pdn_stripe -grid turn_rams -layer M5 -width 0.408 -spacing 0.192 -pitch 9.6 -offset 6.725
add_pdn_connect -grid turn_rams -layers {M4 M5}
add_pdn_connect -grid turn_rams -layers {M5 M8} -cut_pitch {0.078 0.08} -max_rows 4

pdngen
