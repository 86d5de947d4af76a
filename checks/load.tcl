# Session start of the timing checks

# Libraries, slow and fast corners, read as the flow's stages read them
suppress_message STA 1111
suppress_message STA 1140
# The kit's Liberty files have timing groups on output ports (STA-1212)
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_TCL)

set check_odb $::env(CHECK_ODB)
if {![file isfile $check_odb]} {
  error "load: no database $check_odb"
}
read_db $check_odb
set block [ord::get_db_block]

# A clock tree is taken as built when the core_clk port drives only buffers
# or inverters. Before CTS it drives the register clock pins itself.
set clock_tree 1
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set cell [[$pin instance] liberty_cell]
  if {[$pin is_load] && ![$cell is_buffer] && ![$cell is_inverter]} {
    set clock_tree 0
  }
}

# Parasitics from the SPEF where one is given, else estimated from placement.
# Clock wires are estimated on M5, where the trees are routed.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set check_spef $::env(CHECK_SPEF)
if {$check_spef ne ""} {
  if {![file isfile $check_spef]} {
    error "load: no parasitics $check_spef"
  }
  # One extraction serves both corners, since the kit has one set of RC rules
  read_spef -corner slow $check_spef
  read_spef -corner fast $check_spef
  set parasitics "extracted ($check_spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The constraints as the flow reads them. A warning, such as a pattern that
# matches nothing, stops the check.
if {$clock_tree} {
  set clock_tree_built 1
}
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages warning]} {
  error "load: constraints: $warning"
}

if {$clock_tree} {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal, the database has no clock tree"
}

# The crossings are timed between asynchronous clocks on purpose
suppress_message STA 1010

# Report, shown as it is written
set report [open $::env(CHECK_REPORT) w]
set misses 0

proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc miss {line} {
  global misses
  incr misses
  say "FAIL $line"
}

# Latest arrival at a pin from a clock's source edge, in ps
proc late_arrival {pin clock corner transitions} {
  set found ""
  foreach transition $transitions {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) [v^]max (\S+) ([v^]) } [$path tag] -> path_corner path_clock edge]
          && $path_corner eq $corner && $path_clock eq $clock} {
        set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        set time [expr {([$path arrival] - $edge_time) * 1e12}]
        if {$found eq "" || $time > $found} {
          set found $time
        }
      }
    }
    $paths finish
  }
  return $found
}
