# ============================================================================
# synth.tcl
# Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import
source $::env(SETUP)
source flow/lib/asap7.tcl
set out     $::env(BUILD_DIR)
set threads $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set map_vt   [lindex $vt_flavours 0]
set map_libs [cell_libs ss $map_vt]
set seq_lib  [lsearch -inline $map_libs *SEQ*]
set dont_use [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

foreach lib [concat $map_libs [macro_libs $macro_names]] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
# Macros and kit cells stay black boxes from their Liberty, so the behavioural
# models of the macros are never read here.
read_slang --top $top --threads $threads --ignore-assertions -D SYNTHESIS \
    {*}[concat {*}[lmap name $macro_names { list --blackboxed-module $name }]] \
    {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Kept register copies
# ----------------------------------------------------------------------------
# Registers that load one value into every bit are reduced to one flop by the
# generic passes, whatever their keep attribute. The copies listed in the
# setup each serve their own slice, so their flops are split to single bits
# and marked to be kept before those passes run.
yosys proc
foreach {register copies} $kept_copies {
    set flops [list w:$register {%ci1:+$dff[Q]} {t:$dff} %i]
    splitcells {*}$flops
    select -assert-count $copies {*}$flops
    setattr -set keep 1 {*}$flops
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No full-adder extraction and no early ABC pass: carry chains go to the
# Kogge-Stone map instead of ripple cells, which are slow at 0.63 V.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# ----------------------------------------------------------------------------
# Flop mapping
# ----------------------------------------------------------------------------
# Flops are named after the registers they hold, so that equivalence and
# scan reports read like the RTL.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
setundef -zero

# ABC refuses a library of fewer than three cell functions, which drops the
# inverters and buffers when the kit files are given one by one. They are
# merged into one library in the build for it.
set merged [open $out/abc_cells.lib w]
set first 1
foreach lib [lsearch -all -inline -not $map_libs *SEQ*] {
    set text  [exec gzip -dcf < $lib]
    set start [string first "\n  cell (" $text]
    if {$first} { puts $merged [string range $text 0 $start] }
    puts $merged [string range $text $start+1 [string last "\}" $text]-1]
    set first 0
}
puts $merged "\}"
close $merged

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$map_vt"
puts $constraints "set_load 3.9"
close $constraints
abc -D $synth_period_ps -constr $out/abc.constr -liberty $out/abc_cells.lib {*}$dont_use \
    -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c}

splitnets
opt_clean -purge
# Every constant pin gets a tie cell of its own, which the placer sets beside
# it. One shared tie cell reached the reset synchronisers and 512 macro mask
# pins across the die with a 48 ns slew.
hilomap -hicell TIEHIx1_ASAP7_75t_$map_vt H -locell TIELOx1_ASAP7_75t_$map_vt L

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
tee -o $out/synth_check.rpt check -assert -mapped
tee -o $out/synth_stat.rpt stat {*}[concat {*}[lmap lib [concat $map_libs [macro_libs $macro_names]] { list -liberty $lib }]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
