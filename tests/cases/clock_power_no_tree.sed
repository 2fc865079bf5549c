# Drop the rows of the clock tree's buffers and gates
/^clkbuf_/d
/^clkload/d
/\.u_icg\t/d
/clockgate\$_[0-9]*\t/d
