// ===========================================================================
// flat_timing_stitch_block.v  Block for the stitcher's test
// ===========================================================================

module stitch_block (a, spare, y, z0, z1);
  input a;
  input spare;
  output y;
  output z0;
  output z1;

  wire inner;
  wire tie;

  BUFx2_ASAP7_75t_L first (.A(a), .Y(inner));
  BUFx2_ASAP7_75t_L second (.A(inner), .Y(y));
  TIELOx1_ASAP7_75t_L low (.L(tie));
  assign z0 = tie;
  assign z1 = tie;
endmodule
