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
read_db $build/route.odb
set_parasitic_estimates
read_constraints
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# extracted parasitics
# The extractor rewrites the wires that it reads in a form that the detailed router takes for broken, so the
# routed database is extracted in a session of its own, and this session extracts only after its result is
# saved. The timer sees the extractor's result only once it is read back as SPEF.
file delete $build/eco_before.spef
exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) << "
  read_db $build/route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/eco_before.spef
" >@ stdout 2>@ stderr

# The estimate first makes the resizer estimate each net that it adds or changes, which would otherwise have no
# wire at all. The SPEF replaces it on every net that the extractor saw.
estimate_parasitics -placement
read_spef -corner ss $build/eco_before.spef
read_spef -corner ff $build/eco_before.spef
report_stage eco_before

foreach inst [$block getInsts] {
  if {[string match chan_clk_branch_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# each net's pins and their places, to find the nets whose wires must go
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# the global routes in the database are the reference for the nets changed from here on
global_route -start_incremental

set buffered [buffer_input_ports eco_port_buffer]
puts "eco: [llength $buffered] input ports buffered: $buffered"

# The SRAM clock pins hung on the register leaves slow those leaves' edges beyond the clock slew limit, so
# each SRAM gets a buffer of its own beside its pin, driven from the net ahead of its leaf.
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set core [$block getCoreArea]
set sram_buffers 0
foreach clock_pin [concat {*}[lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getITerms] : [continue]}}]] {
  set inst [$clock_pin getInst]
  if {[[$clock_pin getMTerm] getName] ni {clk wclk rclk} || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  set sinks [lmap iterm [[$clock_pin getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$driver eq "NULL" || [llength $sinks] == 1} {
    continue
  }
  set leaf [$driver getInst]
  if {![regexp {^BUF} [[$leaf getMaster] getName]]} {
    continue
  }
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master eco_sram_clock_$sram_buffers]
  set net [odb::dbNet_create $block eco_sram_clock_net_$sram_buffers]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set box [$clock_pin getBBox]
  set macro [$inst getBBox]
  set x [expr {[$box xMin] <= [$macro xMin] + 100 ? [$macro xMin] - 2000 : [$macro xMax] + 1000}]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], $x))}]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  incr sram_buffers
}
puts "eco: $sram_buffers SRAM clock pins on buffers of their own"
global_connect

# timing repair on the extracted wires
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS)

# only new and resized cells move
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
      && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_connect

# The router keeps the wires of every other net. Their guides stay in the database too, because without them
# the router could not repair the nets that it rips up near the new wires.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
set added [llength [lmap inst [$block getInsts] {expr {[dict exists $masters [$inst getName]] ? [continue] : $inst}}]]
set resized [llength [lmap inst [$block getInsts] {
  expr {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName] ? $inst : [continue]}
}]]
puts "eco: $added cells added, $resized resized, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/eco_antennas.txt
save_stage eco

# the repaired design, extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_after.spef
read_spef -corner ss $build/eco_after.spef
read_spef -corner ff $build/eco_after.spef
report_stage eco
file delete $build/eco_before.spef $build/eco_after.spef

set handle [open $reports/eco.summary a]
puts $handle "eco: $violations detailed route violations, [llength $buffered] input ports buffered, $added cells added,\
  $resized resized, $rerouted nets routed"
close $handle
puts "eco: $violations detailed route violations"
