// Cells without a module around them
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
