# Liberty timing model of the final database, for one mode and one corner

set flow_out $::env(FLOW_OUT)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $flow_out/views
set work $flow_out/13_views
file mkdir $work

# Only this corner's libraries are read. With two corners loaded, the fast
# model took the slow corner's clock-to-output delays.
source flow/view_setup.tcl
read_libraries $corner
source $::env(PLATFORM_TCL)
read_db $flow_out/12_final.odb
read_spef $views/sedge_iqm_$corner.spef

# The hand-off constraints less their driving cells, because
# write_timing_model counts the clock port's driving cell into every arc.
# The chip drives the ports with its own cells.
set stream [open $views/sedge_iqm_$mode.sdc]
set constraints [read $stream]
close $stream
set model_sdc $work/sedge_iqm_${mode}_model.sdc
set stream [open $model_sdc w]
foreach line [split $constraints \n] {
  if {![string match set_driving_cell* $line]} {
    puts $stream $line
  }
}
close $stream

read_constraints $model_sdc

write_timing_model -library_name sedge_iqm_${mode}_$corner $views/sedge_iqm_${mode}_$corner.lib
