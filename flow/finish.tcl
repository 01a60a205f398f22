source flow/common.tcl

set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# synthesizer supplies: its bumps land on the M9 pin bars, which are drawn as the nets' stripes and made the
# block's VDDA and VSSA pins
set synth [$block findInst u_synth]
if {[$synth getOrient] ne "R0"} {
  error "finish: u_synth is not in R0"
}
lassign [$synth getOrigin] origin_x origin_y
foreach {name type} {VDDA POWER VSSA GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "finish: no net $name"
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach mpin [[[$synth getMaster] findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set x0 [expr {$origin_x + [$box xMin]}]
      set y0 [expr {$origin_y + [$box yMin]}]
      set x1 [expr {$origin_x + [$box xMax]}]
      set y1 [expr {$origin_y + [$box yMax]}]
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      $bpin setPlacementStatus FIRM
    }
  }
}

# database, layout and netlist
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# hand-off abstract
write_abstract_lef -bloat_occupied_layers $build/$top.lef

# The layout technology takes every LEF by its full path, because KLayout counts relative paths from the
# folder of the DEF and would drop the vias without an error.
set handle [open $::env(KLAYOUT_TECH)]
set technology [read $handle]
close $handle
set lefs {}
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
if {![regsub {<lef-files>.*?</lef-files>} $technology $lefs technology]} {
  error "finish: no lef-files entry in $::env(KLAYOUT_TECH)"
}
set handle [open $build/final.lyt w]
puts -nonewline $handle $technology
close $handle

# GDS from the DEF and the cells' layouts, by the platform's layer map. The SRAM views and the synthesizer
# have no layout, so their cells stay empty (GDS_ALLOW_EMPTY).
file delete -force $build/final.gds
exec klayout -zz -rd design_name=$top -rd in_def=$build/final.def -rd "in_files=$::env(GDS_FILES)" \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$build/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build/final.gds]} {
  error "finish: KLayout wrote no $build/final.gds"
}
puts "finish: [file size $build/final.gds] bytes of GDS"
