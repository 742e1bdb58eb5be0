# ============================================================================
# finish.tcl  Fill, final checks, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_design [file join $pass_dir 5_route]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement
check_antennas -report_file [file join $reports_dir 6_final_antennas.txt]
check_routes [file join $reports_dir 6_final_drc.rpt]

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# The DEF goes out before any extraction, which would drop the router's
# patches.
save_stage 6_final
write_verilog [file join $results_dir $pass_dir 6_final.v]
