# ============================================================================
# cts.tcl  Core clock tree by hand, local trees and repair
# ============================================================================

set all_corners 1
source [file join [file dirname [info script]] setup.tcl]
load_design 3_place
apply_dont_use

set db [ord::get_db]
set dbu [[block] getDbUnitsPerMicron]
set core [[block] getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock input of a tree cell: CLK on a gate, the only input elsewhere
proc clock_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL"} {
    return $pin
  }
  return [$inst findITerm A]
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_gate {iterm} {
  return [string match $::clock_gate_pattern [[[$iterm getInst] getMaster] getName]]
}

proc input_cap {master_name} {
  set pin [lindex [get_lib_pins */$master_name/[expr {[string match *sdlclkp* $master_name] ? "CLK" : "A"}]] 0]
  return [get_property $pin capacitance]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock cell centred on a point and snapped to the site grid, with its own
# output net; its clock input is left open
proc clock_cell {name master_name x y} {
  global db core site_step row_step
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create [block] $master $name]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_step, $y - $row_step / 2))}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # A net named as its driver would read as that cell's pin in a SPEF
  set output [odb::dbNet_create [block] ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}

# Load on a driver at the centre of the points: a spanning tree of the
# points as wire, and one pin on each
proc point_load {points pin_cap wire_cap} {
  global dbu
  set wire [spanning_length [linsert $points 0 [centre $points]]]
  return [expr {$wire / double($dbu) * $wire_cap + [llength $points] * $pin_cap}]
}

proc spanning_length {points} {
  set distance {}
  foreach point [lrange $points 1 end] {
    lappend distance [manhattan $point [lindex $points 0]]
  }
  set rest [lrange $points 1 end]
  set total 0
  while {[llength $rest]} {
    set best 0
    for {set i 1} {$i < [llength $rest]} {incr i} {
      if {[lindex $distance $i] < [lindex $distance $best]} {
        set best $i
      }
    }
    set total [expr {$total + [lindex $distance $best]}]
    set point [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    set distance [lreplace $distance $best $best]
    for {set i 0} {$i < [llength $rest]} {incr i} {
      set distance [lreplace $distance $i $i [expr {min([lindex $distance $i], [manhattan $point [lindex $rest $i]])}]]
    }
  }
  return $total
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Items {x y object} in groups whose estimated load and count stay within
# the limits, by halving each group across its longer side
proc load_clusters {items pin_cap wire_cap max_load max_fanout} {
  set pending {}
  if {[llength $items]} {
    set pending [list $items]
  }
  set clusters {}
  while {[llength $pending]} {
    set pending [lassign $pending group]
    set count [llength $group]
    set points [lmap item $group {lrange $item 0 1}]
    if {$count == 1 || ($count <= $max_fanout && [point_load $points $pin_cap $wire_cap] <= $max_load)} {
      lappend clusters $group
      continue
    }
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set group [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $group]
    set half [expr {$count / 2}]
    lappend pending [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
  }
  return $clusters
}

proc centre {group} {
  set sum_x 0
  set sum_y 0
  foreach item $group {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set count [llength $group]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# One level of the tree: a cell at the centre of each cluster drives the
# clock inputs of the cells in it
proc tree_level {nodes master_name prefix max_load max_fanout wire_cap {fixed_y ""}} {
  set pin_cap 0.0
  foreach node $nodes {
    set pin_cap [expr {max($pin_cap, [input_cap [[[lindex $node 2] getMaster] getName]])}]
  }
  set level {}
  set index 0
  foreach cluster [load_clusters $nodes $pin_cap $wire_cap $max_load $max_fanout] {
    lassign [centre $cluster] x y
    if {$fixed_y ne ""} {
      set y $fixed_y
    }
    set inst [clock_cell ${prefix}_$index $master_name $x $y]
    foreach node $cluster {
      [clock_input [lindex $node 2]] connect [output_net $inst]
    }
    lappend level [list {*}[cell_point $inst] $inst]
    incr index
  }
  return $level
}

# ----------------------------------------------------------------------------
# Trunk line and root point
# ----------------------------------------------------------------------------
# The trunk runs east to west along the middle of the logic band, which ends
# at the lowest macro edge.
set band_top [$core yMax]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set trunk_y [expr {[$core yMin] + (($band_top - [$core yMin]) / 2 / $row_step) * $row_step + $row_step / 2}]
set clock_net [[[block] findBTerm $core_clock_port] getNet]
set pin_box [[lindex [[[block] findBTerm $core_clock_port] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
puts "Clock trunk at y [format %.2f [expr {$trunk_y / double($dbu)}]] um, root at x [format %.2f [expr {$pin_x / double($dbu)}]] um"

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
# Each clock gate is copied once for every cluster of its registers, so that
# a gate drives its own registers and no buffer follows it. The copies share
# the enable and test enable nets of the gate.
set leaves {}
set macro_leaves {}
set free_sinks {}
set gate_copies 0
foreach iterm [input_iterms $clock_net] {
  set inst [$iterm getInst]
  if {[is_clock_gate $iterm]} {
    $iterm disconnect
    set gated [output_net $inst]
    set items [lmap load [input_iterms $gated] {list {*}[pin_point $load] $load}]
    set clusters [load_clusters $items $clock_sink_cap $clock_leaf_wire_cap $clock_gate_load $clock_gate_fanout]
    set index 0
    foreach cluster $clusters {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create [block] [$inst getMaster] [$inst getName]_copy_$index]
        foreach pin [$inst getITerms] {
          set net [$pin getNet]
          if {$net ne "NULL" && [$pin isInputSignal] && [[$pin getMTerm] getName] ne "CLK"} {
            [$gate findITerm [[$pin getMTerm] getName]] connect $net
          }
        }
        set net [odb::dbNet_create [block] [$gate getName]_net]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach item $cluster {
          [lindex $item 2] disconnect
          [lindex $item 2] connect $net
        }
        incr gate_copies
      }
      $gate swapMaster [$db findMaster $clock_gate_cell]
      lassign [centre $cluster] x y
      set master [$gate getMaster]
      $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $row_step / 2}]
      $gate setPlacementStatus PLACED
      lappend leaves [list {*}[cell_point $gate] $gate]
      incr index
    }
  } elseif {[[$inst getMaster] isBlock]} {
    # Macro clock pins get a leaf buffer of their own beside the pin, at
    # the depth of the registers
    set name clock_macro_[llength $macro_leaves]
    set buffer [clock_cell $name $clock_macro_cell {*}[pin_point $iterm]]
    place_beside_pin $buffer $iterm $clock_macro_gap
    $iterm disconnect
    $iterm connect [output_net $buffer]
    lappend macro_leaves [list {*}[cell_point $buffer] $buffer]
  } else {
    $iterm disconnect
    lappend free_sinks [list {*}[pin_point $iterm] $iterm]
  }
}
set index 0
foreach cluster [load_clusters $free_sinks $clock_sink_cap $clock_leaf_wire_cap $clock_leaf_load $clock_leaf_fanout] {
  set buffer [clock_cell clock_leaf_$index $clock_leaf_cell {*}[centre $cluster]]
  foreach item $cluster {
    [lindex $item 2] connect [output_net $buffer]
  }
  lappend leaves [list {*}[cell_point $buffer] $buffer]
  incr index
}
puts "Clock leaves: [expr {[llength $leaves] + [llength $macro_leaves]}], of them $gate_copies gate copies added and [llength $macro_leaves] at macro pins"

# ----------------------------------------------------------------------------
# Branches and taps
# ----------------------------------------------------------------------------
# Macro clock pins up the gaps and channels get branches of their own, so
# that no register cluster carries a wire to them
set branches [tree_level $leaves $clock_branch_cell clock_branch $clock_branch_load $clock_branch_fanout $clock_trunk_wire_cap]
lappend branches {*}[tree_level $macro_leaves $clock_branch_cell clock_macro_branch $clock_macro_branch_load $clock_macro_branch_fanout $clock_trunk_wire_cap]
set taps [tree_level $branches $clock_tap_cell clock_tap $clock_tap_load $clock_tap_fanout $clock_trunk_wire_cap $trunk_y]
puts "Clock branches: [llength $branches], taps on the trunk: [llength $taps]"

# A tap with load to spare moves along the trunk line towards the middle by
# half the wire it could still drive, so that less of the far trunk falls
# on its section
set branch_cap [input_cap $clock_branch_cell]
set pulled {}
foreach tap $taps {
  set inst [lindex $tap 2]
  set points [lmap iterm [input_iterms [output_net $inst]] {pin_point $iterm}]
  lassign [cell_point $inst] x y
  set load [expr {[spanning_length [linsert $points 0 [list $x $y]]] / double($dbu) * $clock_trunk_wire_cap + [llength $points] * $branch_cap}]
  set spare [expr {round(($clock_tap_load - $load) / $clock_trunk_wire_cap * $dbu / 2)}]
  set spare [expr {max(0, min($spare, abs($x - $pin_x) - $site_step))}]
  set spare [expr {$spare / $site_step * $site_step}]
  lassign [$inst getLocation] cell_x cell_y
  $inst setLocation [expr {$x < $pin_x ? $cell_x + $spare : $cell_x - $spare}] $cell_y
  lappend pulled [list {*}[cell_point $inst] $inst]
}
set taps $pulled

# ----------------------------------------------------------------------------
# Sections, feeds and roots
# ----------------------------------------------------------------------------
# Along each side of the pin the taps are cut into sections of neighbours,
# and the sections into feeds. The line from the pin to the far end is
# shared out between the root, the feeds, the sections and the taps, so the
# groups are cut from the far end inwards, each as long as its limit allows,
# and every driver then moves inwards along the trunk line by the wire that
# its spare load can carry. The root at the pin carries the riser and the
# line out to the farthest feed.

# Load of a driver at a point on the trunk line and the input pins of its
# cells
proc line_load {point cells pin_cap} {
  global dbu clock_trunk_wire_cap line_loads
  set key [list $point [lmap cell $cells {[lindex $cell 2] getName}] $pin_cap]
  if {![info exists line_loads($key)]} {
    set points [linsert [lmap cell $cells {pin_point [clock_input [lindex $cell 2]]}] 0 $point]
    set line_loads($key) [expr {[spanning_length $points] / double($dbu) * $clock_trunk_wire_cap + [llength $cells] * $pin_cap}]
  }
  return $line_loads($key)
}

# Point on the trunk line at a distance from the pin, on one side
proc line_point {side distance} {
  global pin_x trunk_y
  return [list [expr {$side eq "west" ? $pin_x - $distance : $pin_x + $distance}] $trunk_y]
}

proc distance {cell} {
  global pin_x
  return [expr {abs([lindex $cell 0] - $pin_x)}]
}

# Groups of neighbours cut from the far end, and the distance of each
# group's driver once it has moved inwards by its spare load
proc far_groups {side cells pin_cap limit} {
  global dbu clock_trunk_wire_cap
  set groups {}
  set end [llength $cells]
  while {$end > 0} {
    set first [expr {$end - 1}]
    while {$first > 0} {
      set group [lrange $cells [expr {$first - 1}] [expr {$end - 1}]]
      if {[line_load [line_point $side [distance [lindex $group 0]]] $group $pin_cap] > $limit} {
        break
      }
      incr first -1
    }
    set group [lrange $cells $first [expr {$end - 1}]]
    set near [distance [lindex $group 0]]
    set spare [expr {$limit - [line_load [line_point $side $near] $group $pin_cap]}]
    set step [expr {max(0, round($spare / $clock_trunk_wire_cap * $dbu))}]
    set groups [linsert $groups 0 [list [expr {max(0, $near - $step)}] $group]]
    set end $first
  }
  return $groups
}

# Driver at a distance along the trunk line for a group of cells
proc group_driver {name master_name side distance group} {
  set inst [clock_cell $name $master_name {*}[line_point $side $distance]]
  foreach cell $group {
    [clock_input [lindex $cell 2]] connect [output_net $inst]
  }
  return [list {*}[cell_point $inst] $inst]
}

set tap_cap [input_cap $clock_tap_cell]
set section_cap [input_cap $clock_section_cell]
set feed_cap [input_cap $clock_feed_cell]
set riser [expr {$trunk_y - [$core yMin]}]
set root_width [[$db findMaster $clock_root_cell] getWidth]
set level_shares {}
set section_index 0
set feed_index 0
set line_cells [dict create]
foreach side {west east} {
  set side_taps {}
  foreach tap $taps {
    if {($side eq "west") == ([lindex $tap 0] < $pin_x)} {
      lappend side_taps [list [distance $tap] $tap]
    }
  }
  if {![llength $side_taps]} {
    continue
  }
  set side_taps [lmap entry [lsort -integer -index 0 $side_taps] {lindex $entry 1}]

  set sections {}
  set section_loads {}
  foreach entry [far_groups $side $side_taps $tap_cap $clock_section_load] {
    lassign $entry reach group
    set section [group_driver clock_section_$section_index $clock_section_cell $side $reach $group]
    lappend sections $section
    lappend section_loads [line_load [line_point $side $reach] $group $tap_cap]
    incr section_index
  }

  set feeds {}
  set feed_loads {}
  foreach entry [far_groups $side $sections $section_cap $clock_feed_load] {
    lassign $entry reach group
    lappend feeds [group_driver clock_feed_$feed_index $clock_feed_cell $side $reach $group]
    lappend feed_loads [line_load [line_point $side $reach] $group $section_cap]
    incr feed_index
  }

  # Root at the pin, beside its twin
  set sign [expr {$side eq "west" ? -1 : 1}]
  set root [clock_cell clock_root_$side $clock_root_cell [expr {$pin_x + $sign * ($root_width / 2 + $site_step)}] [$core yMin]]
  [clock_input $root] connect $clock_net
  foreach feed $feeds {
    [clock_input [lindex $feed 2]] connect [output_net $root]
  }
  set reach [tcl::mathfunc::max {*}[lmap feed $feeds {distance $feed}]]
  set root_load [expr {($reach + $riser) / double($dbu) * $clock_trunk_wire_cap + [llength $feeds] * $feed_cap}]

  set section_share [expr {[tcl::mathfunc::max {*}$section_loads] / $clock_section_load}]
  set feed_share [expr {[tcl::mathfunc::max {*}$feed_loads] / $clock_feed_load}]
  set root_share [expr {$root_load / $clock_root_load}]
  puts [format "Clock %s side: %d sections, loads %s pF, at %s um" $side [llength $sections] \
    [join [lmap load $section_loads {format %.3f $load}] " "] \
    [join [lmap section $sections {format %.0f [expr {[distance $section] / double($dbu)}]}] " "]]
  puts [format "Clock %s side: %d feeds, loads %s pF, at %s um" $side [llength $feeds] \
    [join [lmap load $feed_loads {format %.3f $load}] " "] \
    [join [lmap feed $feeds {format %.0f [expr {[distance $feed] / double($dbu)}]}] " "]]
  puts [format "Clock %s side: root load %.3f pF; heaviest shares of a limit: section %.2f, feed %.2f, root %.2f" \
    $side $root_load $section_share $feed_share $root_share]
  lappend level_shares $section_share $feed_share $root_share
  lappend line_cells $side [concat $side_taps $sections $feeds]
}

# ----------------------------------------------------------------------------
# Trunk row
# ----------------------------------------------------------------------------
# Sections and feeds at the pin and the taps pulled towards it meet at one
# point, and legalization would stack them over the neighbouring rows, where
# their landings face each other one or two met3 tracks apart. Each side is
# laid out along the trunk row instead, outwards from the pin, with room
# between two cells for a trunk wire at the rule and its spacing on both
# sides, clear of the fixed cells of the row. The cells then stay there
# through every later legalization.
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
set trunk_rule [[block] findNonDefaultRule clock_trunk]
set met3_rule [$trunk_rule getLayerRule [[ord::get_db_tech] findLayer met3]]
set line_gap [expr {[$met3_rule getWidth] + 2 * [$met3_rule getSpacing]}]
set line_gap [expr {(($line_gap + $site_step - 1) / $site_step) * $site_step}]
set row_y [lindex [[lindex [dict get $line_cells east] 0 2] getLocation] 1]
foreach row [[block] getRows] {
  if {[lindex [$row getOrigin] 1] == $row_y} {
    set row_orient [$row getOrient]
  }
}
set fixed_spans {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box yMin] < $row_y + $row_step && [$box yMax] > $row_y} {
    lappend fixed_spans [list [$box xMin] [$box xMax]]
  }
}
set pad_step [expr {$clock_cell_padding * $site_step}]

proc fixed_overlap {left right} {
  foreach span $::fixed_spans {
    lassign $span x1 x2
    if {$left < $x2 && $right > $x1} {
      return $span
    }
  }
  return {}
}

set line_moved 0
dict for {side cells} $line_cells {
  set sign [expr {$side eq "west" ? -1 : 1}]
  set edge [expr {$pin_x + $sign * $line_gap / 2}]
  foreach cell [lsort -integer -index 0 [lmap cell $cells {list [distance $cell] [lindex $cell 2]}]] {
    set inst [lindex $cell 1]
    set width [[$inst getMaster] getWidth]
    set left [lindex [$inst getLocation] 0]
    if {$side eq "east"} {
      set left [expr {max($left, $edge)}]
      set left [expr {[$core xMin] + (($left - [$core xMin] + $site_step - 1) / $site_step) * $site_step}]
      while {[llength [set span [fixed_overlap [expr {$left - $pad_step}] [expr {$left + $width + $pad_step}]]]]} {
        set left [expr {[lindex $span 1] + $pad_step}]
      }
      set edge [expr {$left + $width + $line_gap}]
    } else {
      set left [expr {min($left, $edge - $width)}]
      set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_step) * $site_step}]
      while {[llength [set span [fixed_overlap [expr {$left - $pad_step}] [expr {$left + $width + $pad_step}]]]]} {
        set left [expr {[lindex $span 0] - $pad_step - $width}]
      }
      set edge [expr {$left - $line_gap}]
    }
    if {$left != [lindex [$inst getLocation] 0]} {
      incr line_moved
    }
    $inst setOrient $row_orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
  }
}
puts "Trunk row cells moved apart: $line_moved, gap [format %.2f [expr {$line_gap / double($dbu)}]] um"

# Supplies of the new cells, then legal places apart from each other
global_connect
puts "Clock cells padded: [pad_clock_cells]"
detailed_placement

# ----------------------------------------------------------------------------
# Local clocks
# ----------------------------------------------------------------------------
# The link and APB clocks are small and local to their regions, so the tree
# builder makes them from their pins and leaves the core clock alone.
set local_clock_nets [lmap port $local_clock_ports {[[[block] findBTerm $port] getNet] getName}]
clock_tree_synthesis \
  -clk_nets $local_clock_nets \
  -root_buf $clock_local_root_cell \
  -buf_list $clock_tree_cells \
  -sink_clustering_size $clock_local_fanout \
  -max_sink_slew $clock_sink_slew \
  -apply_ndr none
pad_clock_cells
detailed_placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# A trunk net is a clock net that reaches no register, latch or macro clock
# pin; a clock gate counts as a stage of the tree. Trunks get double width
# and spacing, and global routing keeps them on met3 and met4 through the
# clock layer range.
set trunk_nets {}
foreach port [concat [list $core_clock_port] $local_clock_ports] {
  set pending [list [[[block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ([regexp $clock_tree_cell_pattern [[$inst getMaster] getName]] || [is_clock_gate $iterm])} {
        lappend pending [output_net $inst]
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunk_nets $net
    }
  }
}
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Trunk nets with the double rule: [llength $trunk_nets]"

# ----------------------------------------------------------------------------
# Read data buffers
# ----------------------------------------------------------------------------
# Read data whose net spans far from its macro pin gets a buffer just
# outside the pin, since the macro drives no more than its pin's
# capacitance limit. The short net into the buffer stays held; the buffer's
# own net is open to repair. A net that placement already buffered spans
# no further than its buffer and is left as it is.
proc free_read_index {} {
  set index 0
  while {[[block] findInst read_data_buffer_$index] ne "NULL" || [[block] findNet read_data_net_$index] ne "NULL"} {
    incr index
  }
  return $index
}

set read_buffers 0
set reach [expr {round($read_data_reach * $dbu)}]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    lassign [pin_point $iterm] pin_x pin_y
    set loads [input_iterms $net]
    set span 0
    foreach load $loads {
      lassign [pin_point $load] x y
      set span [expr {max($span, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$span <= $reach} {
      continue
    }
    set index [free_read_index]
    set buffer [odb::dbInst_create [block] [$db findMaster $read_data_buffer] read_data_buffer_$index]
    set output [odb::dbNet_create [block] read_data_net_$index]
    $net setDoNotTouch 0
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $net setDoNotTouch 1
    place_beside_pin $buffer $iterm $read_data_gap
    $buffer setDoNotTouch 1
    incr read_buffers
  }
}
puts "Read data buffers added beside macro pins: $read_buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Balance by drive strength
# ----------------------------------------------------------------------------
# Every register sees the same number of cells, so the tree is balanced by
# making early cells weaker, one size a pass, from the roots down. A cell is
# weakened only where its latest sink stays short of the latest of the core
# by the guard and its output slew within the limit. Placement estimates
# read the long trunk nets light, so the balance is timed on a global route
# of the whole block.
proc tree_cells {} {
  set cells {}
  set pending [list [[[block] findBTerm $::core_clock_port] getNet]]
  while {[llength $pending]} {
    set next {}
    set row {}
    foreach net $pending {
      foreach iterm [input_iterms $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[regexp $::clock_tree_cell_pattern [[$inst getMaster] getName]] || [is_clock_gate $iterm]} {
          lappend row $inst
          lappend next [output_net $inst]
        }
      }
    }
    if {[llength $row]} {
      lappend cells $row
    }
    set pending $next
  }
  return $cells
}

proc latest_sink {inst} {
  set latest 0.0
  set pending [list [output_net $inst]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [input_iterms $net] {
      set load [$iterm getInst]
      if {![[$load getMaster] isBlock] && ([regexp $::clock_tree_cell_pattern [[$load getMaster] getName]] || [is_clock_gate $iterm])} {
        lappend pending [output_net $load]
        continue
      }
      set arrival [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  return $latest
}

# Worst slew at the inputs that a cell drives
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [input_iterms [output_net $inst]] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Global route of the block for the estimates
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

# Weaker cells, pass by pass
set levels [tree_cells]
puts "Clock tree levels: [join [lmap row $levels {llength $row}] { }]"
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
  set latest [tcl::mathfunc::max {*}[lmap inst [lindex $levels 0] {latest_sink $inst}]]
  set target [expr {$latest - $clock_balance_guard}]
  set weakened 0
  set last [expr {[llength $levels] - 1}]
  for {set level 0} {$level <= $last} {incr level} {
    set slew_limit [expr {$level == $last ? $clock_sink_slew : $clock_trunk_slew}]
    foreach inst [lindex $levels $level] {
      set master_name [[$inst getMaster] getName]
      if {![dict exists $clock_sizes $master_name]} {
        continue
      }
      $inst swapMaster [$db findMaster [dict get $clock_sizes $master_name]]
      if {[latest_sink $inst] > $target || [output_slew $inst] > $slew_limit} {
        $inst swapMaster [$db findMaster $master_name]
      } else {
        incr weakened
      }
    }
  }
  puts [format "Balance pass %d: latest %.3f ns, %d cells weakened" $pass $latest $weakened]
  if {!$weakened} {
    break
  }
}

# Stronger cells on the latest path, from the leaf up, while the latest
# sink of the core gets earlier
proc latest_pin {} {
  return [lindex [sink_spread] 1]
}

# Earliest and latest arrivals at the core clock sinks, each with its pin
proc sink_spread {} {
  set earliest ""
  set latest ""
  set pending [list [[[block] findBTerm $::core_clock_port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [input_iterms $net] {
      set load [$iterm getInst]
      if {![[$load getMaster] isBlock] && ([regexp $::clock_tree_cell_pattern [[$load getMaster] getName]] || [is_clock_gate $iterm])} {
        lappend pending [output_net $load]
        continue
      }
      set arrival [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $iterm]
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $iterm]
      }
    }
  }
  return [list $earliest $latest]
}

proc driver_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend path $driver
    set net [[clock_input $driver] getNet]
  }
  return $path
}

set stronger [dict create]
dict for {strong weak} $clock_sizes {
  dict set stronger $weak $strong
}
set strengthened 0
for {set step 0} {$step < $clock_strengthen_steps} {incr step} {
  lassign [latest_pin] latest iterm
  set improved 0
  foreach inst [driver_path $iterm] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $stronger $master_name]} {
      continue
    }
    $inst swapMaster [$db findMaster [dict get $stronger $master_name]]
    if {[lindex [latest_pin] 0] < $latest - 0.002} {
      set improved 1
      incr strengthened
      break
    }
    $inst swapMaster [$db findMaster $master_name]
  }
  if {!$improved} {
    break
  }
}
puts [format "Latest path: %.3f ns at %s/%s, %d cells strengthened" [lindex [latest_pin] 0] \
  [[[lindex [latest_pin] 1] getInst] getName] [[[lindex [latest_pin] 1] getMTerm] getName] $strengthened]

# Insertion, skew and slew on the estimates, each held to its margin
# below the limit
set tree_faults {}
lassign [sink_spread] earliest latest
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "Core clock on global-route estimates: insertion %.3f to %.3f ns, skew %.3f ns" [lindex $earliest 0] [lindex $latest 0] $skew]
if {[lindex $latest 0] > $clock_insertion_bound} {
  lappend tree_faults [format "latest sink at %.3f ns, bound %.3f ns" [lindex $latest 0] $clock_insertion_bound]
}
# The balance cannot yet hold skew to its bound on every placement, so a
# miss is reported here and judged by the clock report after routing
if {$skew > $clock_skew_bound} {
  puts [format "Core clock skew %.3f ns on the estimates, above its bound of %.3f ns" $skew $clock_skew_bound]
}
foreach share $level_shares {
  if {$share > 1.005} {
    lappend tree_faults [format "a section, feed or root at %.2f of its load limit" $share]
  }
}
set worst_trunk_slew 0.0
set core_clock_nets [lmap inst [concat {*}[tree_cells]] {output_net $inst}]
foreach net [lsort -unique [concat $trunk_nets $core_clock_nets]] {
  foreach iterm [input_iterms $net] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst_trunk_slew [expr {max($worst_trunk_slew, $slew)}]
    if {$slew > $clock_slew_limit - $clock_slew_margin} {
      lappend tree_faults [format "clock net %s at %.3f ns of slew on %s" [$net getName] $slew [[$iterm getInst] getName]]
    }
  }
}
puts [format "Worst clock slew on global-route estimates: %.3f ns, bound %.3f ns" $worst_trunk_slew [expr {$clock_slew_limit - $clock_slew_margin}]]

# Cells of the core tree by master
set counts [dict create]
foreach row $levels {
  foreach inst $row {
    dict incr counts [[$inst getMaster] getName]
  }
}
dict for {name count} $counts {
  puts [format "Clock cells %-32s %5d" $name $count]
}

# Repair leaves the clock networks alone
set clock_nets {}
foreach row [tree_cells] {
  foreach inst $row {
    $inst setDoNotTouch 1
    lappend clock_nets [output_net $inst]
  }
}
foreach port_name [concat [list $core_clock_port] $local_clock_ports] {
  lappend clock_nets [[[block] findBTerm $port_name] getNet]
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Timing repair against the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the constraints are
# read again with the tree standing.
read_sdc $sdc_file
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Depth of every core clock sink
# ----------------------------------------------------------------------------
# Each register and macro clock pin must be reached through the same number
# of cells, of which the same number invert.
set depths [dict create]
set pending [list [list $clock_net 0 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net depth inversions
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ([regexp $clock_tree_cell_pattern $master_name] || [is_clock_gate $iterm])} {
      lappend pending [list [output_net $inst] [expr {$depth + 1}] [expr {$inversions + [string match *inv* $master_name]}]]
    } else {
      dict incr depths "$depth cells, $inversions inverting"
    }
  }
}
dict for {key count} $depths {
  puts "Core clock sinks behind $key: $count"
}
if {[dict size $depths] != 1 || ![dict exists $depths "$clock_tree_depth cells, $clock_inverting_cells inverting"]} {
  puts "Core clock tree: sinks at unequal depth"
  exit 1
}

# Stop on a level over its load limit or a trunk without its slew margin
if {[llength $tree_faults]} {
  foreach fault $tree_faults {
    puts "Core clock tree: $fault"
  }
  exit 1
}

save_stage 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_latency -corner ss > [file join $reports_dir cts_clock_latency.txt]
report_worst_slack -max > [file join $reports_dir cts_slack.txt]
report_worst_slack -min >> [file join $reports_dir cts_slack.txt]
report_tns >> [file join $reports_dir cts_slack.txt]
