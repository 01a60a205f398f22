# Reading of a flat structural netlist as Yosys writes it, and the register fan-in cones in it. Names are
# returned as the database writes them: an escaped identifier loses its backslash and has its brackets
# escaped, a bit of a vector keeps its index.

proc db_name {token} {
  if {[string index $token 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $token 1 end]]
  }
  return $token
}

# returns a dict with ports (name -> direction, one entry a bit) and cells (name -> {master pins}), where
# pins is a dict of pin name -> net name
proc read_netlist {file} {
  set handle [open $file]
  set ports [dict create]
  set cells [dict create]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {$cell ne ""} {
      if {[regexp {^\s*\.(\w+)\(\{(.*)\}\),?\s*$} $line -> pin nets]} {
        # a bus of a macro, most significant bit first
        set bits [regexp -all -inline {\\\S+|[^\s,]+} $nets]
        set width [llength $bits]
        for {set bit 0} {$bit < $width} {incr bit} {
          dict set pins "$pin\[[expr {$width - 1 - $bit}]\]" [db_name [lindex $bits $bit]]
        }
      } elseif {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
        dict set pins $pin [db_name [string trim $net]]
      } elseif {[regexp {^\s*\);} $line]} {
        dict set cells $cell [list $master $pins]
        set cell ""
      } else {
        error "netlist: line not read in cell $cell: $line"
      }
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(\S+)\s+(\\\S+|\S+)\s+\($} $line -> master name]} {
      set cell [db_name $name]
      set pins [dict create]
    } elseif {[regexp {^\s*assign\s} $line]} {
      error "netlist: assign statements are not read: $line"
    }
  }
  close $handle
  return [dict create ports $ports cells $cells]
}

# register, latch, clock gate, tie cell or macro: where a cone stops
proc is_leaf_master {master} {
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|TIE)} $master]} {
    return 1
  }
  return [expr {![string match *_ASAP7_75t_* $master]}]
}

proc is_register_master {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]
}

# net -> {cell pin} of its driver; output pins are found from the database's masters
proc net_drivers {netlist} {
  set drivers [dict create]
  dict for {name cell} [dict get $netlist cells] {
    lassign $cell master pins
    set mmaster [[ord::get_db] findMaster $master]
    if {$mmaster eq "NULL"} {
      error "netlist: no master $master for $name"
    }
    dict for {pin net} $pins {
      set mterm [$mmaster findMTerm $pin]
      if {$mterm eq "NULL"} {
        error "netlist: $master has no pin $pin"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set drivers $net [list $name $pin]
      }
    }
  }
  return $drivers
}

# the leaves that a net depends on: register and macro pins, ports and constants
proc cone_leaves {netlist drivers net {seen {}}} {
  upvar #0 cone_leaf_memo memo
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  if {![dict exists $drivers $net]} {
    set memo($net) [list "port $net"]
    return $memo($net)
  }
  lassign [dict get $drivers $net] cell pin
  lassign [dict get $netlist cells $cell] master pins
  if {[is_leaf_master $master]} {
    set memo($net) [list [expr {[string match TIE* $master] ? "const $master" : "cell $cell/$pin"}]]
    return $memo($net)
  }
  set leaves {}
  dict for {input_pin input_net} $pins {
    if {$input_pin ne $pin} {
      lappend leaves {*}[cone_leaves $netlist $drivers $input_net]
    }
  }
  set memo($net) [lsort -unique $leaves]
  return $memo($net)
}

# every register's input pins but the clock, with the leaves of each
proc register_cones {netlist} {
  global cone_leaf_memo
  array unset cone_leaf_memo
  set drivers [net_drivers $netlist]
  set cones [dict create]
  dict for {name cell} [dict get $netlist cells] {
    lassign $cell master pins
    if {![is_register_master $master]} {
      continue
    }
    dict for {pin net} $pins {
      if {$pin in {CLK D SETN RESETN}} {
        if {$pin ne "CLK"} {
          dict set cones $name $pin [cone_leaves $netlist $drivers $net]
        }
      }
    }
  }
  return $cones
}

# Registers that synthesis names by number are copies of a named register with the same inputs. Each is
# renamed after that register, so that both netlists call it alike; the dict aliases gives the netlist's own
# name of every renamed register.
proc name_register_copies {netlist_name aliases_name} {
  upvar $netlist_name netlist $aliases_name aliases
  set aliases [dict create]
  set by_inputs [dict create]
  set numbered {}
  dict for {name cell} [dict get $netlist cells] {
    lassign $cell master pins
    if {![is_register_master $master]} {
      continue
    }
    set inputs [list $master [dict filter $pins script {pin net} {expr {$pin ni {Q QN}}}]]
    if {[regexp {^_\d+_$} $name]} {
      lappend numbered $name $inputs
    } else {
      dict lappend by_inputs $inputs $name
    }
  }
  set copies [dict create]
  foreach {name inputs} [lsort -stride 2 -index 0 -dictionary $numbered] {
    if {![dict exists $by_inputs $inputs] || [llength [dict get $by_inputs $inputs]] != 1} {
      error "netlist: register $name is no copy of exactly one named register"
    }
    set original [lindex [dict get $by_inputs $inputs] 0]
    dict incr copies $original
    set alias "$original.copy[dict get $copies $original]"
    dict set aliases $alias $name
    dict set netlist cells $alias [dict get $netlist cells $name]
    dict unset netlist cells $name
  }
}
