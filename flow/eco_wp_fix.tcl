# ============================================================================
# eco_wp_fix.tcl  Repair rounds of the write-protect ECO on its extracted routes
# ============================================================================

# The patch's nets cross a crowded region, where the router takes longer ways
# than the placement estimates foresee. This round times the ECO's routed
# layout on the parasitics extracted from its routes, at every corner of both
# sign-off modes, and repairs slew, capacitance, setup and hold on the patch
# alone: every other cell is locked and dont_touch, and so is every net that
# joins no patch cell. The nets that the repair changes are routed again.
#
# The router may reroute untouched nets around the new wires, and so raise
# their slew (trial r31 J: net5628 from 0.513 to 1.043 ns at ss with its
# wire capacitance from 0.096 to 0.220 pF, on a net that no round changed).
# So rounds follow each other, each on the routes of the one before,
# extracted anew, and each changes fewer nets, so the router disturbs fewer.
# Round IRX_WP_ROUND reads 8_wp_route (round 1) or 8_wp_fix<round - 1> and
# writes 8_wp_fix<round>. A round that finds no pin over the slew limit and
# no scene missing setup or hold on its extracted routes changes nothing,
# and fills the layout and writes it as 8_wp, and so does round
# fix_last_round whatever it finds; its misses then show in sign-off.
set fix_last_round 6
set fix_round 1
if {[info exists ::env(IRX_WP_ROUND)]} {
  set fix_round $::env(IRX_WP_ROUND)
}
if {$fix_round < 1 || $fix_round > $fix_last_round} {
  error "repair round $fix_round is not one of 1 to $fix_last_round"
}
set session_stage [expr {$fix_round == 1 ? "route" : "fix"}]
source [file join [file dirname [info script]] eco_wp_session.tcl]

# Margins of this round, on wires that are extracted except for the few
# that repair adds or changes
set fix_slew_margin  40
set fix_setup_margin 0.1

# ----------------------------------------------------------------------------
# Cells and nets that the round may change
# ----------------------------------------------------------------------------
# The patch's combinational cells and buffers, and the cells that an
# earlier round added, may be sized and moved. The patch's registers, like
# every cell of release 1.3, stay where they are.
set channel [open [file join $wp_dir $session_name.cells] r]
set patch [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set patch $name 1
}
close $channel

set status [dict create]
set before [dict create]
set held_names {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  dict set status $name [$inst getPlacementStatus]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $patch $name] && [$inst findITerm CLK] eq "NULL" && ![$inst isDoNotTouch]} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
  if {![$inst isDoNotTouch]} {
    lappend held_names $name
  }
}
set held_cells [get_cells $held_names]
set_dont_touch $held_cells

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc worst_slack {delay} {
  set worst ""
  dict for {mode scenes} $::mode_scenes {
    dict for {corner scene} $scenes {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc worst_setup {} {
  return [worst_slack max]
}

# Start nets whose slew or capacitance on the extracted routes is over the
# limit, most of them beside the patch's new wires, which add coupling, are
# left to repair too. Lowering the limit to find nets within the margin
# instead changed the constraints that repair then timed.
#
# Under the functional mode's case analysis the session gives the nets of
# the test inputs no slew, where sign-off reads them: in the first release
# run of 1.5 a scan enable net that the router had lengthened read 0.325 ns
# here and 1.040 ns in sign-off. So the functional mode takes the test
# inputs as free while slew is judged and repaired; each mode's case
# analysis holds again for setup and hold.
set test_inputs [get_ports {scan_en test_mode}]
proc free_test_inputs {} {
  unset_case_analysis $::test_inputs
}
proc hold_test_inputs {} {
  set_case_analysis 0 $::test_inputs
}
free_test_inputs
set slew_report [file join $reports_dir eco_wp_fix${fix_round}_slew.txt]
report_check_types -max_slew -max_capacitance -violators > $slew_report
hold_test_inputs
set slew_nets [dict create]
set channel [open $slew_report r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
      dict set slew_nets [get_full_name $net] 1
    }
  }
}
close $channel
set worst_setup_start [worst_slack max]
set worst_hold_start [worst_slack min]
puts "Repair round $fix_round: [dict size $slew_nets] nets over the slew or capacitance limit, worst setup $worst_setup_start ns, worst hold $worst_hold_start ns"
set clean [expr {$fix_round > 1 && [dict size $slew_nets] == 0 && $worst_setup_start >= 0 && $worst_hold_start >= 0}]
if {$clean} {
  puts "Repair round $fix_round: the routes of round [expr {$fix_round - 1}] need no repair"
}

if {!$clean} {
  set held_net_names {}
  set net_before [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set joined 0
    foreach iterm [$net getITerms] {
      if {[dict exists $patch [[$iterm getInst] getName]]} {
        set joined 1
        break
      }
    }
    if {$joined || [dict exists $open_nets [$net getName]] || [dict exists $slew_nets [$net getName]]} {
      dict set net_before [$net getName] [net_pins $net]
    } else {
      lappend held_net_names [$net getName]
    }
  }
  set held_nets [get_nets $held_net_names]
  set_dont_touch $held_nets
  puts "Repair round $fix_round: [dict size $patch] patch cells, [dict size $net_before] nets open to repair"

  # Repair
  pad_clock_cells
  global_route -start_incremental
  free_test_inputs
  repair_design -slew_margin $fix_slew_margin -cap_margin $fix_slew_margin
  hold_test_inputs
  repair_timing -setup -setup_margin $fix_setup_margin

  # Repair can stop short on its cost rule while endpoints still miss, as in
  # trial r31 F (-0.371 ns at ss after sizing alone), so it runs once more
  # with buffering and sizing alone wherever a scene still misses setup
  if {[worst_setup] < 0} {
    repair_timing -setup -setup_margin $fix_setup_margin -sequence {buffer size}
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  report_mode_slack $slack_report "After the repair round, changed wires estimated"
  detailed_placement

  unset_dont_touch $held_nets
  unset_dont_touch $held_cells
  dict for {name value} $status {
    set inst [[block] findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus $value
    }
  }

  # Cells new, resized or moved in this round; no other cell may move
  set changed {}
  set moved {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      lappend changed $inst
      if {![dict exists $patch $name] || [$inst findITerm CLK] ne "NULL"} {
        lappend moved $name
      }
    }
  }
  set removed {}
  dict for {name entry} $before {
    if {[[block] findInst $name] eq "NULL"} {
      lappend removed $name
      if {![dict exists $patch $name]} {
        lappend moved $name
      }
    }
  }
  puts "Repair round $fix_round: cells new, resized or moved [llength $changed], removed [llength $removed]"
  if {[llength $moved]} {
    error "cells outside the patch changed: [lrange $moved 0 9]"
  }

  # Nets whose pins changed or whose cells changed are routed again
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} $net_before {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [net_pins $net] ne $pins} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Repair round $fix_round: nets routed again [dict size $touched]"
  set channel [open [file join $reports_dir eco_wp_fix${fix_round}_nets.txt] w]
  puts $channel [join [lsort [dict keys $touched]] "\n"]
  close $channel
  global_route -end_incremental

  # Routes and antennas
  route_released $touched eco_wp_fix$fix_round
}

if {$clean || $fix_round == $fix_last_round} {
  filler_placement $fill_cells
  global_connect
  check_placement
  write_db [file join $wp_dir 8_wp.odb]
  write_def [file join $wp_dir 8_wp.def]
  write_verilog [file join $wp_dir 8_wp.v]
} else {
  write_db [file join $wp_dir 8_wp_fix$fix_round.odb]
  write_def [file join $wp_dir 8_wp_fix$fix_round.def]
  set channel [open [file join $wp_dir 8_wp_fix$fix_round.cells] w]
  foreach inst [[block] getInsts] {
    if {[dict exists $patch [$inst getName]] || ![dict exists $before [$inst getName]]} {
      puts $channel [$inst getName]
    }
  }
  close $channel
}
