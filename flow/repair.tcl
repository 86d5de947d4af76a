# Timing repair with the clock trees built, setup and hold at both corners

set ::clock_tree_built 1
set stage_input 7_cts
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
source flow/timing_report.tcl
timing_report $flow_out/reports/8_repair_before_setup.txt slow max
timing_report $flow_out/reports/8_repair_before_hold.txt fast min

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

# Legalization moves cells, so setup is repaired once more in place.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports 8_repair

# Supplies of the cells that this stage added
global_connect
write_db $flow_out/8_repair.odb
