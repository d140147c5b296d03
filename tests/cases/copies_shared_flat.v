// Netlist in which a register of u_primary drives a gate of u_checker
module copies_shared (clk, d, y_primary, y_checker);
  input clk;
  input d;
  output y_primary;
  output y_checker;
  wire \u_primary.q ;
  wire \u_checker.q ;
  DFFHQNx1_ASAP7_75t_R \u_primary.state_q$_DFF_P_  (.CLK(clk), .D(d), .QN(\u_primary.q ));
  INVx1_ASAP7_75t_R \u_primary._1_  (.A(\u_primary.q ), .Y(y_primary));
  INVx1_ASAP7_75t_R \u_checker._1_  (.A(\u_primary.q ), .Y(y_checker));
  DFFHQNx1_ASAP7_75t_R \u_checker.state_q$_DFF_P_  (.CLK(clk), .D(d), .QN(\u_checker.q ));
endmodule
