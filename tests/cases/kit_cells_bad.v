// scripts/kit_cells.py must exit 1 here: two of the three cells are SLVT, and two are banned.
module kit_cells_bad (
  input clk,
  input a,
  input b,
  output q
);
  wire sum;
  wire sum_n;
  XOR2xp5_ASAP7_75t_SL u_sum (.A(a), .B(b), .Y(sum));
  INVx1_ASAP7_75t_L u_invert (.A(sum), .Y(sum_n));
  DFFHQNx1_ASAP7_75t_SL u_hold (.CLK(clk), .D(sum_n), .QN(q));
endmodule
