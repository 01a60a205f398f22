// without the attribute synthesis dissolves the empty module and loses the instance
(* blackbox *)
module freq_synth (
  input  logic       ref_clk,
  input  logic [5:0] fb_div,
  input  logic [2:0] cp_trim,
  output logic       clk_out,
  output logic       lock
);
endmodule
