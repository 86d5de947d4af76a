# Layout picture of one stage's database, run with the GUI off screen

set stage $::env(PICTURE_STAGE)
read_db $::env(FLOW_OUT)/$stage.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# A routed database shows its wires from M4 up, where the trunk, the spines
# and the long signals run.
if {[string match "*final*" $stage]} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  foreach layer {M1 M2 M3 V1 V2 V3} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}

# Without an area the first image of a new session comes out empty
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $::env(FLOW_OUT)/reports/$stage.png

# The placed design once more, with the state pipeline, the descriptor store
# and the lane logic highlighted in three colours
if {$stage eq "6_place"} {
  select -type Inst -name u_state_pipe.* -highlight 0
  select -type Inst -name u_descriptor_store.* -highlight 1
  select -type Inst -name u_lane* -highlight 2
  select -type Inst -name u_link_rx.* -highlight 2
  save_image -area $area -width 1600 $::env(FLOW_OUT)/reports/${stage}_units.png
}
exit
