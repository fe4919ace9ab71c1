// Correction of the check's next result code for a saturated peak, added behind release 1.3's decision logic.
module srr_check_saturated_fix (
  input  logic [2:0]  code_next,    // release 1.3's next code
  input  logic [31:0] peak,
  output logic [2:0]  code_fixed
);

  // SAMPLE_LOST and NO_PATH come before SATURATED, the codes that use fp_p after it.
  logic kept;

  assign kept       = (code_next == 3'd1) | (code_next == 3'd2);
  assign code_fixed = (&peak & !kept) ? 3'd6 : code_next;

endmodule
