# Write clock of the register file gated by the read enable
/u_gate_write (/,/);/s/\.enable      (write | ~rst_n),/.enable      (read | ~rst_n),/
