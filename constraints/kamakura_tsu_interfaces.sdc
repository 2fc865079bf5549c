# Kamakura-TSU ports and crossings

source /opt/signoff/sdc.tcl

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Set one interface's budget both ways, from the mean clock arrival
proc set_budget {outside budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -min 0 $inputs
        set_input_delay {*}$outside -max $budget $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -min 0 $outputs
        set_output_delay {*}$outside -max $budget $outputs
    }
}

# Core clock interfaces
set outside [at_mean_arrival clk]

# Packet in
set_budget $outside 450 [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}] [get_ports s_axis_tready]

# Packet out
set_budget $outside 500 [get_ports m_axis_tready] [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]

# Record out
set_budget $outside 550 [get_ports rec_tready] [get_ports {rec_tdata[*] rec_tlast rec_tvalid}]

# Statistics bus
set_budget $outside 400 [get_ports {stat_in[*]}] [get_ports {stat_out[*]}]

# Power control
set_budget $outside 500 [get_ports pwr_tel_clamp] [get_ports pwr_tel_idle]

# Scan on the core clock
# Scan ports get scan_share of their clock's period each way: 40% in shift, and 10% at speed, where they carry no
# data. Chain 31 is on pclk.
set scan_inputs {scan_en}
set scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
set_budget $outside [expr {$scan_share * $clk_period}] [get_ports $scan_inputs] [get_ports $scan_outputs]

# APB clock interfaces
set outside [at_mean_arrival pclk]

# APB
set_budget $outside 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}] \
    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan on the APB clock
set_budget $outside [expr {$scan_share * $pclk_period}] [get_ports {scan_in[31]}] [get_ports {scan_out[31]}]

# Crossings between clk and pclk
# The clocks are asynchronous and meet only at the APB request and acknowledge synchronizers, the held data that they
# qualify, and the core reset's synchronizer on pclk. Bound every such path to one core period, without clock latency,
# so the data settles before it is taken.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]

# Bound the APB to core direction alike, for the request synchronizer and the held address and write data.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]

# Drop hold between the unrelated clocks, because the synchronizers and the handshake, not the edges, order the data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Drop hold from pclk to clk for the same reason as the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous reset pins
# rst_n and presetn reach only their reset synchronizers, which assert asynchronously and release on their own clock.
# Each pin is referred to the clock of its synchronizer, so the timer counts it as constrained, and bounded to one
# core period like the other crossings.
set_input_delay 0 -clock [get_clocks clk] [get_ports rst_n]
set_input_delay 0 -clock [get_clocks pclk] [get_ports presetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]

# Drop removal and hold from the reset pins, because the synchronizers release the reset on their own clock.
set_false_path -hold -from [get_ports {rst_n presetn}]
