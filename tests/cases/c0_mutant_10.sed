# Survivor 10: the reset term of the read clock gate's enable stuck open
/u_gate_read (/,/);/s/\.enable      (read | ~rst_n),/.enable      (read | 1'b1),/
