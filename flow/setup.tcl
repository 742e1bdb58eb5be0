# ============================================================================
# setup.tcl  Views, design and timing set-up for each stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] geometry.tcl]
set_thread_count $thread_count
file mkdir $results_dir $reports_dir $logs_dir [file join $results_dir $pass_dir]

# Views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
# Stages after placement time every corner; the SRAMs have a typical view only
if {[info exists ::all_corners] && $::all_corners} {
  define_corners {*}[dict keys $corner_libs]
  dict for {corner lib} $corner_libs {
    read_liberty -corner $corner $lib
    foreach sram_lib $sram_libs {
      read_liberty -corner $corner $sram_lib
    }
  }
} else {
  read_liberty $slow_lib
  foreach lib $sram_libs {
    read_liberty $lib
  }
}

# Design, from the netlist or from the previous stage
proc load_design {previous_stage} {
  if {$previous_stage eq ""} {
    read_verilog $::netlist_file
    link_design $::design_name
  } else {
    read_db [file join $::results_dir $previous_stage.odb]
  }
  set ::env(IRX_TEST_INPUTS) $::sdc_test_inputs
  read_sdc $::sdc_file
  source $::rc_script
}

# Cells kept out of synthesis and repair
proc apply_dont_use {} {
  set channel [open $::unsuitable_cells r]
  set cells [split [string trim [read $channel]] "\n"]
  close $channel
  set_dont_use [concat $cells $::extra_dont_use]
}

proc save_stage {stage} {
  write_db [file join $::results_dir $::pass_dir $stage.odb]
  write_def [file join $::results_dir $::pass_dir $stage.def]
}

proc block {} {
  return [ord::get_db_block]
}

# Cell just outside the face of a macro pin
proc place_beside_pin {inst iterm distance} {
  set face [pin_face $iterm]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [expr {round($distance * [[block] getDbUnitsPerMicron])}]
  set width [[$inst getMaster] getWidth]
  switch $face {
    west  { set x [expr {[$pin xMin] - $step - $width}] }
    east  { set x [expr {[$pin xMax] + $step}] }
    south { set y [expr {[$pin yMin] - $step - [[$inst getMaster] getHeight]}] }
    north { set y [expr {[$pin yMax] + $step}] }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Routing check of the router in use, from a file kept with the tools
set route_check [setting_from_env IRX_ROUTE_CHECK ""]
if {$route_check ne ""} {
  source $route_check
} else {
  proc check_routes {report} {
    error "no routing check: IRX_ROUTE_CHECK is not set"
  }
}

# Clock tree cells keep free sites on each side through every
# legalization, so that the router reaches each of their pins inside the
# cell's own outline
proc pad_clock_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    if {[regexp $::clock_cell_name_pattern [$inst getName]] || [string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set_placement_padding -instances [get_cells [$inst getName]] -left $::clock_cell_padding -right $::clock_cell_padding
  }
  return [llength $cells]
}
