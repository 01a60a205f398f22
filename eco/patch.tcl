source flow/common.tcl
source eco/netlist.tcl

read_libraries
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# each net's pins in the start database, for the nets that later steps must route again
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set handle [open $build/start_nets.txt w]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts $handle [list [$net getName] [net_pins $net]]
  }
}
close $handle
set handle [open $build/start_cells.txt w]
foreach inst [$block getInsts] {
  puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $handle

# nets of the patched netlist that the start netlist computes already, by simulation of both
exec python3 eco/match.py $::env(ECO_START_NETLIST) $build/synth.v $build/matches.txt \
  {*}$::env(SS_LIBS) {*}$::env(SRAM_LIBS) $::env(SYNTH_VIEW_SS) >@ stdout 2>@ stderr

# start netlist against the patched one
set old [read_netlist $::env(ECO_START_NETLIST)]
set new [read_netlist $build/synth.v]
name_register_copies old database_names
name_register_copies new new_names
proc database_inst {name} {
  if {[dict exists $::database_names $name]} {
    set name [dict get $::database_names $name]
  }
  return [$::block findInst $name]
}
if {[dict get $old ports] ne [dict get $new ports]} {
  error "eco: the patched netlist changes the ports"
}
set old_cones [register_cones $old]
set new_cones [register_cones $new]
set new_drivers [net_drivers $new]

# Registers are compared by the leaves of their input cones. A register whose leaves are unchanged keeps the
# gates that the database has for it, even where the new synthesis built them otherwise. Outside the units
# that the patch changes, synthesis alone can change a cone's leaves (a redundant input kept or dropped);
# such a register keeps its gates too, and the sign-off's equivalence check compares it with the new netlist.
set changed {}
set added {}
set resynthesized {}
dict for {name cone} $new_cones {
  if {![dict exists $old_cones $name]} {
    lappend added $name
    lappend changed $name
  } elseif {$cone ne [dict get $old_cones $name]} {
    if {[lindex [split $name .] 0] in $::env(ECO_UNITS)} {
      lappend changed $name
    } else {
      lappend resynthesized $name
    }
  }
}
dict for {name cone} $new_cones {
  if {[lindex [split $name .] 0] ni $::env(ECO_UNITS)} {
    foreach leaf [concat {*}[dict values $cone]] {
      if {[regexp {^cell (.*)/[^/]+$} $leaf -> leaf_cell] && $leaf_cell in $added} {
        error "eco: $name, outside the patched units, reads the new register $leaf_cell"
      }
    }
  }
}
puts "eco: [llength $resynthesized] registers outside the patched units kept although synthesis changed\
  their cones' leaves: $resynthesized"
foreach name [dict keys $old_cones] {
  if {![dict exists $new_cones $name]} {
    error "eco: register $name is gone from the patched netlist; the stage adds and rewires registers only"
  }
}

# macro inputs and output ports keep their cones; the stage does not rewire them
proc endpoint_cones {netlist drivers} {
  global cone_leaf_memo
  array unset cone_leaf_memo
  set cones [dict create]
  dict for {name cell} [dict get $netlist cells] {
    lassign $cell master pins
    if {[is_leaf_master $master] && ![is_register_master $master] && ![string match TIE* $master]} {
      dict for {pin net} $pins {
        if {![dict exists $drivers $net] || [dict get $drivers $net] ne [list $name $pin]} {
          dict set cones "$name/$pin" [cone_leaves $netlist $drivers $net]
        }
      }
    }
  }
  dict for {port direction} [dict get $netlist ports] {
    if {$direction eq "output"} {
      dict set cones $port [cone_leaves $netlist $drivers $port]
    }
  }
  return $cones
}
set old_endpoints [endpoint_cones $old [net_drivers $old]]
set new_endpoints [endpoint_cones $new $new_drivers]
dict for {endpoint cone} $new_endpoints {
  if {![dict exists $old_endpoints $endpoint] || [dict get $old_endpoints $endpoint] ne $cone} {
    error "eco: the cone of $endpoint changed, which this stage does not rewire"
  }
}
puts "eco: [llength $changed] registers with a changed cone, [llength $added] of them new"

# New registers, unplaced until the placement step. A plain flop takes its scan twin with the scan enable, as
# in the flow's floorplan stage, and the placement step links it into a chain.
set scan_twins [dict create]
foreach pair $::env(SCAN_CELL_SIZES) {
  lassign [split $pair :] plain scan
  dict set scan_twins $plain $scan
}
set scan_enable [$block findNet scan_en]
foreach name $added {
  set master_name [lindex [dict get $new cells $name] 0]
  if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master_name -> size flavour] && [dict exists $scan_twins $size]
      && ![string match *stage1* $name]} {
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $size]$flavour] $name]
    [$inst findITerm SE] connect $scan_enable
    puts "eco: $name as [[$inst getMaster] getName], to be linked into a scan chain"
  } else {
    odb::dbInst_create $block [$db findMaster $master_name] $name
  }
}

# The net that a leaf of the patched netlist stands for in the database: a register's or macro's own output,
# an input port after its port buffer, or a new tie cell.
set created_cells {}
set created_nets {}
set tie_nets [dict create]
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port net for $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}
proc new_net {} {
  set net [odb::dbNet_create $::block eco1_net_[llength $::created_nets]]
  lappend ::created_nets [$net getName]
  return $net
}
proc new_cell {master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] eco1_cell_[llength $::created_cells]]
  lappend ::created_cells [$inst getName]
  return $inst
}

# The copied cones read an existing net through a tap cell of their own, placed at the driver of the net
# that it taps, so that their wires load the tap and not the net. A register's own output is often weak and
# on a critical path, so the tap is taken where the net's buffers and inverters give the most loads, with an
# inverter for a tap point of the other polarity.
set taps [dict create]
proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}
proc tap_point {net} {
  set best [list $net 0]
  set best_loads [load_count $net]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || [llength [$output getBTerms]]} {
        continue
      }
      set parity [expr {$inverted ^ [string match INV* $master]}]
      lappend queue [list $output $parity]
      if {[load_count $output] > $best_loads} {
        set best [list $output $parity]
        set best_loads [load_count $output]
      }
    }
  }
  return $best
}
proc tap {net {inverted 0}} {
  global taps
  if {[$net getFirstOutput] eq "NULL" && !$inverted} {
    return $net
  }
  set name [list [$net getName] $inverted]
  if {![dict exists $taps $name]} {
    if {[$net getFirstOutput] eq "NULL"} {
      lassign [list $net 0] point parity
    } else {
      lassign [tap_point $net] point parity
    }
    set master [expr {$parity ^ $inverted ? "INVx1_ASAP7_75t_R" : [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]}]
    set cell [odb::dbInst_create $::block [$::db findMaster $master] eco1_tap_[dict size $taps]]
    lappend ::created_cells [$cell getName]
    set output [new_net]
    [$cell findITerm A] connect $point
    [$cell findITerm Y] connect $output
    dict set taps $name $output
  }
  return [dict get $taps $name]
}

# Nets of the patched netlist that the start netlist computes already (eco/match.py, by simulation of both
# netlists on the same values): a changed cone reads the database's net there, through a tap, in place of a
# second copy of its gates. The first candidate that the database still holds with a driver is taken.
set matches [dict create]
set handle [open $build/matches.txt]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] ne "#"} {
    set fields [split $line \t]
    dict set matches [lindex $fields 0] [lrange $fields 1 end]
  }
}
close $handle
proc matched_net {net} {
  if {![dict exists $::matches $net]} {
    return {}
  }
  set candidates [lassign [dict get $::matches $net] polarity]
  foreach name $candidates {
    set db_net [$::block findNet $name]
    if {$db_net ne "NULL" && ([$db_net getFirstOutput] ne "NULL" || [llength [$db_net getBTerms]])} {
      return [list $db_net $polarity]
    }
  }
  return {}
}

# each net of the patched netlist in a changed cone, built once
array set built {}
set reuse_count 0
proc build_net {net} {
  global built new new_drivers block tie_nets reuse_count
  if {[info exists built($net)]} {
    return $built($net)
  }
  set match [matched_net $net]
  if {[llength $match]} {
    set built($net) [tap {*}$match]
    incr reuse_count
    return $built($net)
  }
  if {![dict exists $new_drivers $net]} {
    set built($net) [tap [port_net $net]]
    return $built($net)
  }
  lassign [dict get $new_drivers $net] cell pin
  lassign [dict get $new cells $cell] master pins
  if {[string match TIE* $master]} {
    if {![dict exists $tie_nets $master]} {
      set tie [new_cell $master]
      set tie_net [new_net]
      [$tie findITerm $pin] connect $tie_net
      dict set tie_nets $master $tie_net
    }
    set built($net) [dict get $tie_nets $master]
    return $built($net)
  }
  if {[is_leaf_master $master]} {
    set inst [database_inst $cell]
    if {$inst eq "NULL"} {
      error "eco: leaf $cell of a changed cone is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [new_net]
    }
    set built($net) [expr {$cell in $::added ? [$iterm getNet] : [tap [$iterm getNet]]}]
    return $built($net)
  }
  set gate [new_cell $master]
  set output [new_net]
  [$gate findITerm $pin] connect $output
  set built($net) $output
  dict for {input_pin input_net} $pins {
    if {$input_pin ne $pin} {
      [$gate findITerm $input_pin] connect [build_net $input_net]
    }
  }
  return $output
}

# the changed registers' inputs, rewired to the copied cones; the clocks are hung in the placement step
set old_nets {}
foreach name $changed {
  set inst [database_inst $name]
  lassign [dict get $new cells $name] master pins
  dict for {pin net} $pins {
    if {$pin in {CLK QN Q}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
    $iterm connect [build_net $net]
  }
  # the new registers' outputs, where the copied cones read them
  foreach pin {QN Q} {
    if {[dict exists $pins $pin] && [[$inst findITerm $pin] getNet] eq "NULL"} {
      [$inst findITerm $pin] connect [build_net [dict get $pins $pin]]
    }
  }
}

# Dead gates: a cell that no longer drives a load goes, and its input nets are looked at in turn. Clock
# cells, registers, macros and port nets stay.
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_leaf_master $master] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
global_connect

# record for the later steps and the sign-off's exceptions
set handle [open $build/eco_cells.txt w]
foreach name $added {
  puts $handle [list register $name]
}
foreach name $changed {
  if {$name ni $added} {
    puts $handle [list rewired $name]
  }
}
foreach name $created_cells {
  puts $handle [list added $name [[[$block findInst $name] getMaster] getName]]
}
foreach cell $removed {
  puts $handle [list removed {*}$cell]
}

# registers of the patched netlist on each new register's clock net, among which the nearest leaf is found
foreach name $added {
  set clock [dict get [lindex [dict get $new cells $name] 1] CLK]
  set peers {}
  dict for {peer cell} [dict get $new cells] {
    lassign $cell master pins
    if {$peer ni $added && [is_register_master $master] && [dict exists $pins CLK] && [dict get $pins CLK] eq $clock} {
      lappend peers $peer
    }
  }
  puts $handle [list clock $name {*}$peers]
}
close $handle

puts "eco: [llength $created_cells] cells added ([dict size $taps] of them tap buffers), [llength $removed] dead gates\
  removed, [llength $created_nets] nets added, $reuse_count nets taken from the database"
write_db $build/patched.odb
