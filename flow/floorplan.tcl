source flow/common.tcl

read_libraries
read_verilog $build/synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# macros by master and name
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

set synth [find_macros freq_synth *]
set align_buffers [find_macros fakeregfile_128x64 *u_align_*]
set tables [find_macros fakeregfile_64x64 *u_lookup*]
set banks [find_macros fakeram_256x64 *u_hist_*]
set history [find_macros fakeram7_2048x39 *u_history*]
foreach {name list count} [list synthesizer $synth 1 "alignment buffers" $align_buffers 3 tables $tables 12 \
    "histogram banks" $banks 6 history $history 1] {
  if {[llength $list] != $count} {
    error "floorplan: found [llength $list] $name, expected $count"
  }
}

# sizes and regions
lassign [master_size freq_synth] synth_width synth_height
lassign [master_size fakeregfile_128x64] buffer_width buffer_height
lassign [master_size fakeregfile_64x64] table_width table_height
lassign [master_size fakeram_256x64] bank_width bank_height
lassign [master_size fakeram7_2048x39] history_width history_height
lassign $::env(SYNTH_ORIGIN_UM) synth_x synth_y
set keepout $::env(KEEPOUT_UM)
set channel $::env(MACRO_CHANNEL_UM)
set multiplier_channel $::env(MULTIPLIER_CHANNEL_UM)
set keepout_x [expr {$synth_x + $synth_width + $keepout}]
set keepout_y [expr {$synth_y + $synth_height + $keepout}]
set margin $::env(CORE_MARGIN_UM)

# outline from the synthesized area: the height is at least the west stack of keep-out, calibration banks
# and table columns, and the width at least the south band
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set site_width 0.054
set row_height 0.270
set core_area [expr {$instance_area / $::env(CORE_UTILIZATION)}]
set stack_height [expr {$keepout_y + $bank_height + 3 * $table_height + $margin}]
set band_width [expr {$keepout_x + 2 * (2 * $bank_width + $channel) + $channel + $history_width + $::env(EAST_STRIP_UM)}]
set height [expr {max(sqrt($core_area / $::env(CORE_ASPECT)) + 2 * $margin, $stack_height)}]
set width [expr {max($core_area / ($height - 2 * $margin) + 2 * $margin, $band_width)}]
set height [expr {ceil($height / $row_height - 1e-9) * $row_height}]
set width [expr {ceil($width / $site_width - 1e-9) * $site_width}]
set aspect [expr {$width / $height}]
set utilization [expr {100.0 * $instance_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]
puts [format "floorplan: instance area %.0f um2, die %.3f x %.3f um (aspect %.3f), core utilization %.1f%%" \
  $instance_area $width $height $aspect $utilization]
puts [format "floorplan: least height %.2f um (west stack), least width %.2f um (south band)" $stack_height $band_width]
if {$aspect > $::env(MAX_ASPECT) || 1.0 / $aspect > $::env(MAX_ASPECT)} {
  error "floorplan: aspect $aspect beyond $::env(MAX_ASPECT)"
}

# The core stands one margin inside the die, so that the outer rails keep their vias.
odb::dbDoubleProperty_create $block synthesis_instance_area $instance_area
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Every macro's pins lie on M4 at 0.012 um + k x 0.048 um from its origin, so the origin goes on a multiple of
# the M4 pitch to put the pins on the router's tracks: down for macros hung from the top edge, up for those
# standing on the bottom edge.
set m4_pitch 0.048
proc on_m4_grid {y direction} {
  set steps [expr {$y / $::m4_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $::m4_pitch}]
}
proc m4_pitches {length} {
  return [expr {ceil($length / $::m4_pitch - 1e-6) * $::m4_pitch}]
}

set pair_width [expr {2 * $bank_width + $channel}]
set bank_row_end [expr {$keepout_x + 2 * $pair_width}]
set history_x [expr {$width - $::env(EAST_STRIP_UM) - $history_width}]
set history_y $margin
set lookup_width [expr {4 * $table_width + 2 * $multiplier_channel}]
set lookup_x [expr {$history_x - $channel - $lookup_width}]
set table_pitch [m4_pitches $table_height]
set lookup_y [on_m4_grid [expr {$height - $margin - 3 * $table_pitch}] down]
set calibration_x [expr {$lookup_x - $pair_width}]
set calibration_y [expr {$lookup_y - $bank_height}]
set align_x $::env(WEST_STRIP_UM)
set align_y [expr {$height - $margin - 3 * $buffer_height}]

# the band widths must add up
set checks [list \
  "history channel" [expr {$history_x - $bank_row_end}] $channel \
  "calibration pair above the keep-out" [expr {$calibration_y - $keepout_y}] 0 \
  "calibration pair above the bank row" [expr {$calibration_y - $margin - $bank_height}] $channel \
  "correlator width" [expr {$calibration_x - $align_x - $buffer_width}] $channel \
  "history height" [expr {$height - 2 * $margin - $history_height}] 0 \
  "alignment column above the keep-out" [expr {$align_y - $keepout_y}] $channel]
foreach {name value minimum} $checks {
  puts [format "floorplan: %-38s %7.2f um (at least %s)" $name $value $minimum]
  if {$value < $minimum - 1e-6} {
    error "floorplan: $name is $value um, less than $minimum"
  }
}

proc place {inst x y orient {direction down}} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um [on_m4_grid $y $direction]]
  $inst setPlacementStatus FIRM
}

place $synth $synth_x $synth_y R0

# alignment column, reader 0 on top, pins east
foreach inst $align_buffers index {0 1 2} {
  set align_pitch [m4_pitches $buffer_height]
  place $inst $align_x [expr {$height - $margin - ($index + 1) * $align_pitch}] MY
}

# lookup block: one column per lane, readers 0 to 2 from the top, lane pairs facing their multiplier channel
set column_x [list $lookup_x \
  [expr {$lookup_x + $table_width + $multiplier_channel}] \
  [expr {$lookup_x + 2 * $table_width + $multiplier_channel}] \
  [expr {$lookup_x + 3 * $table_width + 2 * $multiplier_channel}]]
set column_orient {MY R0 MY R0}
foreach inst $tables {
  if {![regexp {reader\D*(\d+).*lane\D*(\d+)} [$inst getName] -> reader lane]} {
    error "floorplan: no reader and lane index in [$inst getName]"
  }
  place $inst [lindex $column_x $lane] [expr {$lookup_y + (2 - $reader) * $table_pitch}] [lindex $column_orient $lane]
}

# histogram banks: readers 0 and 1 on the south edge, reader 2 under the lookup block
foreach inst $banks {
  if {![regexp {u_hist_(\d+)\D+(\d+)} [$inst getName] -> reader bank]} {
    error "floorplan: no reader and bank index in [$inst getName]"
  }
  if {$reader < 2} {
    set x [expr {$keepout_x + $reader * $pair_width}]
    set y $margin
    set direction up
  } else {
    set x $calibration_x
    set y $calibration_y
    set direction down
  }
  if {$bank == 0} {
    place $inst $x $y MY $direction
  } else {
    place $inst [expr {$x + $bank_width + $channel}] $y R0 $direction
  }
}

place $history $history_x $history_y R0 up

# synthesizer keep-out: no rows, a hard blockage
odb::dbBlockage_create $block 0 0 [um $keepout_x] [um $keepout_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [um $keepout_y] || [$box xMin] >= [um $keepout_x]} {
    continue
  }
  set name [$row getName]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set sites [expr {([$box xMax] - [um $keepout_x]) / [um $site_width]}]
  set start [expr {[$box xMax] - $sites * [um $site_width]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $start $origin_y $orient HORIZONTAL $sites [um $site_width]
}

# rows beside macros, and taps
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x 1 -halo_width_y 1 -row_min_width $::env(SHORT_ROW_UM)
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# pins by side, evenly spread on the tracks of M4 (west, east) and M5 (south)
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports $name\[*\]] {
    regexp {\[(\d+)\]$} [get_name $port] -> bit
    lappend bits $bit
  }
  return [lmap bit [lsort -integer -decreasing $bits] {string cat $name "\[$bit\]"}]
}

proc spread_pins {pins side from to} {
  set count [llength $pins]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  foreach pin $pins index [lsearch -all $pins *] {
    set position [expr {$from + $index * $step}]
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $side {
      west { place_pin -pin_name $pin -layer M4 -location [list 0 $track] -pin_size {0.240 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $pin -layer M4 -location [list $::width $track] -pin_size {0.240 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer M5 -location [list $track 0] -pin_size {0.024 0.240} -force_to_die_boundary }
    }
  }
}

# detector stream west, reader 2 lowest like the alignment column
set west_pins [concat chan_clk [bus_bits det_data] det_valid det_cfg]
spread_pins $west_pins west [expr {$keepout_y + 2}] [expr {$height - 2}]

# decoder side east, LLR words beside the lookup block and the decisions below them
set llr_pins [concat [bus_bits llr_data] llr_valid llr_resp [bus_bits llr_tag]]
spread_pins $llr_pins east $lookup_y [expr {$height - 2}]
set decision_pins [concat [bus_bits dec_bits] dec_valid dec_good]
spread_pins $decision_pins east [expr {$lookup_y - 12}] [expr {$lookup_y - 4}]

# reference clock beside the synthesizer, under its pin when that faces south
set reference_x [expr {$keepout_x - $keepout / 2.0}]
foreach iterm [$synth getITerms] {
  if {[[$iterm getMTerm] getName] ne "ref_clk"} {
    continue
  }
  set pin_box [$iterm getBBox]
  if {[$pin_box yMin] <= [um [expr {$synth_y + 0.5}]]} {
    set reference_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  }
}
spread_pins ref_clk south $reference_x $reference_x

# reset and test pins in the gap between the bank row and the history column
set test_pins [concat rst_n scan_clk scan_mode scan_en [bus_bits scan_in] [bus_bits scan_out]]
spread_pins $test_pins south [expr {$bank_row_end + 2}] [expr {$history_x - 2}]

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
  error "floorplan: ports without a side: $unplaced"
}

source flow/scan_replace.tcl

# figures
set handle [open $reports/floorplan.txt w]
puts $handle [format "die %.3f x %.3f um, aspect %.3f, core margin %.2f um" $width $height $aspect $margin]
puts $handle [format "instance area at synthesis %.0f um2, core utilization %.1f%%" $instance_area $utilization]
puts $handle [format "synthesizer keep-out 0 0 %.3f %.3f" $keepout_x $keepout_y]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
  set box [$inst getBBox]
  puts $handle [format "%-48s %-20s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
puts [exec cat $reports/floorplan.txt]

save_stage floorplan
