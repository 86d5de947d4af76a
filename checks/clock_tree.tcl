# Clock skew and insertion delay of each domain

source checks/load.tcl

# Skew and insertion delay belong to the tree. The constraints' 5% derates
# are a timing margin on top of it, so they are taken off here.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

set skew_limit $::env(CHECK_SKEW_LIMIT_PS)
set insertion_limit $::env(CHECK_INSERTION_LIMIT_PS)

# Clock input pins that a source reaches through buffers and inverters
proc clock_sinks {source} {
  set sinks {}
  set drivers [list $source]
  while {[llength $drivers]} {
    set driver [lindex $drivers end]
    set drivers [lrange $drivers 0 end-1]
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load] || [$pin is_top_level_port]} {
        continue
      }
      set cell [[$pin instance] liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        set outputs [[$pin instance] pin_iterator]
        while {[$outputs has_next]} {
          set output [$outputs next]
          if {[$output is_driver]} {
            lappend drivers $output
          }
        }
        $outputs finish
      } else {
        lappend sinks $pin
      }
    }
    $pins finish
  }
  return $sinks
}

say "Clock skew and insertion delay"
say "database: $check_odb"
say "parasitics: $parasitics"
say "clocks: $clocks"
say "latency: late arrival of the rising edge at each clock pin from the clock port, without the constraints' derates"
if {!$clock_tree} {
  miss "the database has no clock tree, so skew and insertion delay can't be measured"
  close $report
  exit 1
}
sta::worst_slack_cmd max

set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach wanted {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  if {$wanted ni $clock_names} {
    miss "no clock $wanted in the constraints"
  }
}

# Macro clock pins, each of which must be a sink of some domain
set macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![info exists macro_clock_ports($master)]} {
    set macro_clock_ports($master) {}
    foreach lib_pin [get_lib_pins */$master/*] {
      if {[get_property $lib_pin is_clock]} {
        lappend macro_clock_ports($master) [get_name $lib_pin]
      }
    }
    set macro_clock_ports($master) [lsort -unique $macro_clock_ports($master)]
  }
  foreach port $macro_clock_ports($master) {
    set pin [sta::find_pin "[$inst getName]/$port"]
    if {$pin eq "NULL"} {
      error "clock_tree: no pin $port on [$inst getName]"
    }
    lappend macro_pins [get_full_name $pin]
  }
}

# Latency of every sink of each domain at both corners
set sinks_of_macros {}
set rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks {}
  foreach source [get_property $clock sources] {
    lappend sinks {*}[clock_sinks $source]
  }
  set macro_sinks 0
  foreach sink $sinks {
    if {[get_full_name $sink] in $macro_pins} {
      incr macro_sinks
      lappend sinks_of_macros [get_full_name $sink]
    }
  }
  foreach corner {slow fast} {
    set times {}
    foreach sink $sinks {
      set time [late_arrival $sink $name $corner rise]
      if {$time eq ""} {
        miss "$name $corner: no arrival of the clock at [get_full_name $sink]"
        continue
      }
      lappend times $time
    }
    if {![llength $times]} {
      miss "$name $corner: no sinks"
      continue
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list $name $corner [llength $sinks] $macro_sinks $least $most $mean [expr {$most - $least}]]
  }
}
foreach pin $macro_pins {
  if {$pin ni $sinks_of_macros} {
    miss "macro clock pin $pin is on no clock's tree"
  }
}

say ""
say [format "%-9s %-5s %6s %6s %8s %8s %8s %8s" domain corner sinks macros min_ps max_ps mean_ps skew_ps]
foreach row $rows {
  say [format "%-9s %-5s %6d %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
say ""
foreach row $rows {
  lassign $row name corner count macro_sinks least most mean skew
  if {$skew > $skew_limit} {
    miss [format "%s %s: skew %.1f ps, more than %s ps" $name $corner $skew $skew_limit]
  }
  if {$most > $insertion_limit} {
    miss [format "%s %s: insertion delay %.1f ps, more than %s ps" $name $corner $most $insertion_limit]
  }
}
if {$misses} {
  say "clock_tree: $misses missed (skew at most $skew_limit ps, insertion delay at most $insertion_limit ps)"
  close $report
  exit 1
}
say "clock_tree: passed (skew at most $skew_limit ps, insertion delay at most $insertion_limit ps)"
close $report
