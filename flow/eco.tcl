# Last repair on the routed design, with extracted parasitics, as an ECO:
# only new and resized cells move, and only the nets that they touch, and
# nets whose wires would stop the router (flow/eco_split_pins.py), are
# routed again

set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
source flow/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The global router must hold routes of the routed design before the
# resizer changes a net: without them, a pin swap stops the session in the
# router's dirty-net bookkeeping. Parasitics of the routed nets then come
# from the extraction, which its own session made, and those of the nets
# that the repair changes from placement.
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $flow_out/reports/${stage_output}_before.spef
read_spef -corner fast $flow_out/reports/${stage_output}_before.spef
source flow/timing_report.tcl
set setup_slack [get_property [lindex [find_timing_paths -corner slow -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
set hold_slack [get_property [lindex [find_timing_paths -corner fast -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
puts [format "eco: worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner" $setup_slack $hold_slack]

set met [expr {$setup_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(ECO_HOLD_MARGIN)}]
if {$met || !$::env(ECO_REPAIR)} {
  puts [expr {$met ? "eco: nothing to repair" : "eco: repair is off, the routed design passes unchanged"}]
  file copy -force $flow_out/$stage_input.odb $flow_out/$stage_output.odb
  exit
}

# Placement and connections before the repair
foreach inst [$block getInsts] {
  set before_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
foreach net [$block getNets] {
  set before_net([$net getName]) [net_pins $net]
  set had_wire([$net getName]) [expr {[$net getWire] ne "NULL"}]
}

# Setup is repaired by sizing, threshold swaps and pin swaps only. The
# resizer's buffer moves build a net's tree from those fresh global routes,
# and on the first route one of them did not reach both pins of a net
# (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
hold_by_corner "after the repair"

# Cells that the repair left alone are locked while new and resized ones are
# legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before_cell($name)] && $before_cell($name) eq $now && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![info exists before_cell($name)] || $before_cell($name) ne $now} {
    dict set touched $name 1
  }
}

# The resizer removes the wires of the nets that it changes. Wires of every
# other net whose pins changed or moved go here, so that the router takes
# them again.
set by_repair 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists had_wire($name)] && $had_wire($name) && [$net getWire] eq "NULL"} {
    incr by_repair
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists before_net($name)] || $before_net($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# Wires split on a gcell line inside a pin, with no access point of the pin
# across that line, stop the router when it routes that worker again
# (DRT-1231; flow/eco_split_pins.py says how). Those nets are routed again
# from their global routes.
set split_list $flow_out/reports/${stage_output}_split_pins.txt
puts [exec openroad -python -no_init flow/eco_split_pins.py $flow_out/$stage_input.odb $split_list 2>@1]
if {![file isfile $split_list]} {
  error "eco: flow/eco_split_pins.py wrote no list"
}
set split 0
set list_file [open $split_list]
foreach line [split [read $list_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set name [lindex [split $line "\t"] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: split net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr split
  }
}
close $list_file
puts "eco: [dict size $touched] cells new, resized or moved; wires removed: $by_repair nets by the repair, $rerouted nets whose pins moved, $split nets split on a gcell line inside a pin"
if {![dict size $touched]} {
  puts "eco: the repair changed nothing, the routed design passes unchanged"
  file copy -force $flow_out/$stage_input.odb $flow_out/$stage_output.odb
  exit
}

global_route -end_incremental
detailed_route -output_drc $flow_out/reports/${stage_output}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

# Supplies of the cells that this stage added
global_connect
write_db $flow_out/$stage_output.odb
