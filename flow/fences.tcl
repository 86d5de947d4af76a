# Pass-through fences: a region for each stage of the 576-bit bus, and the
# placement of the stage's flip-flops in it.
#
# The global placer cannot hold these flip-flops in a fence: with a group on
# a region it counts every fixed cell of the core against the region's area
# and diverges at its first iteration (GPL-0304), and membership of a region
# without a group holds no cell. So each flip-flop is set, before global
# placement, in the region beside the port of its bit, and held there while
# the placer runs. Legalization moves it to a free site later, and the
# placement stage checks that every one is still inside its region.

# Region name, flip-flop name pattern, port of each bit, and the region's
# edge on the ports' side
set ::fence_stages {
  pbuf_north {u_passthru.north_stage\[*} pbuf_in top
  pbuf_south {u_passthru.bus_out\[*} pbuf_out bottom
}
# Rows of a region that the flip-flops take, next to its port edge
set ::fence_rows 6

proc fence_region {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  puts [format "fences: region %s from %.2f to %.2f um high" $name $y0 $y1]
}

# The flip-flops of one stage, as a dict from bit to instance
proc fence_members {pattern} {
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name]} {
      if {![regexp {\[([0-9]+)\]} $name -> bit]} {
        error "fences: no bit index in $name"
      }
      dict set members $bit $inst
    }
  }
  if {[dict size $members] != 576} {
    error "fences: [dict size $members] flip-flops match $pattern, expected 576"
  }
  return $members
}

proc fence_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    error "fences: no region $name"
  }
  return [lindex [$region getBoundaries] 0]
}

# Each flip-flop goes to the row of its rank among the ports, counted from
# the port edge, at its port's x. Overlaps are left to legalization.
proc fence_place {status} {
  set block [ord::get_db_block]
  foreach {name pattern port edge} $::fence_stages {
    set box [fence_box $name]
    # Row levels inside the region, nearest the port edge first; a level may
    # be cut into several rows by macros and their halos.
    set levels [dict create]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox yMin] >= [$box yMin] && [$rbox yMax] <= [$box yMax]} {
        dict lappend levels [$rbox yMin] $row
      }
    }
    set order [expr {$edge eq "top" ? "-decreasing" : "-increasing"}]
    set levels [lrange [lsort -integer $order [dict keys $levels]] 0 [expr {$::fence_rows - 1}]]
    if {[llength $levels] < $::fence_rows} {
      error "fences: $name has [llength $levels] row levels, fewer than $::fence_rows"
    }
    set members [fence_members $pattern]
    set ports {}
    dict for {bit inst} $members {
      set bterm [$block findBTerm "$port\[$bit\]"]
      if {$bterm eq "NULL"} {
        error "fences: no port $port\[$bit\] for [$inst getName]"
      }
      set pbox [$bterm getBBox]
      lappend ports [list [expr {([$pbox xMin] + [$pbox xMax]) / 2}] $inst]
    }
    set rank 0
    foreach entry [lsort -integer -index 0 $ports] {
      lassign $entry x inst
      set y [lindex $levels [expr {$rank % $::fence_rows}]]
      set width [[$inst getMaster] getWidth]
      set found ""
      foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] == $y && [$rbox xMin] <= $x - $width && [$rbox xMax] >= $x + $width} {
          set found $row
          break
        }
      }
      if {$found eq ""} {
        error "fences: no row of $name at [expr {$y / double([$block getDbUnitsPerMicron])}] um under [$inst getName]"
      }
      set site [[$found getSite] getWidth]
      set origin [[$found getBBox] xMin]
      $inst setOrient [$found getOrient]
      $inst setLocation [expr {$origin + (($x - $origin - $width / 2) / $site) * $site}] $y
      $inst setPlacementStatus $status
      incr rank
    }
    puts "fences: [dict size $members] flip-flops of $name set in its $::fence_rows row levels nearest its ports, $status"
  }
}

# Every flip-flop of each stage inside its region
proc fence_check {stage} {
  foreach {name pattern port edge} $::fence_stages {
    set box [fence_box $name]
    set outside 0
    dict for {bit inst} [fence_members $pattern] {
      set ibox [$inst getBBox]
      if {[$ibox xMin] < [$box xMin] || [$ibox xMax] > [$box xMax] ||
          [$ibox yMin] < [$box yMin] || [$ibox yMax] > [$box yMax]} {
        incr outside
      }
    }
    puts "$stage: $outside of 576 flip-flops of $name outside its region"
    if {$outside > 0} {
      error "$stage: $outside flip-flops of $name lie outside its region"
    }
  }
}
