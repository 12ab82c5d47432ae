# ============================================================================
# handoff.tcl
# Liberty timing model of one corner
# ============================================================================

source flow/lib/openroad.tcl
set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set work    $handoff/work
file mkdir $work

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
# Each corner has a session of its own, because with several corners loaded
# the model of the fast corner takes the slow clock-to-output.
set corners [list $corner]
set corner_tag(tt) TT
set ::clock_tree_built 1
read_libraries
read_db $build/6_final.odb

# write_timing_model counts the driving cell of a clock port into every arc,
# so the model is timed with the func constraints less that driver.
set file [open $build/6_final.sdc]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} { error "$build/6_final.sdc: expected one set_driving_cell on \[all_inputs\], found $count" }
set model_sdc $work/model_func.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file

read_constraints $model_sdc
read_spef $build/6_final.spef

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
# The model is written with the block's outline area in place of the sum of
# its cells.
set library $work/${top}_${corner}_raw.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $library

set outline [dict get [utilisation_figures] die_area]
set file [open $library]
set text [read $file]
close $file
if {![regsub {(\n    area : )[0-9.]+ *;?} $text "\\1[format %.3f $outline];" text]} {
    error "$library: no cell area"
}
set file [open $library w]
puts -nonewline $file $text
close $file
puts [format "model: %s, area %.1f um2" $library $outline]

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------
# write_timing_model sets the derates and port delays aside. Every port is
# timed here with the constraints as read, then again without derates, which
# is what the model must reproduce.
write_sdc -no_timestamp $work/ports_$corner.sdc

proc port_slack {port check} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side $port -path_delay $check -group_path_count 1] {
        set slack [expr {1e12 * [$path slack]}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# The latest arrival of a rise or fall at an output, from its launching edge
proc port_arrival {port edge} {
    set latest ""
    foreach path [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
        set arrival [expr {1e12 * [$path data_arrival_time]}]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    return [expr {$latest eq "" ? "none" : [format %.3f $latest]}]
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set ports  [lsort -dictionary [lmap port [get_ports *] {
    if {[get_name $port] in $clocks} continue
    get_name $port
}]]

set slacks [dict create]
foreach port $ports {
    foreach check {max min} {
        dict set slacks $port $check [port_slack [get_ports $port] $check]
    }
}

# The budgets count from the clock arrival at a reference register, early
# for hold and late for setup.
set file [open $work/ports_$corner.sdc]
set references [dict create]
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] {
    dict set references $pin 1
}
close $file

unset_timing_derate
set figures $work/ports_$corner.txt
set file [open $figures w]
foreach clock $clocks {
    puts $file [format "clock %s %.3f" $clock [mean_clock_arrival $clock]]
}
foreach pin [dict keys $references] {
    set object [get_pins $pin]
    puts $file [format "reference %s %.3f %.3f" $pin \
        [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
}
foreach port $ports {
    set object [get_ports $port]
    set direction [get_property $object direction]
    set arrivals {none none}
    if {$direction eq "output"} {
        set arrivals [lmap edge {rise fall} { port_arrival $object $edge }]
    }
    puts $file [join [list port $port $direction [dict get $slacks $port max] [dict get $slacks $port min] \
        [port_slack $object max] [port_slack $object min] {*}$arrivals]]
}
close $file
puts "ports: [llength $ports] ports timed into $figures"
