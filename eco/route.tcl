source flow/common.tcl
source eco/session.tcl

eco_session $build/placed.odb
set start_state [list $start_nets $start_cells]
set touched [touched_nets $start_state]
puts "eco: [llength $touched] nets changed by the patch and the placement"

# Extracted parasitics of the placed database: a touched net keeps its extracted wire, which misses only its
# new pins; the nets that the patch added carry none until the placement estimate below.
read_extracted $build/placed.odb $build/eco_placed.spef
report_stage eco_placed

# The global router takes the database's routes as given and routes again the nets that change from here.
global_route -start_incremental

# Setup is repaired on the placement estimate, which gives the new nets their wires (with the extracted
# parasitics alone they would have none, and the copied gates look fast until they are routed). The
# resizer may size and buffer anywhere there; every start cell then gets its own master back, so that only
# new cells are sized, and the buffers that it added stay as new cells.
estimate_parasitics -placement
report_stage eco_estimated
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_last_gasp
set restored [start_masters]
foreach inst $restored {
  $inst swapMaster [$db findMaster [lindex [dict get $start_cells [$inst getName]] 0]]
}
puts "eco: [llength $restored] start cells given their own master back"
report_stage eco_estimated_repaired

# Hold is repaired on the extracted wires again, where the start cells' thin hold paths are measured as the
# sign-off measures them; the new nets carry no wire there, which makes their hold paths look shorter.
read_spef -corner ss $build/eco_placed.spef
read_spef -corner ff $build/eco_placed.spef
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS)
if {[llength [start_masters]]} {
  error "eco: the hold repair resized start cells: [lmap inst [start_masters] {$inst getName}]"
}
report_stage eco_repaired

legalize_new_cells
set touched [touched_nets $start_state]
set violations [route_touched $touched eco]
save_stage eco_route

lassign [cell_counts] added removed resized
write_summary eco "eco: $violations detailed route violations, $added cells added, $removed removed,\
  $resized resized, [llength $touched] nets routed again"

# the routed result, extracted in a session of its own
read_extracted $build/eco_route.odb $build/eco_routed.spef
report_stage eco_routed
file delete $build/eco_placed.spef $build/eco_routed.spef
