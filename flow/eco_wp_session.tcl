# ============================================================================
# eco_wp_session.tcl  Session of the write-protect ECO's layout scripts
# ============================================================================

# The caller sets session_stage: "start" opens release 1.3's final layout
# with its sign-off parasitics and the patch plan, "route" opens the ECO's
# routed layout with the parasitics extracted from it, and "fix" the layout
# of the repair round before fix_round with the parasitics extracted from
# its routes. The session has both
# sign-off modes at every corner, the layout's parasitics, the helpers of
# the ECO scripts and the routing procedure.

set all_corners 1
source [file join [file dirname [info script]] setup.tcl]

set wp_dir      [setting_from_env IRX_WP_RESULTS [file join $root_dir build irx_wp]]
set reports_dir [file join $wp_dir reports]
file mkdir $reports_dir
switch -- $session_stage {
  start {
    set session_db    [setting_from_env IRX_WP_START [file join $results_dir 7_eco.odb]]
    set session_spefs [setting_from_env IRX_WP_SPEF [file join $results_dir parasitics]]
    set session_name  7_eco
    set session_title "Release 1.3 layout"
  }
  route {
    set session_db    [file join $wp_dir 8_wp_route.odb]
    set session_spefs [file join $wp_dir route_parasitics]
    set session_name  8_wp_route
    set session_title "ECO routes, extracted"
  }
  fix {
    set session_name  8_wp_fix[expr {$fix_round - 1}]
    set session_db    [file join $wp_dir $session_name.odb]
    set session_spefs [file join $wp_dir fix_parasitics]
    set session_title "Routes of repair round [expr {$fix_round - 1}], extracted"
  }
  default {
    error "unknown session stage $session_stage"
  }
}

# Test inputs keep the case analysis of each mode, as in the ECO round
set sdc_test_inputs held
read_db $session_db
set ::env(IRX_TEST_INPUTS) $sdc_test_inputs
read_sdc $sdc_file
source $rc_script
apply_dont_use
set ::clock_tree_built 1
source [file join $flow_dir trunks.tcl]
source [file join $wp_dir eco_plan.tcl]

# The nets behind a redriven net now carry later signals through start
# cells, which repair can't size, so repair may buffer them
set open_nets [dict create]
foreach name $eco_open_nets {
  dict set open_nets $name 1
}

set dbu [[block] getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Place of a net's source: its driving cell, or its input pin
proc net_source {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no source"
}

# Clock nets are dont_touch, which also stops a new sink from joining them
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Modes and parasitics
# ----------------------------------------------------------------------------
# Every sign-off mode is timed at once, so that hold repair for one mode
# keeps the setup of the other
set mode_scenes [dict create]
set first_mode [lindex $eco_modes 0]
foreach {mode sdc} $eco_modes {
  set_mode $mode
  dict for {corner lib} $corner_libs {
    if {$mode eq $first_mode} {
      dict set mode_scenes $mode $corner $corner
    } else {
      define_scene ${mode}_$corner -mode $mode -liberty [concat [list $lib] $sram_libs]
      dict set mode_scenes $mode $corner ${mode}_$corner
    }
  }
  read_sdc -mode $mode $sdc
}
source $rc_script

proc report_mode_slack {report title} {
  set channel [open $report a]
  puts $channel $title
  dict for {mode scenes} $::mode_scenes {
    dict for {corner scene} $scenes {
      foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
        set worst [lindex $paths 0]
        set endpoint [get_full_name [get_property $worst endpoint]]
        puts $channel [format "  %-6s %-3s %-6s %8.3f  %s" $mode $corner $check [get_property $worst slack] $endpoint]
      }
    }
  }
  close $channel
}

foreach corner [dict keys $rc_rules] {
  set spef [file join $session_spefs ${session_name}_$corner.spef]
  if {![file exists $spef]} {
    error "no extracted parasitics for corner $corner: $spef"
  }
  dict for {mode scenes} $mode_scenes {
    read_spef -corner [dict get $scenes $corner] $spef
  }
}
set slack_report [file join $reports_dir eco_wp_slack.txt]
if {$session_stage eq "start"} {
  file delete $slack_report
}
report_mode_slack $slack_report $session_title

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Routing of the released nets
# ----------------------------------------------------------------------------
# Every trunk is held as special wiring through the routes and released
# after them, so no trunk wire changes
proc route_released {touched label} {
  global reports_dir antenna_rounds antenna_diode antenna_margin trunk_layers
  set ::trunk_nets [trunk_nets]
  foreach net $::trunk_nets {
    if {[dict exists $touched [$net getName]]} {
      error "the ECO touches trunk net [$net getName]"
    }
  }
  set ::trunk_route_options {}
  set route_hook [setting_from_env IRX_ROUTE_HOOK ""]
  if {$route_hook ne ""} {
    uplevel #0 [list source $route_hook]
  }
  # Every other clock net that the ECO leaves alone is held the same way,
  # because the router would otherwise reroute such nets around the patch's
  # new wires, and their pins' slew is signed off at 150 ps at tt. A clock
  # net with a wire over a cell of a released net stays free, since its held
  # shapes would take that cell's pin access.
  set bin [expr {10 * $::dbu}]
  set margin $::dbu
  set cells_near [dict create]
  dict for {name net} $touched {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
        for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
          dict lappend cells_near "$x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  proc over_cells {shape cells_near bin margin} {
    switch [lindex $shape 0] {
      segment {
        lassign $shape kind layer rule x1 y1 x2 y2
      }
      via {
        lassign $shape kind via opcode x1 y1
        set x2 $x1
        set y2 $y1
      }
      rect {
        lassign $shape kind layer x y dx1 dy1 dx2 dy2
        set x1 [expr {$x + $dx1}]
        set y1 [expr {$y + $dy1}]
        set x2 [expr {$x + $dx2}]
        set y2 [expr {$y + $dy2}]
      }
    }
    set left [expr {min($x1, $x2) - $margin}]
    set right [expr {max($x1, $x2) + $margin}]
    set bottom [expr {min($y1, $y2) - $margin}]
    set top [expr {max($y1, $y2) + $margin}]
    for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
      for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
        if {![dict exists $cells_near "$x $y"]} {
          continue
        }
        foreach box [dict get $cells_near "$x $y"] {
          lassign $box box_left box_bottom box_right box_top
          if {$left <= $box_right && $right >= $box_left && $bottom <= $box_top && $top >= $box_bottom} {
            return 1
          }
        }
      }
    }
    return 0
  }
  set trunk_names [dict create]
  foreach net $::trunk_nets {
    dict set trunk_names [$net getName] 1
  }
  # Nets into a macro pin are held too, since the kit's slew limit on
  # those pins leaves no room for a longer route. Holding every untouched
  # net as well left the repair round's route at 2,392 violations where
  # the patch crosses the crowded region (trial r31 J)
  set ::held_clock_nets {}
  set free_clock_nets 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]
        || [dict exists $trunk_names [$net getName]]} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK"
                                       || [[[$iterm getInst] getMaster] isBlock])} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      continue
    }
    set over 0
    foreach shape [wire_shapes $net] {
      if {[over_cells $shape $cells_near $bin $margin]} {
        set over 1
        break
      }
    }
    if {$over} {
      incr free_clock_nets
    } else {
      lappend ::held_clock_nets $net
    }
  }
  puts "$label: [llength $::trunk_nets] trunk nets and [llength $::held_clock_nets] other nets held, $free_clock_nets nets over released cells left free"
  hold_trunks [concat $::trunk_nets $::held_clock_nets] $trunk_layers
  detailed_route -output_drc [file join $reports_dir ${label}_drc.rpt] -verbose 1
  for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc [file join $reports_dir ${label}_drc.rpt] -verbose 1
  }
  release_trunks [concat $::trunk_nets $::held_clock_nets]
  check_routes [file join $reports_dir ${label}_drc.rpt]
  check_antennas -report_file [file join $reports_dir ${label}_antennas.txt]
}
