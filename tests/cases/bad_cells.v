// -----------------------------------------------------------------------------
// bad_cells.v : netlist that the cell check must refuse
// -----------------------------------------------------------------------------
// AOI221xp5 is below x1 and has five inputs, DFFHQNx1 in SLVT is a barred
// flop, and four of the seven standard cells are SLVT (57%).

module bad_cells (
  input  wire       clk,
  input  wire [4:0] a,
  output wire       y
);

  wire n1;
  wire n2;
  wire n3;
  wire q;

  AOI221xp5_ASAP7_75t_R u_bad_aoi (
    .A1 (a[0]),
    .A2 (a[1]),
    .B1 (a[2]),
    .B2 (a[3]),
    .C  (a[4]),
    .Y  (n1)
  );

  INVx2_ASAP7_75t_SL u_inv (
    .A (n1),
    .Y (n2)
  );

  NAND2x1_ASAP7_75t_SL u_nand (
    .A (n2),
    .B (a[0]),
    .Y (n3)
  );

  DFFHQNx1_ASAP7_75t_SL u_bad_flop (
    .CLK (clk),
    .D   (n3),
    .QN  (q)
  );

  BUFx2_ASAP7_75t_SL u_buf (
    .A (q),
    .Y (y)
  );

  TIELOx1_ASAP7_75t_R u_tie (
    .L ()
  );

  INVx1_ASAP7_75t_L u_spare (
    .A (a[2]),
    .Y ()
  );

endmodule
