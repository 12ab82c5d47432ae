# ============================================================================
# eco_skew.tcl
# clk_core skew at every corner by threshold swap of early pads
# ============================================================================

source flow/lib/openroad.tcl
set ::clock_tree_built 1

# The ECO stage balances clk_core at SS only. The delay pads that the clock
# stage puts on the early branches shrink with the cells at FF, while the
# wire-bound late branches do not, so the skew at FF comes out larger: on
# R28's route 90.7 ps at FF (the frame region's far leaves late, the free
# branch and the enable flops early) against 67.4 ps at SS. This stage swaps
# LVT pads above the earliest flops to RVT, which slows them at every corner
# and needs no new route, as the threshold flavours share their layout.
#
# SKEW_STEP measure extracts 5_2_eco.odb and writes its SPEF. SKEW_STEP swap
# reads the database afresh with that SPEF, swaps and writes 5_3_skew.odb,
# since an extracted database is never written (see eco.tcl).
set step $::env(SKEW_STEP)
set spef $build/5_3_skew.spef
if {$step ni {measure swap}} { error "SKEW_STEP is $step, not measure or swap" }

# The skew is judged at TT as well, so TT is loaded beside SS and FF.
set corners {ss tt ff}
set corner_tag(tt) TT
load_stage $build/5_2_eco.odb $build/5_2_eco.sdc

if {$step eq "measure"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}
foreach corner $corners { read_spef -corner $corner $spef }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set skew_target_ps      74.0
set insertion_target_ps 344.0
set slowdown_ps         8.0
set scenes              {ss tt ff}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late arrival of every clk_core flop clock pin, macros left out, by scene.
proc late_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set times {}
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) } [$path tag] -> scene]} continue
            set time [expr {1e12 * [$path arrival]}]
            if {![dict exists $times $scene] || $time > [dict get $times $scene]} { dict set times $scene $time }
        }
        $paths finish
        if {[dict size $times]} { dict set arrivals [get_full_name $pin] [list $iterm $times] }
    }
    return $arrivals
}

proc figures {arrivals} {
    set result {}
    foreach scene $::scenes {
        set times [lmap {pin entry} $arrivals { dict get [lindex $entry 1] $scene }]
        set latest [tcl::mathfunc::max {*}$times]
        dict set result $scene [list $latest [expr {$latest - [tcl::mathfunc::min {*}$times]}]]
    }
    return $result
}

proc report {label arrivals} {
    set text {}
    dict for {scene pair} [figures $arrivals] {
        lappend text [format "%s %.1f/%.1f" $scene {*}$pair]
    }
    puts "figure eco skew $label: clk_core insertion/skew ps [join $text {, }]"
}

# Buffers from the flop's own driver up to the first gate or port.
proc clock_chain {iterm} {
    set chain {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} break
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

proc rvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} { return NULL }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
}

proc worst_slack {check} {
    set worst 1e30
    foreach scene {ss ff} {
        foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [$path slack])}]
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Swap rounds
# ----------------------------------------------------------------------------
# In each round every flop that lies more than the target below the latest
# flop of some scene takes one pad, the LVT buffer nearest the root whose
# latest flop below stays at least slowdown_ps under that scene's latest at
# every scene. A swap that takes the worst hold or setup slack below zero,
# or below its value before, is undone, and so is a round that does not
# lower the largest skew.
# The slack queries come first, because they bring the arrivals up to date
# for the path iterators.
set hold_before  [worst_slack min]
set setup_before [worst_slack max]
set arrivals [late_arrivals]
report before $arrivals
set swapped 0
set tried {}
for {set round 1} {$round <= 8} {incr round} {
    set current [figures $arrivals]
    set worst_skew [tcl::mathfunc::max {*}[lmap {scene pair} $current { lindex $pair 1 }]]
    if {$worst_skew <= $skew_target_ps} break

    set below {}
    set chains {}
    dict for {pin entry} $arrivals {
        lassign $entry iterm times
        set chain [clock_chain $iterm]
        dict set chains $pin $chain
        foreach inst $chain {
            set name [$inst getName]
            foreach scene $scenes {
                set time [dict get $times $scene]
                if {![dict exists $below $name $scene] || $time > [dict get $below $name $scene]} {
                    dict set below $name $scene $time
                }
            }
        }
    }

    set picks {}
    dict for {pin entry} $arrivals {
        set early 0
        foreach scene $scenes {
            lassign [dict get $current $scene] latest skew
            if {[dict get [lindex $entry 1] $scene] < $latest - $skew_target_ps} { set early 1 }
        }
        if {!$early} continue
        foreach inst [lreverse [dict get $chains $pin]] {
            set name [$inst getName]
            if {[dict exists $tried $name] || [rvt_master $inst] eq "NULL"} continue
            set room 1
            foreach scene $scenes {
                set latest [lindex [dict get $current $scene] 0]
                if {[dict get $below $name $scene] + $slowdown_ps > $latest} { set room 0 }
            }
            if {$room} {
                dict set picks $name $inst
                break
            }
        }
    }
    if {![dict size $picks]} break

    set changed {}
    dict for {name inst} $picks {
        dict set tried $name 1
        set old [$inst getMaster]
        $inst swapMaster [rvt_master $inst]
        if {[worst_slack min] < min(0.0, $hold_before) || [worst_slack max] < min(0.0, $setup_before)} {
            $inst swapMaster $old
            continue
        }
        lappend changed $inst $old
    }
    set next [late_arrivals]
    set next_skew [tcl::mathfunc::max {*}[lmap {scene pair} [figures $next] { lindex $pair 1 }]]
    set next_insertion [lindex [dict get [figures $next] ss] 0]
    if {$next_skew >= $worst_skew || $next_insertion > $insertion_target_ps} {
        foreach {inst old} $changed { $inst swapMaster $old }
        puts "eco skew: round $round undone, skew [format %.1f $next_skew] ps"
        break
    }
    set arrivals $next
    incr swapped [expr {[llength $changed] / 2}]
    foreach {inst old} $changed { puts "eco skew: round $round, [$inst getName] ([$old getName]) to RVT" }
    report "round $round" $arrivals
}

puts "figure eco skew pads swapped to RVT $swapped"
report after $arrivals
# The path slacks are in seconds.
puts [format "figure eco skew worst setup %.1f ps, hold %.1f ps (before %.1f, %.1f)" \
    [expr {[worst_slack max] * 1e12}] [expr {[worst_slack min] * 1e12}] \
    [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]
write_stage 5_3_skew $build/5_2_eco.sdc
