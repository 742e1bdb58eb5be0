# ============================================================================
# skew_cells.tcl  Skew round's delay cells built into the tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design 4_cts
set dbu [[block] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Delay cells of the plan
# ----------------------------------------------------------------------------
set plan_file [file join $results_dir clock_skew_plan.txt]
set channel [open $plan_file r]
set plan [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel

# Tree cells and nets are kept from repair, and are opened for the
# insertion alone
set added 0
set new_cells {}
foreach line $plan {
  if {[llength $line] != 3} {
    error "plan line not understood: $line"
  }
  lassign $line driver_name pin_name cell
  set driver [[block] findInst $driver_name]
  if {$driver eq "NULL"} {
    error "plan names a cell that the tree does not hold: $driver_name"
  }
  set input [$driver findITerm $pin_name]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "plan names an unconnected input: $driver_name/$pin_name"
  }
  set net [$input getNet]
  set kept [$driver isDoNotTouch]
  set net_kept [$net isDoNotTouch]
  $driver setDoNotTouch 0
  $net setDoNotTouch 0
  lassign [$driver getLocation] x y
  set inserted [insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin $input]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_delay_$added -net_name clock_delay_net_$added]
  if {[catch {get_full_name $inserted} buffer_name]} {
    set buffer_name [$inserted getName]
  }
  set buffer [[block] findInst $buffer_name]
  $driver setDoNotTouch $kept
  $net setDoNotTouch $net_kept
  $buffer setDoNotTouch $kept
  [[$buffer findITerm X] getNet] setDoNotTouch $net_kept
  lappend new_cells [list $buffer $driver]
  incr added
}
puts "Delay cells built from the plan: $added"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Only the new cells move
set_placement_padding -masters $tie_cell -left 1 -right 1
pad_clock_cells
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_delay_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set report [open [file join $reports_dir skew_cells.txt] w]
puts $report [format "%-24s %-34s %-60s %9s" delay_cell master driver distance_um]
foreach pair $new_cells {
  lassign $pair buffer driver
  lassign [$buffer getLocation] bx by
  lassign [$driver getLocation] dx dy
  puts $report [format "%-24s %-34s %-60s %9.2f" [$buffer getName] [[$buffer getMaster] getName] [$driver getName] \
    [expr {(abs($bx - $dx) + abs($by - $dy)) / double($dbu)}]]
}
close $report

save_stage 4_skew
