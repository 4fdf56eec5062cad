// ----------------------------------------------------------------------------
// reset_xcheck_map.v  Yosys map of RTL registers to the pessimistic flop
// ----------------------------------------------------------------------------

(* techmap_celltype = "$dff" *)
module reset_xcheck_map_dff (CLK, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  reset_xcheck_flop #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .Q(Q));
endmodule
