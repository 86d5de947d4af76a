# Timing repair with the clock trees built, setup and hold at both corners

set ::clock_tree_built 1
set stage_input 7_cts
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
source flow/timing_report.tcl
timing_report $flow_out/reports/8_repair_before_setup.txt slow max
timing_report $flow_out/reports/8_repair_before_hold.txt fast min

# The setup margin covers what the first route lost from here to global
# routing. Hold is repaired at the fast corner, where the macros' 10% derate
# of the constraints applies, and each corner's worst hold is logged.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
hold_by_corner "before hold repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
hold_by_corner "after hold repair"
detailed_placement
optimize_mirroring
check_placement -verbose

# Legalization moves cells, so setup is repaired once more in place.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_buffering
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports 8_repair

# Supplies of the cells that this stage added
global_connect
write_db $flow_out/8_repair.odb
