// A register outside every unit of the lane
module igr_lane(clk_core, rx_valid);
  input clk_core;
  input rx_valid;
  wire a;
  wire y;
  INVx1_ASAP7_75t_R _1_ (
    .A(a),
    .Y(y)
  );
  DFFHQNx1_ASAP7_75t_R \u_lock.state$_DFF_P_  (
    .QN(a),
    .CLK(clk_core),
    .D(y)
  );
  DFFHQNx1_ASAP7_75t_R \u_stray.state$_DFF_P_  (
    .QN(),
    .CLK(clk_core),
    .D(rx_valid)
  );
endmodule
