# Chains by placement: the scan flops are cut into equal vertical stripes, one a chain from west to east,
# and each chain runs up the west half of its stripe and down the east half, starting and ending at its
# south pins.
set chains $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: $count scan flops for $chains chains"
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

# The chain outputs are tied low in the RTL: the tie or its buffer is replaced by a buffer from the last flop.
proc drive_scan_out {chain net source_net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? [$term getNet] : [continue]}}]
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
          odb::dbNet_destroy $input
        }
      }
    }
  }
  foreach tie [$::block getInsts] {
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set used 0
      foreach term [$tie getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] > 1} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
  set buffer [odb::dbInst_create $::block $master scan_out_buffer_$chain]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
}

set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set upward [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
  set downward [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop [concat $upward $downward] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  lassign [lrange [lindex $downward end] 1 2] x y
  drive_scan_out $chain [port_net "scan_out\[$chain\]"] $previous $x $y
  lappend report [format "chain %d: %d flops, %s to %s" $chain [llength $stripe] \
    [[lindex $upward 0 0] getName] [[lindex $downward end 0] getName]]
}
set handle [open $reports/scan_chains.txt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
