# Global placement and scan stitching

set stage_input 4_scan
source flow/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The pass-through stages are held in their regions while the placer runs
source flow/fences.tcl
fence_place FIRM
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

fence_place PLACED

source flow/stitch.tcl

# Supplies of every cell
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "gpl: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Every endpoint constrained and every register clocked
estimate_parasitics -placement
foreach check [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  error "gpl: [join $check "\n  "]"
}

report_tns
report_wns
write_db $flow_out/5_gpl.odb
