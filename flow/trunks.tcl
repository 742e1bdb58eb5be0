# ============================================================================
# trunks.tcl  Clock trunk nets, their pin access and hold
# ============================================================================

proc trunk_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock nets that reach no register, latch or macro clock pin, as the trunk
# report counts them
proc trunk_nets {} {
  set trunks {}
  foreach port [concat [list $::core_clock_port] $::local_clock_ports] {
    set pending [list [[[block] findBTerm $port] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} {
        continue
      }
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp $::clock_tree_cell_pattern $master_name] || [string match $::clock_gate_pattern $master_name]} {
          lappend pending [trunk_output_net $inst]
        } else {
          set leaf 1
        }
      }
      if {!$leaf} {
        lappend trunks $net
      }
    }
  }
  return $trunks
}

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------
# A net's wire as a list of segments, vias and patches, each with its layer
# and rule; a segment without a rule is at the default width.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set rule ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set rule ""
        set last {}
      } \
      $::odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && $last ne $point} {
          lappend shapes [list segment $layer $rule {*}$last {*}$point]
        }
        set last $point
      } \
      $::odb::dbWireDecoder_TECH_VIA - \
      $::odb::dbWireDecoder_VIA {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        lappend shapes [list via $via $opcode {*}$last $bottom $top]
        set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
        set rule ""
      } \
      $::odb::dbWireDecoder_RECT {
        lappend shapes [list rect $layer {*}$last {*}[$decoder getRect]]
      }
  }
  return $shapes
}

proc write_wire_shapes {net shapes} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach shape $shapes {
    switch [lindex $shape 0] {
      segment {
        lassign $shape kind layer rule x1 y1 x2 y2
        if {$rule eq "" || $rule eq "NULL"} {
          $encoder newPath $layer ROUTED
        } else {
          $encoder newPath $layer ROUTED $rule
        }
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
      }
      via {
        lassign $shape kind via opcode x y bottom
        $encoder newPath $bottom ROUTED
        $encoder addPoint $x $y
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      rect {
        lassign $shape kind layer x y dx1 dy1 dx2 dy2
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# The router writes a trunk wire at the default width where it cannot keep
# the rule's spacing. On the trunk layers such a piece is given the rule's
# width again, except where it overlaps one of the spots (layer and box),
# which are the places where the wider piece breaks a spacing rule.
proc widen_trunk_wire {net layers shapes {spots {}}} {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL" || [$net getWire] eq "NULL"} {
    return 0
  }
  set result {}
  set widened 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "segment"} {
      lassign $shape kind layer rule x1 y1 x2 y2
      if {($rule eq "" || $rule eq "NULL") && [$layer getName] in $layers} {
        set crowded 0
        set reach [[$ndr getLayerRule $layer] getWidth]
        foreach spot $spots {
          lassign $spot spot_layer sx1 sy1 sx2 sy2
          if {$spot_layer eq [$layer getName] && min($x1, $x2) - $reach <= $sx2 && max($x1, $x2) + $reach >= $sx1 &&
              min($y1, $y2) - $reach <= $sy2 && max($y1, $y2) + $reach >= $sy1} {
            set crowded 1
          }
        }
        if {!$crowded} {
          lset shape 2 [$ndr getLayerRule $layer]
          incr widened
        }
      }
    }
    lappend result $shape
  }
  write_wire_shapes $net [concat $result [notch_patches $result $layers $ndr]]
  return $widened
}

# Two pieces of one net on neighbouring tracks, each legal at the default
# width, leave a gap narrower than the least spacing once both are widened,
# as at a met4 column that drops to met3 on two tracks or a jog beside a
# landing. Such gaps are filled with patches, found by closing each trunk
# layer's shapes of the net over the least spacing.
proc notch_patches {shapes layers ndr} {
  set patches {}
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set sets {}
    set points {}
    foreach shape $shapes {
      switch [lindex $shape 0] {
        segment {
          lassign $shape kind shape_layer rule x1 y1 x2 y2
          if {$shape_layer ne $layer} {
            continue
          }
          set half [expr {($rule eq "" || $rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]) / 2}]
          lappend sets [odb::newSetFromRect [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
          lappend points [list $x1 $y1] [list $x2 $y2]
        }
        via {
          lassign $shape kind via opcode x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend sets [odb::newSetFromRect [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
              lappend points [list $x $y]
            }
          }
        }
        rect {
          lassign $shape kind shape_layer x y dx1 dy1 dx2 dy2
          if {$shape_layer eq $layer} {
            lappend sets [odb::newSetFromRect [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
          }
        }
      }
    }
    if {![llength $points]} {
      continue
    }
    set wire [odb::orSets $sets]
    set half_spacing [expr {([least_spacing $layer [$ndr getLayerRule $layer]] + 1) / 2}]
    set closed [odb::shrinkSet [odb::bloatSet $wire $half_spacing] $half_spacing]
    foreach rect [odb::getRectangles [odb::subtractSet $closed $wire]] {
      set cx [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set cy [expr {([$rect yMin] + [$rect yMax]) / 2}]
      set anchor [lindex [lsort -integer -index 2 [lmap point $points {
        list {*}$point [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]}]] 0]
      lassign $anchor x y
      lappend patches [list rect $layer $x $y [expr {[$rect xMin] - $x}] [expr {[$rect yMin] - $y}] \
        [expr {[$rect xMax] - $x}] [expr {[$rect yMax] - $y}]]
    }
  }
  return $patches
}

# Violations of a DRC report by net name, as spots of layer and box
proc violation_spots {report_file} {
  set dbu [[block] getDbUnitsPerMicron]
  set spots [dict create]
  set channel [open $report_file r]
  set nets {}
  while {[gets $channel line] >= 0} {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      set nets [regexp -all -inline {net:\S+} $sources]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      foreach source $nets {
        dict lappend spots [string map {\\ {}} [string range $source 4 end]] \
          [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
      }
    }
  }
  close $channel
  return $spots
}

# ----------------------------------------------------------------------------
# Pin access outside the cells
# ----------------------------------------------------------------------------
proc cell_at {cells x y} {
  foreach cell $cells {
    set box [$cell getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $cell
    }
  }
  return ""
}

proc touches {x y x1 y1 x2 y2} {
  expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}
}

# Cells of a trunk net whose access below the trunk layers leaves the
# outline of every cell on the net. Lower shapes are grouped by touch, and a
# group with one shape outside counts for every pin in it.
proc access_faults {net layers} {
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  set lower {}
  foreach shape [wire_shapes $net] {
    switch [lindex $shape 0] {
      segment {
        lassign $shape kind layer rule x1 y1 x2 y2
        set names [list [$layer getName]]
      }
      via {
        lassign $shape kind via opcode x1 y1 bottom top
        set x2 $x1
        set y2 $y1
        set names [list [$bottom getName] [$top getName]]
        if {[$bottom getName] in $layers} {
          continue
        }
      }
      rect {
        lassign $shape kind layer x1 y1
        set x2 $x1
        set y2 $y1
        set names [list [$layer getName]]
      }
    }
    if {[lindex $shape 0] ne "via" && [lindex $names 0] in $layers} {
      continue
    }
    lappend lower [list $names $x1 $y1 $x2 $y2 [lindex $shape 0]]
  }

  set count [llength $lower]
  set group {}
  for {set index 0} {$index < $count} {incr index} {
    lappend group $index
  }
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $lower $first] names_a ax1 ay1 ax2 ay2
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $lower $second] names_b bx1 by1 bx2 by2
      set shared 0
      foreach name $names_a {
        if {$name in $names_b} {
          set shared 1
        }
      }
      if {!$shared} {
        continue
      }
      if {[touches $bx1 $by1 $ax1 $ay1 $ax2 $ay2] || [touches $bx2 $by2 $ax1 $ay1 $ax2 $ay2] ||
          [touches $ax1 $ay1 $bx1 $by1 $bx2 $by2] || [touches $ax2 $ay2 $bx1 $by1 $bx2 $by2]} {
        set old [lindex $group $second]
        set new [lindex $group $first]
        for {set index 0} {$index < $count} {incr index} {
          if {[lindex $group $index] == $old} {
            lset group $index $new
          }
        }
      }
    }
  }

  set outside [dict create]
  set pins [dict create]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $lower $index] names x1 y1 x2 y2 kind
    set root [lindex $group $index]
    set cell_one [cell_at $cells $x1 $y1]
    set cell_two [cell_at $cells $x2 $y2]
    if {$cell_one eq "" || $cell_one ne $cell_two} {
      dict set outside $root 1
    }
    if {$kind eq "via" && [lindex $names 0] eq "li1"} {
      dict lappend pins $root $cell_one
    }
  }
  set faults {}
  foreach root [dict keys $outside] {
    if {[dict exists $pins $root]} {
      lappend faults {*}[dict get $pins $root]
    } else {
      lappend faults ""
    }
  }
  return $faults
}

# Obstructions on the access layers in a ring round each listed cell, with
# the outlines of all trunk cells left open, so that the router climbs to
# the trunk layers inside the cell. The ECO round uses them for the trunks
# that it routes again. A ring closed over neighbouring trunk
# cells walls in their pins where clock buffers stand side by side.
proc access_fence {cells trunks layers ring} {
  set dbu [[block] getDbUnitsPerMicron]
  set width [expr {round($ring * $dbu)}]
  set open {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend open [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rings {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend rings [odb::newSetFromRect [expr {[$box xMin] - $width}] [expr {[$box yMin] - $width}] \
      [expr {[$box xMax] + $width}] [expr {[$box yMax] + $width}]]
  }
  set fence {}
  if {![llength $rings]} {
    return $fence
  }
  set region [odb::subtractSet [odb::orSets $rings] [odb::orSets $open]]
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach rect [odb::getRectangles $region] {
      lappend fence [odb::dbObstruction_create [block] $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $fence
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Nets are set aside from the router by marking them special. A held trunk
# keeps its wire and gets a copy as special wire, which the router routes
# round. The copy of its wire and patches on the trunk layers is wider by
# the rule's extra spacing, so that other nets keep the double spacing from
# the landings too.
proc set_aside_all_but {kept} {
  set keep [dict create]
  foreach net $kept {
    dict set keep [$net getName] 1
  }
  set aside {}
  foreach net [[block] getNets] {
    if {![$net isSpecial] && ![dict exists $keep [$net getName]]} {
      $net setSpecial
      lappend aside $net
    }
  }
  return $aside
}

proc bring_back {nets} {
  foreach net $nets {
    $net clearSpecial
  }
}

proc least_spacing {layer rule} {
  set spacing [$layer getSpacing]
  if {$spacing <= 0} {
    set spacing [expr {[$rule getSpacing] / 2}]
  }
  return $spacing
}

proc extra_spacing {layer rule} {
  expr {[$rule getSpacing] - [least_spacing $layer $rule]}
}

proc hold_trunks {trunks layers} {
  foreach net $trunks {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $net] {
      switch [lindex $shape 0] {
        segment {
          lassign $shape kind layer rule x1 y1 x2 y2
          if {$rule eq "" || $rule eq "NULL"} {
            set half [expr {[$layer getWidth] / 2}]
          } else {
            set half [expr {[$rule getWidth] / 2}]
            if {[$layer getName] in $layers} {
              incr half [extra_spacing $layer $rule]
            }
          }
          odb::dbSBox_create $swire $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
        }
        via {
          lassign $shape kind via opcode x y
          odb::dbSBox_create $swire $via $x $y NONE
        }
        rect {
          lassign $shape kind layer x y dx1 dy1 dx2 dy2
          set grow 0
          set ndr [$net getNonDefaultRule]
          if {$ndr ne "NULL" && [$layer getName] in $layers} {
            set grow [extra_spacing $layer [$ndr getLayerRule $layer]]
          }
          odb::dbSBox_create $swire $layer [expr {$x + $dx1 - $grow}] [expr {$y + $dy1 - $grow}] \
            [expr {$x + $dx2 + $grow}] [expr {$y + $dy2 + $grow}] NONE
        }
      }
    }
    $net setSpecial
  }
}

proc release_trunks {trunks} {
  foreach net $trunks {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

# ----------------------------------------------------------------------------
# Drawn pin access
# ----------------------------------------------------------------------------
# Every pin of a trunk net gets a via stack from the pin to met3 inside its
# cell, and a met3 landing at the trunk width, before the trunks are routed,
# so that the router starts from met3 and never leaves the cell below it.
proc chip_rect {inst box} {
  set cell [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  if {[$inst getOrient] in {MY R180}} {
    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
  }
  if {[$inst getOrient] in {MX R180}} {
    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
  }
  list [expr {[$cell xMin] + $x1}] [expr {[$cell yMin] + $y1}] [expr {[$cell xMin] + $x2}] [expr {[$cell yMin] + $y2}]
}

proc via_rect {via layer x y} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return {}
}

proc bounding_rect {rects} {
  set x1 [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
  list $x1 $y1 $x2 $y2
}

# Gap between two rectangles, 0 where they touch or overlap
proc rect_gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  expr {hypot($dx, $dy)}
}

# Shapes by layer in buckets of about a row, for the spacing checks
proc bucket_keys {rect size} {
  lassign $rect x1 y1 x2 y2
  set keys {}
  for {set i [expr {$x1 / $size - 1}]} {$i <= $x2 / $size + 1} {incr i} {
    for {set j [expr {$y1 / $size - 1}]} {$j <= $y2 / $size + 1} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

proc add_shape {store layer rect owner} {
  upvar $store shapes
  lassign $rect x1 y1 x2 y2
  for {set i [expr {$x1 / $shapes(size)}]} {$i <= $x2 / $shapes(size)} {incr i} {
    for {set j [expr {$y1 / $shapes(size)}]} {$j <= $y2 / $shapes(size)} {incr j} {
      lappend shapes($layer,$i,$j) [list $rect $owner]
    }
  }
}

proc nearest_gap {store layer rect owner} {
  upvar $store shapes
  set gap 1e9
  foreach key [bucket_keys $rect $shapes(size)] {
    if {![info exists shapes($layer,$key)]} {
      continue
    }
    foreach shape $shapes($layer,$key) {
      lassign $shape other other_owner
      if {$other_owner ne $owner} {
        set gap [expr {min($gap, [rect_gap $rect $other])}]
      }
    }
  }
  return $gap
}

# Supply shapes on the given layers, vias of the grid included, by layer
proc supply_rects {layers} {
  set rects [dict create]
  foreach net [[block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            set name [[$box getTechLayer] getName]
            if {$name in $layers} {
              dict lappend rects $name [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] in $layers} {
          dict lappend rects [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $rects
}

proc supply_shapes {store layers} {
  upvar $store shapes
  dict for {name rects} [supply_rects $layers] {
    foreach rect $rects {
      add_shape shapes $name $rect supply
    }
  }
}

# The router keeps only the least spacing from fixed supply wires and
# writes a trunk at the default width beside them. While the trunks are
# routed, the supply shapes on the trunk layers are covered by obstructions
# grown by the rule's extra spacing, clear of the landings.
proc supply_fence {trunks layers stacks} {
  set ndr [[lindex $trunks 0] getNonDefaultRule]
  set landings {}
  foreach entries [dict values $stacks] {
    foreach entry $entries {
      lappend landings [lindex $entry 1]
    }
  }
  set obstructions {}
  dict for {name rects} [supply_rects $layers] {
    set layer [[ord::get_db_tech] findLayer $name]
    set rule [$ndr getLayerRule $layer]
    set grow [extra_spacing $layer $rule]
    set sets [lmap rect $rects {
      lassign $rect x1 y1 x2 y2
      odb::newSetFromRect [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]
    }]
    set region [odb::orSets $sets]
    if {$name eq "met3"} {
      set clear [expr {[least_spacing $layer $rule] + [$layer getWidth]}]
      set kept [lmap landing $landings {
        lassign $landing x1 y1 x2 y2
        odb::newSetFromRect [expr {$x1 - $clear}] [expr {$y1 - $clear}] [expr {$x2 + $clear}] [expr {$y2 + $clear}]
      }]
      set region [odb::subtractSet $region [odb::orSets $kept]]
    }
    foreach rect [odb::getRectangles $region] {
      lappend obstructions [odb::dbObstruction_create [block] $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $obstructions
}

# Obstructions over the spots where widened trunks broke a spacing rule,
# on the trunk layers, clear of the landings
proc close_spots {spots layers stacks} {
  set landings {}
  foreach entries [dict values $stacks] {
    foreach entry $entries {
      lappend landings [lindex $entry 1]
    }
  }
  set obstructions {}
  foreach places [dict values $spots] {
    foreach place $places {
      lassign $place name x1 y1 x2 y2
      if {$name ni $layers} {
        continue
      }
      set clear 1
      foreach landing $landings {
        lassign $landing lx1 ly1 lx2 ly2
        if {$name eq "met3" && $x1 <= $lx2 && $x2 >= $lx1 && $y1 <= $ly2 && $y2 >= $ly1} {
          set clear 0
        }
      }
      if {$clear} {
        lappend obstructions [odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $name] $x1 $y1 $x2 $y2]
      }
    }
  }
  return $obstructions
}

proc covered {region x1 y1 x2 y2} {
  expr {![llength [odb::getRectangles [odb::subtractSet [odb::newSetFromRect $x1 $y1 $x2 $y2] $region]]]}
}

# The stack of one pin: the best place on the pin, scored by the met2 jog
# between pin and met3 track and by the room left round the landing
proc pin_stack {iterm store vias ndr tracks_x tracks_y landing} {
  upvar $store shapes
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set tech [ord::get_db_tech]
  set owner [$iterm getId]
  set met3 [$tech findLayer met3]
  set half_width [expr {[[$ndr getLayerRule $met3] getWidth] / 2}]
  set wide_spacing [[$ndr getLayerRule $met3] getSpacing]
  # Room for a trunk wire at the rule on the next track
  set clear_room [expr {$wide_spacing + [lindex [$met3 getPitch] 0]}]

  # Pin, and the other shapes of the cell on met1 and met2
  set pin {}
  set blockers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set name [[$box getTechLayer] getName]
        if {$mterm eq [$iterm getMTerm]} {
          lappend pin [list $name [chip_rect $inst $box]]
        } elseif {$name in {met1 met2}} {
          lappend blockers [list $name [chip_rect $inst $box]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {met1 met2}} {
      lappend blockers [list [[$box getTechLayer] getName] [chip_rect $inst $box]]
    }
  }
  set layer [lindex $pin 0 0]
  if {![dict exists $vias $layer] || $layer eq "met2"} {
    return {}
  }
  set first [dict get $vias $layer]
  foreach box [$first getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set cut_half [$box xMax]
    }
  }
  # Both lower layers have a least spacing of 0.14 um
  set spacing [[$tech findLayer met1] getWidth]

  set cell [$inst getBBox]
  set best {}
  set best_score 1e9
  set xs {}
  foreach x $tracks_x {
    if {$x > [$cell xMin] && $x < [$cell xMax]} {
      lappend xs $x
    }
  }
  set ys {}
  set pin_sets {}
  foreach entry $pin {
    lassign [lindex $entry 1] x1 y1 x2 y2
    lappend xs [expr {(($x1 + $x2) / 2) / 5 * 5}] [expr {$x1 + $cut_half}] [expr {$x2 - $cut_half}]
    lappend ys [expr {(($y1 + $y2) / 2) / 5 * 5}] [expr {$y1 + $cut_half}] [expr {$y2 - $cut_half}]
    lappend pin_sets [odb::newSetFromRect $x1 $y1 $x2 $y2]
  }
  set pin_set [odb::orSets $pin_sets]
  foreach y_track $tracks_y {
    if {$y_track - $half_width < [$cell yMin] || $y_track + $half_width > [$cell yMax]} {
      continue
    }
    foreach x [lsort -integer -unique $xs] {
      # Cut inside the pin, as near the track as it goes
      set y_access ""
      foreach y [concat [list $y_track] $ys] {
        if {($y_access eq "" || abs($y - $y_track) < abs($y_access - $y_track)) &&
            [covered $pin_set [expr {$x - $cut_half}] [expr {$y - $cut_half}] [expr {$x + $cut_half}] [expr {$y + $cut_half}]]} {
          set y_access $y
        }
      }
      if {$y_access eq ""} {
        continue
      }
      set met1 [via_rect [dict get $vias met1] met1 $x $y_access]
      if {$layer eq "li1"} {
        set met1 [bounding_rect [list $met1 [via_rect $first met1 $x $y_access]]]
      }
      set met2 [bounding_rect [list [via_rect [dict get $vias met1] met2 $x $y_access] \
        [via_rect [dict get $vias met2] met2 $x $y_track]]]
      set land [list [expr {$x - $landing}] [expr {$y_track - $half_width}] [expr {$x + $landing}] [expr {$y_track + $half_width}]]
      set clear 1
      foreach entry $blockers {
        lassign $entry name rect
        if {[rect_gap [set $name] $rect] < $spacing} {
          set clear 0
        }
      }
      if {!$clear || [nearest_gap shapes met1 $met1 $owner] < $spacing || [nearest_gap shapes met2 $met2 $owner] < $spacing} {
        continue
      }
      set room [nearest_gap shapes met3 $land $owner]
      if {$room < $wide_spacing / 2} {
        continue
      }
      set score [expr {abs($y_access - $y_track) + ($room < $wide_spacing ? 2000 : 0) + ($room < $clear_room ? 1000 : 0) +
        abs($x - ([$cell xMin] + [$cell xMax]) / 2) / 100.0}]
      if {$score < $best_score} {
        set best_score $score
        set best [list $x $y_access $y_track $met1 $met2 $land]
      }
    }
  }
  if {![llength $best]} {
    return {}
  }
  lassign $best x y_access y_track met1 met2 land
  add_shape shapes met1 $met1 $owner
  add_shape shapes met2 $met2 $owner
  add_shape shapes met3 $land $owner

  # Stack as wire shapes of the net
  set stack {}
  if {$layer eq "li1"} {
    lappend stack [list via $first $::odb::dbWireDecoder_TECH_VIA $x $y_access [$tech findLayer li1] [$tech findLayer met1]]
  }
  lappend stack [list via [dict get $vias met1] $::odb::dbWireDecoder_TECH_VIA $x $y_access [$tech findLayer met1] [$tech findLayer met2]]
  # A jog on met2 gets a patch as wide as the via pads, which leaves no notch
  if {$y_access != $y_track} {
    lassign $met2 x1 y1 x2 y2
    lappend stack [list segment [$tech findLayer met2] "" $x $y_access $x $y_track]
    lappend stack [list rect [$tech findLayer met2] $x $y_track [expr {$x1 - $x}] [expr {$y1 - $y_track}] \
      [expr {$x2 - $x}] [expr {$y2 - $y_track}]]
  }
  lappend stack [list via [dict get $vias met2] $::odb::dbWireDecoder_TECH_VIA $x $y_track [$tech findLayer met2] $met3]

  lassign $land x1 y1 x2 y2
  lappend stack [list rect $met3 $x $y_track [expr {$x1 - $x}] [expr {$y1 - $y_track}] [expr {$x2 - $x}] [expr {$y2 - $y_track}]]
  return [list $land $stack [list $x $y_track]]
}

# Stacks of every pin of the trunks: for each net a list of pin, landing
# and wire shapes, and the pins that got none
proc draw_trunk_access {trunks landing_length} {
  set tech [ord::get_db_tech]
  set dbu [[block] getDbUnitsPerMicron]
  set vias [dict create li1 [$tech findVia L1M1_PR] met1 [$tech findVia M1M2_PR] met2 [$tech findVia M2M3_PR]]
  set tracks_x [[[block] findTrackGrid [$tech findLayer met2]] getGridX]
  set tracks_y [[[block] findTrackGrid [$tech findLayer met3]] getGridY]
  set landing [expr {round($landing_length * $dbu / 2)}]
  array set shapes [list size [expr {round(5 * $dbu)}]]
  supply_shapes shapes {met2 met3}
  set stacks [dict create]
  set missed {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set stack [pin_stack $iterm shapes $vias [$net getNonDefaultRule] $tracks_x $tracks_y $landing]
      if {[llength $stack]} {
        dict lappend stacks [$net getName] [list $iterm {*}$stack]
      } else {
        lappend missed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $stacks $missed]
}

# The router keeps only the least spacing from the terminal of another net
# and writes its wire there at the default width, which the widening cannot
# undo. The terminal is therefore the landing grown by the rule's extra
# spacing, so that other trunks keep the double spacing from the landing.
proc landing_reach {landing net} {
  set met3 [[ord::get_db_tech] findLayer met3]
  set grow [extra_spacing $met3 [[$net getNonDefaultRule] getLayerRule $met3]]
  lassign $landing x1 y1 x2 y2
  list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]
}

# The router takes a net's own special wire for an obstruction and rips up
# a wire that leaves pins open, so while the trunks are routed each landing
# stands in for its pin as a terminal of the net on met3. Trunk cells and
# nets are held from edits, and the hold is lifted for that time.
proc open_trunk_access {trunks stacks} {
  set met3 [[ord::get_db_tech] findLayer met3]
  set terminals {}
  set held [dict create]
  foreach net $trunks {
    if {![dict exists $stacks [$net getName]]} {
      continue
    }
    dict set held $net [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach entry [dict get $stacks [$net getName]] {
      lassign $entry iterm landing
      set inst [$iterm getInst]
      if {![dict exists $held $inst]} {
        dict set held $inst [$inst isDoNotTouch]
      }
      $inst setDoNotTouch 0
      $iterm disconnect
      set bterm [odb::dbBTerm_create $net "trunk_access_[$iterm getId]"]
      $bterm setIoType INPUT
      $bterm setSigType CLOCK
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $met3 {*}[landing_reach $landing $net]
      $bpin setPlacementStatus PLACED
      lappend terminals [list $iterm $net $bterm]
    }
  }
  dict for {object flag} $held {
    $object setDoNotTouch $flag
  }
  return [list $terminals $held]
}

# Pins back on their nets, and each stack joined to the routed wire
proc close_trunk_access {access stacks} {
  lassign $access terminals held
  foreach object [dict keys $held] {
    $object setDoNotTouch 0
  }
  foreach entry $terminals {
    lassign $entry iterm net bterm
    odb::dbBTerm_destroy $bterm
    $iterm connect $net
  }
  dict for {object flag} $held {
    $object setDoNotTouch $flag
  }
  dict for {name entries} $stacks {
    set net [[block] findNet $name]
    if {[$net getWire] eq "NULL"} {
      odb::dbWire_create $net
    }
    set shapes [wire_shapes $net]
    foreach entry $entries {
      lassign $entry iterm landing stack centre
      lappend shapes {*}$stack
      set shapes [join_landing $shapes [landing_reach $landing $net] $centre [$net getNonDefaultRule]]
    }
    write_wire_shapes $net $shapes
  }
}

# The landing is a patch round its via, and the router's wire meets it at
# vias or segment ends. The via and every such point are joined along the
# landing's centre line, and routed pieces on the line are cut at those
# points, so that each piece meets the next at a shared point. Routed
# pieces that ended on the landing beyond the last point are dropped, since
# they would now end in the open.
proc join_landing {shapes landing centre ndr} {
  lassign $landing lx1 ly1 lx2 ly2
  lassign $centre x_via y
  set met3 [[ord::get_db_tech] findLayer met3]
  set rule [$ndr getLayerRule $met3]

  set kept {}
  set along {}
  set points [list $x_via]
  set cuts {}
  foreach shape $shapes {
    lassign $shape kind layer shape_rule sx1 sy1 sx2 sy2
    if {$kind eq "segment" && $layer eq $met3 && $sy1 == $y && $sy2 == $y &&
        max($sx1, $sx2) >= $lx1 && min($sx1, $sx2) <= $lx2} {
      lappend along [list [expr {min($sx1, $sx2)}] [expr {max($sx1, $sx2)}] $shape_rule]
      foreach px [list $sx1 $sx2] {
        if {$px < $lx1 || $px > $lx2} {
          lappend points $px
        } else {
          lappend cuts $px
        }
      }
      continue
    }
    if {$kind eq "segment" && $layer eq $met3 && $sx1 == $sx2 && $sx1 >= $lx1 && $sx1 <= $lx2} {
      set low_y [expr {min($sy1, $sy2)}]
      set high_y [expr {max($sy1, $sy2)}]
      if {$low_y < $y && $high_y > $y} {
        lappend kept [list segment $met3 $shape_rule $sx1 $low_y $sx1 $y] [list segment $met3 $shape_rule $sx1 $y $sx1 $high_y]
        lappend points $sx1
        continue
      }
      foreach py [list $sy1 $sy2] {
        if {$py >= $ly1 && $py <= $ly2} {
          if {$py != $y} {
            lappend kept [list segment $met3 $rule $sx1 $py $sx1 $y]
          }
          lappend points $sx1
        }
      }
    }
    if {$kind eq "via"} {
      lassign $shape kind via opcode vx vy bottom top
      if {$met3 in [list $bottom $top] && $vx >= $lx1 && $vx <= $lx2 && $vy >= $ly1 && $vy <= $ly2} {
        if {$vy != $y} {
          lappend kept [list segment $met3 $rule $vx $vy $vx $y]
        }
        lappend points $vx
      }
    }
    lappend kept $shape
  }

  # Routed wire on the next track over the landing is joined to it by a
  # patch from the landing's via, or the gap between them would be too
  # narrow once widened
  set pitch [lindex [$met3 getPitch] 0]
  set reach [expr {[$rule getWidth] / 2}]
  foreach shape $shapes {
    lassign $shape kind layer shape_rule sx1 sy1 sx2 sy2
    if {$kind eq "segment" && $layer eq $met3 && $sy1 == $sy2 && abs($sy1 - $y) == $pitch} {
      set px1 [expr {max($lx1, min($sx1, $sx2) - $reach)}]
      set px2 [expr {min($lx2, max($sx1, $sx2) + $reach)}]
      set py $sy1
    } elseif {$kind eq "segment" && $layer eq $met3 && $sx1 == $sx2 && $sx1 >= $lx1 && $sx1 <= $lx2 &&
              min($sy1, $sy2) <= $y && max($sy1, $sy2) >= $y && abs($sy2 - $sy1) == $pitch} {
      set px1 [expr {$sx1 - $reach}]
      set px2 [expr {$sx1 + $reach}]
      set py [expr {$sy1 == $y ? $sy2 : $sy1}]
    } elseif {$kind eq "via"} {
      lassign $shape kind via opcode vx vy bottom top
      if {$met3 ni [list $bottom $top] || abs($vy - $y) != $pitch} {
        continue
      }
      set px1 [expr {max($lx1, $vx - $reach)}]
      set px2 [expr {min($lx2, $vx + $reach)}]
      set py $vy
    } else {
      continue
    }
    if {$px2 > $px1} {
      lappend kept [list rect $met3 $x_via $y [expr {min($px1, $x_via) - $x_via}] [expr {min($y, $py) - $y}] \
        [expr {max($px2, $x_via) - $x_via}] [expr {max($y, $py) - $y}]]
    }
  }

  # Pieces between neighbouring points, inside the landing or along the
  # routed pieces
  set low [tcl::mathfunc::min {*}$points]
  set high [tcl::mathfunc::max {*}$points]
  set cuts [lsort -integer -unique [concat $points [lmap px $cuts {expr {$px > $low && $px < $high ? $px : [continue]}}]]]
  foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
    set middle [expr {($start + $end) / 2.0}]
    set covered [expr {$middle > $lx1 && $middle < $lx2}]
    set piece_rule [expr {$covered ? $rule : ""}]
    foreach piece $along {
      lassign $piece px1 px2 prule
      if {$middle > $px1 && $middle < $px2} {
        if {!$covered || ($prule ne "" && $prule ne "NULL")} {
          set piece_rule $prule
        }
        set covered 1
      }
    }
    if {$covered} {
      lappend kept [list segment $met3 $piece_rule $start $y $end $y]
    }
  }
  return $kept
}
