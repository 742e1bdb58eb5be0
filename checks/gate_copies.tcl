# ============================================================================
# gate_copies.tcl  Enable and clock connections of clock-gate copies
# ============================================================================

# The clock tree copies each clock gate once for every cluster of its
# registers, as <gate>_copy_<n>, and the equivalence check takes every copy
# as its gate. That holds while each copy's enable (GATE) and test enable
# (SCE) come from the same source net as its gate's, and while its clock
# comes from core_clk through tree cells with an even count of inverters.
#
# Timing repair drives scan_en through inverter pairs as well as buffers, so
# the walk up an enable net passes both and compares the parity too.

source [file join [file dirname [info script]] .. flow settings.tcl]
set report_def  [setting_from_env REPORT_DEF [file join $results_dir 7_eco.def]]
set report_file [setting_from_env REPORT_FILE [file join $reports_dir gate_copies.txt]]
set buffer_pattern    {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set inverter_pattern  {__(inv|bufinv|clkinv|clkinvlp)_[0-9]+$}
set enable_pattern    "$buffer_pattern|$inverter_pattern"
set enable_pins       {GATE SCE}

if {![file exists $report_def]} {
  puts "gate_copies: no DEF at $report_def"
  puts "gate_copies: FAIL (1)"
  exit 1
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $report_def
set block [ord::get_db_block]

# Driver of a net: {port NAME}, {cell ITERM}, or {none ""} where the net
# has no driver or several
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] == 1} {
    return [list cell [lindex $drivers 0]]
  }
  return [list none ""]
}

# Walk up from a net while its driver matches the pattern, through the
# driver's A input. Returns the last net, how the walk stopped, and the
# cells walked.
proc walk_up {net pattern} {
  set cells {}
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $net "port $driver" $cells]
    }
    if {$kind eq "none"} {
      return [list $net "no single driver" $cells]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm A]
    if {![regexp $pattern $master] || $input eq "NULL" || [$input getNet] eq "NULL" || [lsearch -exact $cells $inst] >= 0} {
      return [list $net "cell [$inst getName] ($master)" $cells]
    }
    lappend cells $inst
    set net [$input getNet]
  }
}

# Source net of an enable pin, with a leading ! where an odd count of
# inverters lies between, cached by net
set sources [dict create]
set buffers_walked [dict create]
set inverters_walked [dict create]
proc enable_source {inst pin} {
  global sources buffers_walked inverters_walked enable_pattern inverter_pattern
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  set name [$net getName]
  if {![dict exists $sources $name]} {
    lassign [walk_up $net $enable_pattern] source stop cells
    set inverters 0
    foreach cell $cells {
      if {[regexp $inverter_pattern [[$cell getMaster] getName]]} {
        dict set inverters_walked [$cell getName] 1
        incr inverters
      } else {
        dict set buffers_walked [$cell getName] 1
      }
    }
    dict set sources $name [expr {$inverters % 2 ? "![$source getName]" : [$source getName]}]
  }
  return [dict get $sources $name]
}

# Clock path of a gate: empty when it reaches the core clock port through
# tree cells with an even count of inverters, the reason otherwise
set clock_cells_walked [dict create]
proc clock_fault {inst} {
  global clock_tree_cell_pattern inverter_pattern core_clock_port clock_cells_walked
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "CLK unconnected"
  }
  lassign [walk_up [$iterm getNet] $clock_tree_cell_pattern] source stop cells
  set inverters 0
  foreach cell $cells {
    dict set clock_cells_walked [$cell getName] 1
    if {[regexp $inverter_pattern [[$cell getMaster] getName]]} {
      incr inverters
    }
  }
  if {$stop ne "port $core_clock_port"} {
    return "CLK stops at $stop on net [$source getName] after [llength $cells] tree cells"
  }
  if {$inverters % 2} {
    return "CLK reaches $core_clock_port through $inverters inverting cells"
  }
  return ""
}

# ----------------------------------------------------------------------------
# Gates and copies
# ----------------------------------------------------------------------------
set gates [dict create]
set copies {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^(.*)_copy_[0-9]+$} [$inst getName] -> gate_name]} {
    lappend copies [list $inst $gate_name]
  } else {
    dict set gates [$inst getName] $inst
  }
}

set rows {}
set failures {}

# Original gates: clock path only
dict for {name inst} $gates {
  set fault [clock_fault $inst]
  set row [list $name gate [enable_source $inst GATE] [enable_source $inst SCE]]
  if {$fault ne ""} {
    lappend failures "$name FAIL $fault"
    lappend rows [list {*}$row FAIL]
  } else {
    lappend rows [list {*}$row pass]
  }
}

# Copies: enable sources against their gate's, and the clock path
foreach copy $copies {
  lassign $copy inst gate_name
  set name [$inst getName]
  set faults {}
  set own_sources {}
  if {![dict exists $gates $gate_name]} {
    lappend faults "no clock gate $gate_name"
    foreach pin $enable_pins {
      lappend own_sources [enable_source $inst $pin]
    }
  } else {
    set gate [dict get $gates $gate_name]
    foreach pin $enable_pins {
      set own [enable_source $inst $pin]
      set expected [enable_source $gate $pin]
      lappend own_sources $own
      if {$own eq ""} {
        lappend faults "$pin unconnected"
      } elseif {$expected eq ""} {
        lappend faults "$pin of $gate_name unconnected"
      } elseif {$own ne $expected} {
        lappend faults "$pin traced to $own, gate's $pin to $expected"
      }
    }
  }
  set fault [clock_fault $inst]
  if {$fault ne ""} {
    lappend faults $fault
  }
  if {[llength $faults]} {
    lappend failures "$name FAIL [join $faults {; }]"
    lappend rows [list $name copy {*}$own_sources FAIL]
  } else {
    lappend rows [list $name copy {*}$own_sources pass]
  }
}

if {![dict size $gates]} {
  lappend failures "gate_copies: no clock gate in $report_def"
}
if {![llength $copies]} {
  lappend failures "gate_copies: no gate copy in $report_def"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set counts [format "gate_copies: %d gates, %d copies, %d buffers and %d inverters walked on enable nets, %d clock tree cells walked" \
  [dict size $gates] [llength $copies] [dict size $buffers_walked] [dict size $inverters_walked] [dict size $clock_cells_walked]]
if {[llength $failures]} {
  set summary "gate_copies: FAIL ([llength $failures])"
} else {
  set summary "gate_copies: PASS"
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Clock-gate copies of $report_def"
puts $channel ""
puts $channel [format "%-64s %-5s %-40s %-40s %s" instance role enable_source test_enable_source result]
foreach row $rows {
  lassign $row name role gate_source test_source result
  puts $channel [format "%-64s %-5s %-40s %-40s %s" $name $role \
    [expr {$gate_source eq "" ? "-" : $gate_source}] [expr {$test_source eq "" ? "-" : $test_source}] $result]
}
puts $channel ""
foreach line $failures {
  puts $channel $line
}
puts $channel $counts
puts $channel $summary
close $channel

foreach line $failures {
  puts $line
}
puts $counts
puts $summary
if {[llength $failures]} {
  exit 1
}
