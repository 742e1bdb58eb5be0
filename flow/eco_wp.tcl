# ============================================================================
# eco_wp.tcl  Write-protect ECO on the release 1.3 layout, up to its routes
# ============================================================================

# The patch is placed, repaired on estimated wires and routed. The routed
# layout is written before fill, so that its routes are extracted as the
# checks do and eco_wp_fix.tcl repairs the patch on those parasitics.
set session_stage start
source [file join [file dirname [info script]] eco_wp_session.tcl]

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------
remove_fillers
pad_clock_cells

set start [dict create]
foreach inst [[block] getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------
# Registers are created as the scan flops that the scan swap would make
foreach name $eco_nets {
  odb::dbNet_create [block] $name
}

# A register whose output net the patch drives anew keeps its output and
# its scan load on a net of its own, which the patch reads
set redriven [dict create]
foreach entry $eco_redrives {
  lassign $entry name spec register q_name
  dict set redriven $name 1
  if {$register eq ""} {
    continue
  }
  set net [find_net $name]
  set output [odb::dbNet_create [block] $q_name]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq [[block] findInst $register] || [[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $output
    }
  }
}
set new_insts {}
set specs [dict create]
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master pins
  if {$entry in $eco_registers} {
    set master [string map {__df __sdf} $master]
  }
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  lappend new_insts $inst
  dict set specs $name $pins
}
set registers [lmap entry $eco_registers {[block] findInst [lindex $entry 0]}]

# A net that drives a macro input, or a cell that does, belongs to the
# driver chain of a macro pin, whose load is sized for the kit's slew limit
# of 0.04 ns on those pins. A patch pin takes such a copy of a cut net only
# where every copy is one, and then through a buffer beside its driver.
set macro_chain_cache [dict create]
proc feeds_macro {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [feeds_macro [$output getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
proc macro_chain {name} {
  if {![dict exists $::macro_chain_cache $name]} {
    dict set ::macro_chain_cache $name [feeds_macro [find_net $name] 1]
  }
  return [dict get $::macro_chain_cache $name]
}
proc usable_candidates {candidates} {
  set usable {}
  foreach name $candidates {
    if {![macro_chain $name]} {
      lappend usable $name
    }
  }
  if {[llength $usable]} {
    return $usable
  }
  return $candidates
}

# Sinks whose data the patch changes, and the inputs of kept sink drivers.
# A pin that takes an existing net takes its copy nearest to the pin's cell.
set rewired {}
set patch_loads [dict create]
foreach entry $eco_rewires {
  lassign $entry name pin spec
  set inst [[block] findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  lassign $spec kind value
  if {$kind eq "candidates"} {
    set best ""
    foreach candidate [usable_candidates $value] {
      set reach [distance [net_source [find_net $candidate]] [center $inst]]
      if {$best eq "" || $reach < $best_reach} {
        set best $candidate
        set best_reach $reach
      }
    }
    set value $best
    dict lappend patch_loads $value $iterm
  }
  $iterm disconnect
  join_net $iterm [find_net $value]
  lappend rewired [list $inst $old]
}

# Each patch cell starts at the middle of the changed sinks and moves to the
# mean of its connections, taking the nearest copy of each cut net
set anchor [list 0 0]
foreach pair $rewired {
  lassign [center [lindex $pair 0]] x y
  lset anchor 0 [expr {[lindex $anchor 0] + $x / [llength $rewired]}]
  lset anchor 1 [expr {[lindex $anchor 1] + $y / [llength $rewired]}]
}
set place [dict create]
foreach inst $new_insts {
  dict set place [$inst getName] $anchor
}
set net_cells [dict create]
dict for {name pins} $specs {
  foreach {pin spec} $pins {
    if {[lindex $spec 0] eq "net"} {
      dict lappend net_cells [lindex $spec 1] $name
    }
  }
}
set sources [dict create]
proc nearest_candidate {candidates point} {
  set best ""
  foreach name [usable_candidates $candidates] {
    if {![dict exists $::sources $name]} {
      dict set ::sources $name [net_source [find_net $name]]
    }
    set reach [distance [dict get $::sources $name] $point]
    if {$best eq "" || $reach < $best_reach} {
      set best $name
      set best_reach $reach
    }
  }
  return $best
}
proc settle {names passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach name $names {
      set here [dict get $::place $name]
      set points {}
      foreach {pin spec} [dict get $::specs $name] {
        lassign $spec kind value
        if {$kind eq "candidates"} {
          set nearest [nearest_candidate $value $here]
          lappend points [dict get $::sources $nearest]
          continue
        }
        foreach other [dict get $::net_cells $value] {
          if {$other ne $name} {
            lappend points [dict get $::place $other]
          }
        }
        set net [find_net $value]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![dict exists $::specs [$inst getName]]} {
            lappend points [center $inst]
          }
        }
      }
      if {[llength $points]} {
        set x 0
        set y 0
        foreach point $points {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
        }
        dict set ::place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      }
    }
  }
}

# Middle of the registers that a clock net drives
proc sink_center {name} {
  set x 0
  set y 0
  set count 0
  foreach iterm [[find_net $name] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set cell_names [dict keys $specs]
settle $cell_names 20

# A new register joins a copy of its window's clock gate whose registers lie
# within clock_copy_reach of the nearest copy's registers, and sits among
# them, so that its clock wire stays short. Of those copies it takes the one
# whose clock pins have the least slew on the start layout, so that the new
# load goes to the copy with the most headroom under the clock slew limit.
# The other patch cells then settle round it.
set clock_copy_reach [expr {60 * $dbu}]
proc clock_sink_slew {name} {
  set worst 0.0
  set net [find_net $name]
  set found [get_nets [$net getName]]
  set pins [get_pins -of_objects $found]
  if {[llength $found] != 1 || [llength $pins] != [llength [$net getITerms]]} {
    error "clock net $name: [llength $found] timing nets, [llength $pins] pins for [llength [$net getITerms]]"
  }
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "no slew on the clock pin [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
set register_names [lmap inst $registers {$inst getName}]
set channel [open [file join $reports_dir eco_wp_clock_copies.txt] w]
foreach name $register_names {
  set here [dict get $place $name]
  set reaches [dict create]
  set nearest ""
  foreach candidate [lindex [dict get [dict get $specs $name] CLK] 1] {
    set point [sink_center $candidate]
    set reach [distance $point $here]
    dict set reaches $candidate [list $reach $point]
    if {$nearest eq "" || $reach < $nearest} {
      set nearest $reach
    }
  }
  set best ""
  dict for {candidate entry} $reaches {
    lassign $entry reach point
    if {$reach > $nearest + $clock_copy_reach} {
      continue
    }
    set slew [clock_sink_slew $candidate]
    puts $channel [format "%s %s reach %.1f um slew %.4f" $name $candidate [expr {double($reach) / $dbu}] $slew]
    if {$best eq "" || $slew < $best_slew} {
      set best $candidate
      set best_point $point
      set best_slew $slew
    }
  }
  puts $channel "$name takes $best"
  dict set specs $name [dict replace [dict get $specs $name] CLK [list net $best]]
  dict set place $name $best_point
}
close $channel
set gates {}
foreach name $cell_names {
  if {$name ni $register_names} {
    lappend gates $name
  }
}
settle $gates 20

# Connections, with the nearest copy of each cut net
foreach inst $new_insts {
  set name [$inst getName]
  set here [dict get $place $name]
  foreach {pin spec} [dict get $specs $name] {
    lassign $spec kind value
    if {$kind eq "candidates"} {
      set value [nearest_candidate $value $here]
      dict lappend patch_loads $value [$inst findITerm $pin]
    }
    join_net [$inst findITerm $pin] [find_net $value]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $here 0] - [$master getWidth] / 2}] [expr {[lindex $here 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A start cell can't be sized or buffered by repair, so where a cut net
# reaches patch loads far from its start-cell driver, those loads move to a
# new buffer beside the driver. The new wire is then driven by a cell that
# repair can size and buffer, and the driver keeps about its old load. A
# net of a macro pin's driver chain is given the buffer at any distance,
# held (dont_touch) or not, since the kit's slew limit on those pins leaves
# no room for more load.
set isolate_reach [expr {100 * $dbu}]
set isolate_cell sky130_fd_sc_hd__buf_4
set isolated 0
set isolated_nets {}
dict for {name loads} $patch_loads {
  set net [find_net $name]
  if {[$net getSigType] ne "SIGNAL" || ([$net isDoNotTouch] && ![macro_chain $name])} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set source [$driver getInst]
  if {![dict exists $start [$source getName]] || [[$source getMaster] isBlock]} {
    continue
  }
  set here [center $source]
  set far 0
  foreach iterm $loads {
    if {[distance [center [$iterm getInst]] $here] > $isolate_reach} {
      set far 1
    }
  }
  if {[macro_chain $name]} {
    set far 1
  }
  if {!$far} {
    continue
  }
  set master [[ord::get_db] findMaster $isolate_cell]
  set buffer [odb::dbInst_create [block] $master "eco_wp_isolate_$isolated"]
  set output [odb::dbNet_create [block] "eco_wp_isolate_${isolated}_net"]
  [$buffer findITerm X] connect $output
  join_net [$buffer findITerm A] $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [lsort -unique $loads] {
    $iterm disconnect
    $iterm connect $output
  }
  $net setDoNotTouch $held
  $buffer setLocation [expr {[lindex $here 0] - [$master getWidth] / 2}] [expr {[lindex $here 1] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  lappend isolated_nets $name
  incr isolated
}
puts "Cut nets given a buffer beside their start-cell driver: $isolated"

# The new flops take the scan enable of the nearest scan flop
foreach inst $registers {
  set here [center $inst]
  set best ""
  foreach other [[block] getInsts] {
    set enable [$other findITerm SCE]
    if {$enable eq "NULL" || $other in $registers || [$enable getNet] eq "NULL"} {
      continue
    }
    if {[$other findITerm SCD] eq "NULL"} {
      continue
    }
    set reach [distance [center $other] $here]
    if {$best eq "" || $reach < $best_reach} {
      set best $other
      set best_reach $reach
    }
  }
  join_net [$inst findITerm SCE] [[$best findITerm SCE] getNet]
}

# Where the layout already holds a redriven net's function, a new buffer
# beside that net's driver takes it, before the sweeps can remove its
# driver, and drives the redriven net once the old driver is gone
set redrive_nets [dict create]
set redrive_buffers 0
foreach entry $eco_redrives {
  lassign $entry name spec register q_name
  lassign $spec kind value
  if {$kind ne "candidates"} {
    dict set redrive_nets $name $value
    continue
  }
  set net [find_net $name]
  set here [center [[lindex [$net getITerms] 0] getInst]]
  set source [nearest_candidate $value $here]
  set master [[ord::get_db] findMaster $isolate_cell]
  set buffer [odb::dbInst_create [block] $master "eco_wp_redrive_$redrive_buffers"]
  set output [odb::dbNet_create [block] "eco_wp_redrive_${redrive_buffers}_net"]
  join_net [$buffer findITerm A] [find_net $source]
  [$buffer findITerm X] connect $output
  set point [dict get $sources $source]
  $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set redrive_nets $name [$output getName]
  lappend isolated_nets $source
  incr redrive_buffers
}

# ----------------------------------------------------------------------------
# Gates without loads
# ----------------------------------------------------------------------------
# The old cones of the changed sinks are removed back to the first gate that
# still drives a load
proc unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}
proc sweep_unloaded {queue} {
  while {[llength $queue]} {
    set net [[block] findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![unloaded $net]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm SCD] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
        incr outputs
      }
    }
    if {$outputs} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
        lappend inputs [$other getName]
      }
    }
    lappend ::removed [list [$inst getName] [$master getName]]
    lappend ::edited_nets {*}$inputs
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    lappend queue {*}$inputs
  }
}

set removed {}
set edited_nets [concat [lmap pair $rewired {[lindex $pair 1] getName}] $isolated_nets]
sweep_unloaded $edited_nets

# A pin leaves a held net without changing the net's hold
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

# ----------------------------------------------------------------------------
# Retyped registers
# ----------------------------------------------------------------------------
# A register that lost its reset keeps its cell, with that pin tied off. A
# tie cell serves at most tie_fanout pins of registers that lie together.
set tie_fanout 12
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set tie_pins [lsort -command {apply {{a b} {
  expr {[lindex [center [[block] findInst [lindex $a 0]]] 0] - [lindex [center [[block] findInst [lindex $b 0]]] 0]}
}}} $eco_ties]
set tie_cells {}
for {set first 0} {$first < [llength $tie_pins]} {incr first $tie_fanout} {
  set group [lrange $tie_pins $first [expr {$first + $tie_fanout - 1}]]
  set name "eco_wp_tie_[llength $tie_cells]"
  set tie [odb::dbInst_create [block] $tie_master $name]
  set net [odb::dbNet_create [block] "${name}_net"]
  [$tie findITerm HI] connect $net
  set x 0
  set y 0
  foreach entry $group {
    lassign $entry register pin
    set iterm [[[block] findInst $register] findITerm $pin]
    lappend edited_nets [[$iterm getNet] getName]
    detach $iterm
    join_net $iterm $net
    lassign [center [$iterm getInst]] register_x register_y
    set x [expr {$x + $register_x / [llength $group]}]
    set y [expr {$y + $register_y / [llength $group]}]
  }
  $tie setLocation [expr {$x - [$tie_master getWidth] / 2}] [expr {$y - [$tie_master getHeight] / 2}]
  $tie setPlacementStatus PLACED
  lappend tie_cells $tie
  lappend edited_nets "${name}_net"
}
puts "Reset pins tied: [llength $tie_pins] by [llength $tie_cells] cells"
# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced from each scan input through single-input cells and the
# scan output gates
proc passes_scan {iterm} {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  if {[regsub {_[0-9]+$} [$master getName] {}] eq [regsub {_[0-9]+$} $::scan_out_gate {}]} {
    return 1
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signal_pins
    }
  }
  return [expr {$signal_pins == 2}]
}

proc scan_ends {net} {
  set ends {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$current getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend ends [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend ends [list flop $inst]
      } elseif {[passes_scan $iterm]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $ends
}

proc trace_chain {index} {
  set net [[[block] findBTerm "$::scan_in_port\[$index\]"] getNet]
  set flops {}
  while 1 {
    set ends [scan_ends $net]
    if {[llength $ends] != 1} {
      error "chain $index: [llength $ends] scan loads after [llength $flops] flops"
    }
    lassign [lindex $ends 0] kind item
    if {$kind eq "port"} {
      if {[$item getName] ne "$::scan_out_port\[$index\]"} {
        error "chain $index ends at [$item getName]"
      }
      return $flops
    }
    lappend flops $item
    set net [[$item findITerm Q] getNet]
  }
}

proc chain_domain {flops} {
  set net [[[lindex $flops 0] findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    set inst [$driver getInst]
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        break
      }
    }
    set net [$iterm getNet]
  }
  error "no clock port for [[lindex $flops 0] getName]"
}

# A register that the patch removes leaves its scan chain first. The flop
# after a run of removed flops takes the scan input of the run's first, and
# the removed flops then go with their old cones, which may hold their own
# outputs. Any other load of a removed output left after that is an error,
# since every changed sink has been rewired by now.
set old_scan_nets {}
set removed_names [dict create]
foreach name $eco_removed_registers {
  if {[[block] findInst $name] eq "NULL"} {
    error "no register $name to remove"
  }
  dict set removed_names $name 1
}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set run_input ""
  foreach flop [trace_chain $index] {
    set name [$flop getName]
    if {[dict exists $removed_names $name]} {
      if {$run_input eq ""} {
        set run_input [[$flop findITerm SCD] getNet]
      }
      continue
    }
    if {$run_input ne ""} {
      set scan_data [$flop findITerm SCD]
      lappend old_scan_nets [[$scan_data getNet] getName]
      lappend edited_nets [[$scan_data getNet] getName] [$run_input getName]
      detach $scan_data
      join_net $scan_data $run_input
      set run_input ""
    }
  }
  if {$run_input ne ""} {
    error "chain $index ends on a removed register"
  }
}

set register_inputs {}
set clock_inputs {}
set outputs {}
foreach name $eco_removed_registers {
  set inst [[block] findInst $name]
  set output [[$inst findITerm Q] getNet]
  if {[llength [$output getBTerms]]} {
    error "removed register $name drives a port"
  }
  lappend outputs [list $name [$output getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend register_inputs [$net getName]
    } elseif {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_inputs [$net getName]
    }
    detach $iterm
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
lappend edited_nets {*}$register_inputs
sweep_unloaded [concat $register_inputs $old_scan_nets]

# A clock net left with no sink keeps its driver, a cell of the frozen
# clock tree, with its output unconnected
foreach name [lsort -unique $clock_inputs] {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      detach $iterm
      $inst setDoNotTouch $held
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    puts "Clock net $name has no sink left and is removed"
  }
}
foreach entry $outputs {
  lassign $entry name output
  if {[dict exists $redriven $output]} {
    continue
  }
  set net [[block] findNet $output]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    set load [lindex [$net getITerms] 0]
    error "removed register $name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "Registers removed: [llength $eco_removed_registers]"

# Each redriven net takes the output of its patch cone in place of the new
# net that the cone was built on
foreach entry $eco_redrives {
  lassign $entry name spec register q_name
  set net [find_net $name]
  if {[net_driver $net] ne ""} {
    error "redriven net $name still has a driver"
  }
  set cone_net [find_net [dict get $redrive_nets $name]]
  foreach iterm [$cone_net getITerms] {
    $iterm disconnect
    join_net $iterm $net
  }
  odb::dbNet_destroy $cone_net
  lappend edited_nets $name
  if {$q_name ne ""} {
    lappend edited_nets $q_name
  }
}
puts "Nets redriven: [llength $eco_redrives], $redrive_buffers of them by a buffer on a net of the layout"

set chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set flops [trace_chain $index]
  lappend chains [list [chain_domain $flops] $flops]
}

# The new flops join the westmost chain of their clock, each in front of
# the nearest flop of its own unit in that chain
set core_chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  if {[lindex $chains $index 0] eq [chain_domain $registers]} {
    lappend core_chains $index
  }
}
set first_chain [lindex $core_chains 0]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set flops [lindex $chains $first_chain 1]
  set unit [lindex [split [$inst getName] .] 0]
  set best ""
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set other [lindex $flops $position]
    if {![string match "$unit.*" [$other getName]] || [string match $sync_first_stage [[lindex $flops [expr {$position - 1}]] getName]]} {
      continue
    }
    set reach [distance [center $other] [center $inst]]
    if {$best eq "" || $reach < $best_reach} {
      set best $position
      set best_reach $reach
    }
  }
  set next [lindex $flops $best]
  set scan_data [$next findITerm SCD]
  set net [$scan_data getNet]
  $scan_data disconnect
  join_net $scan_data [[$inst findITerm Q] getNet]
  join_net [$inst findITerm SCD] $net
  lappend edited_nets [$net getName]
  lset chains $first_chain 1 [linsert $flops $best $inst]
}

# Each chain hands its surplus, from its east end, to the front of the next
# chain, so the chains keep the lengths that the stitch gives by count
set total 0
foreach index $core_chains {
  incr total [llength [lindex $chains $index 1]]
}
set count [llength $core_chains]
set old_exits {}
set scan_buffers {}

# Start cells can't be buffered by repair, so a new scan wire longer than
# scan_buffer_reach gets a row of new buffers, which repair can size
set scan_buffer_reach 150.0
set scan_buffer_cell sky130_fd_sc_hd__buf_4
proc buffered_join {net iterm prefix} {
  set from [net_source $net]
  set to [center [$iterm getInst]]
  set reach [expr {round($::scan_buffer_reach * $::dbu)}]
  set stages [expr {int(ceil(double([distance $from $to]) / $reach)) - 1}]
  set master [[ord::get_db] findMaster $::scan_buffer_cell]
  set buffers {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set x [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
    set y [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
    set buffer [odb::dbInst_create [block] $master "${prefix}_$stage"]
    set output [odb::dbNet_create [block] "${prefix}_${stage}_net"]
    join_net [$buffer findITerm A] $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $output
  }
  join_net $iterm $net
  return $buffers
}
for {set position 0} {$position < $count - 1} {incr position} {
  set index [lindex $core_chains $position]
  set next_index [lindex $core_chains [expr {$position + 1}]]
  set boundary [expr {round(double($position + 1) * $total / $count)}]
  set before 0
  foreach earlier [lrange $core_chains 0 [expr {$position - 1}]] {
    incr before [llength [lindex $chains $earlier 1]]
  }
  set flops [lindex $chains $index 1]
  set surplus [expr {$before + [llength $flops] - $boundary}]
  if {$surplus == 0} {
    continue
  }
  set following [lindex $chains $next_index 1]

  # The buffers that lead only to the chain's output gate stay on the path,
  # and the first of them takes the chain's new last flop. Buffers on the
  # way may also drive logic, so only the gate's own input is moved.
  set gate [[block] findInst "scan_out_gate_$index"]
  if {$gate eq "NULL"} {
    error "no scan output gate for chain $index"
  }
  set element [$gate findITerm A]
  while 1 {
    set driver [net_driver [$element getNet]]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set loads [llength [[$element getNet] getBTerms]]
    foreach iterm [[$element getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || [$inst findITerm A] eq "NULL" || ![passes_scan [$inst findITerm A]]} {
      break
    }
    set element [$inst findITerm A]
  }
  lappend old_exits [[$element getNet] getName]

  if {$surplus > 0} {
    # Surplus from the east end goes to the front of the next chain
    set kept [lrange $flops 0 end-$surplus]
    set moved [lrange $flops end-[expr {$surplus - 1}] end]
    set first_moved [lindex $moved 0]
    set last_moved [lindex $moved end]
    set head [lindex $following 0]
    if {[string match $sync_first_stage [[lindex $kept end] getName]]} {
      error "chain $index would end on [[lindex $kept end] getName]"
    }
    set kept_net [[$first_moved findITerm SCD] getNet]
    set input_net [[$head findITerm SCD] getNet]
    set last_net [[$last_moved findITerm Q] getNet]
    lappend edited_nets [[$element getNet] getName] [$kept_net getName] [$input_net getName] [$last_net getName]
    $element disconnect
    lappend scan_buffers {*}[buffered_join $kept_net $element "eco_wp_scan_$index"]
    [$first_moved findITerm SCD] disconnect
    join_net [$first_moved findITerm SCD] $input_net
    [$head findITerm SCD] disconnect
    join_net [$head findITerm SCD] $last_net
    lset chains $index 1 $kept
    lset chains $next_index 1 [concat $moved $following]
    puts "chain $index hands [llength $moved] flops to chain $next_index"
    continue
  }

  # A short chain takes the front of the next chain onto its east end
  set count_pulled [expr {-$surplus}]
  set pulled [lrange $following 0 [expr {$count_pulled - 1}]]
  set rest [lrange $following $count_pulled end]
  set first_pulled [lindex $pulled 0]
  set last_pulled [lindex $pulled end]
  set new_head [lindex $rest 0]
  if {[string match $sync_first_stage [$last_pulled getName]]} {
    error "chain $index would end on [$last_pulled getName]"
  }
  set end_net [[[lindex $flops end] findITerm Q] getNet]
  set input_net [[$first_pulled findITerm SCD] getNet]
  set last_net [[$last_pulled findITerm Q] getNet]
  lappend edited_nets [[$element getNet] getName] [$end_net getName] [$input_net getName] [$last_net getName]
  $element disconnect
  lappend scan_buffers {*}[buffered_join $last_net $element "eco_wp_scan_$index"]
  [$first_pulled findITerm SCD] disconnect
  join_net [$first_pulled findITerm SCD] $end_net
  [$new_head findITerm SCD] disconnect
  join_net [$new_head findITerm SCD] $input_net
  lset chains $index 1 [concat $flops $pulled]
  lset chains $next_index 1 $rest
  puts "chain $index takes [llength $pulled] flops from chain $next_index"
}

# Buffers that only led to a chain's old last flop go
sweep_unloaded $old_exits
puts "ECO cells removed: [llength $removed]"
set channel [open [file join $reports_dir eco_wp_removed.txt] w]
foreach entry $removed {
  puts $channel [join $entry " "]
}
close $channel

# The chains are traced again from the ports for the chain list
set channel [open [file join $reports_dir scan_chains.txt] w]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set flops [trace_chain $index]
  if {$flops ne [lindex $chains $index 1]} {
    error "chain $index traces differently from its plan"
  }
  puts $channel "chain $index [chain_domain $flops] [llength $flops] $scan_in_port\[$index\] $scan_out_port\[$index\]"
  foreach flop $flops {
    puts $channel "  [$flop getName]"
  }
  puts "chain $index: [llength $flops] flops"
}
close $channel

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# Start cells are held in place and untouched by repair, so that only patch
# cells and new buffers are sized, placed and legalized
global_connect
proc lock_start {status} {
  foreach inst [[block] getInsts] {
    if {[dict exists $::start [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus $status
    }
  }
}
set start_names {}
foreach inst [[block] getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend start_names [$inst getName]
  }
}
set start_cells [get_cells $start_names]
set_dont_touch $start_cells

# Nets that join no patch cell and were not rewired are left alone too, so
# that repair works only on the patch, the scan nets that the rebalance
# moved and the start nets that now reach the patch
set edited [dict create]
foreach name $edited_nets {
  dict set edited $name 1
}
set held_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $edited [$net getName]]
      || [dict exists $open_nets [$net getName]]} {
    continue
  }
  set joined 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start [[$iterm getInst] getName]]} {
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend held_nets [$net getName]
  }
}
set held [get_nets $held_nets]
set_dont_touch $held

lock_start LOCKED
detailed_placement
report_mode_slack $slack_report "Patch placed, before repair"

# The patch's wires cross a crowded region, where the routes run longer than
# the estimates, so its nets are repaired with wider margins than the flow's
set eco_slew_margin 40
set eco_setup_margin 0.3
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_mode_slack $slack_report "After repair, new wires estimated"
detailed_placement
lock_start PLACED
unset_dont_touch $held
unset_dont_touch $start_cells

set changed {}
set moved {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $start $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
}
puts "ECO cells new or resized: [llength $changed], start cells moved: [llength $moved]"
if {[llength $moved]} {
  error "start cells moved: [lrange $moved 0 9]"
}

# Nets whose pins changed are routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $edited_nets {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach entry $eco_rewires {
  set net [[[block] findInst [lindex $entry 0]] findITerm [lindex $entry 1]]
  dict set touched [[$net getNet] getName] [$net getNet]
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched]"
set channel [open [file join $reports_dir eco_wp_nets.txt] w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routes and antennas
# ----------------------------------------------------------------------------
route_released $touched eco_wp

# The routed layout before fill, and the patch's cells, which the repair
# round on extracted routes may size and move
write_db [file join $wp_dir 8_wp_route.odb]
write_def [file join $wp_dir 8_wp_route.def]
set channel [open [file join $wp_dir 8_wp_route.cells] w]
foreach inst $changed {
  puts $channel [$inst getName]
}
close $channel
