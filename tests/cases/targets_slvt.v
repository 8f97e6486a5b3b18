// Netlist with too many SLVT cells

module crowded (input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL inverter_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL inverter_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL inverter_2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L buffer_0 (.A(n3), .Y(y));
endmodule
