# Drive the port q[0] from a delay cell in place of its buffer
s/^ BUFx4_ASAP7_75t_R q0_buffer / HB1xp67_ASAP7_75t_R q0_buffer /
