// Revision field of the ID register, held in tie cells so that a metal change alone can set any bit
//
// Each bit has a tie-high and a tie-low cell side by side; VALUE decides which of the two drives the bit, and the
// other stays unloaded beside it. Synthesis keeps the cells and reads the bits from them, so the constant never
// folds into the APB read logic, and a metal fix moves a bit's net from one cell of its pair to the other. The
// layout flow holds both cells of each pair (dont_touch) and fixes them beside the ID read logic.
module revision_cells #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    TIEHIx1_ASAP7_75t_R u_high (.H(high));
    TIELOx1_ASAP7_75t_R u_low (.L(low));

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
