# ============================================================================
# eco.tcl  Repair round on the routed block with extracted parasitics
# ============================================================================

set all_corners 1
source [file join [file dirname [info script]] setup.tcl]

# Test inputs left free would put paths under repair that neither sign-off
# mode times, so they keep the case analysis of each mode here.
set sdc_test_inputs held
load_design 6_final
apply_dont_use
set ::clock_tree_built 1
source [file join $flow_dir trunks.tcl]
set trunk_nets [trunk_nets]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Every sign-off mode is loaded with its own constraints, and repair times
# the scenes of all modes at once, so hold repair for one mode keeps the
# setup of the other. The first mode takes over the corners of the set-up
# and drops the constraints that loading read before the tree was marked
# built; each further mode gets scenes of its own.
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

# Wire values for the estimates of every scene, the new ones included
source $rc_script

# Worst setup and hold slack of each mode and corner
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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The checks' extraction of the final layout, with the kit's rules for each
# corner, for the scenes of every mode. It is read after all constraints,
# because a port load set later is timed wrongly until it is read again.
set spef_read {}
foreach corner [dict keys $rc_rules] {
  set spef [file join $results_dir parasitics 6_final_$corner.spef]
  if {![file exists $spef]} {
    error "no extracted parasitics for corner $corner: $spef"
  }
  dict for {mode scenes} $mode_scenes {
    set scene [dict get $scenes $corner]
    read_spef -corner $scene $spef
    lappend spef_read $scene
  }
}
puts "Parasitics read: $spef_read"
set slack_report [file join $reports_dir eco_slack.txt]
file delete $slack_report
report_mode_slack $slack_report "Before repair"

# ----------------------------------------------------------------------------
# SRAM pin slew
# ----------------------------------------------------------------------------
# An address or mask net whose routed wire left its SRAM pin over the kit's
# slew limit is routed again below, since repair works on a view without
# that limit. Its cells stay where they are.
array set pin_limit {}
foreach master $sram_masters {
  set channel [open [file join $views_dir $master.slew_limits] r]
  foreach {bus limit} [read $channel] {
    set pin_limit($master/$bus) $limit
  }
  close $channel
}
set sram_reroute [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    regexp {^([a-z0-9]+)} [[$iterm getMTerm] getName] -> bus
    set net [$iterm getNet]
    if {![info exists pin_limit($master/$bus)] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $pin_limit($master/$bus)} {
      puts [format "SRAM pin %s/%s at %.4f ns against %.4f ns" [$inst getName] [[$iterm getMTerm] getName] $slew $pin_limit($master/$bus)]
      dict set sram_reroute [$net getName] $net
    }
  }
}
puts "SRAM pin nets to route again: [dict size $sram_reroute]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
pad_clock_cells

set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_mode_slack $slack_report "After repair, new wires estimated"

# Unchanged cells stay where they are; new and resized ones are legalized
set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}

detailed_placement
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO cells new or resized: [llength $changed]"

# Nets whose pins changed or moved are routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched $sram_reroute]

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route, antennas and fill
# ----------------------------------------------------------------------------
# The trunks are held as special wires, or the router would move them again.
# Trunks that the ECO changed are routed again under the trunk rule.
set trunk_nets [trunk_nets]
set held_trunks {}
set routed_trunks {}
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  if {[dict exists $touched [$net getName]]} {
    lappend routed_trunks $net
  } else {
    lappend held_trunks $net
  }
}
puts "Trunk nets held: [llength $held_trunks], routed again: [llength $routed_trunks]"

# Steps of one router alone come from the hook kept with the tools, as in
# the first route, for the new trunks too
set trunk_route_options {}
set route_hook [setting_from_env IRX_ROUTE_HOOK ""]
if {$route_hook ne ""} {
  source $route_hook
}
hold_trunks $held_trunks $trunk_layers

# The changed trunks are routed first and alone, and their pieces at the
# default width are widened to the rule where no spacing rule is broken, as
# in the first route. Drawn stacks joined badly among the fixed wires of
# the other nets (r16), so the router takes its own way into the pins, and
# each cell whose access left its outline gets a ring of obstructions on
# met1 and met2 for a second route.
set trunk_check [file join $reports_dir eco_trunk_check.rpt]
if {[llength $routed_trunks]} {
  set aside [set_aside_all_but $routed_trunks]
  detailed_route -output_drc [file join $reports_dir eco_trunk_drc.rpt] -verbose 1 {*}$trunk_route_options
  set fenced {}
  for {set round 0} {$round <= $eco_access_rounds} {incr round} {
    set faults {}
    foreach net $routed_trunks {
      lappend faults {*}[access_faults $net $trunk_layers]
    }
    puts "Trunk pin accesses outside the cells, round $round: [llength $faults]"
    if {![llength $faults] || $round == $eco_access_rounds} {
      break
    }
    set fenced [lsort -unique [concat $fenced [lsearch -all -inline -not -exact $faults ""]]]
    set fence [access_fence $fenced $trunk_nets $eco_access_layers $eco_fence_ring]
    detailed_route -output_drc [file join $reports_dir eco_trunk_drc.rpt] -verbose 1 {*}$trunk_route_options
    foreach obstruction $fence {
      odb::dbObstruction_destroy $obstruction
    }
  }

  set routed_shapes [dict create]
  foreach net $routed_trunks {
    set name [string map {\\ {}} [$net getName]]
    dict set routed_shapes $name [wire_shapes $net]
    widen_trunk_wire $net $trunk_layers [dict get $routed_shapes $name]
  }
  set spots [dict create]
  for {set pass 0} {$pass < $trunk_widen_passes} {incr pass} {
    check_routes $trunk_check
    set found [violation_spots $trunk_check]
    if {![dict size $found]} {
      break
    }
    dict for {name places} $found {
      dict lappend spots $name {*}$places
    }
    foreach net $routed_trunks {
      set name [string map {\\ {}} [$net getName]]
      if {[dict exists $spots $name]} {
        widen_trunk_wire $net $trunk_layers [dict get $routed_shapes $name] [dict get $spots $name]
      }
    }
  }
  bring_back $aside
}
hold_trunks $routed_trunks $trunk_layers
detailed_route -output_drc [file join $reports_dir eco_drc.rpt] -verbose 1
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc [file join $reports_dir eco_drc.rpt] -verbose 1
}
release_trunks $trunk_nets
check_routes [file join $reports_dir eco_drc.rpt]
check_antennas -report_file [file join $reports_dir eco_antennas.txt]
filler_placement $fill_cells
global_connect
check_placement

save_stage 7_eco
write_verilog [file join $results_dir 7_eco.v]
