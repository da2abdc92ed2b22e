// DAC bus crossing: two register stages, the first placed in the east zone and the second in the
// west. The block never reads the bus, and a reset of the beamformer must not interrupt the
// transmitted waveform, so neither stage has a reset.
module dbf_dac_pipe (
  input  logic         clk,
  input  logic [127:0] dac_in,
  output logic [127:0] dac_out
);

  logic [127:0] stage1_q;
  logic [127:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= dac_in;
    stage2_q <= stage1_q;
  end

  assign dac_out = stage2_q;

endmodule
