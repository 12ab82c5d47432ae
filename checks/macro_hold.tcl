# ============================================================================
# macro_hold.tcl
# Hold slack at FF on every macro input pin
# ============================================================================

source checks/common.tcl
check_begin macro_hold

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The macros have typical-only views, so their input pins keep 45 ps of hold
# slack at FF on top of the 10 ps hold uncertainty of the constraints.
set slack_limit [limit macro_hold_ps 45 min]
set scene ff

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
load_design $check_sdc_func $scene

# ----------------------------------------------------------------------------
# Macro input pins
# ----------------------------------------------------------------------------
# Pins tied to a constant have no hold check and are counted apart. Any
# other pin without one stops the check.
set groups {}
set tied_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {[string match *clk* $name]} continue
        set tied 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} {
            dict incr tied_pins [$master getName]
            continue
        }
        dict lappend groups [$master getName] [get_pins [$inst getName]/$name]
    }
}
if {[dict size $groups] != 2} { abort "found macro masters [dict keys $groups], expected two" }

dict for {master pins} $groups {
    set worst ""
    set worst_pin ""
    set unchecked 0
    foreach pin $pins {
        set paths [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            incr unchecked
            continue
        }
        set slack [expr {1e12 * [[lindex $paths 0] slack]}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    figure ${master}_input_pins [llength $pins] %d
    figure ${master}_tied_pins [expr {[dict exists $tied_pins $master] ? [dict get $tied_pins $master] : 0}] %d
    if {$unchecked} { abort "$unchecked input pins of $master have no hold check" }
    if {$worst eq ""} { abort "no hold check reaches an input pin of $master" }
    figure ${master}_hold_slack_ff_ps $worst
    note "worst $master pin $worst_pin"
    judge [expr {$worst >= $slack_limit}] [format "%s hold slack %.1f ps at %s" $master $worst $worst_pin]
}

finish
