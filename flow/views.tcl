# Hand-off views of the final database: abstract, netlist, constraints and
# one timing model for the corner in VIEW_CORNER
#
# Each corner is written in a session of its own. With both corners loaded,
# the fast model takes the slow corner's clock-to-output delays and hides
# hold misses at the top level.

set flow_out $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)
set views $flow_out/views
file mkdir $views

suppress_message STA 1111
suppress_message STA 1140
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
source $::env(PLATFORM_TCL)
read_db $flow_out/12_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
read_spef $flow_out/12_final.spef

# The model's arcs must not hold the driving cell of the SDC, which the top
# level replaces with its own drivers.
set_input_transition 0 [all_inputs]
write_timing_model -library_name sedge_iqm_$corner $views/sedge_iqm_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sedge_iqm.lef
  write_verilog $views/sedge_iqm.v
  write_sdc -no_timestamp $views/sedge_iqm.sdc
  file copy -force $flow_out/12_final.spef $views/sedge_iqm.spef
  file copy -force $flow_out/12_final.gds $views/sedge_iqm.gds
}
