# ============================================================================
# clock_edit.tcl
# Clock cells, placement helpers and balance of vihren_fa
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The tree is built of SLVT buffers to keep the insertion within 350 ps
# across regions that span up to 200 um. Their count is small against the
# SLVT share.
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer      BUFx16f_ASAP7_75t_SL
set entry_buffer      BUFx16f_ASAP7_75t_SL
set branch_buffer     BUFx4_ASAP7_75t_SL
set macro_buffer      BUFx12f_ASAP7_75t_SL
set gate_cell         ICGx5_ASAP7_75t_SL
set pad_buffer        BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Gate instance of each region. The first four sit on the clk_core trunk.
set clock_regions {
    read  u_cg_read
    frame u_cg_frame
    turn  u_cg_turn
    lane  u_cg_lane
    write u_cg_host
}
set trunk_regions {read frame turn lane}
set trunk_stages  2
set macro_halo    2.16

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc um {value} { return [expr {$value / double($::dbu)}] }

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set die_points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
    set point [$vertices get $i]
    lappend die_points [list [um [$point getX]] [um [$point getY]]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                              [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}

# A cell site is free when a 2 um square around it lies inside the core of
# the L and clear of every macro halo.
proc is_free {point} {
    lassign $point x y
    set margin [expr {$::core_margin + 1.0}]
    foreach {dx dy} [list -$margin -$margin $margin -$margin $margin $margin -$margin $margin] {
        if {![inside_polygon [expr {$x + $dx}] [expr {$y + $dy}] $::die_points]} { return 0 }
    }
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} { return 0 }
    }
    return 1
}

# The nearest free point, stepping out of a macro halo along the shortest way.
proc free_point {point} {
    if {[is_free $point]} { return $point }
    lassign $point x y
    for {set step 0.5} {$step < 100.0} {set step [expr {$step + 0.5}]} {
        foreach {dx dy} [list $step 0 -$step 0 0 $step 0 -$step] {
            set candidate [list [expr {$x + $dx}] [expr {$y + $dy}]]
            if {[is_free $candidate]} { return $candidate }
        }
    }
    error "no free site near $point"
}

proc place_cell {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    set left   [expr {round($x * $::dbu - [$master getWidth] / 2.0)}]
    set bottom [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc find_gate {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [string match $name.* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "[llength $found] clock gates found for $name" }
    return [lindex $found 0]
}

proc new_buffer {name master point} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "$master not found" }
    set inst [odb::dbInst_create $::block $cell $name]
    place_cell $inst $point
    return $inst
}

# A net never takes the name of a cell, since the netlist writer then gives a
# wire and a cell one name, which Yosys cannot read.
proc new_net {name} {
    if {[$::block findInst $name] ne "NULL"} { set name ${name}_net }
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc buffer_pins {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { set input $iterm } else { set output $iterm }
    }
    return [list $input $output]
}

# Pads and leaves added by an earlier stage keep their names, so the counts
# go on from the highest number found.
set pad_count  0
set leaf_count 0
set refresh_parasitics {estimate_parasitics -placement}
foreach inst [$block getInsts] {
    if {[regexp {^clk_pad_([0-9]+)$} [$inst getName] -> number]} { set pad_count [expr {max($pad_count, $number)}] }
    if {[regexp {^clk_leaf_([0-9]+)$} [$inst getName] -> number]} { set leaf_count [expr {max($leaf_count, $number)}] }
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
# Rising-edge arrival at a clock pin in one scene, in ps, early or late.
proc pin_arrival {pin scene side} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise [expr {$side eq "early" ? "min" : "max"}]]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> tag_scene] || $tag_scene ne $scene} continue
        set time [expr {1e12 * [$path arrival]}]
        if {$found eq "" || ($side eq "early" ? $time < $found : $time > $found)} { set found $time }
    }
    $paths finish
    return $found
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
# A chain of pads fed from a net, placed at one point. The net that the last
# pad drives is returned.
proc pad_chain {feed point count master} {
    for {set i 0} {$i < $count} {incr i} {
        incr ::pad_count
        set inst [new_buffer clk_pad_$::pad_count $master $point]
        lassign [buffer_pins $inst] input output
        $input connect $feed
        set feed [new_net clk_pad_$::pad_count]
        $output connect $feed
    }
    return $feed
}

# Loads of a net move to another.
proc move_loads {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# A pad chain goes between a net's driver and the net.

proc pad_branch {name count} {
    set net [$::block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set point [inst_centre [$driver getInst]]
    for {set i 0} {$i < $count} {incr i} {
        incr ::pad_count
        set inst [new_buffer clk_pad_$::pad_count $::pad_buffer $point]
        lassign [buffer_pins $inst] input output
        $driver disconnect
        set feed [new_net clk_pad_$::pad_count]
        $driver connect $feed
        $input connect $feed
        $output connect $net
        set net $feed
    }
}

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------
# The tree builder leaves the leaves of one region up to 90 ps apart at SS,
# and hangs a few flops on upper-level nets, whose clock slew is slow there.
# Those flops first get a leaf buffer of their own. Every leaf whose earliest
# flop lies more than the window ahead of the latest clk_core flop is then
# padded towards it, on all three trees, so that the trees also meet each
# other in shift mode, where one scan clock drives them all. Macro clock pins
# are left early for their hold.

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
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc is_clock_cell {inst} {
    return [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]
}

# The tree builder hangs dummy loads (clkload cells, a buffer whose output
# drives nothing) on leaf nets to even out their loads. Such a net is still a
# leaf: in R17, 71 of the 87 leaf buffers that the split below added went on
# leaf nets that held nothing but a dummy load besides their flops, and each put a
# stage of about 33 ps in front of flops that needed none. Eight of them, on
# a frame leaf behind a level-four net that came out 41 ps slower extracted
# than estimated, were the latest clk_core flops at 372 ps.
proc is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [expr {[$iterm getNet] eq "NULL"}] }
    }
    return 0
}

# A net is upper-level when a clock cell other than a dummy load hangs on it.
proc is_upper_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_cell [$iterm getInst]] && ![is_dummy_load [$iterm getInst]]} { return 1 }
    }
    return 0
}

# Flop clock pins by the net that they hang on, for the three trees.
proc leaf_nets {} {
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        if {[clock_port_of $iterm] ni {clk_core clk_host clk_apb}} continue
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    return $leaves
}

# A flop is moved where its clock slew at SS exceeds the limit, or where it
# lies more than the window ahead of the latest clk_core flop and so needs
# pads, which only a leaf of its own can take. The leaf buffer adds a stage
# to its latency, so flops near the latest stay where they are.
# Groups of pins, each within a box of the given size: the first pin left
# opens a group, and every pin left within half the size of it joins.
set leaf_cluster_um 20.0
proc cluster_iterms {iterms size} {
    set left $iterms
    set groups {}
    while {[llength $left]} {
        set seed [iterm_centre [lindex $left 0]]
        set group {}
        set rest {}
        foreach iterm $left {
            lassign [iterm_centre $iterm] x y
            if {abs($x - [lindex $seed 0]) <= $size / 2.0 && abs($y - [lindex $seed 1]) <= $size / 2.0} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        lappend groups $group
        set left $rest
    }
    return $groups
}

proc split_upper_nets {slew_limit window} {
    report_worst_slack -max
    set latest [dict get [tree_latest] clk_core]
    set split 0
    set groups 0
    set worst 0.0
    dict for {name iterms} [leaf_nets] {
        set net [$::block findNet $name]
        if {![is_upper_net $net]} continue
        set slow {}
        foreach iterm $iterms {
            set pin  [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $slew_limit || [pin_arrival $pin ss late] < $latest - $window} { lappend slow $iterm }
        }
        if {![llength $slow]} continue
        # The moved flops are grouped by place, and each group gets a leaf
        # buffer at its own centre. One buffer at the centre of flops spread
        # along an upper-level net (R16) had a long leaf wire, and its eight
        # flops came out 45 ps later on the extracted layout than estimated.
        foreach group [cluster_iterms $slow $::leaf_cluster_um] {
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $group {
                lassign [inst_centre [$iterm getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set point [free_point [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]]
            incr ::leaf_count
            set inst [new_buffer clk_leaf_$::leaf_count $::branch_buffer $point]
            lassign [buffer_pins $inst] input output
            $input connect $net
            set leaf [new_net clk_leaf_$::leaf_count]
            $output connect $leaf
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $leaf
            }
            incr split [llength $group]
            incr groups
        }
    }
    puts [format "leaf balance: %d flops moved from upper-level nets to %d leaves of their own, worst slew there %.1f ps" $split $groups $worst]
}

# clk_host and clk_apb are first delayed as a whole, by pads at their port,
# until their latest flop is within the pad delay of the latest clk_core one.
# The first round takes 25 ps a pad, more than a pad gives, so that no tree
# passes clk_core.
proc pad_port {port count} {
    set net [[$::block findBTerm $port] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] ""]
    set point [free_point [iterm_centre [$::block findBTerm $port]]]
    move_loads $loads [pad_chain $net $point $count $::branch_buffer]
}

proc tree_latest {} {
    report_worst_slack -max
    set latest {}
    dict for {name iterms} [leaf_nets] {
        set tree [clock_port_of [lindex $iterms 0]]
        foreach iterm $iterms {
            set time [pin_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] ss late]
            if {![dict exists $latest $tree] || $time > [dict get $latest $tree]} { dict set latest $tree $time }
        }
    }
    return $latest
}

proc balance_ports {} {
    set delay 25.0
    set latest [tree_latest]
    for {set round 1} {$round <= 4} {incr round} {
        set added {}
        foreach port {clk_host clk_apb} {
            set count [expr {int(floor(([dict get $latest clk_core] - [dict get $latest $port]) / $delay))}]
            puts [format "port balance round %d %-8s latest %6.1f ps, clk_core %6.1f ps, %d pads" $round $port \
                [dict get $latest $port] [dict get $latest clk_core] [expr {max(0, $count)}]]
            if {$count <= 0} continue
            pad_port $port $count
            dict set added $port [list [dict get $latest $port] $count]
        }
        if {![dict size $added]} break
        {*}$::refresh_parasitics
        set latest [tree_latest]
        set steps {}
        dict for {port entry} $added {
            lassign $entry time count
            lappend steps [expr {([dict get $latest $port] - $time) / $count}]
        }
        set delay [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
    }
}

# A leaf is padded at its input, so that its own buffer still drives its
# flops and each pad drives one buffer input.
proc pad_leaf {name count} {
    set net [$::block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set inst  [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set feed  [$input getNet]
    $input disconnect
    $input connect [pad_chain $feed [inst_centre $inst] $count $::pad_buffer]
}

# The pad delay starts at 20 ps and is then taken from the pads of the
# round before.
proc balance_leaves {window} {
    set delay 20.0
    set before {}
    for {set round 1} {$round <= 4} {incr round} {
        report_worst_slack -max
        set earliest {}
        set latest ""
        set upper {}
        dict for {name iterms} [leaf_nets] {
            set tree [clock_port_of [lindex $iterms 0]]
            if {[is_upper_net [$::block findNet $name]]} { dict set upper $name 1 }
            foreach iterm $iterms {
                set time [pin_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] ss late]
                if {$time eq ""} { error "no clock arrival at [[$iterm getInst] getName]" }
                if {![dict exists $earliest $name] || $time < [dict get $earliest $name]} { dict set earliest $name $time }
                if {$tree eq "clk_core" && ($latest eq "" || $time > $latest)} { set latest $time }
            }
        }
        if {$round == 1} { set first_latest $latest }
        if {$latest > $first_latest + 2.0} {
            puts [format "leaf balance round %d: latest clk_core flop moved from %.1f to %.1f ps, stopped" $round $first_latest $latest]
            break
        }
        if {[dict size $before]} {
            set steps {}
            dict for {name entry} $before {
                lassign $entry time count
                lappend steps [expr {([dict get $earliest $name] - $time) / $count}]
            }
            set delay [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
        }
        set target [expr {$latest - $window}]
        set before {}
        set pads 0
        dict for {name time} $earliest {
            set count [expr {int(floor(($target - $time) / $delay + 0.5))}]
            if {$time >= $target || $count <= 0 || [dict exists $upper $name]} continue
            pad_leaf $name $count
            dict set before $name [list $time $count]
            incr pads $count
        }
        puts [format "leaf balance round %d: latest clk_core flop %.1f ps, target %.1f ps, %d leaves get %d pads of %.1f ps" \
            $round $latest $target [dict size $before] $pads $delay]
        if {![dict size $before]} break
        {*}$::refresh_parasitics
    }
}
