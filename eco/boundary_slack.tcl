# Setup slack of the released register and macro pins that the changed cones
# read, on release 1.0's final database and extraction

set ::clock_tree_built 1
set stage_input 10_start
source flow/load.tcl

read_spef -corner slow $flow_out/10_start.spef
read_spef -corner fast $flow_out/10_start.spef

set pins [open $flow_out/reports/10_boundary.txt]
set result [open $flow_out/reports/10_boundary_slack.txt w]
set count 0
foreach line [split [read $pins] "\n"] {
  if {$line eq ""} {
    continue
  }
  # Split, not read as a list, to keep the backslashes of escaped names
  lassign [split $line " "] inst_name pin_name
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no pin $inst_name/$pin_name in the released design"
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    error "eco: $inst_name/$pin_name has no setup slack ($slack)"
  }
  puts $result [format "%s %s %.1f" $inst_name $pin_name $slack]
  incr count
}
close $pins
close $result
puts "eco: setup slack of $count released pins"
