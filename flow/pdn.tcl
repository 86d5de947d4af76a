# Power grid: rails, core straps across the macros, and the upper mesh

set stage_input 2_floorplan
source flow/load.tcl

set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. M5 and M6 straps also run over the macros, which block M1 to M4
# only, and meet their M4 supply pins through the macro grids below. M8 and
# M9 carry no signals, so they are nearly solid at the widest strap that the
# rules allow. The widths and pitches follow from the current that the grid
# carries (specification, "Power grid").
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.5 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.5 -pitch 5.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the cut spacing of V6 and V8, so their cuts
# are spread to a pitch that the rules accept.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lane buffers. Each 32x46 draws about 5.6 mW through its small M4 pins,
# more than a 2048x39 does per square micron, so it gets dense straps up to
# M7 of its own.
define_pdn_grid -name lane_buffers -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {1.0 1.0 1.0 1.0} -orient {R0 MY}
add_pdn_stripe -grid lane_buffers -layer M5 -width 0.216 -spacing 0.312 -pitch 1.08 -offset 0.2
add_pdn_stripe -grid lane_buffers -layer M6 -width 0.288 -spacing 0.5 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid lane_buffers -layer M7 -width 0.544 -spacing 0.544 -pitch 2.4 -offset 0.3
add_pdn_connect -grid lane_buffers -layers {M4 M5}
add_pdn_connect -grid lane_buffers -layers {M5 M6}
add_pdn_connect -grid lane_buffers -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lane_buffers -layers {M7 M8}

# Macro grids. A macro grid's halo also keeps the core grid's rail vias
# out, so it is kept to none: with a halo of 2 um, the two rows under the
# macro row got no via to M5 for the width of each macro, and fed from the
# channels they gave the worst static drop of the second route.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.0 0.0 0.0 0.0} \
  -orient {R0 MY}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Supply checks. Every instance's supply pins are on their nets, and each
# net forms one grid that reaches every cell.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_out/3_pdn.odb

source flow/power_sources.tcl
