# Last repair on the routed design, with extracted parasitics, as an ECO:
# only new and resized cells move, and only the nets that they touch are
# routed again

set ::clock_tree_built 1
set stage_input 10_route
source flow/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_out/reports/11_eco_before.spef
read_spef -corner slow $flow_out/reports/11_eco_before.spef
read_spef -corner fast $flow_out/reports/11_eco_before.spef

source flow/timing_report.tcl
timing_report $flow_out/reports/11_eco_before_setup.txt slow max
timing_report $flow_out/reports/11_eco_before_hold.txt fast min
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" $setup_slack $hold_slack]

# Extraction drops the router's patches from the database in memory, so a
# design that needs no repair, or runs with the repair off, passes on as the
# routed file itself.
set met [expr {$setup_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(ECO_HOLD_MARGIN)}]
if {$met || !$::env(ECO_REPAIR)} {
  puts [expr {$met ? "eco: nothing to repair" : "eco: repair is off, the routed design passes unchanged"}]
  file copy -force $flow_out/10_route.odb $flow_out/11_eco.odb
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
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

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

# Wires of every net whose pins changed or moved go, so that the router
# takes them again.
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
puts "eco: [dict size $touched] cells new, resized or moved; wires of $rerouted nets removed"
global_route -end_incremental
detailed_route -output_drc $flow_out/reports/11_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

# Supplies of the cells that this stage added
global_connect
write_db $flow_out/11_eco.odb
