# ============================================================================
# delay_cells.tcl  Clock delay cells of the skew round at one corner
# ============================================================================

# Each delay cell of the skew round with its delay and output slew,
# the arrivals of the sinks behind it, and the hold slack of the paths that
# those sinks capture. Hold at or under the margin fails.

source [file join [file dirname [info script]] corner_session.tcl]
set report_file [setting_from_env REPORT_FILE [file join $reports_dir delay_cells_$corner.txt]]
set hold_margin [setting_from_env REPORT_HOLD_MARGIN 0.0]
set lines {}

proc line {text} {
  global lines
  lappend lines $text
  puts $text
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

# Register clock pins below a clock net, through buffers and clock gates
proc sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp $::clock_tree_cell_pattern [$master getName]] || [string match $::clock_gate_pattern [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    lappend cells $inst
  }
}
line [format "%-18s %-32s %8s %8s %8s %6s %8s %8s %9s" cell master in_ns out_ns delay_ns slew sinks first_ns last_ns]
set worst_hold ""
set worst_endpoint ""
set endpoints 0
set failures 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [iterm_pin $iterm]
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    line "[$inst getName]: FAIL, not connected"
    incr failures
    continue
  }
  set out_pin [iterm_pin $output]
  set in_arrival [late_arrival $input]
  set out_arrival [late_arrival $out_pin]
  if {$in_arrival eq "" || $out_arrival eq ""} {
    line "[$inst getName]: FAIL, not timed"
    incr failures
    continue
  }
  set slew [expr {max([get_property $out_pin slew_max_rise], [get_property $out_pin slew_max_fall])}]

  # Sinks and the paths they capture
  set first ""
  set last ""
  set registers {}
  set sink_count 0
  foreach iterm [sinks_below [$output getNet]] {
    set arrival [late_arrival [iterm_pin $iterm]]
    if {$arrival eq ""} {
      continue
    }
    if {$first eq "" || $arrival < $first} {
      set first $arrival
    }
    if {$last eq "" || $arrival > $last} {
      set last $arrival
    }
    foreach data [[$iterm getInst] getITerms] {
      if {[$data isInputSignal] && $data ne $iterm && [$data getNet] ne "NULL"} {
        lappend registers [iterm_pin $data]
      }
    }
    incr sink_count
  }
  if {![llength $registers]} {
    line "[$inst getName]: FAIL, no timed sink below"
    incr failures
    continue
  }
  line [format "%-18s %-32s %8.3f %8.3f %8.3f %6.3f %8d %8.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    $in_arrival $out_arrival [expr {$out_arrival - $in_arrival}] $slew $sink_count $first $last]
  foreach path [find_timing_paths -path_delay min -to $registers -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    set slack [get_property $path slack]
    incr endpoints
    if {$worst_hold eq "" || $slack < $worst_hold} {
      set worst_hold $slack
      set worst_endpoint [get_full_name [get_property $path endpoint]]
    }
  }
}

# ----------------------------------------------------------------------------
# Hold behind the cells
# ----------------------------------------------------------------------------
line ""
if {![llength $cells]} {
  line "No delay cells in the layout"
} elseif {$worst_hold eq ""} {
  line "FAIL: no hold path found to the registers behind the delay cells"
  incr failures
} else {
  set result [expr {$worst_hold > $hold_margin ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failures
  }
  line [format "Hold on %d endpoints behind %d delay cells: worst %.3f ns at %s, margin %.3f ns: %s" \
    $endpoints [llength $cells] $worst_hold $worst_endpoint $hold_margin $result]
}

set channel [open $report_file w]
puts $channel "Clock delay cells of $report_def at corner $corner"
puts $channel ""
puts $channel [join $lines "\n"]
close $channel

if {$failures} {
  puts "delay_cells $corner: FAIL, $failures items"
  exit 1
}
puts "delay_cells $corner: pass"
