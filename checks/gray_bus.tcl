# Arrival and spread of the Gray pointer buses at their first synchronizer stages

source checks/load.tcl

set spread_limit $::env(CHECK_GRAY_SPREAD_LIMIT_PS)
set arrival_limit $::env(CHECK_GRAY_ARRIVAL_LIMIT_PS)

# The register that drives a pin through buffers and inverters, or NULL
proc launch_register {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver]} {
        set driver $other
      }
    }
    $pins finish
    if {$driver eq "NULL" || [$driver is_top_level_port]} {
      return NULL
    }
    set inst [$driver instance]
    set cell [$inst liberty_cell]
    if {![$cell is_buffer] && ![$cell is_inverter]} {
      return $inst
    }
    set pin NULL
    set inputs [$inst pin_iterator]
    while {[$inputs has_next]} {
      set input [$inputs next]
      if {[$input is_load]} {
        set pin $input
      }
    }
    $inputs finish
  }
  return NULL
}

say "Gray pointer buses at their first synchronizer stages"
say "database: $check_odb"
say "parasitics: $parasitics"
say "clocks: $clocks"
say "arrival: latest of rise and fall at the first stage's D pin at the slow corner, from the launch clock's source edge (clock latency plus data path), with the constraints' derates"
say "spread: latest bit minus earliest bit, both late arrivals"
say "limits: spread under $spread_limit ps, every bit under $arrival_limit ps"
if {!$clock_tree} {
  miss "the database has no clock tree, so the arrivals below leave out the launch clock's latency"
}
sta::worst_slack_cmd max

# First stages of the multi-bit synchronizers of the lane buffers, found by
# name: u_link_rx.u_lane_readN.SYNC.stage1[bit] and u_laneN.SYNC.stage1[bit]
set buses {}
foreach inst [$block getInsts] {
  set pin [sta::find_pin "[$inst getName]/D"]
  if {$pin eq "NULL"} {
    continue
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {^((?:u_link_rx\.u_lane_read[0-3]|u_lane[0-3])\.\S+)\.stage1\[([0-9]+)\]} $name -> bus bit]} {
    dict set buses $bus $bit $pin
  }
}
say "found [dict size $buses] buses: [lsort [dict keys $buses]]"
if {[dict size $buses] != 8} {
  miss "[dict size $buses] multi-bit synchronizers under the lanes and the lane read sides, not 8 Gray buses"
}

set rows {}
foreach bus [lsort [dict keys $buses]] {
  set bits [dict get $buses $bus]
  if {[lsort -integer [dict keys $bits]] ne {0 1 2 3 4 5}} {
    miss "$bus: bits [lsort -integer [dict keys $bits]], not 0 to 5"
    continue
  }

  say ""
  say "bus $bus"
  say [format "  %-3s %-44s %-9s %-9s %10s %8s %10s" bit launch from to latency_ps data_ps arrival_ps]
  set arrivals {}
  set launch_clocks {}
  foreach bit {0 1 2 3 4 5} {
    set pin [dict get $bits $bit]
    set register [launch_register $pin]
    if {$register eq "NULL"} {
      miss "$bus\[$bit\]: no register drives the first stage through buffers and inverters alone"
      continue
    }
    set ends [find_timing_paths -to $pin -path_delay max -corner slow]
    if {[llength $ends] != 1} {
      miss "$bus\[$bit\]: [llength $ends] timing paths to the first stage"
      continue
    }
    set end [lindex $ends 0]
    set start [get_full_name [[get_property $end startpoint] instance]]
    if {$start ne [get_full_name $register]} {
      miss "$bus\[$bit\]: the worst path starts at $start, not at the driving register [get_full_name $register]"
      continue
    }
    set from [get_name [get_property $end startpoint_clock]]
    set to [get_name [get_property $end endpoint_clock]]
    if {$from eq $to} {
      miss "$bus\[$bit\]: launched and captured by $to, so no crossing"
    }
    set clock_pin [$register find_pin CLK]
    if {$clock_pin eq "NULL"} {
      miss "$bus\[$bit\]: the launch register [get_full_name $register] has no CLK pin"
      continue
    }
    set latency [late_arrival $clock_pin $from slow rise]
    set arrival [late_arrival $pin $from slow {rise fall}]
    if {$latency eq "" || $arrival eq ""} {
      miss "$bus\[$bit\]: no arrival of $from at the launch clock pin or at the first stage"
      continue
    }
    lappend launch_clocks $from
    dict set arrivals $bit $arrival
    say [format "  %-3d %-44s %-9s %-9s %10.1f %8.1f %10.1f" $bit [get_full_name $register] $from $to $latency [expr {$arrival - $latency}] $arrival]
  }
  if {[dict size $arrivals] != 6} {
    continue
  }
  if {[llength [lsort -unique $launch_clocks]] != 1} {
    miss "$bus: bits launched by [lsort -unique $launch_clocks]"
  }
  set times [dict values $arrivals]
  set latest [tcl::mathfunc::max {*}$times]
  set spread [expr {$latest - [tcl::mathfunc::min {*}$times]}]
  set worst_bit [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
  say [format "  spread %.1f ps, latest bit %d at %.1f ps" $spread $worst_bit $latest]
  lappend rows [list $bus [lindex $launch_clocks 0] $to $latest $spread]
}

say ""
say [format "%-44s %-9s %-9s %10s %10s" bus from to latest_ps spread_ps]
foreach row $rows {
  say [format "%-44s %-9s %-9s %10.1f %10.1f" {*}$row]
}
say ""
foreach row $rows {
  lassign $row bus from to latest spread
  if {$spread >= $spread_limit} {
    miss [format "%s: spread %.1f ps, not under %s ps" $bus $spread $spread_limit]
  }
  if {$latest >= $arrival_limit} {
    miss [format "%s: a bit arrives at %.1f ps, not under %s ps" $bus $latest $arrival_limit]
  }
}
if {[llength $rows] != 8 && !$misses} {
  miss "[llength $rows] buses measured, not 8"
}
if {$misses} {
  say "gray_bus: $misses missed"
  close $report
  exit 1
}
say "gray_bus: passed, 8 buses of 6 bits"
close $report
