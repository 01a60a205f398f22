source flow/common.tcl

read_libraries
read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [keepout_box $block] keepout_x keepout_y
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# supplies: the synthesizer keeps its own
foreach {name type} {VDDA POWER VSSA GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_synth$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_synth$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The keep-out is blocked on every layer while the grid is built, so that no strap enters it.
set keepout_obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend keepout_obstructions [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    0 0 [expr {round($keepout_x)}] [expr {round($keepout_y)}]]
}

# M9 straps stand under the bump columns, with one more of each net midway between them
lassign [bump_sites $width $height [expr {$keepout_x / double($dbu)}] [expr {$keepout_y / double($dbu)}]] bump_x0 bumps
set half_pitch [expr {$::env(BUMP_PITCH_UM) / 2.0}]
set mesh_width 2.0

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 0.5 -pitch [expr {2 * $mesh_width + 1.0}] -offset 4.2
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$half_pitch - $mesh_width}] \
  -pitch $::env(BUMP_PITCH_UM) -offset [expr {$bump_x0 - $mesh_width / 2}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$half_pitch - $mesh_width}] \
  -pitch $::env(BUMP_PITCH_UM) -offset [expr {$bump_x0 + ($half_pitch - $mesh_width) / 2}] -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, and 114 nm keeps V8 clean in the GDS
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The SRAM supply pins are M4 bars across the macro. With only the core straps over them, the lookup tables
# dropped 6% (VDD) and 7% (VSS), so each SRAM gets M5 straps of its own every 1.08 um, clear of its pin edge.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACROS) -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach obstruction $keepout_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# every supply pin on its net
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins]} {
  error "pdn: [llength $open_pins] supply pins unconnected, first [lrange $open_pins 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
