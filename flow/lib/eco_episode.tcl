# ============================================================================
# eco_episode.tcl
# Netlist edit of the underflow episode end
# ============================================================================

# The gearbox's in_episode leaves episode_q out in a cycle whose issued word
# takes a FIFO entry: in_episode = ((episode_q && !take_fifo) || take_error)
# && !start_met. The netlist of release 1.1 reads episode_q inverted where it
# forms !in_episode, so that pin gets !(episode_q && !take_fifo) from one
# NAND2 of episode_q and the inverted take_fifo_q. Every other reader of
# episode_q keeps it. The caller has the netlist loaded and block set.

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "net [$net getName] has no driver"
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "[$inst getName] has no input"
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

# Loads of a net, followed through buffers
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[loads_through_buffers [$output getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Combinational cells in the fan-in of a pin, to the given depth
proc fanin_cells {iterm depth} {
    set cells {}
    set front [list $iterm]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach pin $front {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            set inst [[driver_of $net] getInst]
            if {[is_register $inst] || [dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend next $input }
            }
        }
        set front $next
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Episode and take_fifo registers
# ----------------------------------------------------------------------------
# Synthesis names the episode_q register after the net that it drives, so it
# is found from the status input u_apb.underflow_active, which an inverter
# drives from its QN through buffers.
set status_net [$block findNet u_apb.underflow_active]
if {$status_net eq "NULL"} { error "net u_apb.underflow_active not found" }
set inst [[driver_of $status_net] getInst]
if {![string match INV* [[$inst getMaster] getName]]} { error "u_apb.underflow_active is not driven by an inverter" }
while {1} {
    set inst [[driver_of [[input_pin $inst] getNet]] getInst]
    if {![is_buffer $inst]} break
}
if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} { error "episode_q register not found behind u_apb.underflow_active" }
set episode $inst
set episode_qn [[$episode findITerm QN] getNet]

set take_fifo {}
foreach inst [$block getInsts] {
    if {[string match {take_fifo_q$*} [$inst getName]] && [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} { lappend take_fifo $inst }
}
if {[llength $take_fifo] != 1} { error "[llength $take_fifo] take_fifo_q registers found, expected one" }
set take_fifo_qn [[[lindex $take_fifo 0] findITerm QN] getNet]
puts "eco episode: episode_q is [$episode getName], take_fifo_q is [[lindex $take_fifo 0] getName]"

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# The pins to move are the loads of episode_q's QN that lie in the fan-in of
# take_fifo_q's D pin, since in_episode decides use_fifo. In the base that is
# the gate of !in_episode, which also feeds episode_q's next state on an
# issue. The gate that holds episode_q without an issue keeps it, as do the
# underflow_start gate, the status inverter and the next scan input. The
# new gate is returned with the instances whose pins moved.
proc episode_edit {} {
    global block episode_qn status_net take_fifo take_fifo_qn
    set cone [fanin_cells [[lindex $take_fifo 0] findITerm D] 12]
    set targets {}
    foreach iterm [loads_through_buffers $episode_qn] {
        set inst [$iterm getInst]
        if {[dict exists $cone [$inst getName]]} { lappend targets $iterm }
    }
    if {![llength $targets]} { error "no load of episode_q lies in the fan-in of take_fifo_q" }

    set master [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]
    set gate [odb::dbInst_create $block $master eco_episode_continues]
    set net [odb::dbNet_create $block episode_continues_n]
    [$gate findITerm A] connect $status_net
    [$gate findITerm B] connect $take_fifo_qn
    [$gate findITerm Y] connect $net
    set moved {}
    foreach iterm $targets {
        set inst [$iterm getInst]
        puts "eco episode: [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) moves to episode_continues_n"
        $iterm disconnect
        $iterm connect $net
        lappend moved $inst
    }
    puts "figure eco episode pins moved [llength $targets]"
    return [list $gate $moved]
}
