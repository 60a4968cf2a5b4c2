// Each bit has a tie-high and a tie-low cell, and its net is joined to the one that gives its value. The
// unused cell stays placed, so that a new revision only moves one via or wire per changed bit.
module revision_cells #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
