# ============================================================================
# route.tcl  Global route, repair, antennas and detailed route
# ============================================================================

set all_corners 1
source [file join [file dirname [info script]] setup.tcl]
# The first route starts from the tree, the final one from the skew round
load_design [expr {$route_pass eq "first" ? "4_cts" : "4_skew"}]
apply_dont_use
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------
# Trunk nets reach no register pin, so the clock layer range holds them to
# met3 and met4; leaf nets route as signals.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1
pad_clock_cells

# Trunk nets as the trunk report counts them, each with the double rule
source [file join $flow_dir trunks.tcl]
set trunk_nets [trunk_nets]
foreach net $trunk_nets {
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Steps that belong to one router alone come from a hook kept with the tools,
# which may also add its own options to the routes of the trunks
set trunk_route_options {}
set route_hook [setting_from_env IRX_ROUTE_HOOK ""]
if {$route_hook ne ""} {
  source $route_hook
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_report_file [file join $reports_dir congestion.rpt]

estimate_parasitics -global_routing
report_worst_slack -max > [file join $reports_dir grt_slack.txt]
report_worst_slack -min >> [file join $reports_dir grt_slack.txt]

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max >> [file join $reports_dir grt_slack.txt]
report_worst_slack -min >> [file join $reports_dir grt_slack.txt]
report_tns >> [file join $reports_dir grt_slack.txt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_placement
save_stage 5_1_grt

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# The router's own way into a pin may leave the cell on met1 or met2 and
# climb outside it, so every trunk pin gets a drawn via stack inside its
# cell with a met3 landing, and the router starts from the landings.
lassign [draw_trunk_access $trunk_nets $trunk_landing_length] stacks missed
puts "Trunk pins with drawn stacks: [tcl::mathop::+ {*}[lmap entries [dict values $stacks] {llength $entries}]], without: [llength $missed] $missed"

# The trunks are routed first and alone, every other net set aside, and
# pin accesses that still leave their cells are counted. Pieces at the
# default width are widened to the rule, and left narrow where the wider
# piece would break a spacing rule.
set aside [set_aside_all_but $trunk_nets]
set check_file [file join $reports_dir trunk_check.rpt]
set closed {}
for {set round 1} {1} {incr round} {
  set access [open_trunk_access $trunk_nets $stacks]
  set fence [supply_fence $trunk_nets $trunk_layers $stacks]
  puts "Obstructions round the supply shapes on the trunk layers: [llength $fence]"
  detailed_route -output_drc [file join $reports_dir trunk_drc.rpt] -verbose 1 {*}$trunk_route_options
  foreach obstruction $fence {
    odb::dbObstruction_destroy $obstruction
  }
  close_trunk_access $access $stacks
  set faults {}
  foreach net $trunk_nets {
    lappend faults {*}[access_faults $net $trunk_layers]
  }
  puts "Trunk pin accesses outside the cells, route $round: [llength $faults]"

  set routed [dict create]
  set widened [dict create]
  foreach net $trunk_nets {
    set name [string map {\\ {}} [$net getName]]
    dict set routed $name [wire_shapes $net]
    dict set widened $name [widen_trunk_wire $net $trunk_layers [dict get $routed $name]]
  }
  set spots [dict create]
  for {set pass 0} {$pass < $trunk_widen_passes} {incr pass} {
    check_routes $check_file
    set found [violation_spots $check_file]
    if {![dict size $found]} {
      break
    }
    dict for {name places} $found {
      dict lappend spots $name {*}$places
    }
    foreach net $trunk_nets {
      set name [string map {\\ {}} [$net getName]]
      if {[dict exists $spots $name]} {
        dict set widened $name [widen_trunk_wire $net $trunk_layers [dict get $routed $name] [dict get $spots $name]]
      }
    }
  }
  puts "Trunk nets with pieces left narrow, route $round: [dict size $spots]"
  if {![dict size $spots] || $round == $trunk_route_rounds} {
    break
  }

  # Two trunks that the router brought too close for the rule are kept
  # from that place in the next route by an obstruction on its layer
  set more [close_spots $spots $trunk_layers $stacks]
  puts "Places closed to the next trunk route: [llength $more]"
  lappend closed {*}$more
  foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach obstruction $closed {
  odb::dbObstruction_destroy $obstruction
}
puts "Trunk pieces widened to the rule: [tcl::mathop::+ {*}[dict values $widened]]"
check_routes $check_file
bring_back $aside

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The trunks stay as routed: the router sees them as special wire only, so
# its own count includes their copies, and the count after their release
# is the one that holds.
hold_trunks $trunk_nets $trunk_layers
detailed_route -output_drc [file join $reports_dir route_drc.rpt] -verbose 1

# Antennas left after the route get diodes and a further route
# The SRAM read data nets are kept from repair so that no cell stands
# between macro and capture flop. The SRAM view gives its outputs no
# diffusion area, so long read data wires break the rule there; they are
# opened to the repair here, which hangs diodes on them and adds no cell in
# series.
set held_nets {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc [file join $reports_dir route_drc.rpt] -verbose 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
release_trunks $trunk_nets
check_routes [file join $reports_dir route_drc.rpt]
check_antennas -report_file [file join $reports_dir route_antennas.txt]

save_stage 5_route
