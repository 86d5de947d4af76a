# Fill, netlist, DEF and parasitics of the routed design, and its timing at
# both corners

set ::clock_tree_built 1
set stage_input 10_route
source flow/load.tcl

set block [ord::get_db_block]

# Every row is filled, as the design rules need.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $flow_out/10_final.odb

write_def $flow_out/10_final.def
write_verilog $flow_out/10_final.v -remove_cells [find_physical_only_masters]

# One set of extraction rules serves both corners, so each corner reads the
# same SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_out/10_final.spef
read_spef -corner slow $flow_out/10_final.spef
read_spef -corner fast $flow_out/10_final.spef

source flow/timing_report.tcl
timing_report $flow_out/reports/10_final_setup.txt slow max
timing_report $flow_out/reports/10_final_hold.txt fast min
report_checks -corner slow -path_delay max -group_path_count 1 -format full_clock_expanded \
  > $flow_out/reports/10_final_paths.txt
report_checks -corner fast -path_delay min -group_path_count 1 -format full_clock_expanded \
  > $flow_out/reports/10_final_hold_paths.txt
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_design_area
