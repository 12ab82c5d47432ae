# ============================================================================
# cts.tcl
# Clock trunk, tree, post-tree repair and legalisation
# ============================================================================

source flow/lib/openroad.tcl
load_stage $build/3_place.odb $sdc_func

# ----------------------------------------------------------------------------
# Trunk and regional gates
# ----------------------------------------------------------------------------
source $block_dir/clock.tcl
detailed_placement
foreach inst [concat $trunk_cells [dict values $gate_insts] [dict values $enable_flop]] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Tree below the taps
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, M5 has 19. The rules go on
# after repair, since repair stops on clock nets that carry them.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# Small leaf clusters cost about 30 ps of skew against the default, but with
# the default the hold repair below stopped at the buffer limit (RSZ-0060).
# The tree builder moves branch points off the macros by default, which put
# every upper level of the region trees into the corner-turn channel and left
# leaf wires of up to 125 um. Without it, the buffers that land on a macro
# are legalised to its edge.
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size 10 -sink_clustering_max_diameter 20 -apply_ndr none -no_obstruction_aware]
clock_tree_synthesis -clk_nets $clock_tree_nets {*}$tree_options
hang_macro_clocks
detailed_placement

set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance and macro lead
# ----------------------------------------------------------------------------
# The lead is judged once the branches are balanced, since the FIFO write
# data hangs on the padded host branch. A region padded for its lead then
# sets the target of a second balance. The target is the 45 ps lead at FF
# with 5 ps to spare for routing. One pad a region keeps the clk_core
# insertion about 25 ps inside its 350 ps.
balance_branches
detailed_placement
estimate_parasitics -placement
if {[lead_macro_clocks 50.0 1]} {
    detailed_placement
    estimate_parasitics -placement
    balance_branches
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Port and leaf balance
# ----------------------------------------------------------------------------
# The leaves are brought within 30 ps of the latest clk_core flop at SS, which
# leaves room for routing against the 80 ps skew limit.
report_clock_figures
split_upper_nets 50.0 30.0
estimate_parasitics -placement
balance_ports
balance_leaves 30.0
detailed_placement
estimate_parasitics -placement
report_clock_figures

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is left free, so that the scan paths are timed through the open
# gates in the same session. With scan_en held at 1 the ICGs pass no edge in
# OpenSTA and shift-mode hold would go unrepaired.
unset_case_analysis [get_ports $scan_enable_port]
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1
set macro_feeders [macro_feeder_flops]
clock_nets_dont_touch 1
repair_timing -setup -repair_tns 100 -skip_buffer_removal
# Two thirds of the hold buffers go on scan paths, where QN drives the next
# SI directly. The platform's hold buffers (HB1xp67 to HB4xp67, LVT) are
# freed for this repair only: HB4xp67 gives about 30 ps at FF against 12 ps
# for BUFx2, so the repair stays under its buffer limit (RSZ-0060 at 20% of
# the cells, reached with BUFx2 alone).
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells

# A hold repair that stops at its buffer limit still leaves the database and
# figures written, so that the misses can be read, and the stage then fails
# at its end.
macro_hold_margin
set hold_stopped [catch { repair_timing -hold -hold_margin 15 } hold_message]
if {$hold_stopped} { puts "WARNING: hold repair stopped: $hold_message" }
set_dont_use $hold_cells
clock_nets_dont_touch 0
restore_feeder_flavour $macro_feeders
report_vt_share $vt_fast_share

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock routing rule
# ----------------------------------------------------------------------------
# Clock wires keep the layers' own widths and get double spacing on M5 and
# M6. Double-width M5 clock wires left about 270 rectangle-only markers at
# their vias that the router never cleared (R13). Double-width M6 (64 nm) is
# an even multiple of the M6 minimum width, which the deck's M6.W.3 forbids
# wherever a wire end shows a 64 nm edge; short clock segments at the west
# edge gave 40 such markers (R16).
create_ndr -name clock_2s -spacing {M5 0.048 M6 0.064}
assign_ndr -ndr clock_2s -all_clocks

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
read_constraints $sdc_func
estimate_parasitics -placement
check_constraints
report_clock_figures

report_slack_figures cts

# Gate enables at SS
dict for {region gate} $gate_insts {
    set paths [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max -scenes ss -group_path_count 1]
    puts [format "figure enable_slack_%s_ps %.1f" $region [expr {1e12 * [[lindex $paths 0] slack]}]]
}

write_stage 4_cts $sdc_func
if {$hold_stopped} { error "hold repair stopped: $hold_message" }
