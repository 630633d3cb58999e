// Write handshake and address decode in front of a control register, reduced from the block's layout.
module decode (clk, awaddr, strobe, data, select_other, reset_n, response_set, bready, bvalid);
  input clk;
  input awaddr;
  input strobe;
  input data;
  input select_other;
  input reset_n;
  input response_set;
  input bready;
  output bvalid;

  wire ready_n;
  wire ready_next;
  wire response_n;
  wire bvalid_next;
  wire ready;
  wire write_select;
  wire select_n;
  wire hold;
  wire load;
  wire next;
  wire state_n;

  // WRITE HANDSHAKE
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(ready_next), .QN(ready_n));
  DFFHQNx1_ASAP7_75t_L response_reg (.CLK(clk), .D(response_set), .QN(response_n));
  AND2x2_ASAP7_75t_L ready_gate (.A(ready_n), .B(response_n), .Y(ready_next));
  NOR2x1_ASAP7_75t_R bvalid_gate (.A(response_n), .B(bready), .Y(bvalid_next));
  BUFx2_ASAP7_75t_L bvalid_buffer (.A(bvalid_next), .Y(bvalid));

  // ADDRESS DECODE
  INVx1_ASAP7_75t_R ready_inverter (.A(ready_n), .Y(ready));
  AND2x2_ASAP7_75t_SL decode_gate (.A(awaddr), .B(ready), .Y(write_select));
  INVx1_ASAP7_75t_SL select_inverter (.A(write_select), .Y(select_n));

  // CONTROL REGISTER AND ITS ENABLE MUX
  AND2x2_ASAP7_75t_R load_gate (.A(hold), .B(select_n), .Y(load));
  OA331x1_ASAP7_75t_L enable_mux (.A1(load), .A2(strobe), .A3(data), .B1(load), .B2(select_other), .B3(hold), .C1(reset_n), .Y(next));
  DFFHQNx1_ASAP7_75t_L state_reg (.CLK(clk), .D(next), .QN(state_n));
  INVx1_ASAP7_75t_SL hold_inverter (.A(state_n), .Y(hold));
endmodule
