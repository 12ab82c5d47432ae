# ============================================================================
# eco_netlist.tcl
# Synthesised netlist of release 1.1 with the functional ECO
# ============================================================================

# The equivalence check compares the final netlist with this one. Against a
# new synthesis of the repaired RTL it left the eight BIP-8 registers
# undecided, since synthesis builds their XOR trees afresh.
source flow/lib/openroad.tcl
set base $::env(ECO_BASE)
read_libraries
read_verilog $base/1_synth.v
link_design $top
set block [ord::get_db_block]

source flow/lib/eco_episode.tcl
episode_edit
write_verilog $build/1_synth_eco.v
