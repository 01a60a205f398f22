# Plain flops become scan flops of the same size and flavour, with SI left open until the chains are stitched.
# The kit's scan flop has no asynchronous reset, so those flops stay as they are, and a synchronizer's first
# stage stays out of the chains so that it feeds its second stage alone.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no scan_en net"
}
set replacements {}
foreach pair $::env(SCAN_CELL_SIZES) {
  lassign [split $pair :] plain scan
  dict set replacements $plain $scan
}

set replaced 0
set kept_synchronizer 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master_name -> size flavour] || ![dict exists $replacements $size]} {
    continue
  }
  set name [$inst getName]
  if {[string match *stage1* $name]} {
    incr kept_synchronizer
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $replacements $size]$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no scan twin for $master_name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![string match *stage1* [$inst getName]]} {
    dict incr unswapped $master_name
  }
}
puts "scan_replace: $replaced flops swapped, $kept_synchronizer synchronizer first stages kept, outside the chains: $unswapped"
