# Floorplan: outline, pins, macros, keep-outs and taps

set stage_input 1_synth
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measured area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Outline, fixed at RTL freeze. The die was sized once for the starting
# utilization and the aspect, and stays as it is when the netlist changes.
set margin $::env(FLOORPLAN_DIE_MARGIN)
set die_width $::env(FLOORPLAN_DIE_WIDTH)
set die_height $::env(FLOORPLAN_DIE_HEIGHT)
set core_area [expr {($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin)}]
puts [format "floorplan: starting utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

source flow/pins.tcl

# Macros by master and role
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] != $count} {
    error "floorplan: [dict size $found] instances of $master match '$pattern', expected $count"
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# Names sort by bank, whether the bank number follows the role or a
# generate block.
set state_banks [find_macros fakeram7_2048x39 state_bank 4]
set pointer_banks [find_macros fakeram7_2048x39 pointer_bank 4]
set descriptor_lower [find_macros fakeram7_2048x39 descriptor_lower 4]
set descriptor_upper [find_macros fakeram7_2048x39 descriptor_upper 4]
set lane_buffers [find_macros fakeregfile_32x46 {lane[0-3]\.} 4]
set ready_fifo [find_macros fakeram7_256x32 ready_fifo 1]
# All sixteen 2048x39 macros, and no others
find_macros fakeram7_2048x39 {.} 16

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macro row. Each channel faces the pins of the two macros beside it: the
# west one is mirrored (MY) so that its left-edge pins face east.
# MACRO_BANK_ORDER, where it is set, names the eight state and pointer banks
# from west to east.
set bank_order $::env(MACRO_BANK_ORDER)
if {$bank_order eq ""} {
  set bank_order {state0 state1 state2 state3 pointer0 pointer1 pointer2 pointer3}
}
set channel_pairs {}
foreach name $bank_order {
  if {![regexp {^(state|pointer)([0-3])$} $name -> role bank]} {
    error "floorplan: $name in MACRO_BANK_ORDER is not a state or pointer bank"
  }
  lappend channel_pairs [lindex [set ${role}_banks] $bank]
}
if {[llength $channel_pairs] != 8 || [llength [lsort -unique $channel_pairs]] != 8} {
  error "floorplan: MACRO_BANK_ORDER must name each of the eight banks once"
}
foreach lower $descriptor_lower upper $descriptor_upper {
  lappend channel_pairs $lower $upper
}
set bank_master [[lindex $state_banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set channel [expr {floor(($core_right - $core_left - 16 * $bank_width) / 8.0 * $dbu) / $dbu}]
puts [format "floorplan: channel width %.3f um" $channel]

# The row's bottom lies on a common multiple of the row height and the M4
# track pitch, so the macro pins sit on tracks and the rows stay whole.
set row_grid 2.16
set bank_bottom [expr {floor(($core_top - $::env(NORTH_STRIP_HEIGHT) - $bank_height) / $row_grid) * $row_grid}]
# Positions are exact, so that back-to-back macros abut, and the last channel
# takes the rounding so that the east macro is flush with the core.
set x $core_left
foreach {west east} $channel_pairs {
  place_macro -macro_name [$west getName] -location [list $x $bank_bottom] -orientation MY -exact
  set x [expr {$x + $bank_width + $channel}]
  if {$east eq [lindex $channel_pairs end]} {
    set x [expr {$core_right - $bank_width}]
  }
  place_macro -macro_name [$east getName] -location [list $x $bank_bottom] -orientation R0 -exact
  set x [expr {$x + $bank_width}]
}

# Lane buffers at the west edge beside their lanes' pins, one to each
# quarter of the south band, mirrored so that the pins face the lane logic
set band_top [expr {$bank_bottom - 2.0 * $::env(MACRO_HALO)}]
set quarter [expr {($band_top - $core_bottom) / 4.0}]
foreach buffer $lane_buffers {
  regexp {lane([0-3])\.} [$buffer getName] -> lane
  set height [expr {[[$buffer getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_bottom + ($lane + 0.5) * $quarter - $height / 2.0}]
  set y [expr {round($y / $row_grid) * $row_grid}]
  place_macro -macro_name [$buffer getName] -location [list $core_left $y] -orientation MY
}

# Ready FIFO in the middle of the south band, under the state and pointer banks
set fifo [lindex $ready_fifo 0]
set fifo_width [expr {[[$fifo getMaster] getWidth] / double($dbu)}]
set fifo_height [expr {[[$fifo getMaster] getHeight] / double($dbu)}]
set pointer_east [[[lindex $pointer_banks 3] getBBox] xMax]
set x [expr {($core_left + $pointer_east / double($dbu) - $fifo_width) / 2.0}]
set y [expr {round((($core_bottom + $band_top - $fifo_height) / 2.0) / $row_grid) * $row_grid}]
place_macro -macro_name [$fifo getName] -location [list $x $y] -orientation R0

# Pass-through stages. The first stage is held to the north strip beside its
# input pins and the second to the south edge beside its output pins, so the
# only pbuf nets that cross the die run from stage to stage, where repair
# buffers them. Each strip is a region here; the global placement stage puts
# the stage's flip-flops in it (flow/fences.tcl).
source flow/fences.tcl
set strip_bottom [expr {$bank_bottom + $bank_height + $::env(MACRO_HALO)}]
fence_region pbuf_north $core_left $strip_bottom $core_right $core_top
fence_region pbuf_south $core_left $core_bottom $core_right \
  [expr {$core_bottom + $::env(SOUTH_STRIP_HEIGHT)}]

# Keep-outs. Each macro gets a hard placement blockage as its halo on every
# side that faces the core, and the rows inside it are cut. An instance halo
# would serve too, but with one the global placer does not converge.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[$box xMin] > [$core xMin] ? $halo : 0}]
  set east [expr {[$box xMax] < [$core xMax] ? $halo : 0}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {[$other_box xMax] == [$box xMin]} {
      set west 0
    }
    if {[$other_box xMin] == [$box xMax]} {
      set east 0
    }
  }
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $west}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $halo}]
}
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Rows without a tap get no cells. The platform's endcaps are tap cells, so
# only rows too short for an endcap are blocked.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr blocked
  }
}
puts "floorplan: $blocked rows without a tap blocked"

# Macro legality
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: [$inst getName] is in [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

write_db $flow_out/2_floorplan.odb
