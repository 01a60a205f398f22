source flow/common.tcl
source eco/session.tcl

# The last misses of the routed ECO, fixed on its extracted wires: the routing step repairs on the placement
# estimate, which undercounts the wires that the new nets get around the kept ones. Only new cells are sized
# here (every start cell is held by dont_touch), far loads of rerouted constant nets get tie cells of their
# own, the new cells are legalized with the start cells locked, and the nets of every cell that moved or
# changed master are routed again.
eco_session $build/eco_route.odb
set routed_state [design_state]
read_extracted $build/eco_route.odb $build/eco_fix.spef
report_stage eco_fix_start

global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence sizeup,vt_swap -skip_last_gasp
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
if {[llength [start_masters]]} {
  error "eco: the repair resized start cells: [lmap inst [start_masters] {$inst getName}]"
}
report_stage eco_fix_sized

# Constant nets that the ECO routed again lose the route that release 1.0 gave them: one tie cell of the
# start database drove 39 loads spread over the block, and rerouted, its far loads passed the slew limit
# (run ECO matched nets). Each cell that such a net reaches farther than the reach below from its tie cell
# gets a tie cell of its own beside it. Tie nets that the ECO left alone keep their route.
set tie_reach_um 20
set ties 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net isSpecial] || $driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[dict exists $start_nets [$net getName]] && [dict get $start_nets [$net getName]] eq [net_pins $net]} {
    continue
  }
  set tie [$driver getInst]
  lassign [$tie getLocation] tx ty
  set far [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $tx) + abs($y - $ty) > $tie_reach_um * $dbu} {
        dict lappend far [$iterm getInst] $iterm
      }
    }
  }
  dict for {load iterms} $far {
    set cell [odb::dbInst_create $block [$tie getMaster] eco1_tie_$ties]
    $cell setLocation {*}[$load getLocation]
    $cell setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block eco1_tie_net_$ties]
    [$cell findITerm [[$driver getMTerm] getName]] connect $tie_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tie_net
    }
    incr ties
  }
}
puts "eco: $ties tie cells added beside far loads of constant nets that the ECO routed again"

legalize_new_cells
set touched [touched_nets $routed_state]
set sized [llength [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[dict exists [lindex $routed_state 1] $name]
    && [lindex [dict get [lindex $routed_state 1] $name] 0] ne [[$inst getMaster] getName] ? $name : [continue]}
}]]
puts "eco: $sized new cells sized, [llength $touched] nets routed again"
set violations [route_touched $touched eco_fix]
save_stage route

lassign [cell_counts] added removed resized
write_summary eco_fix "eco_fix: $violations detailed route violations, $sized new cells sized, $ties tie cells\
  added, [llength $touched] nets routed again; against the start: $added cells added, $removed removed, $resized resized"

read_extracted $build/route.odb $build/eco_fixed.spef
report_stage eco_fixed
file delete $build/eco_fix.spef $build/eco_fixed.spef
