// High-water compare merged with a mask
module scheat_ilx (core_clk, scan_en, scan_in, count_next, flag);
  input core_clk;
  input scan_en;
  input scan_in;
  input [6:0] count_next;
  output flag;
  wire [6:0] count_n;
  wire mask_n;
  wire low_bits;
  wire upper_bits;
  wire deep_n;

  SDFHx1_ASAP7_75t_L \g_lane[0].u_deskew_buffer.st_count[0]$_SDFF_PP0_  (.CLK(core_clk), .D(count_next[0]), .SE(scan_en), .SI(scan_in), .QN(count_n[0]));
  SDFHx1_ASAP7_75t_L \g_lane[0].u_deskew_buffer.st_count[1]$_SDFF_PP0_  (.CLK(core_clk), .D(count_next[1]), .SE(scan_en), .SI(count_n[0]), .QN(count_n[1]));
  SDFHx1_ASAP7_75t_L \g_lane[0].u_deskew_buffer.st_count[2]$_SDFF_PP0_  (.CLK(core_clk), .D(count_next[2]), .SE(scan_en), .SI(count_n[1]), .QN(count_n[2]));
  SDFHx1_ASAP7_75t_L \g_lane[0].u_deskew_buffer.st_count[3]$_SDFF_PP0_  (.CLK(core_clk), .D(count_next[3]), .SE(scan_en), .SI(count_n[2]), .QN(count_n[3]));
  SDFHx1_ASAP7_75t_L \g_lane[0].u_deskew_buffer.st_count[4]$_SDFF_PP0_  (.CLK(core_clk), .D(count_next[4]), .SE(scan_en), .SI(count_n[3]), .QN(count_n[4]));
  SDFHx1_ASAP7_75t_L \g_lane[0].u_deskew_buffer.st_count[5]$_SDFF_PP0_  (.CLK(core_clk), .D(count_next[5]), .SE(scan_en), .SI(count_n[4]), .QN(count_n[5]));
  SDFHx1_ASAP7_75t_L \g_lane[0].u_deskew_buffer.st_count[6]$_SDFF_PP0_  (.CLK(core_clk), .D(count_next[6]), .SE(scan_en), .SI(count_n[5]), .QN(count_n[6]));
  SDFHx1_ASAP7_75t_L \u_reconfig.lane_mask[0]$_DFF_P_  (.CLK(core_clk), .D(count_next[0]), .SE(scan_en), .SI(count_n[6]), .QN(mask_n));
  AND4x1_ASAP7_75t_R low_gate (.A(count_n[0]), .B(count_n[1]), .C(count_n[2]), .D(count_n[3]), .Y(low_bits));
  OR3x1_ASAP7_75t_R upper_gate (.A(count_n[4]), .B(count_n[5]), .C(low_bits), .Y(upper_bits));
  NAND3x1_ASAP7_75t_R merged_gate (.A(count_n[6]), .B(upper_bits), .C(mask_n), .Y(deep_n));
  SDFHx1_ASAP7_75t_L \u_reconfig.g_aligner[0].u_aligner.high_water$_DFF_P_  (.CLK(core_clk), .D(deep_n), .SE(scan_en), .SI(mask_n), .QN(flag));
endmodule
