# Extraction of the routed design ahead of the ECO

set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extraction drops the router's patches from the database in memory, so this
# session writes only the parasitics and the reports, never the database.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_out/reports/${stage_output}_before.spef
read_spef -corner slow $flow_out/reports/${stage_output}_before.spef
read_spef -corner fast $flow_out/reports/${stage_output}_before.spef

source flow/timing_report.tcl
timing_report $flow_out/reports/${stage_output}_before_setup.txt slow max
timing_report $flow_out/reports/${stage_output}_before_hold.txt fast min
report_checks -corner slow -path_delay max -group_path_count 1 -format full_clock_expanded \
  > $flow_out/reports/${stage_output}_before_paths.txt
report_checks -corner fast -path_delay min -group_path_count 1 -format full_clock_expanded \
  > $flow_out/reports/${stage_output}_before_hold_paths.txt
