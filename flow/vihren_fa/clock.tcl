# ============================================================================
# clock.tcl
# Clock trunk, regional gates and macro clocks of vihren_fa
# ============================================================================

source $block_dir/clock_edit.tcl

# ----------------------------------------------------------------------------
# Gate enables
# ----------------------------------------------------------------------------
# The flop and repeaters that drive a gate's enable.
proc enable_cells {gate} {
    set cells {}
    set net [[$gate findITerm ENA] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "no driver on [$net getName]" }
        set inst [$driver getInst]
        lappend cells $inst
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return $cells }
        set net [[lindex [buffer_pins $inst] 0] getNet]
    }
    error "enable of [$gate getName] not found within 8 cells"
}

# A chain of buffers from an entry point to a sink pin whose wire adds up to
# the given length, that of the longest leg, so a short leg detours. Each
# point is searched on a 1 um grid, as near the even share of the length as
# the macros allow, and the last one splits the rest evenly.
proc trunk_leg {name entry_net from sink length} {
    set to [iterm_centre $sink]
    set points [list $from]
    set left $length
    for {set stage 1} {$stage < $::trunk_stages} {incr stage} {
        set last [lindex $points end]
        set share [expr {$left / double($::trunk_stages - $stage + 1)}]
        set final [expr {$stage == $::trunk_stages - 1}]
        set ratio [expr {min(1.0, $share / max(1.0, [distance $last $to]))}]
        set aim_x [expr {[lindex $last 0] + ([lindex $to 0] - [lindex $last 0]) * $ratio}]
        set aim_y [expr {[lindex $last 1] + ([lindex $to 1] - [lindex $last 1]) * $ratio}]
        set best ""
        set reach [expr {int($left)}]
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            set span [expr {$reach - abs($dx)}]
            for {set dy -$span} {$dy <= $span} {incr dy} {
                set candidate [list [expr {[lindex $last 0] + $dx}] [expr {[lindex $last 1] + $dy}]]
                set here [expr {abs($dx) + abs($dy)}]
                set rest [distance $candidate $to]
                if {$final} {
                    if {abs($here + $rest - $left) > 1.0} continue
                    set score [expr {abs($here - $rest)}]
                } else {
                    if {$here + $rest > $left + 0.5} continue
                    set score [expr {abs($here - $share) + 0.05 * hypot([lindex $candidate 0] - $aim_x, [lindex $candidate 1] - $aim_y)}]
                }
                if {$best ne "" && $score >= [lindex $best 1]} continue
                if {![is_free $candidate]} continue
                set best [list $candidate $score]
            }
        }
        if {$best eq ""} { error "$name: no free point for stage $stage" }
        set point [lindex $best 0]
        set left [expr {$left - [distance $last $point]}]
        lappend points $point
    }

    set previous $entry_net
    set stage 0
    foreach point $points {
        set master [expr {$stage == 0 ? $::entry_buffer : $::trunk_buffer}]
        set inst [new_buffer ${name}_$stage $master $point]
        lassign [buffer_pins $inst] input output
        $input connect $previous
        set previous [new_net ${name}_$stage]
        $output connect $previous
        lappend ::trunk_cells $inst
        puts [format "trunk %-28s %-22s %7.2f %7.2f" [$inst getName] $master {*}$point]
        incr stage
    }
    if {[$sink getNet] ne "NULL"} { $sink disconnect }
    $sink connect $previous
    set segments {}
    foreach a [lrange [concat $points [list $to]] 0 end-1] b [lrange [concat $points [list $to]] 1 end] {
        lappend segments [format %.1f [distance $a $b]]
    }
    puts [format "trunk %-28s segments %s um, %.1f um straight" $name $segments [distance $from $to]]
    return $previous
}

# ----------------------------------------------------------------------------
# Regional gates
# ----------------------------------------------------------------------------
# The tree builder roots each region's tree at the centre of the bounding
# box of its flops, so a clk_core gate is placed there and its trunk leg ends
# at the tree root. The placer spreads every region over most of the L, which
# puts these centres near the notch corner and shortens the legs. The host
# gate is placed among the write clock pins of the FIFO macros, next to the
# host port, and reaches its flops along the bottom edge through a leg of its
# own (below). Either point is moved out of a macro halo.
set gate_insts  {}
set gclk_nets   {}
set enable_flop {}
set box_centres {}

proc macro_pin_centre {net} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        lassign [iterm_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { error "no macro clock pin on [$net getName]" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach {region name} $clock_regions {
    set gate [find_gate $name]
    set gclk [[$gate findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set xs {}
    set ys {}
    foreach iterm [$gclk getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend xs $x
        lappend ys $y
    }
    set count [llength $xs]
    set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set box_centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    dict set box_centres $region $box_centre
    if {$region in $trunk_regions} {
        set site [free_point $box_centre]
    } else {
        set site [free_point [macro_pin_centre $gclk]]
    }
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    place_cell $gate $site
    set enables [enable_cells $gate]
    set offset 1.0
    foreach inst $enables {
        place_cell $inst [list [expr {[lindex $site 0] - $offset - [um [[$inst getMaster] getWidth]] / 2}] [lindex $site 1]]
        set offset [expr {$offset + [um [[$inst getMaster] getWidth]] + 0.2}]
    }
    dict set gate_insts  $region $gate
    dict set gclk_nets   $region $gclk
    dict set enable_flop $region [lindex $enables end]
    puts [format "gate %-6s %-22s %5d flops, centroid %7.2f %7.2f, box centre %7.2f %7.2f, placed %7.2f %7.2f" \
        $region [$gate getName] $count {*}$centroid {*}$box_centre {*}$site]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Macro clock pins leave their region's net before the tree is built and are
# hung from the gate output afterwards, so the macros are clocked ahead of
# the flops that feed them (50 ps macro hold at every corner).
set macro_pins {}
foreach region [dict keys $clock_regions] {
    set gclk [dict get $gclk_nets $region]
    foreach iterm [$gclk getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend macro_pins $region $iterm
    }
    if {[dict exists $macro_pins $region]} {
        foreach iterm [dict get $macro_pins $region] { $iterm disconnect }
        puts "macro clocks $region: [llength [dict get $macro_pins $region]] pins detached from [$gclk getName]"
    }
}

# The macro clocks must run at least 45 ps (FF) ahead of the flops that feed
# them, which hang five or six stages below the gate. A BUFx16f beside the
# gate drives one buffer beside each macro clock pin (25 fF each), through a
# second BUFx16f at the centre of the group where a pin lies over 100 um away.
proc hang_macro_clocks {} {
    dict for {region pins} $::macro_pins {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $pins {
            lassign [iterm_centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set point [free_point [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]]
        set gate_point [inst_centre [dict get $::gate_insts $region]]
        set root [new_buffer clk_${region}_macro_root $::trunk_buffer [free_point $gate_point]]
        lassign [buffer_pins $root] input output
        $input connect [dict get $::gclk_nets $region]
        set net [new_net clk_${region}_macros]
        $output connect $net
        set reach 0.0
        foreach iterm $pins { set reach [expr {max($reach, [distance $gate_point [iterm_centre $iterm]])}] }
        if {$reach > 100.0} {
            set group [new_buffer clk_${region}_macro_group $::trunk_buffer $point]
            lassign [buffer_pins $group] input output
            $input connect $net
            set net [new_net clk_${region}_macro_group]
            $output connect $net
        }
        set index 0
        foreach iterm $pins {
            set inst [new_buffer clk_${region}_macro_buffer_$index $::macro_buffer [free_point [iterm_centre $iterm]]]
            lassign [buffer_pins $inst] input output
            $input connect $net
            set leaf [new_net clk_${region}_macro_$index]
            incr index
            $output connect $leaf
            $iterm connect $leaf
        }
        puts [format "macro clocks %-6s %d pins below %s, gate %.1f um from the group at %7.2f %7.2f" \
            $region [llength $pins] [$net getName] [distance $gate_point $point] {*}$point]
    }
}

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------
# Every leg from the entry at the notch corner to a regional gate has the
# same length, that of the longest leg, and the same buffers.
set core_port  [$block findBTerm clk_core]
set entry_net  [$core_port getNet]
set entry      [free_point [iterm_centre $core_port]]
set trunk_cells {}

set leg_length 0.0
foreach region $trunk_regions {
    set sink [[dict get $gate_insts $region] findITerm CLK]
    set leg_length [expr {max($leg_length, [distance $entry [iterm_centre $sink]])}]
}
set leg_length [expr {ceil($leg_length)}]

set free_sinks {}
foreach iterm [$entry_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lappend free_sinks $iterm
}

set tap_nets {}
foreach region $trunk_regions {
    set sink [[dict get $gate_insts $region] findITerm CLK]
    dict set tap_nets $region [trunk_leg clk_core_trunk_$region $entry_net $entry $sink $leg_length]
}

# ----------------------------------------------------------------------------
# Ungated branches
# ----------------------------------------------------------------------------
# Enable flops, port registers, ready and synchronisers take the clock from
# branches of their own, padded after the tree to the regions' leaf latency.
# Each enable flop is fed from a buffer beside its gate.
foreach region $trunk_regions {
    set flop [dict get $enable_flop $region]
    set clock_pin [$flop findITerm CLK]
    set tap [dict get $tap_nets $region]
    set inst [new_buffer clk_core_enable_${region}_buffer $branch_buffer [inst_centre $flop]]
    lassign [buffer_pins $inst] input output
    $input connect $tap
    set net [new_net clk_core_enable_$region]
    $output connect $net
    $clock_pin disconnect
    $clock_pin connect $net
}

# The remaining free clk_core flops get a leg of their own, from the same
# entry and as long as their distance needs.
set sum_x 0.0
set sum_y 0.0
set free_list {}
foreach iterm $free_sinks {
    if {[[$iterm getInst] getName] in [lmap {region inst} $enable_flop { $inst getName }]} continue
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend free_list $iterm
}
set free_centre [free_point [list [expr {$sum_x / [llength $free_list]}] [expr {$sum_y / [llength $free_list]}]]]
set free_root [new_buffer clk_core_free_root $clock_root_buffer $free_centre]
set free_net [new_net clk_core_free]
lassign [buffer_pins $free_root] input output
$output connect $free_net
foreach iterm $free_list {
    $iterm disconnect
    $iterm connect $free_net
}
trunk_leg clk_core_trunk_free $entry_net $entry $input [expr {max($leg_length, ceil([distance $entry $free_centre]))}]
puts [format "free clk_core branch: %d flops at %7.2f %7.2f" [llength $free_list] {*}$free_centre]

# clk_host has the same structure: a leg from the west edge to the host gate,
# and a free branch for the port registers and synchronisers.
set host_port  [$block findBTerm clk_host]
set host_net   [$host_port getNet]
set host_entry [free_point [iterm_centre $host_port]]
set host_gate  [[dict get $gate_insts write] findITerm CLK]
set host_free  [new_net clk_host_free]
foreach iterm [$host_net getITerms] {
    if {[$iterm getInst] eq [dict get $gate_insts write]} continue
    $iterm disconnect
    $iterm connect $host_free
}
set host_root [new_buffer clk_host_free_root $clock_root_buffer $host_entry]
lassign [buffer_pins $host_root] input output
$input connect $host_net
$output connect $host_free
set host_leg [expr {ceil([distance $host_entry [iterm_centre $host_gate]])}]
dict set tap_nets write [trunk_leg clk_host_trunk_write $host_net $host_entry $host_gate $host_leg]

# The port registers and FIFO write data sit along the west edge, but a few
# synchronisers and flush flops are placed by the lower leg, 200 um east. A
# single tree over both would root in the middle and reach the west edge
# from there, so the far flops get a branch of their own with a leg of one
# BUFx16f per 70 um from the port.
set sum_x 0.0
set sum_y 0.0
set host_sinks [$host_free getITerms]
foreach iterm $host_sinks {
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set host_centre [list [expr {$sum_x / [llength $host_sinks]}] [expr {$sum_y / [llength $host_sinks]}]]
set far_sinks {}
set xs {}
set ys {}
foreach iterm $host_sinks {
    if {[$iterm getInst] eq $host_root} continue
    lassign [inst_centre [$iterm getInst]] x y
    if {[distance $host_centre [list $x $y]] <= 120.0} continue
    lappend far_sinks $iterm
    lappend xs $x
    lappend ys $y
}
set host_far ""
if {[llength $far_sinks]} {
    set far_centre [free_point [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                     [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
    set far_root [new_buffer clk_host_east_root $clock_root_buffer $far_centre]
    set host_far [new_net clk_host_east_free]
    lassign [buffer_pins $far_root] input output
    $output connect $host_far
    foreach iterm $far_sinks {
        $iterm disconnect
        $iterm connect $host_far
    }
    set far_leg [expr {ceil([distance $host_entry $far_centre])}]
    set stages $trunk_stages
    set trunk_stages [expr {max(2, int(ceil($far_leg / 70.0)))}]
    trunk_leg clk_host_trunk_east $host_net $host_entry $input $far_leg
    set trunk_stages $stages
    puts [format "far clk_host branch: %d flops at %7.2f %7.2f, %d left at %7.2f %7.2f" \
        [llength $far_sinks] {*}$far_centre [expr {[llength $host_sinks] - [llength $far_sinks]}] {*}$host_centre]
}

# The host gate stands by the FIFO macros, so its flops along the bottom edge
# take the clock from roots of their own, one for each group of flops that
# lies apart from the next by over 40 um in x, each at the centre of its
# group and reached by a leg of one BUFx16f per 70 um. One root for all of
# them made the tree builder clone it for the far group and leave the clone
# without a tree.
set write_gate  [dict get $gate_insts write]
set write_gclk  [dict get $gclk_nets write]
set write_sinks {}
foreach iterm [$write_gclk getITerms] {
    if {[$iterm getInst] eq $write_gate} continue
    lappend write_sinks [list [lindex [inst_centre [$iterm getInst]] 0] $iterm]
}
set groups {}
set group {}
set last ""
foreach item [lsort -real -index 0 $write_sinks] {
    if {$last ne "" && [lindex $item 0] - $last > 40.0} {
        lappend groups $group
        set group {}
    }
    lappend group [lindex $item 1]
    set last [lindex $item 0]
}
lappend groups $group

set tree_nets {}
set index 0
foreach group $groups {
    set xs {}
    set ys {}
    foreach iterm $group {
        lassign [inst_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set centre [free_point [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
    set net  [new_net clk_write_tree_$index]
    set root [new_buffer clk_write_tree_root_$index $clock_root_buffer $centre]
    lassign [buffer_pins $root] input output
    $output connect $net
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
    }
    set length [expr {ceil([distance [inst_centre $write_gate] $centre])}]
    set stages $trunk_stages
    set trunk_stages [expr {max(1, int(ceil($length / 70.0)))}]
    trunk_leg clk_write_leg_$index $write_gclk [inst_centre $write_gate] $input $length
    set trunk_stages $stages
    dict lappend tree_nets write $net
    puts [format "write group %d: %d flops, root at %7.2f %7.2f" $index [llength $group] {*}$centre]
    incr index
}

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------
# The tree builder works below the tap nets only, so the trunk stays as
# placed. Every region's gated net, every free branch and clk_apb are listed.
set clock_tree_nets {}
foreach {region net} $gclk_nets {
    if {[dict exists $tree_nets $region]} {
        foreach net [dict get $tree_nets $region] { lappend clock_tree_nets [$net getName] }
    } else {
        lappend clock_tree_nets [$net getName]
    }
}
lappend clock_tree_nets [$free_net getName] [$host_free getName] [[[$block findBTerm clk_apb] getNet] getName]
if {$host_far ne ""} { lappend clock_tree_nets [$host_far getName] }

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# The branch root that a clock pin hangs from, found upwards through
# repeaters, or an empty string.
proc branch_of {iterm roots} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[$net getName] in $roots} { return [$net getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[lindex [buffer_pins [$driver getInst]] 0] getNet]
    }
    return ""
}

# Flop clock pins by tree and branch, with their late latency at SS.
proc branch_latencies {} {
    report_worst_slack -max
    set roots {}
    dict for {tree branches} $::clock_branches { lappend roots {*}$branches }
    set found {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set branch [branch_of $iterm $roots]
        if {$branch eq ""} continue
        set time [pin_arrival $pin ss late]
        if {$time eq ""} { error "no clock arrival at [get_full_name $pin]" }
        dict lappend found $branch $time
    }
    return $found
}

# Branches of each tree, by the name of their root net. Gated regions hang
# from their gate outputs, free branches from the buffers above.
set clock_branches [dict create clk_core {} clk_host {}]
foreach region $trunk_regions {
    dict lappend clock_branches clk_core [[dict get $gclk_nets $region] getName] clk_core_enable_$region
}
dict lappend clock_branches clk_core [$free_net getName]
dict lappend clock_branches clk_host {*}[lmap net [dict get $tree_nets write] { $net getName }] [$host_free getName]
if {$host_far ne ""} { dict lappend clock_branches clk_host [$host_far getName] }

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Every branch is padded to the middle of the latest branch's spread with
# small buffers between its driver and its root net. The pad delay is taken
# from the first round and refined over two more.

proc branch_middles {} {
    set middles {}
    dict for {branch times} [branch_latencies] {
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set middles $branch [expr {($low + $high) / 2}]
    }
    return $middles
}

# The latest branch of each tree sets the target. Pads are added in rounds,
# never more than the gap allows, since none is taken out again.
proc balance_branches {} {
    set middles [branch_middles]
    set targets {}
    set delays {}
    dict for {tree branches} $::clock_branches {
        dict set targets $tree [tcl::mathfunc::max {*}[lmap branch $branches { dict get $middles $branch }]]
        foreach branch $branches { dict set delays $branch 30.0 }
    }
    for {set round 1} {$round <= 4} {incr round} {
        set added {}
        dict for {tree branches} $::clock_branches {
            set target [dict get $targets $tree]
            foreach branch $branches {
                set gap [expr {$target - [dict get $middles $branch]}]
                set count [expr {int(floor($gap / [dict get $delays $branch]))}]
                puts [format "balance round %d %-22s middle %6.1f ps, target %6.1f ps, %d pads" \
                    $round $branch [dict get $middles $branch] $target [expr {max(0, $count)}]]
                if {$count > 0} {
                    pad_branch $branch $count
                    dict set added $branch [list $count [dict get $middles $branch]]
                }
            }
        }
        if {![dict size $added]} break
        estimate_parasitics -placement
        set middles [branch_middles]
        dict for {branch entry} $added {
            set delay [expr {([dict get $middles $branch] - [lindex $entry 1]) / [lindex $entry 0]}]
            dict set delays $branch [expr {max(5.0, $delay)}]
        }
    }
}

# ----------------------------------------------------------------------------
# Macro interface
# ----------------------------------------------------------------------------
# Flops whose outputs reach a macro input. They are kept out of SLVT for the
# macros' hold, and their clock is compared with the macro clock at FF.
proc macro_inputs {inst} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && ![string match *clk [get_property $pin lib_pin_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Flops that drive the pins directly or through repeaters.
proc feeder_flops {pins} {
    set flops {}
    foreach pin $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend flops $inst
                break
            }
            if {![regexp {^(BUF|INV)} $master]} break
            set net [[lindex [buffer_pins $inst] 0] getNet]
        }
    }
    return [lsort -unique $flops]
}

proc macro_feeder_flops {} {
    report_worst_slack -max
    set flops {}
    dict for {region pins} $::macro_pins {
        foreach iterm $pins { lappend flops {*}[feeder_flops [macro_inputs [$iterm getInst]]] }
    }
    return [lsort -unique $flops]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc report_clock_figures {} {
    report_worst_slack -max
    foreach scene {ss ff} {
        foreach region [concat $::trunk_regions write] {
            set pin [get_pins [[dict get $::gate_insts $region] getName]/CLK]
            puts [format "figure trunk_%s_%s_ps %.1f" $scene $region [pin_arrival $pin $scene late]]
        }
    }

    set latencies [branch_latencies]
    dict for {tree branches} $::clock_branches {
        set all {}
        foreach branch $branches {
            set times [dict get $latencies $branch]
            lappend all {*}$times
            puts [format "figure branch %-22s %5d flops, %6.1f to %6.1f ps at ss" $branch [llength $times] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
        set high [tcl::mathfunc::max {*}$all]
        puts [format "figure %s_ss_insertion_ps %.1f" $tree $high]
        puts [format "figure %s_ss_skew_ps %.1f" $tree [expr {$high - [tcl::mathfunc::min {*}$all]}]]
    }

    dict for {region found} [macro_leads] {
        lassign $found lead branch
        puts [format "figure macro_offset_ff_%s_ps %s" $region [expr {$lead eq "" ? "none" : [format %.1f $lead]}]]
        puts "macro lead $region: earliest feeder on $branch"
    }
}

# Lead of each macro group's clock at FF over the earliest flop that feeds
# it, and that flop's branch. Only feeders on the macro's own tree count,
# since the FIFO macros have a write and a read clock.
proc macro_leads {} {
    report_worst_slack -max
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
    set leads {}
    dict for {region pins} $::macro_pins {
        set tree [expr {$region eq "write" ? "clk_host" : "clk_core"}]
        set roots [dict get $::clock_branches $tree]
        set worst ""
        set worst_branch ""
        foreach iterm $pins {
            set inst [$iterm getInst]
            set macro [pin_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] ff late]
            foreach flop [feeder_flops [macro_inputs $inst]] {
                set clock_iterm [$flop findITerm CLK]
                if {$clock_iterm eq "NULL"} continue
                set branch [branch_of $clock_iterm $roots]
                if {$branch eq ""} continue
                set early [pin_arrival [dict get $clock_pins [$flop getName]] ff early]
                if {$early eq ""} continue
                set offset [expr {$early - $macro}]
                if {$worst eq "" || $offset < $worst} {
                    set worst $offset
                    set worst_branch $branch
                }
            }
        }
        dict set leads $region [list $worst $worst_branch]
    }
    return $leads
}

# A region whose macro lead falls short gets pads between its gate output,
# where the macro branch leaves, and its tree. The branch balance that follows
# pads the other regions to match. Each BUFx2 pad adds about 11 ps at FF.
# Only a region whose earliest feeder hangs on its own tree is padded, and
# one whose lead does not follow its pads is left alone after the first
# round. A region takes at most the given number of pads, since every other
# region is padded to match and each pad adds about 22 ps at SS.
proc lead_macro_clocks {target limit} {
    set before {}
    set total 0
    set given {}
    for {set round 1} {$round <= 3} {incr round} {
        set added 0
        dict for {region found} [macro_leads] {
            lassign $found lead branch
            if {$lead eq "" || $lead >= $target} continue
            if {$branch ne [[dict get $::gclk_nets $region] getName]} {
                puts [format "macro lead round %d %-6s %.1f ps at ff, earliest feeder on %s, not padded" $round $region $lead $branch]
                continue
            }
            if {[dict exists $before $region] && $lead - [dict get $before $region] < 5.0} {
                puts [format "macro lead round %d %-6s %.1f ps at ff does not follow the pads" $round $region $lead]
                continue
            }
            dict set before $region $lead
            set count [expr {int(ceil(($target - $lead) / 11.0))}]
            set count [expr {min($count, $limit - ([dict exists $given $region] ? [dict get $given $region] : 0))}]
            if {$count <= 0} continue
            dict incr given $region $count
            puts [format "macro lead round %d %-6s %.1f ps at ff, target %.1f ps, %d pads" $round $region $lead $target $count]
            set net [dict get $::gclk_nets $region]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clk_${region}_macro_root"} continue
                lappend loads $iterm
            }
            move_loads $loads [pad_chain $net [inst_centre [dict get $::gate_insts $region]] $count $::pad_buffer]
            incr added
            incr total $count
        }
        if {!$added} break
        estimate_parasitics -placement
    }
    return $total
}


# Repair may have swapped a macro-pin flop to SLVT. It goes back to LVT.
proc restore_feeder_flavour {flops} {
    set count 0
    foreach inst $flops {
        if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} continue
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        incr count
    }
    puts "macro-pin flops: [llength $flops], $count swapped back from SLVT to LVT"
}
