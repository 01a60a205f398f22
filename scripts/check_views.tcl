set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "views"}]
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "models/freq_synth.sv"}]
set stub [expr {[info exists ::env(STUB)] ? $::env(STUB) : "rtl/freq_synth.sv"}]
set faults 0

proc fail {text} {
  puts "FAIL $text"
  incr ::faults
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc same_pins {view pins expected} {
  foreach name [lsort [dict keys $expected]] {
    if {![dict exists $pins $name]} {
      fail "$view lacks $name"
    } elseif {[dict get $pins $name] ne [dict get $expected $name]} {
      fail "$view has $name as [dict get $pins $name], the LEF as [dict get $expected $name]"
    }
  }
  foreach name [lsort [dict keys $pins]] {
    if {![dict exists $expected $name]} {
      fail "only $view has $name"
    }
  }
}

proc verilog_pins {path} {
  set text [regsub -all {//[^\n]*} [read_text $path] ""]
  if {![regexp {module\s+freq_synth\s*\(([^;]*)\);} $text -> header]} {
    fail "$path has no module freq_synth"
    return {}
  }
  set pins {}
  foreach declaration [split $header ","] {
    if {![regexp {(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)} $declaration -> way high low name]} {
      fail "$path: unparsed port declaration '[string trim $declaration]'"
      continue
    }
    if {$high eq ""} {
      dict set pins $name $way
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set pins "$name\[$bit\]" $way
      }
    }
  }
  return $pins
}

# files and tools
if {![info exists ::env(FLOW_HOME)]} {
  puts "FAIL FLOW_HOME is not set"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach path [list $platform/lef/asap7_tech_1x_201209.lef $platform/openRoad/make_tracks.tcl $views/freq_synth.lef \
                $views/freq_synth_ss.lib $views/freq_synth_tt.lib $views/freq_synth_ff.lib $model $stub] {
  if {![file readable $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

# abstract
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/freq_synth.lef
} message]} {
  puts "FAIL the LEF does not read: $message"
  exit 1
}
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set master [[ord::get_db] findMaster freq_synth]
if {$master eq "NULL"} {
  puts "FAIL $views/freq_synth.lef has no MACRO freq_synth"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
if {$width != 45 * $units || $height != 45 * $units} {
  fail "size [expr {$width / double($units)}] x [expr {$height / double($units)}] um, not 45 x 45"
}
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}
if {[$master getSite] ne "NULL"} {
  fail "the macro names a site"
}

# m4 tracks as the flow makes them
if {![regexp -line {^make_tracks M4 .*-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} [read_text $platform/openRoad/make_tracks.tcl] -> offset pitch]} {
  puts "FAIL no M4 line in $platform/openRoad/make_tracks.tcl"
  exit 1
}
set track_offset [expr {round($offset * $units)}]
set track_pitch [expr {round($pitch * $units)}]
set m4_width [[$tech findLayer M4] getWidth]

set lef_pins {}
set supply_boxes {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set boxes [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
  }
  foreach box $boxes {
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid} {
        fail "pin $name is off the manufacturing grid"
      }
    }
  }
  switch [$term getSigType] {
    POWER -
    GROUND {
      set expected [dict get {VDDA POWER VSSA GROUND} $name]
      if {$expected ne [$term getSigType]} {
        fail "$name is USE [$term getSigType], not $expected"
      }
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "M9" || [$box yMin] != 0 || [$box yMax] != $height} {
          fail "$name has a shape that is not an M9 stripe over the full height"
        }
        lappend supply_boxes $box
      }
    }
    default {
      dict set lef_pins $name [string tolower [$term getIoType]]
      foreach box $boxes {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$box getTechLayer] getName] ne "M4"} {
          fail "$name is on [[$box getTechLayer] getName], not M4"
        } elseif {[$box yMax] - [$box yMin] != $m4_width} {
          fail "$name is [expr {([$box yMax] - [$box yMin]) / double($units)}] um wide, not the M4 minimum"
        } elseif {($centre - $track_offset) % $track_pitch} {
          fail "$name at y [expr {$centre / double($units)}] is off the M4 tracks"
        }
        if {[$box xMax] != $width} {
          fail "$name does not reach the east edge"
        }
        if {[$box yMin] < 2 * $units || [$box yMax] > 20 * $units} {
          fail "$name lies outside y 2 to 20 um"
        }
      }
    }
  }
}
foreach supply {VDDA VSSA} {
  if {[$master findMTerm $supply] eq "NULL"} {
    fail "no supply pin $supply"
  }
}

# obstructions: M1 to M3 and M6 to M8 over the whole macro; M4 and M5 over the whole macro but for an access
# window at the east edge around each signal pin, at most 0.3 um deep, reaching 0.096 um (M4) or 0.2 um (M5)
# beyond the pin. With M4 and M5 whole the router finds no access point, and M4 obstructions nearer than the
# wide-metal spacing (0.072 um) leave spacing faults at the pins.
set window_depth [expr {round(0.3 * $units)}]
set window_reach [dict create M4 [expr {round(0.096 * $units)}] M5 [expr {round(0.2 * $units)}]]
set pin_spacing [expr {round(0.072 * $units)}]
set pin_boxes {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$term getName]]
      }
    }
  }
}
set covered {}
set windowed_boxes [dict create M4 {} M5 {}]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "M9"} {
    foreach pin $supply_boxes {
      if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
        fail "the M9 obstruction touches a supply pin at x [expr {[$pin xMin] / double($units)}]"
      }
    }
  } elseif {[dict exists $windowed_boxes $layer]} {
    dict lappend windowed_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
    lappend covered $layer
  }
}
foreach layer {M1 M2 M3 M6 M7 M8} {
  if {$layer ni $covered} {
    fail "$layer is not obstructed over the whole macro"
  }
}

# no M4 obstruction within the wide-metal spacing of a pin
foreach pin $pin_boxes {
  lassign $pin pin_x0 pin_y0 pin_x1 pin_y1 name
  foreach box [dict get $windowed_boxes M4] {
    lassign $box x0 y0 x1 y1
    if {$x0 < $pin_x1 + $pin_spacing && $pin_x0 - $pin_spacing < $x1 && $y0 < $pin_y1 + $pin_spacing && $pin_y0 - $pin_spacing < $y1} {
      fail "an M4 obstruction lies within [expr {$pin_spacing / double($units)}] um of pin $name"
    }
  }
}

# every part of M4 and M5 outside the windows covered, judged exactly on the grid of all box and window edges
foreach layer {M4 M5} {
  set boxes [dict get $windowed_boxes $layer]
  if {![llength $boxes]} {
    fail "$layer has no obstruction"
    continue
  }
  set reach [dict get $window_reach $layer]
  set windows [lmap pin $pin_boxes {
    lassign $pin - y0 - y1
    list [expr {$width - $window_depth}] [expr {$y0 - $reach}] $width [expr {$y1 + $reach}]
  }]
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach box [concat $boxes $windows] {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max(0, min($width, $x0))}] [expr {max(0, min($width, $x1))}]
    lappend ys [expr {max(0, min($height, $y0))}] [expr {max(0, min($height, $y1))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set holes 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach box [concat $boxes $windows] {
        lassign $box x0 y0 x1 y1
        if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr holes
        if {$holes <= 5} {
          fail [format "%s is open at (%.3f, %.3f) um, outside every pin's access window" $layer \
            [expr {$x / $units}] [expr {$y / $units}]]
        }
      }
    }
  }
}
set free [expr {$width * $height}]
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M9"} {
    set free [expr {$free - ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
}
foreach pin $supply_boxes {
  set free [expr {$free - ([$pin xMax] - [$pin xMin]) * ([$pin yMax] - [$pin yMin])}]
}
if {$free < 0 || $free > [llength $supply_boxes] * 2 * $units * $height} {
  fail "M9 left open beside the supply pins is [expr {$free / double($units * $units)}] um2, more than 1 um on each side"
}

# timing views, units and conditions as in the kit's own corners
foreach corner {SS TT FF} {
  set path $views/freq_synth_[string tolower $corner].lib
  set text [read_text $path]
  set kit [read_text [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib] 0]]
  foreach pattern {{time_unit : "([^"]+)"} {voltage_unit : "([^"]+)"} {capacitive_load_unit \(([^)]+)\)} {nom_voltage : ([\d.]+)}
                   {nom_temperature : ([-\d.]+)} {nom_process : ([\d.]+)}} {
    set kit_value ""
    set value ""
    regexp $pattern $kit -> kit_value
    regexp $pattern $text -> value
    if {$kit_value eq "" || $value ne $kit_value} {
      fail "$path: [lindex [split $pattern] 0] is '$value', the kit's $corner '$kit_value'"
    }
  }
  if {[catch { read_liberty $path } message]} {
    fail "$path does not read: $message"
    continue
  }
  set library [lindex [regexp -inline {library\s*\(\s*(\w+)\s*\)} $text] 1]
  set cell [get_lib_cells -quiet $library/freq_synth]
  if {$cell eq ""} {
    fail "$path has no cell freq_synth"
    continue
  }
  if {[get_property $cell area] != 2025} {
    fail "$path: area [get_property $cell area], not 2025"
  }
  if {![get_property $cell dont_use]} {
    fail "$path: freq_synth is not dont_use"
  }
  set names [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      dict set pins $name [get_property $pin direction]
    }
  }
  same_pins [file tail $path] $pins $lef_pins
}

# simulation model and synthesis stub
same_pins $model [verilog_pins $model] $lef_pins
same_pins $stub [verilog_pins $stub] $lef_pins

puts "[dict size $lef_pins] signal pins, [llength $supply_boxes] supply stripes, $faults faults"
if {$faults} {
  puts "VIEWS FAIL"
  exit 1
}
puts "VIEWS PASS"
exit 0
