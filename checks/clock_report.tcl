# ============================================================================
# clock_report.tcl  Clock latency, skew, slew and slack at one corner
# ============================================================================

# Sinks are the clock pins of edge-triggered registers and of the SRAMs.
# Insertion delay is the latest arrival of the rising edge, derates
# included, and skew the spread of those arrivals. Clock gates are stages of
# the tree, not sinks.

source [file join [file dirname [info script]] corner_session.tcl]
set report_file [setting_from_env REPORT_FILE [file join $reports_dir clock_report_$corner.txt]]
set core_skew_limit      0.6
set core_insertion_limit 3.5
set clock_slew_limit     [setting_from_env REPORT_CLOCK_SLEW 0.5]
set failures 0
set lines {}

proc line {text} {
  global lines
  lappend lines $text
  puts $text
}

# ----------------------------------------------------------------------------
# Latency and skew
# ----------------------------------------------------------------------------
line [format "%-9s %7s %10s %10s %9s %12s  %s" clock sinks min_ns max_ns skew_ns max_slew_ns result]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins]
  # The timer has no clock query for a pin and no macro flag here, so the
  # SRAMs are found by their masters; every SRAM is on the core clock
  if {$name eq $core_clock_port} {
    foreach master $sram_masters {
      foreach inst [get_cells -hierarchical -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
          if {[sta::is_clock $pin]} {
            lappend sinks $pin
          }
        }
      }
    }
  }
  set sinks [lsort -unique $sinks]
  set earliest ""
  set latest ""
  set worst_slew 0.0
  set latest_pin ""
  set earliest_pin ""
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$latest eq ""} {
    line "$name: FAIL, no timed sink"
    incr failures
    continue
  }
  set skew [expr {$latest - $earliest}]
  set result pass
  if {$worst_slew > $clock_slew_limit} {
    set result FAIL
  }
  if {$name eq $core_clock_port && ($skew > $core_skew_limit || $latest >= $core_insertion_limit)} {
    set result FAIL
  }
  if {$result eq "FAIL"} {
    incr failures
  }
  line [format "%-9s %7d %10.3f %10.3f %9.3f %12.3f  %s" $name [llength $sinks] $earliest $latest $skew $worst_slew $result]
  line "          latest at $latest_pin"
  line "          earliest at $earliest_pin"
}

# Slew on every pin of the clock networks, the tree cells' own included
set network_slew 0.0
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    set network_slew [expr {max($network_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
}
set result [expr {$network_slew <= $clock_slew_limit ? "pass" : "FAIL"}]
if {$result eq "FAIL"} {
  incr failures
}
line [format "worst slew on the clock networks %.3f ns, limit %.2f ns: %s" $network_slew $clock_slew_limit $result]

# ----------------------------------------------------------------------------
# Slack by clock, for the record
# ----------------------------------------------------------------------------
line ""
line [format "%-9s %10s %10s %10s %10s" clock setup_wns setup_tns hold_wns hold_tns]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set figures {}
  foreach delay {max min} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -to [get_clocks $name] -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    lappend figures [expr {$worst eq "" ? "-" : [format %.3f $worst]}] [format %.3f $total]
  }
  line [format "%-9s %10s %10s %10s %10s" $name {*}$figures]
}

set channel [open $report_file w]
puts $channel "Clock report of $report_def at corner $corner"
puts $channel ""
puts $channel [join $lines "\n"]
close $channel

if {$failures} {
  puts "clock_report $corner: FAIL, $failures items over the limits (core skew $core_skew_limit ns, insertion $core_insertion_limit ns, clock slew $clock_slew_limit ns)"
  exit 1
}
puts "clock_report $corner: pass"
