# Pictures of the change: the new gates among the cells of the units that it
# changes, on the whole die and around the new cells

read_db $::env(FLOW_OUT)/10_route.odb
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set group 1
foreach unit $::env(ECO_PICTURE_UNITS) {
  select -type Inst -name $unit.* -highlight $group
  incr group
}
select -type Inst -name ${prefix}* -highlight 0

set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $::env(FLOW_OUT)/reports/10_change_die.png

# Box of the new cells, with 20 um around it
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin 20
set near [list \
  [expr {max(0, [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - $margin)}] \
  [expr {max(0, [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - $margin)}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + $margin}]]
puts "picture: new cells within [lmap value $near {format %.1f $value}] um"
save_image -area $near -width 1600 $::env(FLOW_OUT)/reports/10_change_cells.png
exit
