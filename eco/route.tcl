source flow/common.tcl

set ::clock_tree_built 1

# slow corner for setup, fast corner for hold
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS) $::env(SYNTH_VIEW_SS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(SRAM_LIBS) $::env(SYNTH_VIEW_FF)] {
  read_liberty -corner ff $lib
}
read_db $build/placed.odb
set_parasitic_estimates
read_constraints
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# nets and cells of the start database
set start_nets [dict create]
set handle [open $build/start_nets.txt]
while {[gets $handle line] >= 0} {
  dict set start_nets [lindex $line 0] [lindex $line 1]
}
close $handle
set start_cells [dict create]
set handle [open $build/start_cells.txt]
while {[gets $handle line] >= 0} {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $handle

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

# nets that are new or have other pins than at the start
proc touched_nets {} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]} {
      lappend touched $name
    }
  }
  return $touched
}
set touched [touched_nets]
puts "eco: [llength $touched] nets changed by the patch and the placement"

# Extracted parasitics, from a session of its own, because the extractor rewrites the wires that it reads,
# which the detailed router would take for broken. The resizer refuses the placement estimate once a SPEF
# has been read (EST-0104), so the nets that the patch added, and the buffers that the repair adds, carry no
# wire in this session: their loads see the driver's pin, and the repair margins stand for their wires. A
# touched net keeps its extracted wire, which misses only its new pins.
file delete $build/eco_placed.spef
exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) << "
  read_db $build/placed.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/eco_placed.spef
" >@ stdout 2>@ stderr
read_spef -corner ss $build/eco_placed.spef
read_spef -corner ff $build/eco_placed.spef
report_stage eco_placed

foreach inst [$block getInsts] {
  if {[string match chan_clk_branch_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# The global router takes the database's routes as given and routes again the nets that change from here.
global_route -start_incremental

# repair on extracted wires, to margins that cover the estimate on the new nets
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence buffer \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS)
report_stage eco_repaired

# only cells that are new or resized move
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set status $inst PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst value} $status {
  $inst setPlacementStatus $value
}
check_placement -verbose
global_connect

# cells that the repair added take the stage's prefix, so that the sign-off's exceptions can name them
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match eco1_* $name] && ![string match u_* $name]} {
    $inst rename eco1_$name
  }
}

set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
}
if {[llength $moved]} {
  error "eco: [llength $moved] start cells moved: [lrange $moved 0 9]"
}

# The incremental global router routes only the nets that change in its own session, and the detailed router
# skips a net without guides, so each touched net is built again here under its own name: its pins move to a
# new net of the same type and rule, and the old net goes with its wire. The router keeps the wires of every
# other net, and their guides too, because without them it could not repair the nets that it rips up near
# the new wires.
proc renew_net {name} {
  set old [$::block findNet $name]
  set net [odb::dbNet_create $::block ${name}_eco1_renewed]
  $net setSigType [$old getSigType]
  if {[$old getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$old getNonDefaultRule]
  }
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$old getBTerms] {
    $bterm connect $net
  }
  odb::dbNet_destroy $old
  $net rename $name
}
set touched [touched_nets]
foreach name $touched {
  renew_net $name
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# every touched net must have guides now, or the detailed router would leave it open
set unguided {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] touched nets have no global route: [lrange $unguided 0 9]"
}
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/eco_antennas.txt
save_stage route

set added [llength [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}}]]
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
set summary "eco: $violations detailed route violations, $added cells added, $removed removed,\
  [llength $resized] resized, [llength $touched] nets routed again"
set handle [open $reports/eco.summary w]
puts $handle $summary
close $handle
puts $summary

# the routed result, extracted
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_routed.spef
read_spef -corner ss $build/eco_routed.spef
read_spef -corner ff $build/eco_routed.spef
report_stage eco_routed
file delete $build/eco_placed.spef $build/eco_routed.spef
