// Self-checking top-level testbench of dbf, driven by the reference model's vectors

module dbf_tb;

  // Vector lines, as model/gen_cases.py writes them
  localparam int IN_LINES = 16384;
  localparam int OUT_LINES = 16384;
  localparam logic [3:0] IN_BEAT = 4'd0;
  localparam logic [3:0] IN_RESET = 4'd1;
  localparam logic [3:0] IN_WAIT = 4'd2;
  localparam logic [3:0] IN_GENERATED = 4'd3;
  localparam logic [3:0] OUT_BEAT = 4'd0;
  localparam logic [3:0] OUT_SEGMENT_END = 4'd1;
  localparam logic [3:0] OUT_END = 4'd15;
  localparam logic [3:0] IN_END = 4'd15;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int RUN_LIMIT_CYCLES = 400000;
  localparam int QUIET_CYCLES = 300;

  // The skid register takes a beat or two behind a held commit, so the wait is looked for over several
  localparam int HELD_BEATS = 4;

  // Flag of a reset line: scan_mode high from this reset on, so rst_n bypasses the synchroniser
  localparam int IN_SCAN_FLAG = 123;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic elem_valid = 1'b0;
  logic elem_ready;
  logic elem_cfg = 1'b0;
  logic [95:0] elem_data = '0;
  logic beam_valid;
  logic beam_ready = 1'b0;
  logic [31:0] beam_data;
  logic [1:0] beam_index;
  logic [1:0] beam_status;
  logic [127:0] dac_in = '0;
  logic [127:0] dac_out;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  dbf dut (
    .clk(clk),
    .rst_n(rst_n),
    .elem_valid(elem_valid),
    .elem_ready(elem_ready),
    .elem_cfg(elem_cfg),
    .elem_data(elem_data),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data(beam_data),
    .beam_index(beam_index),
    .beam_status(beam_status),
    .dac_in(dac_in),
    .dac_out(dac_out),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // Run settings and vectors
  string test = "workload";
  string cases = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 7.142;
  logic [127:0] in_lines [IN_LINES];
  logic [47:0] out_lines [OUT_LINES];

  // Bench state
  int cycle = 0;
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;
  bit failed = 1'b0;
  bit checking = 1'b0;
  bit junk_done = 1'b0;
  int junk_left = 0;
  int ip = 0;
  int gap_left = 0;
  bit offering = 1'b0;
  int offer_cycle = 0;
  bit resetting = 1'b0;
  bit scan_next = 1'b0;
  int low_left = 0;
  int release_cycle = -100;
  int op = 0;
  int segment = 0;
  int segment_seen = 0;
  bit input_done = 1'b0;
  int quiet_left = QUIET_CYCLES;
  int last_progress = 0;
  bit stalled = 1'b0;
  logic [35:0] stalled_beat = '0;
  logic [127:0] dac_last = '0;
  logic [127:0] dac_before = '0;
  int dac_driven = 0;
  int block_ends[$];
  int block_cycles_worst = 0;
  int solver_cycles_worst = 0;
  int blocks_timed = 0;
  int generated_left = 0;
  logic [31:0] generated_state = '0;
  logic [191:0] generated_snapshot = '0;
  int held_left = 0;
  int held_worst = 0;
  int ready_phase_left = 0;
  bit ready_stall = 1'b0;
  int input_waits = 0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    rng_state = rng_state ^ (64'(seed) * 64'h5851_F42D_4C95_7F2D);
    for (int i = 0; i < IN_LINES; i++) in_lines[i] = {IN_END, 124'd0};
    for (int i = 0; i < OUT_LINES; i++) out_lines[i] = {OUT_END, 44'd0};
    $readmemh({cases, "/", test, "_in.hex"}, in_lines);
    $readmemh({cases, "/", test, "_out.hex"}, out_lines);
    $display("dbf_tb: run %s, seed %0d, period %.3f ns", test, seed, period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Bench randomness: xorshift, so every simulator draws the same stream for a seed
  function automatic logic [31:0] random32();
    logic [63:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state = x;
    return x[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  // Generated runs: the same xorshift32 and mixing as the model's generated_scene
  function automatic logic [31:0] xorshift32(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int shifted(int value, int shift);
    if (shift >= 12) return 0;
    return value >>> shift;
  endfunction

  function automatic logic [11:0] sat12(int value);
    if (value > 2047) return 12'h7ff;
    if (value < -2048) return 12'h800;
    return value[11:0];
  endfunction

  function automatic void next_snapshot(logic [127:0] line);
    int ui;
    int uq;
    int vi;
    int vq;
    int ri;
    int rq;
    int common;
    int own;
    generated_state = xorshift32(generated_state);
    ui = int'($signed(generated_state[11:0]));
    uq = int'($signed(generated_state[23:12]));
    for (int c = 0; c < 8; c++) begin
      generated_state = xorshift32(generated_state);
      vi = int'($signed(generated_state[11:0]));
      vq = int'($signed(generated_state[23:12]));
      case (line[64 + 2 * c +: 2])
        2'd0: begin
          ri = ui;
          rq = uq;
        end
        2'd1: begin
          ri = -uq;
          rq = ui;
        end
        2'd2: begin
          ri = -ui;
          rq = -uq;
        end
        default: begin
          ri = uq;
          rq = -ui;
        end
      endcase
      common = int'(line[32 + 4 * c +: 4]);
      own = int'(line[4 * c +: 4]);
      generated_snapshot[24 * c +: 24] = {sat12(shifted(ri, common) + shifted(vi, own)),
                                          sat12(shifted(rq, common) + shifted(vq, own))};
    end
  endfunction

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s, cycle %0d: %s", test, cycle, message);
      $finish;
    end
  endfunction

  function automatic void next_line();
    ip = ip + 1;
    gap_left = int'(in_lines[ip][119:96]);
    offering = 1'b0;
    last_progress = cycle;
  endfunction

  // Output ready, by run
  function automatic logic next_beam_ready();
    if (test == "workload") return 1'b1;
    if (ready_phase_left == 0) begin
      if (test == "backpressure") begin
        ready_stall = !ready_stall;
        ready_phase_left = ready_stall ? 500 + random_below(5500) : 200 + random_below(3000);
      end else begin
        ready_stall = random_below(16) == 0;
        ready_phase_left = ready_stall ? 20 + random_below(400) : 50 + random_below(1500);
      end
    end
    ready_phase_left--;
    if (ready_stall) return 1'b0;
    return random_below(8) != 0;
  endfunction

  // Checks on what the block shows in this cycle
  function automatic void check_outputs();
    if ($isunknown(elem_ready) || $isunknown(beam_valid)) begin
      fail("elem_ready or beam_valid unknown");
    end
    // DAC bus two cycles late in every cycle, in reset too
    if (dac_driven >= 2 && dac_out !== dac_before) begin
      fail($sformatf("dac_out %032h, expected %032h", dac_out, dac_before));
    end

    if (!rst_n) begin
      if (elem_ready || beam_valid) fail("elem_ready or beam_valid high during reset");
      return;
    end
    if (beam_valid && $isunknown({beam_status, beam_index, beam_data})) fail("beam beat unknown");

    // Release through the two-stage synchroniser, or at once in scan mode
    if (scan_mode) begin
      if (cycle == release_cycle + 1 && !elem_ready) begin
        fail("elem_ready still low after the first edge of a scan-mode release");
      end
    end else begin
      if (cycle == release_cycle + 1 || cycle == release_cycle + 2) begin
        if (elem_ready || beam_valid) fail("elem_ready or beam_valid high before the synchroniser releases");
      end
      if (cycle == release_cycle + 3 && !elem_ready) begin
        fail("elem_ready still low in the cycle after the logic leaves reset");
      end
    end

    // A waiting beat stays as it is
    if (stalled) begin
      if (!beam_valid) begin
        fail("beam_valid dropped while the beat waited for beam_ready");
      end else if ({beam_status, beam_index, beam_data} !== stalled_beat) begin
        fail($sformatf("beam beat changed while waiting: %09h became %09h", stalled_beat,
                       {beam_status, beam_index, beam_data}));
      end
    end
  endfunction

  // Script step: offer a beat, pulse reset or wait for output
  function automatic void run_script();
    logic [127:0] line;
    int seen_needed;
    for (int step = 0; step < 4; step++) begin
      line = in_lines[ip];
      case (line[127:124])
        IN_BEAT: begin
          if (!offering && gap_left > 0) begin
            gap_left--;
            return;
          end
          if (!offering) begin
            offering = 1'b1;
            offer_cycle = cycle;
          end
          elem_valid = 1'b1;
          elem_cfg = line[120];
          elem_data = line[95:0];
          return;
        end
        IN_GENERATED: begin
          if (!offering) begin
            if (generated_left == 0) begin
              generated_left = 2 * int'(line[119:96]);
              generated_state = line[95:64];
            end
            if (generated_left % 2 == 0) next_snapshot(line);
            offering = 1'b1;
            offer_cycle = cycle;
          end
          elem_valid = 1'b1;
          elem_cfg = 1'b0;
          elem_data = (generated_left % 2 == 0) ? generated_snapshot[95:0] : generated_snapshot[191:96];
          return;
        end
        IN_RESET: begin
          if (!resetting) begin
            if (gap_left > 0) begin
              gap_left--;
              return;
            end
            seen_needed = int'(line[31:16]);
            if (seen_needed != 16'hFFFF && seen_needed != segment_seen) begin
              fail($sformatf("reset of segment %0d came after %0d beats, the case needs exactly %0d",
                             segment, segment_seen, seen_needed));
            end

            // What the segment had not delivered yet is lost with the reset
            rst_n = 1'b0;
            resetting = 1'b1;
            checking = 1'b1;
            scan_next = line[IN_SCAN_FLAG];
            low_left = int'(line[15:0]);
            stalled = 1'b0;
            block_ends.delete();
            while (out_lines[op][47:44] != OUT_SEGMENT_END && out_lines[op][47:44] != OUT_END) op++;
            if (out_lines[op][47:44] == OUT_SEGMENT_END) op++;
            segment++;
            segment_seen = 0;
            return;
          end
          // scan_mode changes only while the logic is held in reset
          scan_mode = scan_next;
          low_left--;
          if (low_left > 0) return;
          rst_n = 1'b1;
          resetting = 1'b0;
          release_cycle = cycle;
          next_line();
        end
        IN_WAIT: begin
          if (segment_seen < int'(line[31:0])) return;
          if (gap_left > 0) begin
            gap_left--;
            return;
          end
          next_line();
        end
        default: begin
          input_done = 1'b1;
          return;
        end
      endcase
    end
  endfunction

  function automatic void input_taken();
    if (in_lines[ip][127:124] == IN_GENERATED && generated_left > 1) begin
      generated_left--;
      offering = 1'b0;
      last_progress = cycle;
      return;
    end
    generated_left = 0;
    if (in_lines[ip][121]) block_ends.push_back(cycle + 1);
    if (in_lines[ip][122]) begin
      held_left = HELD_BEATS;
      held_worst = 0;
    end
    if (held_left > 0) begin
      if (cycle - offer_cycle > held_worst) held_worst = cycle - offer_cycle;
      held_left--;
      if (held_left == 0) begin
        $display("dbf_tb: beats after a held steering commit waited up to %0d cycles", held_worst);
      end
    end
    next_line();
  endfunction

  function automatic void check_beat();
    logic [47:0] expected;
    logic [31:0] mask;
    int elapsed;
    expected = out_lines[op];
    if (expected[47:44] != OUT_BEAT) begin
      fail($sformatf("unexpected beat status %0d index %0d data %08h after the %0d beats of segment %0d",
                     beam_status, beam_index, beam_data, segment_seen, segment));
      return;
    end

    // The solver-cycle field is compared only where the case gives it
    mask = (expected[35:34] == 2'd2 && !expected[40]) ? 32'hFFFF_F000 : 32'hFFFF_FFFF;
    if (beam_status !== expected[35:34] || beam_index !== expected[33:32]
        || (beam_data & mask) !== (expected[31:0] & mask)) begin
      fail($sformatf("beat %0d of segment %0d (line %0d of the expected file): expected status %0d index %0d data %08h, got status %0d index %0d data %08h",
                     segment_seen, segment, op + 2, expected[35:34], expected[33:32], expected[31:0],
                     beam_status, beam_index, beam_data));
      return;
    end

    // Block and solver cycles
    if (expected[41]) begin
      if (block_ends.size() == 0) begin
        fail("last beam sample of a block without its last input beat");
        return;
      end
      elapsed = cycle + 1 - block_ends.pop_front();
      blocks_timed++;
      if (elapsed > block_cycles_worst) block_cycles_worst = elapsed;
    end
    if (beam_status == 2'd2 && int'(beam_data[11:0]) > solver_cycles_worst) begin
      solver_cycles_worst = int'(beam_data[11:0]);
    end
    op++;
    segment_seen++;
  endfunction

  function automatic void finish_run();
    if (test == "workload") begin
      $display("FIGURE block_cycles %0d", block_cycles_worst);
      $display("FIGURE solver_cycles %0d", solver_cycles_worst);
    end else begin
      $display("dbf_tb: worst block cycles %0d over %0d blocks, worst solver cycles %0d",
               block_cycles_worst, blocks_timed, solver_cycles_worst);
    end
    $display("dbf_tb: %0d input lines, %0d expected lines, %0d cycles, beats waited %0d cycles for elem_ready",
             ip, op, cycle, input_waits);
    $display("BENCH PASS");
    $finish;
  endfunction

  // One step per falling edge: look at the cycle, then drive the inputs for the next rising edge
  always @(negedge clk) begin
    logic observed_ready;
    logic [127:0] dac_next;
    logic [31:0] coin;
    logic taken;

    if (!junk_done && test == "reset") begin
      // Random start state: random inputs with reset high, before the first reset
      if (junk_left == 0) junk_left = 1 + int'(random_below(600));
      coin = random32();
      elem_valid = coin[0];
      elem_cfg = coin[1];
      beam_ready = coin[2];
      elem_data = {random32(), random32(), random32()};
      dac_in = {random32(), random32(), random32(), random32()};
      junk_left--;
      if (junk_left == 0) junk_done = 1'b1;
    end else begin
      junk_done = 1'b1;
      observed_ready = elem_ready;
      if (checking) check_outputs();

      // Inputs for the next edge
      dac_next = {random32(), random32(), random32(), random32()};
      dac_before = dac_last;
      dac_last = dac_next;
      dac_in = dac_next;
      dac_driven++;
      beam_ready = next_beam_ready();
      coin = random32();
      elem_valid = 1'b0;
      elem_cfg = coin[0];
      elem_data = {random32(), random32(), random32()};
      if (!input_done) run_script();

      // Transfers on the next edge
      stalled = 1'b0;
      taken = 1'b0;
      if (rst_n && checking && !failed) begin
        if (elem_valid && observed_ready) input_taken();
        else if (elem_valid) input_waits++;
        if (beam_valid && beam_ready) begin
          taken = 1'b1;
          check_beat();
          last_progress = cycle;
        end else if (beam_valid) begin
          stalled = 1'b1;
          stalled_beat = {beam_status, beam_index, beam_data};
        end
      end

      // End of run and watchdogs
      if (input_done && out_lines[op][47:44] == OUT_END && !failed) begin
        if (beam_valid && !taken) fail("beat after the last expected one");
        quiet_left--;
        if (quiet_left == 0) finish_run();
      end
      if (!failed && cycle - last_progress > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no progress for %0d cycles at input line %0d, %0d beats into segment %0d",
                       WATCHDOG_CYCLES, ip + 2, segment_seen, segment));
      end
      if (!failed && cycle > RUN_LIMIT_CYCLES) fail("run limit reached");
    end
  end

endmodule
