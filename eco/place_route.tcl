# Functional change on the released final database: the edits of
# eco/netlist_change.py, placed around the locked design and routed

set ::clock_tree_built 1
set stage_input 10_start
source flow/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fill goes back in the final stage, around the new cells
remove_fillers

# Edits inside the incremental global route
global_route -start_incremental
source $flow_out/reports/10_change.tcl
puts "eco: [llength $eco_new_cells] cells added, [llength $eco_touched_nets] nets gained or lost pins"

# Only the new cells move
set new_cells [dict create]
foreach name $eco_new_cells {
  dict set new_cells $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set displacement {}
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  lappend displacement [list $name {*}[$inst getLocation]]
}
set handle [open $flow_out/reports/10_change_placed.txt w]
puts $handle [join $displacement "\n"]
close $handle

# Wires of the nets that gained or lost pins, and of nets split on a gcell
# line inside a pin (flow/eco_split_pins.py), are routed again
set rerouted 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set split_list $flow_out/reports/10_change_split_pins.txt
puts [exec openroad -python -no_init flow/eco_split_pins.py $flow_out/10_start.odb $split_list 2>@1]
set split 0
set list_file [open $split_list]
foreach line [split [read $list_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set net [$block findNet [lindex [split $line "\t"] 0]]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr split
  }
}
close $list_file
puts "eco: wires removed from $rerouted nets that gained or lost pins and $split nets split on a gcell line inside a pin"

global_route -end_incremental
detailed_route -output_drc $flow_out/reports/10_change_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

global_connect
write_db $flow_out/10_route.odb
