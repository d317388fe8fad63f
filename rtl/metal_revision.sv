// Revision field held in tie cells, so that a metal change can set any bit
module metal_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  // One tie cell of each value stands beside every bit in the base layers.
  // The bit is wired to one of them, and a metal change can move the wire to
  // the other. Both cells and both nets are kept, so that synthesis neither
  // removes the unused cell nor folds the constant into the logic that reads
  // the bit.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI(high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO(low)
    );

    assign value[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
