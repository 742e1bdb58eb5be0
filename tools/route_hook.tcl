# ============================================================================
# route_hook.tcl  Router's own options for the clock trunks
# ============================================================================

# The router leaves global-route guides where it finds a shorter way, so the
# clock layer range alone lets trunks drop to met1 and met2. Its own
# per-net layer range holds every trunk net to met3 and met4.
set_net_routing -layers met3-met4 [get_nets [lmap net $::trunk_nets {$net getName}]]
puts "Trunk nets held to met3 and met4: [llength $::trunk_nets]"

# Antennas on the trunks are cured by metal bridges alone, since a diode
# would join the net
lappend ::trunk_route_options -bridge_antennas

# Repair goes on to every endpoint it can still close. By default it stops
# at a worst endpoint it cannot mend, such as a shift path timed at the
# functional clock, and leaves the bank write-data paths at minimum sizes.
set_opt_config -close_reachable 1
