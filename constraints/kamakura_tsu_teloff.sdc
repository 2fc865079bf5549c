# Kamakura-TSU telemetry-off mode

set clk_period 1000
set pclk_period 10000
set scan_share 0.1

# Find the common parts beside this file, or in the checkout when the flow reads a copy of it
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir kamakura_tsu_clocks.sdc]]} {
    set constraints_dir [file join $::env(KTSU_ROOT) constraints]
}
source [file join $constraints_dir kamakura_tsu_clocks.sdc]

# Hold the scan enable low
# Telemetry-off mode never shifts, so scan_en is held at 0 for every scan flop and clock gate test enable.
set_case_analysis 0 [get_ports scan_en]

# Find the clamp enables
# Force-zero clamps are AND gates whose B pin takes the inverted clamp, and force-one clamps OR gates whose B pin takes
# the clamp itself.
set zero_enables [get_pins -quiet {u_clamp_*.g_force_zero.g_bit*.u_and/B}]
set one_enables [get_pins -quiet {u_clamp_*.g_force_one.g_bit*.u_or/B}]
if {[llength $zero_enables] == 0 || [llength $one_enables] == 0} {
    error "teloff: found [llength $zero_enables] AND and [llength $one_enables] OR clamp enables"
}

# Hold the clamps on
# With the telemetry rail cut every clamp gate is held on, so every path out of u_tel ends at its clamp. The gates'
# enable pins are held, not the clamp register, because the register's constant would also hold u_tel in reset and
# stop its clock gates, which leaves its scan inputs untimed. The domain is timed as in func instead.
set_case_analysis 0 $zero_enables

# Hold the force-one clamps on, for the same reason as the force-zero ones above.
set_case_analysis 1 $one_enables

source [file join $constraints_dir kamakura_tsu_interfaces.sdc]
