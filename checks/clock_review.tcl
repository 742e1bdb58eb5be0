# ============================================================================
# clock_review.tcl  Gates, port registers, crossings and clock power
# ============================================================================

# One corner and one mode a session, because the two modes define the same
# clocks with other periods and cases.

source [file join [file dirname [info script]] .. flow settings.tcl]
set mode [setting_from_env REVIEW_MODE func]
if {$mode ni {func shift}} {
  puts "clock_review: no mode $mode, only func and shift"
  exit 2
}
set ::env(REPORT_SDC) [file join [file dirname [info script]] .. constraints irx_$mode.sdc]
source [file join [file dirname [info script]] corner_session.tcl]

set report_file [setting_from_env REPORT_FILE [file join $reports_dir clock_review_${corner}_$mode.txt]]
set power_dir   [setting_from_env REVIEW_POWER_DIR [file join $root_dir build signoff $design_name power]]
set fanout_limit      16
set clock_slew        0.5
# Cell power that the IR-drop share was estimated to leave the cells at tt
set cell_allowance_mw 40.0
set clock_names       {core_clk link_clk pclk}
set failures          0
set lines             {}

proc line {text} {
  global lines
  lappend lines $text
}

# Summary line for the log, counted as a miss when the result is FAIL
proc verdict {item result text} {
  global corner mode failures
  if {$result ne "pass"} {
    incr failures
  }
  puts "clock_review $corner $mode $item: $result, $text"
}

proc title {text} {
  line ""
  line [string repeat - 78]
  line $text
  line [string repeat - 78]
}

proc ns {value} {
  format %.3f $value
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

proc clock_of {pin} {
  lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc register_clock_pin {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq "" || ![get_property $pin is_register_clock]} {
    return ""
  }
  return $pin
}

proc load_count {net} {
  llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# ----------------------------------------------------------------------------
# C8  Clock gate copies
# ----------------------------------------------------------------------------
title "C8  Clock gate copies, $mode mode"

set gates [get_cells -hierarchical -filter "ref_name =~ *__sdlclkp_*" *]
set copies_per_gate {}
foreach gate $gates {
  regsub {_copy_[0-9]+$} [get_full_name $gate] {} source
  dict incr copies_per_gate $source
}
set copy_counts [dict values $copies_per_gate]
if {![llength $gates]} {
  verdict C8 FAIL "no clock gate found"
} else {
  line [format "%-38s %8d" "gates of the netlist" [dict size $copies_per_gate]]
  line [format "%-38s %8d" "gate cells after the tree" [llength $gates]]
  line [format "%-38s %8d" "cells for one gate, most" [tcl::mathfunc::max {*}$copy_counts]]
  line [format "%-38s %8.1f" "cells for one gate, mean" [expr {double([llength $gates]) / [dict size $copies_per_gate]}]]
  set most [lindex [lsort -stride 2 -index 1 -integer -decreasing $copies_per_gate] 0]
  line [format "%-38s %s" "gate with the most cells" $most]
}

# Gating checks: setup and hold at GATE and SCE of every cell
line ""
line [format "%-6s %-6s %9s %8s %8s %8s  %s" pin check worst_ns below timed constant worst_at]
set unmeasured 0
foreach pin_name {GATE SCE} {
  foreach {check property} {setup slack_max hold slack_min} {
    set worst ""
    set worst_pin ""
    set below 0
    set timed 0
    set constant 0
    foreach gate $gates {
      set pin [get_pins [get_full_name $gate]/$pin_name]
      set slack [get_property $pin $property]
      if {$slack eq "" || $slack eq "INF" || $slack eq "-INF"} {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          incr constant
        } else {
          incr unmeasured
        }
        continue
      }
      incr timed
      if {$slack < 0} {
        incr below
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    line [format "%-6s %-6s %9s %8d %8d %8d  %s" $pin_name $check [expr {$worst eq "" ? "-" : [ns $worst]}] $below $timed $constant $worst_pin]
    if {$timed} {
      verdict "C8 $pin_name $check" [expr {$below ? "FAIL" : "pass"}] "worst [ns $worst] ns, $below of $timed checks below zero, $constant pins held constant"
    } else {
      line "       no $check check at $pin_name: every pin is held constant in $mode mode"
    }
  }
}

# Enable and test enable fanout after repair
line ""
line [format "%-6s %8s %8s %8s  %s" pin nets loads_max limit worst_net]
foreach pin_name {GATE SCE} {
  set nets {}
  foreach gate $gates {
    set net [get_nets -quiet -of_objects [get_pins [get_full_name $gate]/$pin_name]]
    if {$net eq ""} {
      incr unmeasured
      continue
    }
    dict set nets [get_full_name $net] [load_count $net]
  }
  if {![dict size $nets]} {
    verdict "C8 $pin_name fanout" FAIL "no net on any $pin_name pin"
    continue
  }
  lassign [lsort -stride 2 -index 1 -integer -decreasing $nets] worst_net worst
  line [format "%-6s %8d %8d %8d  %s" $pin_name [dict size $nets] $worst $fanout_limit $worst_net]
  verdict "C8 $pin_name fanout" [expr {$worst > $fanout_limit ? "FAIL" : "pass"}] "largest $worst loads on $worst_net over [dict size $nets] nets, limit $fanout_limit"
}
if {$unmeasured} {
  verdict "C8 unmeasured" FAIL "$unmeasured gate pin checks or enable nets could not be measured"
}

# Registers behind the gates that the timer leaves without a clock
set behind 0
set unclocked {}
foreach gate $gates {
  set net [get_nets -quiet -of_objects [get_pins [get_full_name $gate]/GCLK]]
  if {$net eq ""} {
    lappend unclocked "[get_full_name $gate]/GCLK"
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    incr behind
    if {![llength [clock_of $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
}
line ""
line [format "%-38s %8d" "registers behind the gates" $behind]
line [format "%-38s %8d" "of them without a clock" [llength $unclocked]]
foreach pin [lrange $unclocked 0 9] {
  line "  unclocked $pin"
}
verdict "C8 unclocked" [expr {[llength $unclocked] || !$behind ? "FAIL" : "pass"}] "[llength $unclocked] of $behind registers behind the gates have no clock"

# ----------------------------------------------------------------------------
# C12 and C13  Port registers
# ----------------------------------------------------------------------------
# Port registers are those that launch a path to an output or capture one
# from an input, in this mode. Clocks, resets and the test mode inputs are
# not data ports.
if {$mode eq "func"} {
  title "C12, C13  Port registers and clock latency"

  set skip_ports [concat $clock_names core_rst_n link_rst_n presetn scan_en test_mode]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $skip_ports} {
      lappend inputs $port
    }
  }
  set port_pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    dict set port_pins [get_full_name [get_property $path endpoint]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint -slack_max 1e30] {
    dict set port_pins [get_full_name [get_property $path startpoint]] 1
  }
  set registers {}
  foreach name [dict keys $port_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set clock_pin [register_clock_pin [get_cells -of_objects $pin]]
    if {$clock_pin eq ""} {
      continue
    }
    dict set registers [get_full_name $clock_pin] 1
  }

  line [format "%-9s %6s %8s %8s %8s %8s %8s %6s  %-6s %s" clock count min_ns max_ns mean_ns spread dev_ns tol_ns result farthest]
  set port_mean {}
  foreach name $clock_names {
    set clock [get_clocks $name]
    set period [get_property $clock period]
    set tolerance [expr {max(0.02 * $period, 0.300)}]
    set arrivals {}
    foreach pin_name [dict keys $registers] {
      set pin [get_pins $pin_name]
      if {$name ni [clock_of $pin]} {
        continue
      }
      set arrival [late_arrival $pin]
      if {$arrival eq ""} {
        verdict "C12 $name" FAIL "no clock arrival at $pin_name"
        continue
      }
      dict set arrivals $pin_name $arrival
    }
    if {![dict size $arrivals]} {
      verdict "C12 $name" FAIL "no port register found"
      continue
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set deviation 0.0
    set farthest ""
    dict for {pin_name arrival} $arrivals {
      if {abs($arrival - $mean) >= $deviation} {
        set deviation [expr {abs($arrival - $mean)}]
        set farthest $pin_name
      }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set port_mean $name [list $mean [expr {$high - $low}]]
    set result [expr {$deviation > $tolerance ? "FAIL" : "pass"}]
    line [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %6.3f  %-6s %s" $name [dict size $arrivals] $low $high $mean [expr {$high - $low}] $deviation $tolerance $result $farthest]
    verdict "C12 $name" $result "[dict size $arrivals] port registers at [ns $low] to [ns $high] ns, mean [ns $mean], largest deviation [ns $deviation] ns at $farthest, tolerance [ns $tolerance] ns"
  }

  # Clock pins as the constraints drive them
  line ""
  line [format "%-9s %10s %10s %10s %10s %10s" clock period_ns high_ns duty_pct rise_ns fall_ns]
  foreach name $clock_names {
    set clock [get_clocks $name]
    set period [get_property $clock period]
    lassign [$clock waveform] rise_edge fall_edge
    set high [expr {[sta::time_sta_ui $fall_edge] - [sta::time_sta_ui $rise_edge]}]
    set port [get_ports $name]
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    if {$rise eq "" || $fall eq ""} {
      verdict "C13 $name" FAIL "no slew at the clock pin"
      continue
    }
    line [format "%-9s %10.3f %10.3f %10.1f %10.3f %10.3f" $name $period $high [expr {100.0 * $high / $period}] $rise $fall]
    if {[dict exists $port_mean $name]} {
      lassign [dict get $port_mean $name] mean spread
      set result [expr {max($rise, $fall) > $clock_slew ? "FAIL" : "pass"}]
      verdict "C13 $name" $result "latency to the port register mean [ns $mean] ns, spread [ns $spread] ns, pin slew [ns $rise] rise and [ns $fall] fall, duty cycle [format %.1f [expr {100.0 * $high / $period}]]%"
    }
  }

  # --------------------------------------------------------------------------
  # C16  Gray pointers between core_clk and link_clk
  # --------------------------------------------------------------------------
  title "C16  Gray pointer crossings between core_clk and link_clk"

  set bound [setting_from_env REVIEW_CROSSING_BOUND $::crossing_bound(core_link)]
  line "crossing bound [ns $bound] ns, measured without clock latency"
  line ""
  line [format "%-22s %-9s %5s %10s %10s %10s %10s %10s  %s" pointer from bits launch_ns capture_ns data_ns total_ns bound_ns result]

  set pointers {}
  foreach cell [get_cells -hierarchical *_gray*] {
    set name [get_full_name $cell]
    set clock_pin [register_clock_pin $cell]
    if {$clock_pin eq "" || ![regexp {^(.*_gray)\[[0-9]+\]} $name -> pointer]} {
      continue
    }
    set clocks [clock_of $clock_pin]
    if {[llength $clocks] != 1 || $clocks ni {core_clk link_clk}} {
      continue
    }
    dict lappend pointers $pointer $clock_pin
  }
  if {![dict size $pointers]} {
    verdict C16 FAIL "no Gray pointer register found"
  }

  dict for {pointer launch_pins} $pointers {
    set from [clock_of [lindex $launch_pins 0]]
    set to [expr {$from eq "core_clk" ? "link_clk" : "core_clk"}]
    set launch {}
    set capture {}
    set data {}
    foreach launch_pin $launch_pins {
      # Names first, because a pin query may update the timing under the paths
      set ends {}
      foreach path [find_timing_paths -from $launch_pin -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 1e30] {
        set end_clock [get_property $path endpoint_clock]
        if {$end_clock ne "NULL" && $end_clock ne ""} {
          lappend ends [get_full_name [get_property $path endpoint]] [get_name $end_clock]
        }
      }
      set start [late_arrival $launch_pin]
      dict set launch [get_full_name $launch_pin] $start
      foreach {end_name end_clock} $ends {
        set end [get_pins $end_name]
        set cell [get_cells -of_objects $end]
        if {![string match *stage_0* [get_full_name $cell]] || $end_clock ne $to} {
          continue
        }
        set end_arrival [tcl::mathfunc::max [get_property $end arrival_max_rise] [get_property $end arrival_max_fall]]
        dict set data [get_full_name $end] [expr {$end_arrival - $start}]
        dict set capture [get_full_name $cell] [late_arrival [get_pins [get_full_name $cell]/CLK]]
      }
    }
    if {[dict size $capture] != [llength $launch_pins] || "" in [dict values $launch] || "" in [dict values $capture]} {
      verdict "C16 $pointer" FAIL "[llength $launch_pins] bits launched, [dict size $capture] first synchronizer stages found in $to"
      continue
    }
    set launch_spread [expr {[tcl::mathfunc::max {*}[dict values $launch]] - [tcl::mathfunc::min {*}[dict values $launch]]}]
    set capture_spread [expr {[tcl::mathfunc::max {*}[dict values $capture]] - [tcl::mathfunc::min {*}[dict values $capture]]}]
    set worst_data [tcl::mathfunc::max {*}[dict values $data]]
    set total [expr {$worst_data + $launch_spread + $capture_spread}]
    set result [expr {$total > $bound ? "FAIL" : "pass"}]
    line [format "%-22s %-9s %5d %10.3f %10.3f %10.3f %10.3f %10.3f  %s" $pointer $from [llength $launch_pins] $launch_spread $capture_spread $worst_data $total $bound $result]
    verdict "C16 $pointer" $result "$from to $to, launch spread [ns $launch_spread] ns, capture spread [ns $capture_spread] ns, worst data [ns $worst_data] ns, total [ns $total] ns against [ns $bound] ns"
  }
}

# ----------------------------------------------------------------------------
# C14  Clock power from the sign-off power report
# ----------------------------------------------------------------------------
# The sign-off power check times the workload at tt and lists the power of
# every instance, with the clock network cells in a group of their own.
if {$mode eq "func" && $corner eq "tt"} {
  title "C14  Clock power at tt on the workload"

  set group_file [file join $power_dir clocks.log]
  set power_file [file join $power_dir instances.tsv]
  if {![file readable $group_file] || ![file readable $power_file]} {
    verdict C14 FAIL "no sign-off power report in $power_dir"
  } else {
    set group {}
    set channel [open $group_file]
    while {[gets $channel text] >= 0} {
      if {[lindex $text 0] eq "GROUP"} {
        dict set group [lindex $text 2] [lindex $text 1]
      }
    }
    close $channel

    set totals [dict create clock {0 0 0 0} sequential {0 0 0 0} macro {0 0 0 0} other {0 0 0 0}]
    set channel [open $power_file]
    gets $channel header
    while {[gets $channel text] >= 0} {
      lassign [split $text "\t"] instance cell internal switching leakage total
      if {[string match sky130_sram_* $cell]} {
        set kind macro
      } elseif {[dict exists $group $instance]} {
        set kind [dict get $group $instance]
      } else {
        set kind other
      }
      if {![dict exists $totals $kind]} {
        dict set totals $kind {0 0 0 0}
      }
      lassign [dict get $totals $kind] count sum_internal sum_switching sum_total
      dict set totals $kind [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] [expr {$sum_total + $total}]]
    }
    close $channel

    line "source $power_dir"
    line ""
    line [format "%-12s %9s %12s %12s %12s" group cells internal_mw switching_mw total_mw]
    set cell_power 0.0
    dict for {kind figures} $totals {
      lassign $figures count internal switching total
      line [format "%-12s %9d %12.3f %12.3f %12.3f" $kind $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
      if {$kind ne "macro"} {
        set cell_power [expr {$cell_power + $total * 1e3}]
      }
    }
    lassign [dict get $totals clock] count internal switching total
    set clock_power [expr {$total * 1e3}]
    line [format "%-12s %9s %12s %12s %12.3f" "all cells" "" "" "" $cell_power]
    line [format "%-12s %9s %12s %12s %12.3f" "allowance" "" "" "" $cell_allowance_mw]
    line "The macro figures are their Liberty power only."
    if {$count == 0} {
      verdict C14 FAIL "the power report has no clock group"
    } else {
      set result [expr {$clock_power > $cell_allowance_mw ? "FAIL" : "pass"}]
      verdict C14 $result "clock network [format %.2f $clock_power] mW in $count cells, [format %.0f [expr {100.0 * $clock_power / $cell_allowance_mw}]]% of the [format %.0f $cell_allowance_mw] mW cell allowance, all cells [format %.2f $cell_power] mW"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Clock review of $report_def at corner $corner, $mode mode"
puts $channel [join $lines "\n"]
close $channel

if {$failures} {
  puts "clock_review $corner $mode: FAIL, $failures figures over their limit or not measured"
  exit 1
}
puts "clock_review $corner $mode: pass"
