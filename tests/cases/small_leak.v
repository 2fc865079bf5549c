// Bad input of make check-teloff-rail-case: small_bad.v with a main-rail flop
// (u_stat.leak) whose D comes from a telemetry flop (u_tel.ok) without a clamp.
// With the rail on, the telemetry flop holds 1 and the main-rail flop 0; with
// the rail off, both are unknown, which the check must report as a leak.
module kamakura_tsu (clk,
    pclk,
    rst_n,
    presetn,
    scan_en,
    scan_in,
    scan_out,
    s_axis_tready,
    m_axis_tvalid,
    m_axis_tlast,
    rec_tvalid,
    rec_tlast,
    apb_pready,
    apb_pslverr,
    pwr_tel_clamp,
    pwr_tel_idle);
 input clk;
 input pclk;
 input rst_n;
 input presetn;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output s_axis_tready;
 output m_axis_tvalid;
 output m_axis_tlast;
 output rec_tvalid;
 output rec_tlast;
 output apb_pready;
 output apb_pslverr;
 input pwr_tel_clamp;
 output pwr_tel_idle;

 wire tie_low;
 wire chain0_1;
 wire chain0_2;
 wire chain1_1;
 wire chain1_2;
 wire tel_last;
 wire clamp_n;
 wire tel_ok;
 wire leak_q;

 TIELOx1_ASAP7_75t_SL tie_0 (.L(tie_low));
 TIELOx1_ASAP7_75t_SL tie_1 (.L(s_axis_tready));
 TIELOx1_ASAP7_75t_SL tie_2 (.L(m_axis_tvalid));
 TIELOx1_ASAP7_75t_SL tie_3 (.L(m_axis_tlast));
 TIELOx1_ASAP7_75t_SL tie_4 (.L(apb_pready));
 TIELOx1_ASAP7_75t_SL tie_5 (.L(apb_pslverr));
 TIELOx1_ASAP7_75t_SL tie_6 (.L(pwr_tel_idle));
 SDFHx1_ASAP7_75t_SL \chain0[0]$_DFF_P_  (.CLK(clk),
    .QN(chain0_1),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_SL \chain0[1]$_DFF_P_  (.CLK(clk),
    .QN(chain0_2),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_1));
 SDFHx1_ASAP7_75t_SL \chain0[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_out[0]),
    .D(scan_out[0]),
    .SE(scan_en),
    .SI(chain0_2));
 SDFHx1_ASAP7_75t_SL \chain1[0]$_DFF_P_  (.CLK(clk),
    .QN(chain1_1),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL \chain1[1]$_DFF_P_  (.CLK(clk),
    .QN(chain1_2),
    .D(tie_low),
    .SE(tie_low),
    .SI(chain1_1));
 SDFHx1_ASAP7_75t_SL \chain1[2]$_DFF_P_  (.CLK(clk),
    .QN(scan_out[1]),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_2));
 DFFHQNx1_ASAP7_75t_R \u_tel.rec_valid$_DFF_P_  (.CLK(clk),
    .QN(rec_tvalid),
    .D(rec_tvalid));
 DFFHQNx1_ASAP7_75t_R \u_tel.rec_last$_DFF_P_  (.CLK(clk),
    .QN(tel_last),
    .D(tie_low));
 INVx1_ASAP7_75t_R \u_power_ctrl.clamp_inv  (.A(pwr_tel_clamp),
    .Y(clamp_n));
 AND2x2_ASAP7_75t_R \u_clamp_rec_control.g_bit[1].u_and  (.A(tel_last),
    .B(clamp_n),
    .Y(rec_tlast));
 DFFHQNx1_ASAP7_75t_R \u_tel.ok$_DFF_P_  (.CLK(clk),
    .QN(tel_ok),
    .D(tie_low));
 DFFHQNx1_ASAP7_75t_R \u_stat.leak$_DFF_P_  (.CLK(clk),
    .QN(leak_q),
    .D(tel_ok));
endmodule
