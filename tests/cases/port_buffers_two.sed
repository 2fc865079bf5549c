# Put a second buffer between q1_buffer and the port q[1]
s/^ BUFx2_ASAP7_75t_R q1_buffer (\.A(q1_flop),$/ BUFx4_ASAP7_75t_R q1_second (.A(q1_flop),\n    .Y(q1_second));\n BUFx2_ASAP7_75t_R q1_buffer (.A(q1_second),/
