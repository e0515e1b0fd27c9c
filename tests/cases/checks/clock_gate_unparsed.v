// Clock gate share fault case: a behavioural statement inside the netlist
module clock_gate_unparsed (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire gated_clk;
  wire q_n;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(gated_clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q_n));
  always @(posedge clk) q <= ~q_n;
endmodule
