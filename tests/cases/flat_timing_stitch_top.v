// ===========================================================================
// flat_timing_stitch_top.v  Two copies of the stitcher's test block
// ===========================================================================

module stitch_top (in, out0, out1, out2, out3);
  input in;
  output out0;
  output out1;
  output out2;
  output out3;

  wire n_in;
  wire o0;
  wire o1;
  wire za;
  wire zb;

  BUFx4_ASAP7_75t_L drive (.A(in), .Y(n_in));
  stitch_block u0 (.a(n_in), .spare(n_in), .y(o0), .z0(zb), .z1(za));
  stitch_block u1 (.a(n_in), .spare(n_in), .y(o1), .z0(), .z1());
  BUFx2_ASAP7_75t_L load0 (.A(o0), .Y(out0));
  BUFx2_ASAP7_75t_L load1 (.A(o1), .Y(out1));
  BUFx2_ASAP7_75t_L load2 (.A(za), .Y(out2));
  BUFx2_ASAP7_75t_L load3 (.A(zb), .Y(out3));
endmodule
