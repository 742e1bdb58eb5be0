# ============================================================================
# clock_skew.tcl  Delay cells in front of early core-clock leaves
# ============================================================================

# Arrivals are the late rising arrivals at ss with derates, as the clock
# report reads them, on the extracted parasitics of the first route. Every
# cell that drives sinks more than the skew target before the latest one
# gets a delay buffer on its clock input, so that all its sinks move
# together and none passes the latest less the guard. The buffers chosen
# here are written to a plan that skew_cells.tcl builds into the tree-stage
# database.

source [file join [file dirname [info script]] setup.tcl]
set sdc_test_inputs held
load_design [file join first 6_final]
set ::clock_tree_built 1
read_sdc $sdc_file

set spef [file join $results_dir first parasitics 6_final_ss.spef]
if {![file exists $spef]} {
  error "no extracted parasitics of the first route: $spef"
}
read_spef $spef

set skew_report [file join $reports_dir clock_skew.txt]
set dbu [[block] getDbUnitsPerMicron]

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

# Sinks of the core clock by name, with their arrivals. Every SRAM is
# clocked by the core clock.
proc core_clock_arrivals {} {
  set pins [all_registers -clock $::core_clock_port -rise_clock $::core_clock_port -edge_triggered -clock_pins]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  set arrivals [dict create]
  foreach pin $pins {
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}

# Earliest and latest arrival of the sinks that one cell drives
proc driven_span {sinks} {
  set low ""
  set high ""
  foreach name $sinks {
    set arrival [late_arrival [get_pins $name]]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  return [list $low $high]
}

# Delay cell on the clock input of a cell that drives early sinks: the one
# already there, or a new one beside the cell. It takes the smallest delay
# that lifts the earliest sink to the floor, or the largest that keeps the
# latest under the ceiling.
proc delay_driver {driver sinks floor ceiling} {
  global clock_delay_cells dbu added
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      set input $iterm
    }
  }
  if {$input eq ""} {
    return [format "%-60s no clock input, left as it is" [$driver getName]]
  }
  lassign [driven_span $sinks] low high

  # Tree cells and nets are kept from repair, and are opened for the
  # insertion alone
  set upstream [[$input getNet] getFirstOutput]
  set existing [expr {$upstream ne "NULL" && [string match clock_delay_* [[$upstream getInst] getName]]}]
  if {$existing} {
    set buffer [$upstream getInst]
    set old_cell [[$buffer getMaster] getName]
    set branch_net [[$buffer findITerm A] getNet]
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
  } else {
    set branch_net [$input getNet]
    set kept [$driver isDoNotTouch]
    set net_kept [$branch_net isDoNotTouch]
    $driver setDoNotTouch 0
    $branch_net setDoNotTouch 0
    set location [$driver getLocation]
    set x [expr {double([lindex $location 0]) / $dbu}]
    set y [expr {double([lindex $location 1]) / $dbu}]
    set inserted [insert_buffer -buffer_cell [lindex $clock_delay_cells 0] \
      -load_pins [list [sta::db_to_sta_pin $input]] -location [list $x $y] \
      -buffer_name clock_delay_$added -net_name clock_delay_net_$added]
    if {[catch {get_full_name $inserted} buffer_name]} {
      set buffer_name [$inserted getName]
    }
    set buffer [[block] findInst $buffer_name]
    incr added
  }
  set buffer_name [$buffer getName]

  set chosen ""
  set best ""
  foreach cell $clock_delay_cells {
    replace_cell $buffer_name $cell
    lassign [driven_span $sinks] new_low new_high
    if {$new_high > $ceiling} {
      continue
    }
    if {$best eq "" || $new_low > [lindex $best 1]} {
      set best [list $cell $new_low $new_high]
    }
    if {$new_low >= $floor && ($chosen eq "" || $new_low < [lindex $chosen 1])} {
      set chosen [list $cell $new_low $new_high]
    }
  }
  if {$chosen eq ""} {
    set chosen $best
  }

  # A new buffer that serves no cell is taken out again by hand, since
  # remove_buffers with a name it does not match strips every buffer
  if {$chosen eq ""} {
    if {$existing} {
      replace_cell $buffer_name $old_cell
      $buffer setDoNotTouch $kept
      return [format "%-60s %-32s %5d %7.3f %7.3f  no larger delay keeps the latest sink under %.3f ns" \
        [$driver getName] $old_cell [llength $sinks] $low $high $ceiling]
    }
    set new_net [[$buffer findITerm X] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    $input connect $branch_net
    $driver setDoNotTouch $kept
    $branch_net setDoNotTouch $net_kept
    return [format "%-60s %-32s %5d %7.3f %7.3f  no delay cell keeps the latest sink under %.3f ns" \
      [$driver getName] - [llength $sinks] $low $high $ceiling]
  }
  lassign $chosen cell new_low new_high
  replace_cell $buffer_name $cell
  if {$existing} {
    $buffer setDoNotTouch $kept
  } else {
    $driver setDoNotTouch $kept
    $branch_net setDoNotTouch $net_kept
    $buffer setDoNotTouch $kept
    [[$buffer findITerm X] getNet] setDoNotTouch $net_kept
  }
  return [format "%-60s %-32s %5d %7.3f %7.3f %7.3f %7.3f" [$driver getName] $cell [llength $sinks] $low $high $new_low $new_high]
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------
# A new cell's input is lighter than the leaf it feeds, so the other leaves
# on its branch come earlier, and a pass can leave new early sinks. The
# latest sink and so the floor and ceiling are those before the first pass.
set arrivals [core_clock_arrivals]
set sink_count [dict size $arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set floor [expr {$latest - $clock_skew_target}]
set ceiling [expr {$latest - $clock_delay_guard}]
puts [format "Core clock before the skew round: %d sinks, %.3f to %.3f ns, skew %.3f ns" \
  $sink_count $earliest $latest [expr {$latest - $earliest}]]

set added 0
set lines {}
set passes {}
for {set pass 1} {$pass <= $clock_skew_passes} {incr pass} {
  set drivers [dict create]
  dict for {name arrival} $arrivals {
    if {$arrival < $floor} {
      set driver [[[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput] getInst]
      dict lappend drivers [$driver getName] $name
    }
  }
  if {![dict size $drivers]} {
    break
  }
  lappend lines "" "Pass $pass: [dict size $drivers] cells drive sinks before [format %.3f $floor] ns"
  lappend lines [format "%-60s %-32s %5s %7s %7s %7s %7s" driver delay_cell sinks low high new_low new_high]
  dict for {name early} $drivers {
    set driver [[block] findInst $name]
    set sinks {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach load [[$iterm getNet] getITerms] {
          set pin [get_full_name [sta::db_to_sta_pin $load]]
          if {[dict exists $arrivals $pin]} {
            lappend sinks $pin
          }
        }
      }
    }
    lappend lines [delay_driver $driver $sinks $floor $ceiling]
  }
  set arrivals [core_clock_arrivals]
  set new_latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set new_earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set result [format "Core clock after pass %d: %d delay cells, %.3f to %.3f ns, skew %.3f ns (target %.3f ns)" \
    $pass $added $new_earliest $new_latest [expr {$new_latest - $new_earliest}] $clock_skew_target]
  puts $result
  lappend passes $result
}

set channel [open $skew_report w]
puts $channel "Skew round at ss on the extracted parasitics of the first route, new wires unestimated"
puts $channel [format "Before: %d sinks, %.3f to %.3f ns, skew %.3f ns, floor %.3f ns, ceiling %.3f ns" \
  $sink_count $earliest $latest [expr {$latest - $earliest}] $floor $ceiling]
puts $channel [join $passes "\n"]
puts $channel [join $lines "\n"]
close $channel

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# One line a delay cell: the cell that it drives, that cell's clock input
# and the delay cell's master
set plan [open [file join $results_dir clock_skew_plan.txt] w]
puts $plan [format "%-60s %-6s %s" driver input delay_cell]
foreach inst [lsort -dictionary [lmap inst [[block] getInsts] {$inst getName}]] {
  if {![string match clock_delay_* $inst]} {
    continue
  }
  set buffer [[block] findInst $inst]
  set loads {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "delay cell $inst drives [llength $loads] pins, not one"
  }
  set load [lindex $loads 0]
  puts $plan [format "%-60s %-6s %s" [[$load getInst] getName] [[$load getMTerm] getName] [[$buffer getMaster] getName]]
}
close $plan
