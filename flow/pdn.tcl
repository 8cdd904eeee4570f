source flow/common.tcl

load_stage scan

# supply pins of cells and macros; VDDARRAY! is the array's supply of the same rail
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails joined by via stacks to TopMetal1 straps, which carry the block's supply pins.
# Metal5 straps across the rows stop those stacks (PDN-0179, whether a strap lies over a rail or between
# two), so Metal5 is used over the macros only, where the rows are cut.
set rail_width 0.44
set top_width 6.0
set top_pitch 75.6
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset 18.9 -spacing 6.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid: four Metal5 straps over each SRAM, placed on its supply pin bands, which swap ends under MX.
# R0: VDD! lies in the lower 38.8 um, VDDARRAY! above 45.5 um, VSS! over the whole height.
set macro_width 4.0
define_pdn_grid -name sram_r0 -macro -cells $::env(SRAM) -orient R0 -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram_r0 -layer Metal5 -width $macro_width -pitch 63.0 -offset 17.0 -spacing 19.0 -starts_with POWER
add_pdn_connect -grid sram_r0 -layers {Metal4 Metal5}
add_pdn_connect -grid sram_r0 -layers {Metal5 TopMetal1}
define_pdn_grid -name sram_mx -macro -cells $::env(SRAM) -orient MX -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram_mx -layer Metal5 -width $macro_width -pitch 63.0 -offset 12.0 -spacing 19.0 -starts_with GROUND
add_pdn_connect -grid sram_mx -layers {Metal4 Metal5}
add_pdn_connect -grid sram_mx -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net, and each net a connected grid
set unconnected {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are unconnected, [lindex $unconnected 0] among them"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

write_db $out/pdn.odb
