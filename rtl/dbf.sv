// Adaptive MVDR beamformer block
//
// Ingest writes each 256-gate block into one half of the sample banks while the other half is
// processed. The lanes accumulate the block's covariance into C0, the solver turns it into weights
// in W0 and W1, and the lanes apply the weights to the same block's snapshots. The formatter
// serializes the beams and one status beat a block, and the DAC bus only passes through.
module dbf #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic         elem_cfg,
  input  logic [95:0]  elem_data,

  output logic         beam_valid,
  input  logic         beam_ready,
  output logic [31:0]  beam_data,
  output logic [1:0]   beam_index,
  output logic [1:0]   beam_status,

  input  logic [127:0] dac_in,
  output logic [127:0] dac_out,

  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // Reset release through the synchroniser, bypassed in scan
  logic reset_sync;
  logic core_rst_n;

  dbf_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(reset_sync)
  );

  assign core_rst_n = scan_mode ? rst_n : reset_sync;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Ingest
  logic        write_half;
  logic        block_waiting;
  logic        bank_write;
  logic        bank_beat;
  logic [7:0]  bank_addr;
  logic [95:0] bank_data;
  logic        block_done;
  logic        proc_half;
  logic        half_swap;
  logic [1:0]  copy_owned;
  logic [31:0] loading;
  logic [1:0]  decim;
  logic [3:0]  beams;
  logic [3:0]  steer_copy;
  logic [3:0]  steer_valid;
  logic        c1_busy;
  logic        commit_write;
  logic [5:0]  commit_addr;
  logic [63:0] commit_data;

  dbf_ingest u_ingest (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .elem_valid(elem_valid),
    .elem_ready(elem_ready),
    .elem_cfg(elem_cfg),
    .elem_data(elem_data),
    .write_half(write_half),
    .block_waiting(block_waiting),
    .bank_write(bank_write),
    .bank_beat(bank_beat),
    .bank_addr(bank_addr),
    .bank_data(bank_data),
    .block_done(block_done),
    .proc_half(proc_half),
    .copy_owned(copy_owned),
    .loading(loading),
    .decim(decim),
    .beams(beams),
    .steer_copy(steer_copy),
    .steer_valid(steer_valid),
    .c1_busy(c1_busy),
    .commit_write(commit_write),
    .commit_addr(commit_addr),
    .commit_data(commit_data)
  );

  // Sequencer
  logic [3:0]  sample_read;
  logic [7:0]  sample_addr;
  logic        weight_read;
  logic [2:0]  weight_chan;
  logic        weight_group;
  logic        weight_swap;
  logic        xbar_beamform;
  logic [4:0]  xbar_select;
  logic        xbar_group;
  logic [3:0]  lane_enable;
  logic        lane_first;
  logic [3:0]  lane_last;
  logic        hold_shift;
  logic        c0_write;
  logic [5:0]  c0_addr;
  logic        solver_start;
  logic [3:0]  solver_mask;
  logic [31:0] max_diag;
  logic        solver_done;
  logic [1:0]  solver_result;
  logic [2:0]  solver_abort_col;
  logic        gate_issue;
  logic        credit_ok;
  logic        credit_spare;
  logic        ring_space;
  logic        sample_write;
  logic [1:0]  sample_beam;
  logic [3:0]  beam_zero;
  logic        status_write;
  logic [31:0] status_word;

  logic [3:0][63:0] hold;
  logic [63:0]      drain;

  dbf_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .block_done(block_done),
    .write_half(write_half),
    .block_waiting(block_waiting),
    .proc_half(proc_half),
    .half_swap(half_swap),
    .copy_owned(copy_owned),
    .decim(decim),
    .beams(beams),
    .steer_valid(steer_valid),
    .sample_read(sample_read),
    .sample_addr(sample_addr),
    .weight_read(weight_read),
    .weight_chan(weight_chan),
    .weight_group(weight_group),
    .weight_swap(weight_swap),
    .xbar_beamform(xbar_beamform),
    .xbar_select(xbar_select),
    .xbar_group(xbar_group),
    .lane_enable(lane_enable),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .hold_shift(hold_shift),
    .hold_real(drain[63:32]),
    .c0_write(c0_write),
    .c0_addr(c0_addr),
    .solver_start(solver_start),
    .solver_mask(solver_mask),
    .max_diag(max_diag),
    .solver_done(solver_done),
    .solver_result(solver_result),
    .solver_abort_col(solver_abort_col),
    .gate_issue(gate_issue),
    .credit_ok(credit_ok),
    .credit_spare(credit_spare),
    .ring_space(ring_space),
    .sample_write(sample_write),
    .sample_beam(sample_beam),
    .beam_zero(beam_zero),
    .status_write(status_write),
    .status_word(status_word)
  );

  // Sample banks
  logic [3:0][47:0] bank_rdata;

  dbf_bank_pair u_bank_pair_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write(bank_write & ~bank_beat),
    .write_half(write_half),
    .write_addr(bank_addr),
    .write_data(bank_data[47:0]),
    .read(sample_read[0]),
    .half_swap(half_swap),
    .next_read_half(write_half),
    .read_addr(sample_addr),
    .rdata(bank_rdata[0])
  );

  dbf_bank_pair u_bank_pair_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write(bank_write & ~bank_beat),
    .write_half(write_half),
    .write_addr(bank_addr),
    .write_data(bank_data[95:48]),
    .read(sample_read[1]),
    .half_swap(half_swap),
    .next_read_half(write_half),
    .read_addr(sample_addr),
    .rdata(bank_rdata[1])
  );

  dbf_bank_pair u_bank_pair_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write(bank_write & bank_beat),
    .write_half(write_half),
    .write_addr(bank_addr),
    .write_data(bank_data[47:0]),
    .read(sample_read[2]),
    .half_swap(half_swap),
    .next_read_half(write_half),
    .read_addr(sample_addr),
    .rdata(bank_rdata[2])
  );

  dbf_bank_pair u_bank_pair_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write(bank_write & bank_beat),
    .write_half(write_half),
    .write_addr(bank_addr),
    .write_data(bank_data[95:48]),
    .read(sample_read[3]),
    .half_swap(half_swap),
    .next_read_half(write_half),
    .read_addr(sample_addr),
    .rdata(bank_rdata[3])
  );

  // Weight memories
  logic        w_we;
  logic [1:0]  w_beam;
  logic [2:0]  w_chan;
  logic [31:0] w_data;
  logic [63:0] weights0;
  logic [63:0] weights1;

  dbf_weights #(
    .LANES(LANES)
  ) u_weights (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .read(weight_read),
    .read_chan(weight_chan),
    .read_group(weight_group),
    .write(w_we),
    .write_beam(w_beam),
    .write_chan(w_chan),
    .write_data(w_data),
    .swap(weight_swap),
    .rdata0(weights0),
    .rdata1(weights1)
  );

  // Crossbar and lanes
  logic [LANES*32-1:0] xbar_a;
  logic [LANES*24-1:0] xbar_b;
  logic [3:0][31:0]    lane_a;
  logic [3:0][23:0]    lane_b;

  dbf_xbar #(
    .LANES(LANES)
  ) u_xbar (
    .samples(bank_rdata),
    .weights0(weights0),
    .weights1(weights1),
    .beamform(xbar_beamform),
    .select(xbar_select),
    .group(xbar_group),
    .lane_a(xbar_a),
    .lane_b(xbar_b)
  );

  assign lane_a = 128'(xbar_a);
  assign lane_b = 96'(xbar_b);

  dbf_lane #(
    .PRESENT(1'b1),
    .DRAIN_COPY(1'b1)
  ) u_lane_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clock_enable(lane_enable[0]),
    .scan_mode(scan_mode),
    .a(lane_a[0]),
    .b(lane_b[0]),
    .first(lane_first),
    .last(lane_last[0]),
    .shift(hold_shift),
    .shift_in(hold[1]),
    .hold(hold[0]),
    .drain(drain)
  );

  dbf_lane #(
    .PRESENT(1'b1)
  ) u_lane_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clock_enable(lane_enable[1]),
    .scan_mode(scan_mode),
    .a(lane_a[1]),
    .b(lane_b[1]),
    .first(lane_first),
    .last(lane_last[1]),
    .shift(hold_shift),
    .shift_in(hold[2]),
    .hold(hold[1]),
    .drain()
  );

  dbf_lane #(
    .PRESENT(LANES == 4)
  ) u_lane_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clock_enable(lane_enable[2]),
    .scan_mode(scan_mode),
    .a(lane_a[2]),
    .b(lane_b[2]),
    .first(lane_first),
    .last(lane_last[2]),
    .shift(hold_shift),
    .shift_in(hold[3]),
    .hold(hold[2]),
    .drain()
  );

  dbf_lane #(
    .PRESENT(LANES == 4)
  ) u_lane_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .clock_enable(lane_enable[3]),
    .scan_mode(scan_mode),
    .a(lane_a[3]),
    .b(lane_b[3]),
    .first(lane_first),
    .last(lane_last[3]),
    .shift(hold_shift),
    .shift_in(64'd0),
    .hold(hold[3]),
    .drain()
  );

  // Covariance memory C0, written by the hold drain and then owned by the solver. The owner mux
  // stands between registers and the macro pins, whose setup time is negative.
  logic        c0_req;
  logic        c0_we;
  logic [5:0]  c0_pin_addr;
  logic [63:0] c0_wdata;
  logic [63:0] c0_rdata;
  logic        solver_c0_req;
  logic        solver_c0_we;
  logic [5:0]  solver_c0_addr;
  logic [63:0] solver_c0_wdata;

  assign c0_req = c0_write | solver_c0_req;
  assign c0_we = c0_write | solver_c0_we;
  assign c0_pin_addr = c0_write ? c0_addr : solver_c0_addr;
  assign c0_wdata = c0_write ? drain : solver_c0_wdata;

  dbf_sram_64x64 u_cov0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(c0_req),
    .we(c0_we),
    .addr(c0_pin_addr),
    .wdata(c0_wdata),
    .wmask({64{1'b1}}),
    .rdata(c0_rdata)
  );

  // Covariance memory C1, taken by a steering commit in any cycle the solver leaves free
  logic        c1_req;
  logic        c1_we;
  logic [5:0]  c1_addr;
  logic [63:0] c1_wdata;
  logic [63:0] c1_rdata;
  logic        solver_c1_req;
  logic        solver_c1_we;
  logic [5:0]  solver_c1_addr;
  logic [63:0] solver_c1_wdata;

  assign c1_req = commit_write | solver_c1_req;
  assign c1_we = commit_write | solver_c1_we;
  assign c1_addr = commit_write ? commit_addr : solver_c1_addr;
  assign c1_wdata = commit_write ? commit_data : solver_c1_wdata;

  dbf_sram_64x64 u_cov1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .req(c1_req),
    .we(c1_we),
    .addr(c1_addr),
    .wdata(c1_wdata),
    .wmask({64{1'b1}}),
    .rdata(c1_rdata)
  );

  // Solver on its own gated clock
  logic solver_clk;
  logic solver_clk_en;

  dbf_clock_gate u_solver_clock_gate (
    .clk(clk),
    .en(solver_start | solver_clk_en),
    .test_en(scan_mode),
    .gclk(solver_clk)
  );

  dbf_solver u_solver (
    .clk(solver_clk),
    .rst_n(core_rst_n),
    .start(solver_start),
    .beam_mask(solver_mask),
    .steer_copy(steer_copy),
    .loading(loading),
    .max_diag(max_diag),
    .clk_en(solver_clk_en),
    .c0_req(solver_c0_req),
    .c0_we(solver_c0_we),
    .c0_addr(solver_c0_addr),
    .c0_wdata(solver_c0_wdata),
    .c0_rdata(c0_rdata),
    .c1_req(solver_c1_req),
    .c1_we(solver_c1_we),
    .c1_addr(solver_c1_addr),
    .c1_wdata(solver_c1_wdata),
    .c1_rdata(c1_rdata),
    .c1_busy(c1_busy),
    .w_we(w_we),
    .w_beam(w_beam),
    .w_chan(w_chan),
    .w_data(w_data),
    .done(solver_done),
    .result(solver_result),
    .abort_col(solver_abort_col)
  );

  // Formatter
  dbf_formatter u_formatter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .hold(hold[0]),
    .sample_write(sample_write),
    .sample_beam(sample_beam),
    .beam_enable(beams),
    .beam_zero(beam_zero),
    .gate_issue(gate_issue),
    .credit_ok(credit_ok),
    .credit_spare(credit_spare),
    .ring_space(ring_space),
    .status_write(status_write),
    .status_word(status_word),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data(beam_data),
    .beam_index(beam_index),
    .beam_status(beam_status)
  );

  // DAC bus
  dbf_dac_pipe u_dac_pipe (
    .clk(clk),
    .dac_in(dac_in),
    .dac_out(dac_out)
  );

endmodule
