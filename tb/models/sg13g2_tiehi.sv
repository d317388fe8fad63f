// Model of the kit's tie-hi cell, for our own simulations
module sg13g2_tiehi (
  output wire L_HI
);

  assign L_HI = 1'b1;

endmodule
