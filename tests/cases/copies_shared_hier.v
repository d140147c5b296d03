// The same design as the RTL connects it
module copy (clk, d, y);
  input clk;
  input d;
  output y;
endmodule

module copies_shared (clk, d, y_primary, y_checker);
  input clk;
  input d;
  output y_primary;
  output y_checker;
  copy u_primary (.clk(clk), .d(d), .y(y_primary));
  copy u_checker (.clk(clk), .d(d), .y(y_checker));
endmodule
