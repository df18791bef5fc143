// window_sum[20] feeds the D path of window_sum[22], as in the qrx3 floor draw of release 2.2.
// other[0] follows window_sum[20] on the scan chain only, and count[0] loops on itself.
module spare_draw_case (clk, scan_en, scan_in, sample, result, flag);
  input clk;
  input scan_en;
  input scan_in;
  input sample;
  output result;
  output flag;

  wire sum20_q;
  wire sum20_d;
  wire sum22_q;
  wire sum22_d;
  wire other_q;
  wire other_d;
  wire count_q;
  wire count_d;

  XOR2x1_ASAP7_75t_R u_add20 (.A(sample), .B(sum20_q), .Y(sum20_d));
  SDFHx1_ASAP7_75t_L \window_sum[20] (.CLK(clk), .D(sum20_d), .SE(scan_en), .SI(scan_in), .QN(sum20_q));

  XOR2x1_ASAP7_75t_R u_add22 (.A(sum20_q), .B(sample), .Y(sum22_d));
  SDFHx1_ASAP7_75t_L \window_sum[22] (.CLK(clk), .D(sum22_d), .SE(scan_en), .SI(other_q), .QN(sum22_q));
  BUFx2_ASAP7_75t_R u_result (.A(sum22_q), .Y(result));

  INVx1_ASAP7_75t_R u_other (.A(sample), .Y(other_d));
  SDFHx1_ASAP7_75t_L \other[0] (.CLK(clk), .D(other_d), .SE(scan_en), .SI(sum20_q), .QN(other_q));

  INVx1_ASAP7_75t_R u_count (.A(count_q), .Y(count_d));
  SDFHx1_ASAP7_75t_L \count[0] (.CLK(clk), .D(count_d), .SE(scan_en), .SI(sum22_q), .QN(count_q));
  BUFx2_ASAP7_75t_R u_flag (.A(count_q), .Y(flag));
endmodule
