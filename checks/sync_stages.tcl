# Stage-to-stage links, clock leaves and settling time of every synchronizer

source checks/load.tcl

set expected_bits $::env(CHECK_SYNC_BITS)
set netlist $::env(CHECK_SYNC_NETLIST)
set bad [expr {[info exists ::env(SYNC_STAGES_BAD)] ? $::env(SYNC_STAGES_BAD) : ""}]
if {$bad ni {"" buffer leaf}} {
  error "sync_stages: SYNC_STAGES_BAD is $bad, not buffer or leaf"
}

# Clock port behind a clock net, through buffers, inverters and clock gates,
# and whether a cell drives the net (a tree) or the port itself
proc clock_source {net} {
  set depth 0
  set driven 0
  while {$depth < 64} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $driven]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $driven]
    }
    set inst [$driver getInst]
    switch -regexp [[$inst getMaster] getName] {
      {^ICG} { set input CLK }
      {^(BUF|INV|CKINV|HB)} { set input A }
      default { return [list "" $driven] }
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return [list "" $driven]
    }
    set driven 1
    incr depth
  }
  return [list "" $driven]
}

# Input pins that a net reaches, each as {instance pin cells}, where cells
# lists the buffers and inverters passed on the way
proc reached_pins {net {cells {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [llength $cells] < 16} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[reached_pins $output [concat $cells [list [$inst getName]]]]
        continue
      }
    }
    lappend found [list $inst $pin $cells]
  }
  return $found
}

proc total {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return $sum
}

# Synchronizers by name: PREFIX.stage1[BIT] feeds PREFIX.q[BIT], or
# PREFIX.stage1 feeds PREFIX.q for one bit
set pairs {}
set named_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)\.stage1(\\?\[([0-9]+)\\?\])?(.*)$} $name -> prefix index bit rest]} {
    continue
  }
  set second_name "$prefix.q$index$rest"
  set second [$block findInst $second_name]
  dict set pairs $name [list $inst $second $prefix $bit $second_name]
  dict set named_stages $name 1
  if {$second ne "NULL"} {
    dict set named_stages $second_name 1
  }
}

# Bad inputs, made in memory from the database that was read
set bad_pair [lindex [lsort [dict keys $pairs]] 0]
foreach name [lsort [dict keys $pairs]] {
  if {[string match *u_sync_write_pointer.* $name]} {
    set bad_pair $name
    break
  }
}
if {$bad ne ""} {
  if {$bad_pair eq ""} {
    error "sync_stages: no synchronizer for the bad input"
  }
  lassign [dict get $pairs $bad_pair] first second prefix bit
  if {$second eq "NULL"} {
    error "sync_stages: $bad_pair has no second stage for the bad input"
  }
  set bad_label [expr {$bit eq "" ? $prefix : "$prefix\[$bit\]"}]
}
if {$bad eq "buffer"} {
  # A BUFx2 between the stages of one write-pointer bit
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master sync_stages_bad_buffer]
  set buffered [odb::dbNet_create $block sync_stages_bad_net]
  set data_pin [$second findITerm D]
  [$data_pin getNet] setDoNotTouch 0
  [$buffer findITerm A] connect [$data_pin getNet]
  $data_pin disconnect
  $data_pin connect $buffered
  [$buffer findITerm Y] connect $buffered
  lassign [$second getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set bad_note "BUFx2 sync_stages_bad_buffer put between the stages of $bad_label"
} elseif {$bad eq "leaf"} {
  # The first stage of one write-pointer bit moved to another leaf of its clock
  set leaf [[$second findITerm CLK] getNet]
  lassign [clock_source $leaf] port driven
  set other NULL
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set net [$clock_pin getNet]
    if {[$net getName] ne [$leaf getName] && [clock_source $net] eq [list $port 1]} {
      set other $net
      break
    }
  }
  if {$other eq "NULL"} {
    error "sync_stages: no other clock leaf of $port for the bad input, the database has no tree"
  }
  set clock_pin [$first findITerm CLK]
  [$clock_pin getNet] setDoNotTouch 0
  $other setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $other
  set bad_note "first stage of $bad_label moved to clock net [$other getName]"
}

# Settling time: the first stage's whole slack to the second stage, without
# derates and uncertainty, in functional mode
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_clock_uncertainty -setup 0 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

say "Synchronizer stages: stage-to-stage link, clock leaf, settling time and MTBF"
say "database: $check_odb"
say "parasitics: $parasitics"
say "clocks: $clocks"
if {$bad ne ""} {
  say "bad input: $bad_note"
}
say "link: the first stage's QN net reaches one D pin, the second stage's, with no cell between, and otherwise only scan inputs"
say "leaf: both CLK pins on one net that a clock tree cell drives (n/a where the clock port drives the stages itself, before the tree is built)"
say "settling time: slack at SS from the first stage's clock pin to the second stage's D pin, derates 1.0, no clock uncertainty, scan_en and test_mode at 0"
say "MTBF = exp(t / tau) / (T0 x f_clock x f_data), tau 25 ps and T0 50 ps assumed"
say "f_data: Gray bit k at the pointer's rate over 2^(k+1), bit 5 as bit 4, with write pointers at 805.74 MHz (lane word rate + 100 ppm) and read pointers at the core_clk rate"
say ""

# Expected number of synchronizer bits: given, and counted as the flip-flops
# that synthesis took from iqm_sync.sv (src attribute), two for each bit
set counts {}
if {$expected_bits ne ""} {
  if {![string is integer -strict $expected_bits]} {
    miss "expected bit count '$expected_bits' is not a number"
  } else {
    dict set counts given $expected_bits
  }
}
if {$netlist ne ""} {
  if {![file isfile $netlist]} {
    miss "no netlist $netlist"
  } else {
    set channel [open $netlist]
    set from_sync 0
    set netlist_flops {}
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*\(\*.*\ysrc\s*=\s*"([^"]*)"} $line -> source]} {
        set from_sync [regexp {(^|[/|])iqm_sync\.sv:} $source]
        continue
      }
      if {$from_sync && [regexp {^\s*((?:DFF|SDF)\S*)\s+\\?(\S+)\s*\($} $line -> cell instance]} {
        lappend netlist_flops [string map {[ \\[ ] \\]} $instance]
      }
      set from_sync 0
    }
    close $channel
    set flop_count [llength $netlist_flops]
    if {$flop_count == 0 || $flop_count % 2} {
      miss "$flop_count flip-flops from iqm_sync.sv in $netlist, not two for each bit"
    } else {
      dict set counts netlist [expr {$flop_count / 2}]
    }
    foreach flop $netlist_flops {
      if {![dict exists $named_stages $flop]} {
        miss "$flop: a flip-flop of iqm_sync in the netlist, and no named stage of a synchronizer in the database"
      }
    }
    foreach stage [dict keys $named_stages] {
      if {$stage ni $netlist_flops} {
        miss "$stage: a named synchronizer stage that the netlist does not take from iqm_sync.sv"
      }
    }
  }
}
if {![dict size $counts]} {
  miss "no expected synchronizer count, neither given nor from a netlist"
}
dict for {source count} $counts {
  set label [expr {$source eq "given" ? "given" : "from iqm_sync in $netlist"}]
  say "expected synchronizer bits ($label): $count"
  if {$count != [dict size $pairs]} {
    miss "[dict size $pairs] first stages found by name, $count expected ($label)"
  }
}
say "first stages found by name: [dict size $pairs]"
say ""

# Each pair
set tau 25.0
set t0 50e-12
set word_rate 805.74e6
set core_rate [expr {1e12 / [get_property [get_clocks core_clk] period]}]
set rows {}
set failure_rates {}
set no_tree 0
set broken_links 0
set split_leaves 0
foreach name [lsort [dict keys $pairs]] {
  lassign [dict get $pairs $name] first second prefix bit second_name
  set label [expr {$bit eq "" ? $prefix : "$prefix\[$bit\]"}]
  switch -regexp $prefix {
    {\.u_sync_write_pointer$} { set group write }
    {\.u_sync_read_pointer$} { set group read }
    {\.u_sync_lock$} { set group lock }
    {\.u_sync_(lane|core)_reset$|\.u_reset_sync\.u_sync$|^u_core_reset_sync\.u_sync$} { set group reset }
    default { set group "" }
  }
  if {$group eq ""} {
    miss "$label: not a pointer, lock or reset synchronizer, so no rate is known for it"
    set group other
  }
  if {$group in {write read} && $bit eq ""} {
    miss "$label: a pointer synchronizer without a bit index"
    set group other
  }
  if {$second eq "NULL"} {
    miss "$label: no second stage $second_name"
    lappend rows [list $label $group missing - - -]
    continue
  }

  # Stage-to-stage link
  set link direct
  set stage_net [[$first findITerm QN] getNet]
  set data_net [[$second findITerm D] getNet]
  if {$stage_net eq "NULL"} {
    miss "$label: the first stage's QN pin is unconnected"
    set link broken
  } else {
    set data_pins {}
    foreach reached [reached_pins $stage_net] {
      lassign $reached inst pin cells
      if {$pin eq "D" && [[$inst getMaster] isSequential]} {
        lappend data_pins $reached
      } elseif {$pin ne "SI" || ![[$inst getMaster] isSequential]} {
        miss "$label: the first stage's QN net [$stage_net getName] also reaches [$inst getName]/$pin ([[$inst getMaster] getName])"
        set link broken
      }
    }
    if {[llength $data_pins] != 1} {
      set names {}
      foreach reached $data_pins {
        lappend names "[[lindex $reached 0] getName]/D"
      }
      miss "$label: the first stage's QN net [$stage_net getName] reaches [llength $data_pins] D pins ([join $names {, }]), not one"
      set link broken
    }
    if {$data_net eq "NULL" || [$data_net getName] ne [$stage_net getName]} {
      set driver "no driver"
      if {$data_net ne "NULL"} {
        foreach iterm [$data_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver "driven by [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
          }
        }
      }
      set data_name [expr {$data_net eq "NULL" ? "none" : [$data_net getName]}]
      miss "$label: the second stage's D pin is on net $data_name, $driver, not on the first stage's QN net [$stage_net getName]"
      set link broken
    }
  }
  if {$link ne "direct"} {
    incr broken_links
  }

  # Clock leaf
  set first_clock [[$first findITerm CLK] getNet]
  set second_clock [[$second findITerm CLK] getNet]
  if {$first_clock eq "NULL" || $second_clock eq "NULL"} {
    miss "$label: a clock pin is unconnected"
    set leaf unconnected
    incr split_leaves
  } elseif {[$first_clock getName] ne [$second_clock getName]} {
    miss "$label: first stage on clock net [$first_clock getName], second stage on [$second_clock getName]"
    set leaf split
    incr split_leaves
  } else {
    lassign [clock_source $second_clock] port driven
    if {$port eq ""} {
      miss "$label: clock net [$second_clock getName] does not lead back to a clock port"
      set leaf unknown
      incr split_leaves
    } elseif {$driven} {
      set leaf [$second_clock getName]
    } else {
      set leaf "n/a, port $port"
      incr no_tree
    }
  }

  # Settling time and MTBF
  set data_pin [sta::find_pin "$second_name/D"]
  set clock_pin [sta::find_pin "$name/CLK"]
  if {$data_pin eq "NULL" || $clock_pin eq "NULL"} {
    miss "$label: no D pin on the second stage or no CLK pin on the first stage in the timing graph"
    lappend rows [list $label $group $link $leaf - -]
    continue
  }
  set paths [find_timing_paths -to $data_pin -path_delay max -corner slow]
  if {[llength $paths] != 1} {
    miss "$label: [llength $paths] timed paths into the second stage's D pin"
    lappend rows [list $label $group $link $leaf - -]
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [[get_property $path startpoint] instance]]
  if {$start ne [get_full_name [$clock_pin instance]]} {
    miss "$label: the path into the second stage starts at $start, not at the first stage"
    lappend rows [list $label $group $link $leaf - -]
    continue
  }
  set settle [get_property $path slack]
  if {![string is double -strict $settle]} {
    miss "$label: slack '$settle' is not a number"
    lappend rows [list $label $group $link $leaf - -]
    continue
  }
  set mtbf -
  if {$group in {write read}} {
    set sample_rate [expr {1e12 / [get_property [get_property $path endpoint_clock] period]}]
    set share [expr {1.0 / (1 << (min($bit, 4) + 1))}]
    set data_rate [expr {$share * ($group eq "write" ? $word_rate : $core_rate)}]
    set rate [expr {$t0 * $sample_rate * $data_rate / exp($settle / $tau)}]
    dict lappend failure_rates $group $rate
    dict lappend failure_rates "$group $prefix" $rate
    set mtbf [format %.3g [expr {1.0 / $rate / 3.156e7}]]
  }
  lappend rows [list $label $group $link $leaf [format %.1f $settle] $mtbf]
}

say [format "%-48s %-6s %-7s %-42s %10s %11s" bit group link leaf settle_ps mtbf_years]
foreach row $rows {
  say [format "%-48s %-6s %-7s %-42s %10s %11s" {*}$row]
}
say ""

# Settling time range by group
foreach group {write read lock reset} {
  set times {}
  foreach row $rows {
    if {[lindex $row 1] eq $group && [lindex $row 4] ne "-"} {
      lappend times [lindex $row 4]
    }
  }
  if {[llength $times]} {
    say [format "%-6s %2d bits, settling time %.1f to %.1f ps" $group [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
say ""

# MTBF of each pointer bus and of each side's four buses together. A group
# figure needs every one of its bits.
foreach group {write read} {
  set buses {}
  foreach row $rows {
    if {[lindex $row 1] eq $group} {
      dict incr buses [regsub {\[[0-9]+\]$} [lindex $row 0] {}]
    }
  }
  foreach bus [lsort [dict keys $buses]] {
    set rates [expr {[dict exists $failure_rates "$group $bus"] ? [dict get $failure_rates "$group $bus"] : {}}]
    if {[llength $rates] != [dict get $buses $bus] || [llength $rates] != 6} {
      miss "$bus: [llength $rates] of 6 bits measured, so no MTBF for the bus"
      continue
    }
    say [format "%-48s MTBF %.3g years" $bus [expr {1.0 / [total $rates] / 3.156e7}]]
  }
  set rates [expr {[dict exists $failure_rates $group] ? [dict get $failure_rates $group] : {}}]
  if {[dict size $buses] != 4 || [llength $rates] != 24} {
    miss "$group pointers: [llength $rates] bits measured on [dict size $buses] buses, not 24 on 4, so no MTBF for the four buses"
    continue
  }
  say [format "%-48s MTBF %.3g years" "all four $group-pointer buses" [expr {1.0 / [total $rates] / 3.156e7}]]
}
say "lock flags and reset status: settling time only, no MTBF (they change rarely)"
say ""

if {$misses} {
  say "sync_stages: $misses missed (broken stage links $broken_links, split or unknown clock leaves $split_leaves)"
  close $report
  exit 1
}
if {$no_tree} {
  say "sync_stages: passed, [dict size $pairs] pairs linked directly, clock leaf not checked on $no_tree pairs because their clock port drives them without a tree"
} else {
  say "sync_stages: passed, [dict size $pairs] pairs linked directly and on one clock leaf each"
}
close $report
