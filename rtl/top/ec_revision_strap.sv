// Each bit has a TIEHI and a TIELO cell side by side, and its net is strapped
// to one of them. A later revision moves the strap in metal and changes no
// cell, so both cells stay whether used or not.
module ec_revision_strap #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
