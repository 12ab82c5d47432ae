# ============================================================================
# final.tcl
# Filler, hand-off views, extraction and GDS
# ============================================================================

source flow/lib/openroad.tcl
set ::clock_tree_built 1
set reports $build/reports
file mkdir $reports
set input $::env(FINAL_IN)
load_stage $build/$input.odb $build/$input.sdc

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# The route stage fills every row before the detailed route. This pass fills
# only what a later edit of the database left open, with plain filler in
# every flavour, since decap placed after routing can break spacing to the
# wires.
set flavours [concat $vt_flavours $vt_extra_reads]
filler_placement [concat {*}[lmap vt $flavours { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
# The simulation netlist leaves out taps, decap and filler. LVS reads the
# GDS against the database, so no netlist with them is written.
write_db $build/6_final.odb
write_def $build/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/6_final.v

file copy -force $build/$input.sdc $build/6_final.sdc
file copy -force $sdc_shift $build/6_final_shift.sdc

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The fakeram and fakeregfile macros ship no layout, so their cells stay
# empty in the GDS.
set lefs [concat [list $tech_lef] [cell_lefs $flavours] [macro_lefs $macro_names]]
set cell_gds [lmap vt $flavours { set path $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set stream_command [list $::env(PYTHON_EXE) flow/scripts/gds.py --def $build/6_final.def --top $top \
    --tech $platform_dir/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$cell_gds \
    --allow-empty {(fakeram|fakeregfile).*} --out $build/6_final.gds]
puts $stream_command
exec {*}$stream_command >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it comes after
# the database and DEF are written. ASAP7 has one RC rule set, which serves
# both corners.
file delete -force $build/6_final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Setup per clock at SS, hold per clock at FF, on the extracted parasitics
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach {check scene} {max ss min ff} {
        set worst [find_timing_paths -path_delay $check -path_group $clock -scenes $scene -group_path_count 1]
        set slack [expr {[llength $worst] ? [format %.1f [expr {1e12 * [[lindex $worst 0] slack]}]] : "none"}]
        set failing [llength [find_timing_paths -path_delay $check -path_group $clock -scenes $scene \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
        puts [format "figure final %s %s_%s wns %s ps, %d failing endpoints" \
            [expr {$check eq "max" ? "setup" : "hold"}] $clock $scene $slack $failing]
    }
}
report_vt_share $vt_fast_share
report_design_area
