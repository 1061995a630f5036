// The kit's integrated clock gate, as a box: the proof flow replaces it with
// clock enables on the registers behind it
(* blackbox *)
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
endmodule
