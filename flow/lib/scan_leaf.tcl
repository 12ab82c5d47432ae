# ============================================================================
# scan_leaf.tcl
# Scan chains stitched again by clock leaf
# ============================================================================

# Scan neighbours on one leaf net see no skew, so QN straight to SI meets
# hold without a buffer. Once the tree is built, each clock's chains are
# stitched again: the flops are grouped by leaf net, the groups are split by
# x into the chains of their clock, and a chain walks the groups in bands and
# each group's flops by place.
proc scan_sink {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]}]
}

proc scan_output {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return 1 }
    }
    return 0
}

# The scan flop whose SI this net reaches through repeaters, or the input pin
# of the repeater that drives an output port. Every repeater branch is
# searched, since a QN net can feed the chain behind one buffer and its
# functional loads behind another, and exactly one end must be found.
proc chain_next {net} {
    set ends {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set following {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[scan_sink $iterm]} {
                    lappend ends [list flop $iterm]
                } elseif {[is_repeater [$iterm getInst]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        if {[scan_output [$output getNet]]} {
                            lappend ends [list port $iterm]
                        } elseif {![llength [[$output getNet] getBTerms]]} {
                            lappend following [$output getNet]
                        }
                    }
                }
            }
            if {$depth == 0 && [scan_output $net]} {
                foreach bterm [$net getBTerms] { lappend ends [list port $bterm] }
            }
        }
        set nets $following
    }
    if {[llength $ends] > 1} { error "[llength $ends] chain ends found behind one QN net" }
    return [lindex $ends 0]
}

# Members of chain index in order, the net that feeds the first SI, and the
# pin that takes the last QN towards scan_out.
proc chain_walk {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set step [chain_next $net]
    if {[lindex $step 0] ne "flop"} { error "scan_in\[$index\] reaches no scan flop" }
    set head [[lindex $step 1] getNet]
    set members {}
    while {[lindex $step 0] eq "flop"} {
        set inst [[lindex $step 1] getInst]
        if {$inst in $members} { error "chain $index loops at [$inst getName]" }
        lappend members $inst
        set step [chain_next [[$inst findITerm QN] getNet]]
        if {$step eq ""} { error "chain $index ends at [$inst getName] without reaching scan_out" }
    }
    set tail [lindex $step 1]
    if {[string match *dbBTerm* $tail]} { error "chain $index: scan_out\[$index\] has no port buffer" }
    return [list $members $head $tail]
}

# Repeaters left without loads after the chains move are removed.
proc remove_idle_repeaters {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads]} continue
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} continue
        set inst [$driver getInst]
        if {![is_repeater $inst]} continue
        set input [repeater_input $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne ""} { lappend nets $input }
    }
    return $removed
}

proc scan_restitch {chains} {
    set block [ord::get_db_block]
    set band  [expr {[$block getDbUnitsPerMicron] * 10}]
    set fine  [expr {[$block getDbUnitsPerMicron] * 2}]
    set report {}
    set released {}
    foreach clock [lsort -unique [dict values $chains]] {
        set indices [lsort -integer [dict keys [dict filter $chains value $clock]]]

        # Units of one flop, or a synchroniser pair whose second SI is on its D
        set units {}
        set ends {}
        foreach index $indices {
            lassign [chain_walk $block $index] members head tail
            dict set ends $index [list $head $tail]
            set previous ""
            foreach inst $members {
                set si [$inst findITerm SI]
                if {$previous ne "" && [$si getNet] eq [[$inst findITerm D] getNet]} {
                    lset units end [concat [lindex $units end] [list $inst]]
                } else {
                    lappend units [list $inst]
                }
                set previous $inst
            }
        }

        # Groups by leaf net
        set groups {}
        foreach unit $units {
            set leaf [[[lindex $unit 0] findITerm CLK] getNet]
            dict lappend groups [$leaf getName] $unit
        }
        set group_units {}
        dict for {leaf members} $groups {
            set sum_x 0.0
            set sum_y 0.0
            foreach unit $members {
                lassign [inst_location [lindex $unit 0]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $members]
            set inner [lmap unit $members { list {*}[inst_location [lindex $unit 0]] $unit }]
            set ordered [lmap item [order_units $inner $fine] { lindex $item 2 }]
            lappend group_units [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}] $ordered]
        }

        # Chains by x, each walked in bands
        set pool  [lsort -integer -index 0 $group_units]
        set total [llength $units]
        set taken 0
        set remaining [llength $indices]
        set start 0
        foreach index $indices {
            set share [expr {($total - $taken) / $remaining}]
            incr remaining -1
            set chosen {}
            set count 0
            while {$start < [llength $pool] && ($count < $share || $remaining == 0)} {
                set group [lindex $pool $start]
                lappend chosen $group
                incr count [llength [lindex $group 2]]
                incr start
            }
            incr taken $count
            lassign [dict get $ends $index] head tail
            set previous $head
            set order {}
            foreach group [order_units $chosen $band] {
                foreach unit [lindex $group 2] {
                    set first [lindex $unit 0]
                    set si [$first findITerm SI]
                    lappend released [$si getNet]
                    $si disconnect
                    $si connect $previous
                    foreach inst [lrange $unit 1 end] {
                        set si [$inst findITerm SI]
                        lappend released [$si getNet]
                        $si disconnect
                        $si connect [[$inst findITerm D] getNet]
                    }
                    lappend order {*}$unit
                    set previous [[[lindex $unit end] findITerm QN] getNet]
                }
            }
            lappend released [$tail getNet]
            $tail disconnect
            $tail connect $previous
            set leaves [llength [lsort -unique [lmap inst $order { [[$inst findITerm CLK] getNet] getName }]]]
            lappend report [format "chain %d %-8s %5d flops on %4d leaves" $index $clock [llength $order] $leaves]
        }
    }
    set removed [remove_idle_repeaters [lsort -unique $released]]
    puts [join $report \n]
    puts "scan_restitch: $removed repeaters left without loads removed"
    return $report
}
