# Leaf balancing of core_clk, sourced by the tree stage
#
# A leaf is a clock buffer that drives sink pins. Each leaf whose sinks'
# mean latency at the slow corner lies more than half a delay buffer under
# the target gets as many delay buffers at its input as its gap asks for,
# and then a faster buffer where half a step or more is left. Delay is only
# ever added, so the target is the latest leaf, capped so that no sink
# passes the insertion limit.

proc clock_leaves {port} {
  set leaves {}
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets end] net depth
    set nets [lrange $nets 0 end-1]
    set before [llength $nets]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^SDF} [$master getName]]} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[regexp {^BUF} [$master getName]]} {
        # The tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$depth + 1}]]
        }
      }
    }
    if {[llength $sinks]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne ""} {
        lappend leaves [list $driver $sinks $depth [expr {[llength $nets] > $before}]]
      }
    }
  }
  return $leaves
}

proc sink_latency {pins statistic} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  if {$statistic eq "max"} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc add_balance_delay {driver delay_cell count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [lmap value [$driver getLocation] {expr {$value / double($dbu)}}]
  for {set index 0} {$index < $count} {incr index} {
    set input [[$driver findITerm A] getNet]
    insert_buffer -buffer_cell $delay_cell -net [$input getName] \
      -load_pins [get_pins "[$driver getName]/A"] -location $location \
      -buffer_name [$driver getName]_balance -net_name [$driver getName]_balance_net
  }
}

proc balance_leaves {port delay_cell trim_cell insertion_limit update} {
  # Delay at the driver of a net that drives sinks and further buffers at
  # once would also delay the leaves below it, so the sinks of such a net
  # first get a buffer of their own, which becomes their leaf.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach leaf [clock_leaves $port] {
    lassign $leaf driver sinks depth mixed
    if {!$mixed} {
      continue
    }
    set location [lmap value [$driver getLocation] {expr {$value / double($dbu)}}]
    set net [get_name [get_nets -of_objects [lindex $sinks 0]]]
    insert_buffer -buffer_cell $trim_cell -net $net -load_pins $sinks -location $location \
      -buffer_name [$driver getName]_sinks -net_name [$driver getName]_sinks_net
    incr split
  }
  puts "clock balance: $split nets that drive sinks and buffers split"
  set leaves [clock_leaves $port]
  eval $update
  set target 0.0
  set latest 0.0
  foreach leaf $leaves {
    set target [expr {max($target, [sink_latency [lindex $leaf 1] mean])}]
    set latest [expr {max($latest, [sink_latency [lindex $leaf 1] max])}]
  }
  set target [expr {min($target, $target + $insertion_limit - $latest)}]

  # Leaves are taken level by level from the root, each level measured
  # after the one above it got its delay.
  set levels [lsort -integer -unique [lmap leaf $leaves {lindex $leaf 2}]]
  set step ""
  set added 0
  foreach level $levels {
    set here [lsearch -all -inline -index 2 $leaves $level]
    if {$step eq ""} {
      set earliest [lindex [lsort -real -index 1 [lmap leaf $here {list [lindex $leaf 0] [sink_latency [lindex $leaf 1] mean] [lindex $leaf 1]}]] 0]
      lassign $earliest driver before sinks
      if {$target - $before > 5.0} {
        add_balance_delay $driver $delay_cell 1
        eval $update
        set step [expr {[sink_latency $sinks mean] - $before}]
        puts [format "clock balance: one %s adds %.1f ps" $delay_cell $step]
        incr added
      }
    }
    if {$step eq ""} {
      continue
    }
    foreach leaf $here {
      lassign $leaf driver sinks
      set count [expr {int(round(($target - [sink_latency $sinks mean]) / $step))}]
      if {$count > 0} {
        add_balance_delay $driver $delay_cell $count
        incr added $count
      }
    }
    eval $update
  }

  # A faster buffer trims what is left of half a step or more, again level
  # by level
  set trim_step ""
  set trimmed 0
  foreach level $levels {
    set here [lsearch -all -inline -index 2 $leaves $level]
    foreach leaf $here {
      lassign $leaf driver sinks
      set before [sink_latency $sinks mean]
      if {$trim_step eq ""} {
        if {$target - $before < 5.0} {
          continue
        }
        add_balance_delay $driver $trim_cell 1
        eval $update
        set trim_step [expr {[sink_latency $sinks mean] - $before}]
        puts [format "clock balance: one %s adds %.1f ps" $trim_cell $trim_step]
        incr trimmed
      } elseif {$target - $before > $trim_step / 2.0} {
        add_balance_delay $driver $trim_cell 1
        incr trimmed
      }
    }
    eval $update
  }
  puts [format "clock balance: %s, %d leaves on %d levels to %.1f ps, %d delay and %d trim buffers" \
    $port [llength $leaves] [llength $levels] $target $added $trimmed]
  return [expr {$added + $trimmed}]
}

# Bank leaves against the register sinks, at global routing
#
# The tree stage balances on placement parasitics, and the spines' routes to
# the banks come out faster than that estimate (35 to 50 ps on the second
# route, read at global routing and again in the extracted database), while
# the register tree comes out slower. Each listed bank driver is therefore
# measured again here, with the global routes, and gets delay buffers at its
# input until its banks' mean latency reaches the register sinks' mean plus
# the offset, never past the insertion limit. `update` routes the new nets
# and estimates parasitics again.
proc balance_banks {port drivers offset delay_cell trim_cell insertion_limit update} {
  set block [ord::get_db_block]
  set registers {}
  set banks [dict create]
  foreach leaf [clock_leaves $port] {
    lassign $leaf driver sinks
    set name [$driver getName]
    if {$name in $drivers} {
      dict set banks $name [list $driver $sinks]
    } else {
      # Flip-flop clock pins are CLK, the macros' are clk
      foreach sink $sinks {
        if {[regexp {/CLK$} [get_full_name $sink]]} {
          lappend registers $sink
        }
      }
    }
  }
  foreach name $drivers {
    if {![dict exists $banks $name]} {
      error "clock balance: no bank leaf driven by $name"
    }
  }
  if {![llength $registers]} {
    error "clock balance: no register sinks of $port"
  }
  set register_mean [sink_latency $registers mean]
  puts [format "clock balance: %d register sinks of %s, mean %.1f ps, latest %.1f ps" \
    [llength $registers] $port $register_mean [sink_latency $registers max]]

  foreach {cell pass} [list $delay_cell delay $trim_cell trim] {
    set step ""
    dict for {name leaf} $banks {
      lassign $leaf driver sinks
      set mean [sink_latency $sinks mean]
      set spread [expr {[sink_latency $sinks max] - $mean}]
      set target [expr {min($register_mean + $offset, $insertion_limit - $spread)}]
      set count 0
      if {$step eq ""} {
        if {$target - $mean > 5.0} {
          add_balance_delay $driver $cell 1
          eval $update
          set step [expr {[sink_latency $sinks mean] - $mean}]
          puts [format "clock balance: one %s adds %.1f ps at %s" $cell $step $name]
          set mean [sink_latency $sinks mean]
          set count 1
        }
      }
      if {$step ne ""} {
        set more [expr {$pass eq "delay" ? int(floor(($target - $mean) / $step + 0.5)) : (($target - $mean) > $step / 2.0 ? 1 : 0)}]
        if {$more > 0} {
          add_balance_delay $driver $cell $more
          incr count $more
        }
      }
      dict set counts $name $pass $count
      dict set targets $name $target
    }
    eval $update
  }
  dict for {name leaf} $banks {
    lassign $leaf driver sinks
    puts [format "clock balance: %s banks mean %.1f ps against %.1f, %d delay and %d trim buffers" \
      $name [sink_latency $sinks mean] [dict get $targets $name] \
      [dict get $counts $name delay] [dict get $counts $name trim]]
  }
}
