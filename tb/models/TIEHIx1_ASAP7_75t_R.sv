// Simulation model of the library's tie-high cell, for the project's own runs
module TIEHIx1_ASAP7_75t_R (
  output logic H
);
  assign H = 1'b1;
endmodule
