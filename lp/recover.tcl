# centre of a pin, in dbu
proc lp_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lp_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nets driven by a tie cell
proc lp_tie_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# the tie nets and the longest distance, in um, from a tie cell to one of its loads
proc lp_tie_reach {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets [lp_tie_nets]
  set longest 0
  foreach net $nets {
    set source [lp_pin_center [$net getFirstOutput]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set longest [expr {max($longest, [lp_distance $source [lp_pin_center $iterm]])}]
      }
    }
  }
  return [list [llength $nets] [expr {double($longest) / $dbu}]]
}

# Loads of each tie net are grouped so that no group spans more than the given distance (width plus
# height of its pins' box). The tie cell keeps the group that holds its nearest load and each other
# group gets a new tie cell of the same master. Every tie cell is placed beside the load nearest its
# group's centre.
proc lp_split_ties {max_distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($max_distance_um * $dbu)}]
  set core [$block getCoreArea]
  lassign [lp_tie_reach] tie_nets reach_before
  set added 0
  set index 0
  set ties [dict create]

  foreach net [lp_tie_nets] {
    set driver [$net getFirstOutput]
    set tie [$driver getInst]
    set master [$tie getMaster]
    set output [[$driver getMTerm] getName]
    set source [lp_pin_center $driver]

    # loads, nearest to the tie first
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set point [lp_pin_center $iterm]
        lappend loads [list $iterm {*}$point [lp_distance $source $point]]
      }
    }
    set loads [lsort -integer -index 3 $loads]

    # groups, the first around the tie's nearest load and each next one around the farthest load left
    set groups {}
    while {[llength $loads]} {
      set seed [expr {[llength $groups] ? [lindex $loads end] : [lindex $loads 0]}]
      lassign $seed - seed_x seed_y
      set ordered [lsort -integer -index 4 [lmap load $loads {
        list {*}$load [expr {abs([lindex $load 1] - $seed_x) + abs([lindex $load 2] - $seed_y)}]
      }]]
      set x_min $seed_x
      set x_max $seed_x
      set y_min $seed_y
      set y_max $seed_y
      set members {}
      set rest {}
      foreach load $ordered {
        lassign $load iterm x y
        set width [expr {max($x_max, $x) - min($x_min, $x)}]
        set height [expr {max($y_max, $y) - min($y_min, $y)}]
        if {$width + $height <= $span} {
          set x_min [expr {min($x_min, $x)}]
          set x_max [expr {max($x_max, $x)}]
          set y_min [expr {min($y_min, $y)}]
          set y_max [expr {max($y_max, $y)}]
          lappend members [lrange $load 0 2]
        } else {
          lappend rest [lrange $load 0 3]
        }
      }
      lappend groups [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] $members]
      set loads [lsort -integer -index 3 $rest]
    }

    set first 1
    foreach group $groups {
      lassign $group center_x center_y members

      # the member nearest the group's centre
      set nearest {}
      set shortest {}
      foreach member $members {
        lassign $member iterm x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$shortest eq "" || $distance < $shortest} {
          set shortest $distance
          set nearest $member
        }
      }
      lassign $nearest iterm x y

      # a macro pin lies on the macro's edge, so the cell goes just outside that edge
      set x [expr {$x - [$master getWidth] / 2}]
      set y [expr {$y - [$master getHeight] / 2}]
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        set box [$load getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set x [expr {$x < $middle ? [$box xMin] - [$master getWidth] - $dbu : [$box xMax] + $dbu}]
      }
      set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
      set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]

      # the tie cell moves beside its own group
      if {$first} {
        $tie setLocation $x $y
        dict set ties $tie 1
        set first 0
        continue
      }

      while {[$block findInst lp_tie_$index] ne "NULL" || [$block findNet lp_tie_net_$index] ne "NULL"} {
        incr index
      }
      set cell [odb::dbInst_create $block $master lp_tie_$index]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      dict set ties $cell 1
      set tie_net [odb::dbNet_create $block lp_tie_net_$index]
      $tie_net setSigType [$net getSigType]
      [$cell findITerm $output] connect $tie_net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $tie_net
      }
      incr added
    }
  }

  # Only the tie cells are legalized: every other placed cell is held, so that no cell of the tree or of a
  # repaired path moves for them.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $ties $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch detailed_placement message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "lp_split_ties: the tie cells could not be legalized: $message"
  }

  lassign [lp_tie_reach] - reach_after
  puts [format "lp_split_ties: %d tie nets, %d tie cells added, farthest load %.1f um before, %.1f um after" \
    $tie_nets $added $reach_before $reach_after]
  return [list tie_nets $tie_nets added $added reach_before_um $reach_before reach_after_um $reach_after]
}

# pins of a cell or a net
proc lp_pins {object} {
  set pins {}
  set iterator [$object pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc lp_output_pins {cell} {
  return [lmap pin [lp_pins $cell] {expr {[$pin is_driver] ? $pin : [continue]}}]
}

proc lp_cell_nets {cell} {
  return [lmap pin [lp_pins $cell] {expr {[$pin net] ne "NULL" ? [$pin net] : [continue]}}]
}

# the drivers of a cell's input nets
proc lp_upstream_pins {cell} {
  set drivers {}
  foreach pin [lp_pins $cell] {
    if {[$pin is_load] && [$pin net] ne "NULL"} {
      foreach other [lp_pins [$pin net]] {
        if {[$other is_driver]} {
          lappend drivers $other
        }
      }
    }
  }
  return $drivers
}

# the outputs of the cells that a cell drives
proc lp_downstream_pins {cell} {
  set outputs {}
  foreach pin [lp_output_pins $cell] {
    if {[$pin net] ne "NULL"} {
      foreach other [lp_pins [$pin net]] {
        if {[$other is_load]} {
          lappend outputs {*}[lp_output_pins [$other instance]]
        }
      }
    }
  }
  return $outputs
}

# Cells that recovery never changes: the clock tree and every cell with a pin on a clock net or in the
# clock network, hold buffers, port and scan-out buffers, the chan_clk branch, the SRAM clock buffers,
# macros and cells already held.
proc lp_protected {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  foreach pattern {hold* port_buffer* scan_out_buffer* chan_clk_branch_* sram_clock_buffer_* clkbuf_* clkload*
      u_clock_mux.*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  foreach pin [lp_pins $cell] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# buffers that design and timing repair inserted
proc lp_repair_buffer {cell} {
  if {![string match BUF* [get_property $cell ref_name]]} {
    return 0
  }
  set name [get_full_name $cell]
  foreach pattern {place* rebuffer* split* wire* max_length* max_cap* load_slew* fanout* gain*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc lp_usable {name} {
  if {![llength [get_lib_cells -quiet $name]]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# the next smaller drive of a master in its flavour, or an empty string
proc lp_smaller {master} {
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master -> family flavour]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells $master] 0] area]
  set result {}
  set best {}
  foreach lib_cell [get_lib_cells -quiet ${family}x*$flavour] {
    set name [get_name $lib_cell]
    set candidate [get_property $lib_cell area]
    if {[regexp "^${family}x\[0-9p\]+f?$flavour\$" $name] && [lp_usable $name] && $candidate < $area
        && ($best eq "" || $candidate > $best)} {
      set best $candidate
      set result $name
    }
  }
  return $result
}

# the same cell in the next slower flavour, or an empty string
proc lp_slower {master} {
  set next [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} $master]
  return [expr {$next ne $master && [lp_usable $next] ? $next : ""}]
}

# The masters that a cell may take, from its own to the one that draws the least power: smaller drives in
# its flavour when sizing, then slower flavours. Ladders are kept by master for the session.
proc lp_ladder {master sizes flavours} {
  set key [list $master $sizes $flavours]
  if {![info exists ::lp_ladders($key)]} {
    set ladder [list $master]
    while {$sizes && [set next [lp_smaller [lindex $ladder end]]] ne ""} {
      lappend ladder $next
    }
    while {$flavours && [set next [lp_slower [lindex $ladder end]]] ne ""} {
      lappend ladder $next
    }
    set ::lp_ladders($key) $ladder
  }
  return $::lp_ladders($key)
}

proc lp_worst {values} {
  set worst {}
  foreach value $values {
    if {$value ne "" && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# worst slack, ps, over a list of pins
proc lp_pin_slack {pins kind} {
  return [lp_worst [lmap pin $pins {get_property $pin $kind}]]
}

proc lp_estimate_nets {nets} {
  set done [dict create]
  foreach net $nets {
    if {![dict exists $done $net]} {
      dict set done $net 1
      est::estimate_parasitic_net $net
    }
  }
}

# pins over their slew or capacitance limit
proc lp_limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line] && [regexp {^\s*(\S+)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return $pins
}

# the names of the cells on the net of a pin given by name
proc lp_cells_beside {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {![llength $pin]} {
    return {}
  }
  if {[$pin net] eq "NULL"} {
    return [list [get_full_name [$pin instance]]]
  }
  return [lmap other [lp_pins [$pin net]] {get_full_name [$other instance]}]
}

proc lp_hold_margin {} {
  return [expr {[info exists ::env(HOLD_SLACK_MARGIN_PS)] ? $::env(HOLD_SLACK_MARGIN_PS) : 0}]
}

# worst slacks, ps: setup at ss, hold at ss, setup at ff, hold at ff
proc lp_timing {} {
  return [list [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ss] \
    [sta::worst_slack -max -corner ff] [sta::worst_slack -min -corner ff]]
}

proc lp_area {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

proc lp_flavour_count {flavour} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_$flavour [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Moves a pool of cells down their ladders in rounds, each cell halving the range between the last master
# that passed and the last that failed. A round moves every pool cell whose setup slack is at least the
# margin and estimates the touched nets again. A move fails if the cell's output falls below the setup
# margin, if the drivers ahead of it or the cells it drives (whose edges follow its own) lose setup slack
# below the margin, if any of these loses hold slack below the hold margin, or if a net of the cell gets
# a new slew or capacitance violation. Failed moves are taken back and the checks repeated, because a cell
# put back loads the driver ahead of it again.
proc lp_descend {pool_name margin tag} {
  upvar $pool_name pool
  set hold_margin [lp_hold_margin]
  set state [dict create]
  dict for {name entry} $pool {
    lassign $entry cell ladder
    dict set state $name [list 0 [expr {[llength $ladder] - 1}] [lp_output_pins $cell] \
      [concat [lp_upstream_pins $cell] [lp_downstream_pins $cell]] [lp_cell_nets $cell]]
  }
  for {set round 1} {$round <= 12 && [dict size $state]} {incr round} {
    set begin [clock seconds]

    # moves of the round, with the slacks beforehand
    set moves [dict create]
    dict for {name entry} $state {
      lassign $entry low high outputs near
      set slack [lp_pin_slack $outputs slack_max]
      if {$low >= $high || $slack eq "" || $slack < $margin} {
        dict unset state $name
        continue
      }
      dict set moves $name [list [expr {($low + $high + 1) / 2}] [lp_pin_slack $outputs slack_min] \
        [lmap pin $near {get_property $pin slack_max}] [lmap pin $near {get_property $pin slack_min}]]
    }
    if {![dict size $moves]} {
      break
    }
    set violations [lp_limit_violations]
    set nets {}
    dict for {name move} $moves {
      lassign [dict get $pool $name] cell ladder
      replace_cell $cell [lindex $ladder [lindex $move 0]]
      lappend nets {*}[lindex [dict get $state $name] 4]
    }
    lp_estimate_nets $nets

    # checks, repeated until no move fails
    set failed [dict create]
    set failing [dict create]
    dict for {pin -} [lp_limit_violations] {
      if {![dict exists $violations $pin]} {
        foreach name [lp_cells_beside $pin] {
          if {[dict exists $moves $name]} {
            dict set failing $name 1
          }
        }
      }
    }
    while {1} {
      dict for {name move} $moves {
        if {[dict exists $failed $name] || [dict exists $failing $name]} {
          continue
        }
        lassign $move target own_hold setups holds
        lassign [dict get $state $name] low high outputs near
        if {[lp_pin_slack $outputs slack_max] < $margin
            || [lp_pin_slack $outputs slack_min] < min($own_hold, $hold_margin) - 0.01} {
          dict set failing $name 1
          continue
        }
        foreach pin $near setup $setups hold $holds {
          if {($setup ne "" && [get_property $pin slack_max] < min($setup, $margin) - 0.01)
              || ($hold ne "" && [get_property $pin slack_min] < min($hold, $hold_margin) - 0.01)} {
            dict set failing $name 1
            break
          }
        }
      }
      if {![dict size $failing]} {
        break
      }
      set nets {}
      dict for {name -} $failing {
        dict set failed $name 1
        lassign [dict get $pool $name] cell ladder
        replace_cell $cell [lindex $ladder [lindex [dict get $state $name] 0]]
        lappend nets {*}[lindex [dict get $state $name] 4]
      }
      lp_estimate_nets $nets
      set failing [dict create]
    }

    # ranges left to each cell
    dict for {name move} $moves {
      set target [lindex $move 0]
      if {[dict exists $failed $name]} {
        dict set state $name [lreplace [dict get $state $name] 1 1 [expr {$target - 1}]]
      } else {
        dict set state $name [lreplace [dict get $state $name] 0 0 $target]
      }
    }
    puts [format "%s: round %d: %d moves, %d taken back (%d s)" $tag $round [dict size $moves] [dict size $failed] \
      [expr {[clock seconds] - $begin}]]
  }
}

# Cells changed against their start masters that lie on a path to an endpoint whose slack is below a
# threshold, or that share a net with a cell of such a path (a side input's slew reaches the path).
proc lp_culprits {start delay threshold} {
  set path_cells [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
      -slack_max [expr {$threshold - 0.01}]] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        dict set path_cells [$pin instance] 1
      }
    }
  }
  set culprits [dict create]
  foreach cell [dict keys $path_cells] {
    foreach net [lp_cell_nets $cell] {
      foreach pin [lp_pins $net] {
        set neighbour [$pin instance]
        set name [get_full_name $neighbour]
        if {[dict exists $start $name] && [get_property $neighbour ref_name] ne [lindex [dict get $start $name] 1]} {
          dict set culprits $name 1
        }
      }
    }
  }
  return [dict keys $culprits]
}

proc lp_restore {start names} {
  foreach name $names {
    lassign [dict get $start $name] cell master
    if {[get_property $cell ref_name] ne $master} {
      replace_cell $cell $master
    }
  }
}

# Power recovery on a placed database with its tree: repair buffers are sized down (moves "size") and
# cells are moved to slower threshold flavours (moves "vt"), wherever the setup slack stays at the margin
# and no hold slack, slew or capacitance check gets worse. If the design's worst slacks end up worse than
# before, the changed cells on the failing paths are put back, and every change if that does not do.
proc lp_recover_power {margin_ps {moves {size vt}}} {
  set hold_margin [lp_hold_margin]
  estimate_parasitics -placement
  set timing_before [lp_timing]
  set area_before [lp_area]
  set slvt_before [lp_flavour_count SL]
  set violations_before [lp_limit_violations]

  # start masters and ladders of the cells free to change
  set sizes [expr {"size" in $moves}]
  set flavours [expr {"vt" in $moves}]
  set start [dict create]
  set pool [dict create]
  set buffers 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set repair [lp_repair_buffer $cell]
    set ladder [lp_ladder $master [expr {$sizes && $repair}] $flavours]
    if {[llength $ladder] < 2 || [lp_protected $cell]} {
      continue
    }
    set name [get_full_name $cell]
    dict set start $name [list $cell $master]
    dict set pool $name [list $cell $ladder]
    incr buffers $repair
  }
  puts "lp_recover_power: [dict size $pool] cells with a master that draws less, $buffers of them repair buffers"
  lp_descend pool $margin_ps lp_recover_power

  # the design as a whole
  lassign $timing_before setup_ss hold_ss setup_ff hold_ff
  set setup_floor [expr {min($setup_ss, $setup_ff, $margin_ps)}]
  set hold_floor [expr {min($hold_ss, $hold_ff, $hold_margin)}]
  for {set attempt 0} {1} {incr attempt} {
    estimate_parasitics -placement
    lassign [lp_timing] setup_ss_after hold_ss_after setup_ff_after hold_ff_after
    set new_violations [lmap pin [dict keys [lp_limit_violations]] {
      expr {[dict exists $violations_before $pin] ? [continue] : $pin}
    }]
    set setup_worse [expr {min($setup_ss_after, $setup_ff_after) < $setup_floor - 0.01}]
    set hold_worse [expr {min($hold_ss_after, $hold_ff_after) < $hold_floor - 0.01}]
    if {!$setup_worse && !$hold_worse && ![llength $new_violations]} {
      break
    }
    set culprits {}
    if {$setup_worse} {
      lappend culprits {*}[lp_culprits $start max $setup_floor]
    }
    if {$hold_worse} {
      lappend culprits {*}[lp_culprits $start min $hold_floor]
    }
    foreach pin $new_violations {
      foreach name [lp_cells_beside $pin] {
        if {[dict exists $start $name]} {
          lassign [dict get $start $name] cell master
          if {[get_property $cell ref_name] ne $master} {
            lappend culprits $name
          }
        }
      }
    }
    set culprits [lsort -unique $culprits]
    if {![llength $culprits] || $attempt >= 3} {
      puts "lp_recover_power: the design is worse than before with no changed cell left to blame, every change\
        taken back"
      lp_restore $start [dict keys $start]
      estimate_parasitics -placement
      break
    }
    puts [format "lp_recover_power: worst setup %.1f ps, hold %.1f ps, %d new limit violations: %d changed cells\
      near the failing paths put back" [expr {min($setup_ss_after, $setup_ff_after)}] \
      [expr {min($hold_ss_after, $hold_ff_after)}] [llength $new_violations] [llength $culprits]]
    lp_restore $start $culprits
  }
  set timing_after [lp_timing]

  # summary
  set changes [dict create]
  dict for {name entry} $start {
    lassign $entry cell master
    set now [get_property $cell ref_name]
    if {$now ne $master} {
      dict incr changes "$master -> $now"
    }
  }
  set lines {}
  dict for {change count} $changes {
    lappend lines [list $count $change]
  }
  foreach line [lsort -integer -decreasing -index 0 $lines] {
    puts [format "lp_recover_power: %6d  %s" {*}$line]
  }
  set area_after [lp_area]
  set changed [tcl::mathop::+ 0 {*}[dict values $changes]]
  puts [format "lp_recover_power: %d cells changed, area %.1f -> %.1f um2, SLVT cells %d -> %d" $changed \
    $area_before $area_after $slvt_before [lp_flavour_count SL]]
  puts [format "lp_recover_power: setup WNS at ss %.1f -> %.1f ps, hold WNS at ff %.1f -> %.1f ps,\
    hold WNS at ss %.1f -> %.1f ps" $setup_ss [lindex $timing_after 0] $hold_ff [lindex $timing_after 3] \
    $hold_ss [lindex $timing_after 1]]
  return [list changed $changed area_before $area_before area_after $area_after timing_before $timing_before \
    timing_after $timing_after]
}

# a buffer cut loose by a removal trial, put back
proc lp_reconnect {trial} {
  lassign $trial name cell in_pin out_pin in_net out_net driver load
  set load_iterm [sta::sta_to_db_pin $load]
  $load_iterm disconnect
  [sta::sta_to_db_pin $in_pin] connect [sta::sta_to_db_net $in_net]
  [sta::sta_to_db_pin $out_pin] connect [sta::sta_to_db_net $out_net]
  $load_iterm connect [sta::sta_to_db_net $out_net]
}

# Repair buffers with a single load whose removal keeps the load's path above the setup margin, every
# hold slack near it above the hold margin and every limit check as it was. Each candidate's load is
# moved onto the buffer's input net and the buffer is cut loose, the checks are made for all at once and
# the failures are connected back. The buffers that passed are deleted once the design as a whole is no
# worse than before. The buffers are named and deleted one by one, never through remove_buffers, which
# with an empty list would take out every buffer including the clock tree.
proc lp_remove_needless_buffers {{margin_ps {}}} {
  if {$margin_ps eq ""} {
    set margin_ps $::env(SETUP_SLACK_MARGIN_PS)
  }
  set hold_margin [lp_hold_margin]
  estimate_parasitics -placement
  set timing_before [lp_timing]
  set violations_before [lp_limit_violations]

  # candidates, with the slacks at the driver ahead and at the load
  set trials {}
  set used [dict create]
  foreach cell [get_cells *] {
    if {![lp_repair_buffer $cell] || [lp_protected $cell]} {
      continue
    }
    set in_pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set out_pin [lp_output_pins $cell]
    if {[llength $in_pin] != 1 || [llength $out_pin] != 1} {
      continue
    }
    set in_net [get_nets -quiet -of_objects $in_pin]
    set out_net [get_nets -quiet -of_objects $out_pin]
    if {![llength $in_net] || ![llength $out_net]
        || [llength [get_ports -quiet -of_objects $in_net]] || [llength [get_ports -quiet -of_objects $out_net]]
        || [[sta::sta_to_db_net $in_net] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $in_net -filter "direction == output"]
    set load [get_pins -quiet -of_objects $out_net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $load] != 1} {
      continue
    }
    if {[get_property $out_pin slack_max] < $margin_ps || [get_property $out_pin slack_min] < $hold_margin} {
      continue
    }

    # a buffer next to another candidate waits for a later call, since cutting both would leave a load undriven
    set in_name [get_full_name $in_net]
    set out_name [get_full_name $out_net]
    if {[dict exists $used $in_name] || [dict exists $used $out_name]} {
      continue
    }
    dict set used $in_name 1
    dict set used $out_name 1
    lappend trials [list [get_full_name $cell] $cell $in_pin $out_pin $in_net $out_net $driver $load \
      [get_property $driver slack_max] [get_property $driver slack_min] [get_property $load slack_min]]
  }

  # every candidate cut loose
  set owners [dict create]
  foreach trial $trials {
    lassign $trial name cell in_pin out_pin in_net out_net driver load
    set load_iterm [sta::sta_to_db_pin $load]
    set db_in_net [sta::sta_to_db_net $in_net]
    [sta::sta_to_db_pin $in_pin] disconnect
    [sta::sta_to_db_pin $out_pin] disconnect
    $load_iterm disconnect
    $load_iterm connect $db_in_net
  }
  foreach trial $trials {
    lassign $trial name cell in_pin out_pin in_net out_net driver load
    set net [get_nets -of_objects $driver]
    est::estimate_parasitic_net $net
    foreach pin [get_pins -quiet -of_objects $net] {
      dict lappend owners [get_full_name $pin] $name
    }
  }

  # checks
  set failed [dict create]
  dict for {pin -} [lp_limit_violations] {
    if {![dict exists $violations_before $pin] && [dict exists $owners $pin]} {
      foreach name [dict get $owners $pin] {
        dict set failed $name 1
      }
    }
  }
  foreach trial $trials {
    lassign $trial name cell in_pin out_pin in_net out_net driver load setup hold load_hold
    if {[get_property $driver slack_max] < min($setup, $margin_ps) - 0.01
        || [get_property $driver slack_min] < min($hold, $hold_margin) - 0.01
        || [get_property $load slack_max] < $margin_ps
        || [get_property $load slack_min] < min($load_hold, $hold_margin) - 0.01} {
      dict set failed $name 1
    }
  }

  # the failures connected back, and all of them if the design got worse
  set passed {}
  foreach trial $trials {
    if {[dict exists $failed [lindex $trial 0]]} {
      lp_reconnect $trial
    } else {
      lappend passed $trial
    }
  }
  estimate_parasitics -placement
  set timing_after [lp_timing]
  lassign $timing_before setup_ss hold_ss setup_ff hold_ff
  lassign $timing_after setup_ss_after hold_ss_after setup_ff_after hold_ff_after
  set new_violations [lmap pin [dict keys [lp_limit_violations]] {
    expr {[dict exists $violations_before $pin] ? [continue] : $pin}
  }]
  if {$setup_ss_after < min($setup_ss, $margin_ps) - 0.01 || $setup_ff_after < min($setup_ff, $margin_ps) - 0.01
      || $hold_ss_after < min($hold_ss, $hold_margin) - 0.01 || $hold_ff_after < min($hold_ff, $hold_margin) - 0.01
      || [llength $new_violations]} {
    puts "lp_remove_needless_buffers: the design got worse, every buffer connected back"
    foreach trial $passed {
      lp_reconnect $trial
    }
    set passed {}
    estimate_parasitics -placement
    set timing_after [lp_timing]
  }

  # the buffers that passed, and their output nets
  set masters [dict create]
  foreach trial $passed {
    lassign $trial name cell in_pin out_pin in_net out_net driver load
    if {[get_nets -quiet -of_objects $load] ne $in_net} {
      error "lp_remove_needless_buffers: the load of $name is not on the buffer's input net"
    }
    set inst [sta::sta_to_db_inst $cell]
    set net [sta::sta_to_db_net $out_net]
    dict incr masters [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts [format "lp_remove_needless_buffers: %d candidates, %d removed (%s), setup WNS at ss %.1f -> %.1f ps,\
    hold WNS at ff %.1f -> %.1f ps" [llength $trials] [llength $passed] \
    [join [lmap {master count} $masters {string cat $count " " $master}] ", "] \
    $setup_ss [lindex $timing_after 0] $hold_ff [lindex $timing_after 3]]
  return [list candidates [llength $trials] removed [llength $passed]]
}
