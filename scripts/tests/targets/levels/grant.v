// Netlist of a small partition for the target checks' self-test
module csch_grant(core_clk, enq_valid, pick_valid, scan_en);
  input core_clk;
  input enq_valid;
  output pick_valid;
  input scan_en;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire q0;
  wire q1;
  fakeram_256x64 \counters[0].u_sram.u_macro (.clk(core_clk), .ce_in(n5), .we_in(n6));
  DFFHQNx1_ASAP7_75t_R \state_reg[0]$_DFF_P_  (.CLK(core_clk), .D(n1), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \state_reg[1]$_DFF_P_  (.CLK(core_clk), .D(n2), .QN(q1));
  INVx1_ASAP7_75t_R _101_ (.A(q0), .Y(n1));
  INVx1_ASAP7_75t_R _102_ (.A(q1), .Y(n2));
  BUFx2_ASAP7_75t_R _103_ (.A(enq_valid), .Y(n3));
  BUFx2_ASAP7_75t_R _104_ (.A(n4), .Y(pick_valid));
  NAND2x1_ASAP7_75t_R _105_ (.A(n3), .B(q0), .Y(n4));
  NAND2x1_ASAP7_75t_R _106_ (.A(n3), .B(q1), .Y(n5));
  NAND2x1_ASAP7_75t_SL _107_ (.A(q0), .B(q1), .Y(n6));
  AND2x2_ASAP7_75t_R _108_ (.A(n5), .B(n6), .Y());
endmodule
