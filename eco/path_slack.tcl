# Setup slack at the slow corner of the paths beside a change, on a final
# database and its extraction, for the change's record. ECO_PATH_INPUT names
# the database (10_start, the released one, or 12_final).

set ::clock_tree_built 1
set stage_input $::env(ECO_PATH_INPUT)
source flow/load.tcl
read_spef -corner slow $flow_out/$stage_input.spef

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -corner slow -path_delay max -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "path slack: no path"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set report [open $flow_out/reports/path_slack_$stage_input.txt w]
puts $report [format "%-40s %10s  %s" paths slack_ps endpoint]
foreach {label selection} [list \
  "deq_room into state bank 1 address" [list -from [get_cells u_dequeue.deq_room*] \
    -to [get_pins u_state_pipe.u_state_bank1.u_macro/addr_in*]] \
  "same-queue loop (bypass to bypass)" [list -from [get_cells u_state_pipe.bypass_*] \
    -to [get_cells u_state_pipe.bypass_*]] \
  "request input into the sizing stage" [list -from [concat [get_cells u_request_gen.input_*] \
    [get_cells u_config.read_valid*]] -to [get_cells u_request_gen.size_*]] \
  "request sizing into the balance stage" [list -from [get_cells u_request_gen.size_*] \
    -to [get_cells u_request_gen.word_*]] \
  "every path" {}] {
  lassign [worst_path {*}$selection] slack endpoint
  puts $report [format "%-40s %10.1f  %s" $label $slack $endpoint]
}
close $report
puts [exec cat $flow_out/reports/path_slack_$stage_input.txt]
