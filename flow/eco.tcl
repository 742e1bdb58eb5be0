# ============================================================================
# eco.tcl  Repair round on the routed block with extracted parasitics
# ============================================================================

set all_corners 1
source [file join [file dirname [info script]] setup.tcl]
load_design 6_final
apply_dont_use
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join $flow_dir trunks.tcl]
set trunk_nets [trunk_nets]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The checks' extraction of the final layout, with the kit's rules for each
# corner
set spef_read {}
foreach corner [dict keys $rc_rules] {
  set spef [file join $results_dir parasitics 6_final_$corner.spef]
  if {![file exists $spef]} {
    error "no extracted parasitics for corner $corner: $spef"
  }
  read_spef -corner $corner $spef
  lappend spef_read $corner
}
puts "Parasitics read: $spef_read"
report_worst_slack -max > [file join $reports_dir eco_slack.txt]
report_worst_slack -min >> [file join $reports_dir eco_slack.txt]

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
# The trunks are held as special wires, or the router would move them again
hold_trunks $trunk_nets $trunk_layers
detailed_route -output_drc [file join $reports_dir eco_drc.rpt] -verbose 1
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc [file join $reports_dir eco_drc.rpt] -verbose 1
}
release_trunks $trunk_nets
check_antennas -report_file [file join $reports_dir eco_antennas.txt]
filler_placement $fill_cells
global_connect
check_placement

save_stage 7_eco
write_verilog [file join $results_dir 7_eco.v]
