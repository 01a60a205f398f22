# Scan chains in clock order: each chain keeps its flops, its ports and its scan-out buffer, and is stitched
# again after the tree so that a link never runs from an earlier clock to a later one by more than a bin.
# Within a bin the flops are taken by height, up and down in turn, as the placement-ordered chains were.

# the scan flop that a scan net leads to, through any buffers that repair put on it
proc scan_follow {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $inst $iterm]
    }
    if {[regexp {^BUF} $master] && ![string match scan_out_buffer_* [$inst getName]]} {
      set found [scan_follow [[$inst findITerm Y] getNet]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

# flops of one chain in stitch order, from the net that its scan_in port feeds
proc scan_chain_flops {net} {
  set flops {}
  while {[llength [set found [scan_follow $net]]]} {
    set inst [lindex $found 0]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# buffers whose output reaches only scan inputs, which the new links make needless
proc scan_only_buffer {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [regexp {^(scan_out_buffer|port_buffer)} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getBTermCount]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      if {!([string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI")
          && ![scan_only_buffer $load]} {
        return 0
      }
    }
  }
  return 1
}

proc scan_reorder {chains bin_ps arrivals} {
  set report {}
  set record {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer [$::block findInst scan_out_buffer_$chain]
    if {$out_buffer eq "NULL"} {
      error "scan_order: no scan_out_buffer_$chain"
    }

    # the port side: the port's own buffer, if placement gave it one
    set head $in_net
    foreach iterm [$in_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match port_buffer* [$inst getName]]} {
        set head [[$inst findITerm Y] getNet]
      }
    }
    set flops [scan_chain_flops $head]
    set last [lindex $flops end]
    if {[[[$out_buffer findITerm A] getNet] getName] ne [[[$last findITerm QN] getNet] getName]} {
      error "scan_order: chain $chain does not end at scan_out_buffer_$chain"
    }

    # old links and their scan-only buffers
    set removed 0
    foreach inst $flops {
      set si [$inst findITerm SI]
      set net [$si getNet]
      $si disconnect
      if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && [scan_only_buffer [$driver getInst]]} {
          set buffer [$driver getInst]
          set input [[$buffer findITerm A] getNet]
          odb::dbInst_destroy $buffer
          if {[llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
          }
          incr removed
          set net $input
          set driver [$net getFirstOutput]
        }
      }
    }

    # bins of the fast corner's arrival, latest first, the flops in each by height, up and down in turn
    set binned [dict create]
    foreach inst $flops {
      set name [string map {\\ ""} [$inst getName]]/CLK
      set bin [expr {int(floor(-[dict get $arrivals $name ff] / $bin_ps))}]
      lassign [$inst getLocation] x y
      dict lappend binned $bin [list $inst $y]
    }
    set order {}
    set upward 1
    foreach bin [lsort -integer [dict keys $binned]] {
      set members [lsort -integer -index 1 {*}[expr {$upward ? "" : "-decreasing"}] [dict get $binned $bin]]
      set order [concat $order [lmap member $members {lindex $member 0}]]
      set upward [expr {!$upward}]
    }

    set previous $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    lappend report [format "scan_order: chain %d, %d flops in %d bins, %d scan buffers removed" $chain \
      [llength $flops] [dict size $binned] $removed]
    lappend record [format "chain %d: %d flops, %s to %s" $chain [llength $order] [[lindex $order 0] getName] \
      [[lindex $order end] getName]]
  }

  # the stitching record that check-scan compares the final netlist with, in the global placement's format
  set handle [open $::reports/scan_chains.txt w]
  puts $handle [join $record \n]
  close $handle
  return $report
}
