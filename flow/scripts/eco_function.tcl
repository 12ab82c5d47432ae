# ============================================================================
# eco_function.tcl
# Functional ECO of the underflow episode end
# ============================================================================

source flow/lib/openroad.tcl
set ::clock_tree_built 1
set reports $build/reports
file mkdir $reports
set base   $::env(ECO_BASE)
set mode   function
set output 5_4_function
load_stage $base/5_3_skew.odb $base/5_3_skew.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set eco_sdc $base/5_3_skew.sdc

# The gearbox's in_episode leaves episode_q out in a cycle whose issued word
# takes a FIFO entry: in_episode = ((episode_q && !take_fifo) || take_error)
# && !start_met. The base netlist reads episode_q inverted in the next-state
# logic of episode_q, which also gives use_fifo and use_error, so those pins
# get !(episode_q && !take_fifo) from one NAND2 of episode_q and the
# inverted take_fifo_q. underflow_start and STATUS.UNDERFLOW_ACTIVE keep
# episode_q itself.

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
if {![regexp {^SDFH} [[$inst getMaster] getName]]} { error "episode_q register not found behind u_apb.underflow_active" }
set episode $inst
set episode_qn [[$episode findITerm QN] getNet]

set take_fifo {}
foreach inst [$block getInsts] {
    if {[string match {take_fifo_q$*} [$inst getName]] && [regexp {^SDFH} [[$inst getMaster] getName]]} { lappend take_fifo $inst }
}
if {[llength $take_fifo] != 1} { error "[llength $take_fifo] take_fifo_q registers found, expected one" }
set take_fifo_qn [[[lindex $take_fifo 0] findITerm QN] getNet]
puts "eco function: episode_q is [$episode getName], take_fifo_q is [[lindex $take_fifo 0] getName]"

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# The pins to move are the loads of episode_q's QN that lie in the fan-in of
# its own D pin. The other loads are the underflow_start gate, the status
# inverter and the scan input of the next register.
proc eco_edit {} {
    global block episode episode_qn status_net take_fifo_qn
    set cone [fanin_cells [$episode findITerm D] 8]
    set targets {}
    foreach iterm [loads_through_buffers $episode_qn] {
        set inst [$iterm getInst]
        if {[dict exists $cone [$inst getName]]} { lappend targets $iterm }
    }
    if {![llength $targets]} { error "no load of episode_q lies in its next-state logic" }

    set master [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]
    set gate [odb::dbInst_create $block $master eco_episode_continues]
    set net [odb::dbNet_create $block episode_continues_n]
    [$gate findITerm A] connect $status_net
    [$gate findITerm B] connect $take_fifo_qn
    [$gate findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $targets {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        puts "eco function: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName]) moves to episode_continues_n"
        $iterm disconnect
        $iterm connect $net
    }
    $gate setLocation [expr {$sum_x / [llength $targets]}] [expr {$sum_y / [llength $targets]}]
    $gate setPlacementStatus PLACED
    puts "figure eco function pins moved [llength $targets]"
}

# A function ECO that does not route clean has no fallback.
proc route_not_kept {reason} {
    error "eco function: route not kept ($reason)"
}

source flow/lib/eco_route.tcl
