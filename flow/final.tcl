# Fill, netlist, DEF and parasitics of the routed design, and its timing at
# both corners

set ::clock_tree_built 1
set stage_input 11_eco
source flow/load.tcl

set block [ord::get_db_block]

# Every row is filled, as the design rules need.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $flow_out/12_final.odb

write_def $flow_out/12_final.def
# The netlist leaves out fill and taps, which have no logic.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $flow_out/12_final.v -remove_cells $physical_only

# One set of extraction rules serves both corners, so each corner reads the
# same SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_out/12_final.spef
read_spef -corner slow $flow_out/12_final.spef
read_spef -corner fast $flow_out/12_final.spef

source flow/timing_report.tcl
stage_reports 12_final
