module kamakura_tsu (clk,
    d,
    unread,
    q,
    tied);
 input clk;
 input [1:0] d;
 input unread;
 output [1:0] q;
 output tied;

 wire d0_buffered;
 wire d1_buffered;
 wire d1_padded;
 wire q0_flop;
 wire q1_flop;

 BUFx4_ASAP7_75t_R d0_buffer (.A(d[0]),
    .Y(d0_buffered));
 BUFx4_ASAP7_75t_R d1_buffer (.A(d[1]),
    .Y(d1_buffered));
 HB1xp67_ASAP7_75t_R d1_hold (.A(d1_buffered),
    .Y(d1_padded));
 DFFHQNx1_ASAP7_75t_R q0_reg (.CLK(clk),
    .D(d0_buffered),
    .QN(q0_flop));
 DFFHQNx1_ASAP7_75t_R q1_reg (.CLK(clk),
    .D(d1_padded),
    .QN(q1_flop));
 BUFx4_ASAP7_75t_R q0_buffer (.A(q0_flop),
    .Y(q[0]));
 BUFx2_ASAP7_75t_R q1_buffer (.A(q1_flop),
    .Y(q[1]));
 TIELOx1_ASAP7_75t_R tied_low (.L(tied));
endmodule
