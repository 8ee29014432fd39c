// Self-checking top-level testbench of sakaraha_ecc.
`timescale 1ns / 1ps

module sakaraha_ecc_tb;

  import bench_code_pkg::*;

  localparam int LANES = 8;
  localparam int PORTS = 2;

  // Loop bounds are variables so that the simulator does not unroll the
  // loops of the test sequences, which made its C++ too large to compile.
  int lane_total = LANES;
  int port_total = PORTS;
  localparam int MAX_JOBS = 640;
  localparam int RING = 64;
  localparam int MAX_STATUS_LOG = 1024;

  localparam int CLEAN = 0;
  localparam int CORRECTED = 1;
  localparam int UNCORRECTABLE = 2;

  localparam int PACE_FULL = 0;      // a beat every cycle
  localparam int PACE_CHANNEL = 1;   // 20 bits a cycle
  localparam int PACE_RANDOM = 2;    // a beat with pace_percent chance

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h00C;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h010;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h014;
  localparam logic [11:0] ADDR_FRAMES_IN = 12'h100;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h120;
  localparam logic [11:0] ADDR_FRAMES_CLEAN = 12'h140;
  localparam logic [11:0] ADDR_FRAMES_CORRECTED = 12'h144;
  localparam logic [11:0] ADDR_FRAMES_UNCORRECTABLE = 12'h148;
  localparam logic [11:0] ADDR_ROWS_CORRECTED = 12'h14C;
  localparam logic [11:0] ADDR_BITS_CORRECTED = 12'h150;

  localparam logic [31:0] ID_VALUE = 32'h5345_4343;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_03FF;
  localparam logic [31:0] BIST_ALL_PASSED = 32'h0007_FFFF;

  // DUT PORTS
  logic clk = 0;
  logic rst_n = 0;
  logic [7:0] lane_tvalid = 0;
  logic [7:0] lane_tready;
  logic [255:0] lane_tdata = 0;
  logic [7:0] lane_tlast = 0;
  logic [1:0] out_tvalid;
  logic [1:0] ready_drive = 0;
  logic [1:0] status_hold = 0;
  logic [1:0] out_tready;
  logic [255:0] out_tdata;
  logic [1:0] out_tlast;
  logic [3:0] out_tuser;
  logic [5:0] out_tid;
  logic apb_pclk = 0;
  logic apb_presetn = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  // A port in status_hold takes no status beat. The ready depends on the
  // valid beat, as AXI4-Stream allows, so the first status beat already waits.
  assign out_tready = ready_drive & ~(status_hold & out_tvalid & {out_tuser[3], out_tuser[1]});

  sakaraha_ecc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_tvalid (lane_tvalid),
    .lane_tready (lane_tready),
    .lane_tdata  (lane_tdata),
    .lane_tlast  (lane_tlast),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .out_tid     (out_tid),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  real clk_period_ns = 0.678;
  string test_name = "workload";
  int seed = 1;
  int error_limit = 5;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
`ifdef BENCH_PROBES
    bench_probe_pkg::run_name = test_name;
    bench_probe_pkg::error_limit = error_limit;
`endif
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // apb_pclk starts at an offset so that its edges drift against clk.
  initial begin
    #1.37;
    forever #2.0 apb_pclk = ~apb_pclk;
  end

  // ERRORS
  int error_count = 0;

  function automatic void fail(string message);
    if (error_count >= error_limit) return;
    error_count++;
    $display("ERROR at %0.3f ns (%s): %s", $realtime, test_name, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    int total = error_count;
`ifdef BENCH_PROBES
    total += bench_probe_pkg::errors;
`endif
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // JOBS
  // A job is one offer of beats on a lane, normally one frame.
  logic [127:0] job_clean [MAX_JOBS][ROWS];    // codeword, the expected output
  logic [127:0] job_flip [MAX_JOBS][ROWS];     // injected errors
  logic [127:0] job_left [MAX_JOBS][ROWS];     // flips left by a model miscorrection
  int job_verdict [MAX_JOBS];
  int job_rows [MAX_JOBS];
  int job_bits [MAX_JOBS];
  int job_length [MAX_JOBS];
  int job_pause_beat [MAX_JOBS];               // offered one cycle late, else -1
  bit job_has_tlast [MAX_JOBS];
  string job_name [MAX_JOBS];
  int job_seq [MAX_JOBS];
  longint job_last_cycle [MAX_JOBS];
  longint job_latency [MAX_JOBS];
  bit job_delivered [MAX_JOBS];
  int job_count = 0;

  function automatic void encode_job(int job);
    logic [191:0] residual = 0;
    logic [191:0] needed;
    for (int r = 0; r < ROWS; r++) begin
      if (r >= FIRST_PARITY_ROW) job_clean[job][r][127:112] = 16'h0000;
      residual = fold(residual, row_syndrome(job_clean[job][r]));
    end
    needed = parity_solve(residual);
    for (int p = 0; p < syndrome_count; p++) begin
      job_clean[job][ROWS - 1 - p][127:112] = parity_bits(needed[16*p +: 16]);
    end
  endfunction

  function automatic logic [191:0] frame_syndromes(int job, bit with_errors);
    logic [191:0] accumulators = 0;
    for (int r = 0; r < ROWS; r++) begin
      logic [127:0] row = job_clean[job][r];
      if (with_errors) row ^= job_flip[job][r];
      accumulators = fold(accumulators, row_syndrome(row));
    end
    return accumulators;
  endfunction

  function automatic int new_job(string name);
    int job = job_count;
    if (job_count >= MAX_JOBS) begin
      fail("bench: out of job slots");
      return 0;
    end
    job_count++;
    for (int r = 0; r < ROWS; r++) begin
      job_clean[job][r] = {random32(), random32(), random32(), random32()};
      job_flip[job][r] = 0;
      job_left[job][r] = 0;
    end
    encode_job(job);
    if (frame_syndromes(job, 0) != 0) fail($sformatf("bench encoder: job %0d is not a codeword", job));
    job_verdict[job] = CLEAN;
    job_rows[job] = 0;
    job_bits[job] = 0;
    job_length[job] = FRAME_BEATS;
    job_pause_beat[job] = -1;
    job_has_tlast[job] = 1;
    job_name[job] = name;
    job_seq[job] = -1;
    job_last_cycle[job] = -1;
    job_latency[job] = -1;
    job_delivered[job] = 0;
    return job;
  endfunction

  // Counts rows and bits of bench-made errors, which are always correctable.
  function automatic void set_bench_verdict(int job);
    int rows = 0;
    int bits = 0;
    int count;
    for (int r = 0; r < ROWS; r++) begin
      count = $countones(job_flip[job][r]);
      if (count > 2) fail($sformatf("bench: job %0d row %0d has %0d flips", job, r, count));
      if (count > 0) rows++;
      bits += count;
    end
    if (rows > 6) fail($sformatf("bench: job %0d has %0d bad rows", job, rows));
    job_rows[job] = rows;
    job_bits[job] = bits;
    job_verdict[job] = (rows == 0) ? CLEAN : CORRECTED;
  endfunction

  function automatic void flip_bit(int job, int row, int position);
    job_flip[job][row][position] = ~job_flip[job][row][position];
  endfunction

  // Flips bit_count distinct bits inside a row, drawn from [low, low + span).
  function automatic void flip_random_bits(int job, int row, int bit_count, int low, int span);
    int first = low + random_below(span);
    flip_bit(job, row, first);
    if (bit_count == 2) begin
      int second;
      do second = low + random_below(span); while (second == first);
      flip_bit(job, row, second);
    end
  endfunction

  function automatic int random_error_job(string name, int bad_rows, bit two_bits_only);
    int job = new_job(name);
    bit used [ROWS];
    for (int r = 0; r < ROWS; r++) used[r] = 0;
    for (int i = 0; i < bad_rows; i++) begin
      int row;
      do row = random_below(ROWS); while (used[row]);
      used[row] = 1;
      flip_random_bits(job, row, two_bits_only ? 2 : 1 + random_below(2), 0, ROW_BITS);
    end
    set_bench_verdict(job);
    return job;
  endfunction

  // ERROR CASES FROM THE MODEL
  logic [31:0] case_words [0:2047];
  int case_offset [64];
  int case_kind [64];
  int case_total = 0;

  localparam int KIND_SEVEN_ROWS = 1;
  localparam int KIND_MANY_ROWS = 2;
  localparam int KIND_TRIPLE = 3;
  localparam int KIND_OUTSIDE = 4;
  localparam int KIND_LOCATOR_MISMATCH = 5;
  localparam int KIND_LONG_LOCATOR = 6;
  localparam int KIND_CORRECTABLE = 7;

  task automatic load_error_cases();
    int index = 0;
    for (int i = 0; i < 2048; i++) case_words[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/error_cases.hex", case_words);
    while (case_words[index] != 32'hFFFF_FFFF && index < 2040) begin
      if (case_words[index][31:16] != 16'hCA00) begin
        fail($sformatf("error case file: bad header at word %0d", index));
        return;
      end
      case_offset[case_total] = index;
      case_kind[case_total] = int'(case_words[index][15:8]);
      case_total++;
      index += 2 + int'(case_words[index][7:0]);
    end
    if (case_total == 0) fail("error case file: no cases read");
  endtask

  function automatic int case_job(int index);
    int offset = case_offset[index];
    int count = int'(case_words[offset][7:0]);
    int job = new_job($sformatf("model case %0d", index));
    job_verdict[job] = int'(case_words[offset + 1][31:24]);
    job_rows[job] = int'(case_words[offset + 1][23:16]);
    job_bits[job] = int'(case_words[offset + 1][15:8]);
    for (int i = 0; i < count; i++) begin
      logic [31:0] word = case_words[offset + 2 + i];
      if (word[16]) begin
        job_left[job][word[15:8]][word[7:0]] = ~job_left[job][word[15:8]][word[7:0]];
      end else begin
        flip_bit(job, int'(word[15:8]), int'(word[7:0]));
      end
    end
    return job;
  endfunction

  function automatic int find_case(int kind, int which);
    for (int i = 0; i < case_total; i++) begin
      if (case_kind[i] == kind) begin
        if (which == 0) return i;
        which--;
      end
    end
    fail($sformatf("error case file: no case %0d of kind %0d", which, kind));
    return 0;
  endfunction

  // MODEL VECTOR FRAMES
  localparam int MODEL_FRAMES = 16;
  logic [31:0] model_beats [0:MODEL_FRAMES*FRAME_BEATS-1];
  logic [127:0] model_rows [0:MODEL_FRAMES*ROWS-1];
  logic [7:0] model_status [0:3*MODEL_FRAMES-1];

  task automatic load_model_vectors();
    $readmemh("tests/cases/code_vectors/frames_in.hex", model_beats);
    $readmemh("tests/cases/code_vectors/rows_out.hex", model_rows);
    $readmemh("tests/cases/code_vectors/status.hex", model_status);
  endtask

  function automatic int model_job(int frame);
    int job = new_job($sformatf("model vector frame %0d", frame));
    for (int r = 0; r < ROWS; r++) begin
      logic [127:0] received;
      for (int b = 0; b < lane_total / 2; b++) received[32*b +: 32] = model_beats[frame*FRAME_BEATS + 4*r + b];
      job_clean[job][r] = model_rows[frame*ROWS + r];
      job_flip[job][r] = received ^ model_rows[frame*ROWS + r];
    end
    job_verdict[job] = int'(model_status[3*frame]);
    job_rows[job] = int'(model_status[3*frame + 1]);
    job_bits[job] = int'(model_status[3*frame + 2]);
    if (job_verdict[job] != UNCORRECTABLE && frame_syndromes(job, 0) != 0) begin
      fail($sformatf("model frame %0d: expected rows are not a codeword under the bench's code", frame));
    end
    return job;
  endfunction

  // The bench encoder must rebuild the parity of the model's clean frame 0.
  task automatic check_encoder_against_model();
    int job = new_job("encoder check");
    for (int r = 0; r < ROWS; r++) job_clean[job][r] = model_rows[r];
    encode_job(job);
    for (int r = 0; r < ROWS; r++) begin
      if (job_clean[job][r] != model_rows[r]) begin
        fail($sformatf("bench encoder differs from the model in row %0d", r));
        break;
      end
    end
  endtask

  // LANE DRIVERS
  int send_ring [LANES][RING];
  int send_head [LANES];
  int send_tail [LANES];
  bit lane_busy [LANES];
  int current_job [LANES];
  int current_beat [LANES];
  int offered_job [LANES];
  int offered_beat [LANES];
  int pace_mode [LANES];
  int pace_percent [LANES];
  int credit [LANES];
  bit cut_on_reset [LANES];
  bit paused [LANES];

  function automatic logic [31:0] job_beat(int job, int beat);
    logic [127:0] row;
    if (beat >= FRAME_BEATS) return {16'hB0B0, 16'(beat)};
    row = job_clean[job][beat / 4] ^ job_flip[job][beat / 4];
    return row[32 * (beat % 4) +: 32];
  endfunction

  function automatic void send(int lane, int job);
    if (send_tail[lane] - send_head[lane] >= RING) begin
      fail("bench: send ring full");
      return;
    end
    send_ring[lane][send_tail[lane] % RING] = job;
    send_tail[lane]++;
  endfunction

  function automatic bit lane_idle(int lane);
    return !lane_busy[lane] && send_head[lane] == send_tail[lane];
  endfunction

  task automatic drive_lane(int n);
    bit taken = lane_tvalid[n] && lane_tready[n];
    bit offer;
    if (taken) begin
      current_beat[n]++;
      credit[n] -= 32;
      if (current_beat[n] == job_length[current_job[n]]) lane_busy[n] = 0;
    end

    // A sequencer that restarts after a reset drops what it was sending.
    if (!rst_n && cut_on_reset[n]) begin
      lane_busy[n] = 0;
      lane_tvalid[n] <= 0;
      lane_tlast[n] <= 0;
      return;
    end

    if (pace_mode[n] == PACE_CHANNEL) credit[n] = (credit[n] + 20 > 64) ? 64 : credit[n] + 20;
    if (lane_tvalid[n] && !taken) return;

    if (!lane_busy[n] && send_head[n] != send_tail[n]) begin
      current_job[n] = send_ring[n][send_head[n] % RING];
      send_head[n]++;
      current_beat[n] = 0;
      lane_busy[n] = 1;
      paused[n] = 0;
    end

    case (pace_mode[n])
      PACE_FULL: offer = 1;
      PACE_CHANNEL: offer = credit[n] >= 32;
      default: offer = random_below(100) < pace_percent[n];
    endcase
    if (lane_busy[n] && offer && !paused[n] && current_beat[n] == job_pause_beat[current_job[n]]) begin
      offer = 0;
      paused[n] = 1;
    end

    if (lane_busy[n] && offer) begin
      lane_tvalid[n] <= 1;
      lane_tdata[32*n +: 32] <= job_beat(current_job[n], current_beat[n]);
      lane_tlast[n] <= job_has_tlast[current_job[n]] && current_beat[n] == job_length[current_job[n]] - 1;
      offered_job[n] = current_job[n];
      offered_beat[n] = current_beat[n];
    end else begin
      lane_tvalid[n] <= 0;
      lane_tlast[n] <= 0;
    end
  endtask

  // OUTPUT READY
  int ready_mode [PORTS];      // 0 level, 1 random
  bit ready_level [PORTS];
  int ready_percent [PORTS];

  task automatic drive_ready(int p);
    if (ready_mode[p] == 0) ready_drive[p] <= ready_level[p];
    else ready_drive[p] <= random_below(100) < ready_percent[p];
  endtask

  // CORE DOMAIN STATE
  longint cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_in_reset = 0;
  bit core_checks_on = 0;
  longint first_activity_cycle = -1;
  bit reset_fell = 0;
  int runt_edges = 0;

  // probes of the quiet lane and status hold cases
  int quiet_lane = -1;
  longint quiet_valid_cycle = -1;
  longint quiet_taken_cycle = -1;
  int status_wait [PORTS];
  int status_beats [PORTS];

  // SCOREBOARD
  // Expected frames of each lane, in arrival order.
  int expect_ring [LANES][RING];
  int expect_head [LANES];
  int expect_tail [LANES];

  // input framing seen at the lane
  int frame_beats [LANES];
  int frame_job [LANES];
  bit frame_whole [LANES];
  bit discarding [LANES];
  int next_seq [LANES];
  longint handshakes [LANES];
  longint last_handshake_cycle [LANES];

  // output stream state of each port
  bit port_open [PORTS];
  int port_job [PORTS];
  int port_lane [PORTS];
  int port_beat [PORTS];
  bit port_waiting [PORTS];
  logic [127:0] waiting_data [PORTS];
  logic [5:0] waiting_side [PORTS];
  bit valid_seen [PORTS];
  longint valid_since [PORTS];

  // shadow counters, cleared by a core reset as the block's are
  logic [31:0] frames_in [LANES];
  logic [31:0] framing_errors [LANES];
  logic [31:0] frames_clean;
  logic [31:0] frames_corrected;
  logic [31:0] frames_uncorrectable;
  logic [31:0] rows_corrected;
  logic [31:0] bits_corrected;

  longint status_cycle [MAX_STATUS_LOG];
  int status_count = 0;
  int frames_dropped = 0;
  int core_flushes = 0;

  function automatic int expect_count(int lane);
    return expect_tail[lane] - expect_head[lane];
  endfunction

  function automatic void flush_core();
    core_flushes++;
    for (int n = 0; n < lane_total; n++) begin
      frames_dropped += expect_count(n);
      expect_head[n] = expect_tail[n];
      frame_beats[n] = 0;
      discarding[n] = 0;
      next_seq[n] = 0;
      frames_in[n] = 0;
      framing_errors[n] = 0;
    end
    for (int p = 0; p < port_total; p++) begin
      port_open[p] = 0;
      port_waiting[p] = 0;
      valid_seen[p] = 0;
    end
    frames_clean = 0;
    frames_corrected = 0;
    frames_uncorrectable = 0;
    rows_corrected = 0;
    bits_corrected = 0;
  endfunction

  function automatic void frame_taken(int n);
    int job = frame_job[n];
    if (!frame_whole[n]) begin
      fail($sformatf("bench: lane %0d took a whole frame made of beats of several jobs", n));
      return;
    end
    if (expect_count(n) >= RING) begin
      fail("bench: expect ring full");
      return;
    end
    job_seq[job] = next_seq[n];
    next_seq[n] = (next_seq[n] + 1) % 65536;
    job_last_cycle[job] = cycle;
    expect_ring[n][expect_tail[n] % RING] = job;
    expect_tail[n]++;
    frames_in[n]++;
  endfunction

  function automatic void check_lane_input(int n);
    int job = offered_job[n];
    int beat = offered_beat[n];
    if (!(lane_tvalid[n] && lane_tready[n])) return;
    handshakes[n]++;
    last_handshake_cycle[n] = cycle;
    if (discarding[n]) begin
      if (lane_tlast[n]) discarding[n] = 0;
      return;
    end
    if (frame_beats[n] == 0) begin
      frame_job[n] = job;
      frame_whole[n] = beat == 0;
    end else if (job != frame_job[n] || beat != frame_beats[n]) begin
      frame_whole[n] = 0;
    end
    frame_beats[n]++;
    if (lane_tlast[n]) begin
      if (frame_beats[n] == FRAME_BEATS) frame_taken(n);
      else framing_errors[n]++;
      frame_beats[n] = 0;
    end else if (frame_beats[n] == FRAME_BEATS) begin
      framing_errors[n]++;
      discarding[n] = 1;
      frame_beats[n] = 0;
    end
  endfunction

  function automatic logic [127:0] expected_status(int job, int lane);
    logic [127:0] status = 0;
    status[1:0] = 2'(job_verdict[job]);
    status[7:4] = 4'(job_rows[job]);
    status[12:8] = 5'(job_bits[job]);
    status[18:16] = 3'(lane);
    status[47:32] = 16'(job_seq[job]);
    return status;
  endfunction

  function automatic void check_port_output(int p);
    logic valid = out_tvalid[p];
    logic ready = out_tready[p];
    logic [127:0] data = out_tdata[128*p +: 128];
    logic [1:0] user = out_tuser[2*p +: 2];
    logic [2:0] id = out_tid[3*p +: 3];
    logic last = out_tlast[p];
    int lane = int'(id);
    int job;
    int beat;

    // AXI4-Stream: a waiting beat stays, unless a core reset cuts the frame.
    if (port_waiting[p] && rst_n && core_high_edges > 3) begin
      if (!valid) fail($sformatf("port %0d: out_tvalid withdrawn before its handshake", p));
      else if (data != waiting_data[p] || {user, id, last} != waiting_side[p])
        fail($sformatf("port %0d: beat changed while waiting for out_tready", p));
    end
    port_waiting[p] = valid && !ready;
    waiting_data[p] = data;
    waiting_side[p] = {user, id, last};

    if (valid && !valid_seen[p]) begin
      valid_seen[p] = 1;
      valid_since[p] = cycle;
    end
    if (!(valid && ready)) return;
    valid_seen[p] = 0;

    if (core_in_reset) fail($sformatf("port %0d: handshake while the core is in reset", p));
    if (id[2] != p[0]) begin
      fail($sformatf("port %0d: out_tid %0d is a lane of the other port", p, id));
      return;
    end

    if (!port_open[p]) begin
      if (user != 2'b01) begin
        fail($sformatf("port %0d lane %0d: first beat of a frame has out_tuser %b, not row 0", p, lane, user));
        return;
      end
      if (expect_count(lane) == 0) begin
        fail($sformatf("port %0d: frame on lane %0d that the lane never completed", p, lane));
        return;
      end
      port_open[p] = 1;
      port_job[p] = expect_ring[lane][expect_head[lane] % RING];
      port_lane[p] = lane;
      port_beat[p] = 0;
      job_latency[port_job[p]] = valid_since[p] - job_last_cycle[port_job[p]];
    end else if (lane != port_lane[p]) begin
      fail($sformatf("port %0d: lane %0d interleaved into the frame of lane %0d", p, lane, port_lane[p]));
      return;
    end

    job = port_job[p];
    beat = port_beat[p];
    if (beat < ROWS) begin
      logic [127:0] expected = job_clean[job][beat] ^ job_left[job][beat];
      if (user != (beat == 0 ? 2'b01 : 2'b00) || last)
        fail($sformatf("port %0d lane %0d row %0d: out_tuser %b out_tlast %b", p, lane, beat, user, last));
      else if (job_verdict[job] != UNCORRECTABLE && data != expected)
        fail($sformatf("port %0d lane %0d seq %0d (%s) row %0d: got %h expected %h (difference %h)",
                       p, lane, job_seq[job], job_name[job], beat, data, expected, data ^ expected));
    end else begin
      logic [127:0] expected = expected_status(job, lane);
      logic [127:0] mask = '1;
      if (job_verdict[job] == UNCORRECTABLE) mask[12:4] = 0;
      if (user != 2'b10 || !last) begin
        fail($sformatf("port %0d lane %0d: beat 68 has out_tuser %b out_tlast %b, not a status beat",
                       p, lane, user, last));
      end else if ((data & mask) != (expected & mask)) begin
        fail($sformatf("port %0d lane %0d (%s): status verdict %0d rows %0d bits %0d lane %0d seq %0d raw %h; expected verdict %0d rows %0d bits %0d lane %0d seq %0d",
                       p, lane, job_name[job], data[1:0], data[7:4], data[12:8], data[18:16], data[47:32],
                       data, job_verdict[job], job_rows[job], job_bits[job], lane, job_seq[job]));
      end
      expect_head[lane]++;
      port_open[p] = 0;
      job_delivered[job] = 1;
      case (job_verdict[job])
        CLEAN: frames_clean++;
        CORRECTED: begin
          frames_corrected++;
          rows_corrected += 32'(job_rows[job]);
          bits_corrected += 32'(job_bits[job]);
        end
        default: frames_uncorrectable++;
      endcase
      if (status_count < MAX_STATUS_LOG) status_cycle[status_count] = cycle;
      status_count++;
    end
    port_beat[p]++;
  endfunction

  // CORE DOMAIN
  // The reset synchronizer asserts its output two edges after rst_n falls and
  // releases it four edges after rst_n rises. From the third edge with rst_n
  // low to the third edge after release the core is in reset for certain.

  // A pulse on rst_n between two edges clears the synchronizer's first
  // stages, so the core is in reset at the third and fourth edges after it.
  always @(negedge rst_n) reset_fell = 1;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      reset_fell = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (reset_fell) begin
      reset_fell = 0;
      runt_edges = 1;
    end else if (runt_edges > 0) begin
      runt_edges = runt_edges == 4 ? 0 : runt_edges + 1;
    end
    if (core_low_edges == 3 || runt_edges == 3) flush_core();

    // From a random start the synchronizer needs its first edges to clear,
    // so the first reset is judged from its sixth edge.
    if (core_low_edges == 6) core_checks_on = 1;
    core_in_reset = core_low_edges >= 3 || (core_high_edges >= 1 && core_high_edges <= 3) || runt_edges >= 3;

    if (core_checks_on) begin
      if (core_in_reset && (lane_tready != 0 || out_tvalid != 0))
        fail($sformatf("lane_tready %b out_tvalid %b while the core is in reset", lane_tready, out_tvalid));
      if (first_activity_cycle < 0 && (lane_tready != 0 || out_tvalid != 0)) first_activity_cycle = cycle;
      for (int n = 0; n < lane_total; n++) begin
        if (lane_tvalid[n] && lane_tready[n] && core_in_reset)
          fail($sformatf("lane %0d: handshake while the core is in reset", n));
        check_lane_input(n);
      end
      for (int p = 0; p < port_total; p++) check_port_output(p);

      // quiet lane: no ready before the valid, first beat two edges after it
      if (quiet_lane >= 0 && quiet_taken_cycle < 0) begin
        if (lane_tready[quiet_lane] && (quiet_valid_cycle < 0 || cycle < quiet_valid_cycle + 2))
          fail($sformatf("quiet lane %0d: lane_tready high at cycle %0d, valid first seen at %0d",
                         quiet_lane, cycle, quiet_valid_cycle));
        if (lane_tvalid[quiet_lane] && quiet_valid_cycle < 0) quiet_valid_cycle = cycle;
        if (lane_tvalid[quiet_lane] && lane_tready[quiet_lane]) quiet_taken_cycle = cycle;
      end

      for (int p = 0; p < port_total; p++) begin
        if (out_tvalid[p] && out_tuser[2*p+1]) begin
          if (out_tready[p]) status_beats[p]++;
          else if (status_hold[p]) status_wait[p]++;
        end
        if (status_wait[p] >= 60) status_hold[p] <= 0;
      end
    end

    for (int n = 0; n < lane_total; n++) drive_lane(n);
    for (int p = 0; p < port_total; p++) drive_ready(p);
  end

  // APB DOMAIN
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_in_reset = 0;
  bit apb_checks_on = 0;

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_high_edges++;
      apb_low_edges = 0;
    end
    if (apb_low_edges == 6) apb_checks_on = 1;
    apb_in_reset = apb_low_edges >= 3 || (apb_high_edges >= 1 && apb_high_edges <= 3);
    if (apb_checks_on && apb_in_reset && apb_psel && apb_penable && apb_pready)
      fail("APB: transfer completed while the APB domain is in reset");
  end

  int apb_wait_states;

  // One process runs every APB access for the test sequences, which keeps
  // them small. The bench drives APB a little after the edge, because the
  // simulator runs a resumed process before the design's flops sample it.
  localparam real DRIVE_SKEW_NS = 0.5;
  bit apb_request = 0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  int apb_served = 0;

  initial begin
    forever begin
      wait (apb_request);
      @(posedge apb_pclk);
      #(DRIVE_SKEW_NS);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(posedge apb_pclk);
      #(DRIVE_SKEW_NS);
      apb_penable = 1;
      apb_wait_states = 0;
      forever begin
        @(posedge apb_pclk);
        if (apb_pready) break;
        apb_wait_states++;
        if (apb_wait_states > 4000) begin
          fail($sformatf("APB: access to 0x%03h never completed", apb_request_address));
          break;
        end
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      #(DRIVE_SKEW_NS);
      apb_psel = 0;
      apb_penable = 0;
      apb_request = 0;
      apb_served++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int ticket = apb_served + 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request = 1;
    wait (apb_served == ticket);
    read_data = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(0, address, 0, value, error);
    if (error) fail($sformatf("APB: read of 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, value, unused, error);
    if (error) fail($sformatf("APB: write of 0x%03h ended with pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  // Reads every counter through a fresh snapshot; the bench must be quiet.
  task automatic check_counters(input string where);
    apb_write(ADDR_SNAPSHOT, 0);
    for (int n = 0; n < lane_total; n++) begin
      expect_register(ADDR_FRAMES_IN + 12'(4 * n), frames_in[n], $sformatf("%s: FRAMES_IN[%0d]", where, n));
      expect_register(ADDR_FRAMING_ERRORS + 12'(4 * n), framing_errors[n],
                      $sformatf("%s: FRAMING_ERRORS[%0d]", where, n));
    end
    expect_register(ADDR_FRAMES_CLEAN, frames_clean, {where, ": FRAMES_CLEAN"});
    expect_register(ADDR_FRAMES_CORRECTED, frames_corrected, {where, ": FRAMES_CORRECTED"});
    expect_register(ADDR_FRAMES_UNCORRECTABLE, frames_uncorrectable, {where, ": FRAMES_UNCORRECTABLE"});
    expect_register(ADDR_ROWS_CORRECTED, rows_corrected, {where, ": ROWS_CORRECTED"});
    expect_register(ADDR_BITS_CORRECTED, bits_corrected, {where, ": BITS_CORRECTED"});
  endtask

  // WAITS AND RESETS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit bench_quiet();
    for (int n = 0; n < lane_total; n++) begin
      if (!lane_idle(n) || expect_count(n) != 0 || lane_tvalid[n]) return 0;
    end
    for (int p = 0; p < port_total; p++) begin
      if (port_open[p]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_quiet(int limit, string where);
    int waited = 0;
    while (!bench_quiet()) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        for (int n = 0; n < lane_total; n++) begin
          if (!lane_idle(n) || expect_count(n) != 0)
            $display("  lane %0d: %0d jobs to send, busy %0d at beat %0d, %0d frames expected out",
                     n, send_tail[n] - send_head[n], lane_busy[n], current_beat[n], expect_count(n));
        end
        fail($sformatf("%s: traffic did not drain within %0d cycles", where, limit));
        return;
      end
    end
    wait_cycles(8);
  endtask

  // ROOT GATE WINDOWS
  // The probe build, with BENCH_PROBES, checks that every root gate passes no
  // clk edge over a quiet window. The other builds only keep its timing.
  localparam int GATE_SETTLE = 16;   // clk cycles from quiet to shut gates

  function automatic void gate_window_open();
`ifdef BENCH_PROBES
    bench_probe_pkg::window_open();
`endif
  endfunction

  function automatic void gate_window_close(string where, int cycles);
`ifdef BENCH_PROBES
    bench_probe_pkg::window_close(where, cycles);
`endif
  endfunction

  task automatic wait_gates_shut(int cycles, string where);
    wait_cycles(GATE_SETTLE);
    gate_window_open();
    wait_cycles(cycles - GATE_SETTLE);
    gate_window_close(where, cycles - GATE_SETTLE);
  endtask

  // Ends a run with a quiet window once STATUS shows no reset, no pending
  // configuration and no BIST.
  task automatic last_gate_window();
    logic [31:0] value;
    int reads = 0;
    wait_quiet(3000, "before the last root gate window");
    apb_read(ADDR_STATUS, value);
    while (value[2:0] != 0 && reads < 20) begin
      wait_apb_cycles(10);
      apb_read(ADDR_STATUS, value);
      reads++;
    end
    if (value[2:0] != 0) fail($sformatf("STATUS 0x%08h before the last root gate window, expected bits 2:0 clear", value));
    wait_gates_shut(GATE_SETTLE + 200, "end of run");
`ifdef BENCH_PROBES
    bench_probe_pkg::summary();
`endif
  endtask

  task automatic pulse_core_reset(int low_cycles);
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 0;
    repeat (low_cycles) @(posedge clk);
    #(clk_period_ns * 0.61);
    rst_n = 1;
  endtask

  task automatic pulse_apb_reset(int low_cycles);
    @(posedge apb_pclk);
    #1.1;
    apb_presetn = 0;
    repeat (low_cycles) @(posedge apb_pclk);
    #2.3;
    apb_presetn = 1;
  endtask

  function automatic void set_all_pace(int mode, int percent);
    for (int n = 0; n < lane_total; n++) begin
      pace_mode[n] = mode;
      pace_percent[n] = percent;
    end
  endfunction

  function automatic void set_ready(int mode, bit level, int percent);
    for (int p = 0; p < port_total; p++) begin
      ready_mode[p] = mode;
      ready_level[p] = level;
      ready_percent[p] = percent;
    end
  endfunction

  // WATCHDOG
  longint watchdog_cycles = 200000;

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        $display("ERROR at %0.3f ns (%s): watchdog after %0d cycles", $realtime, test_name, cycle);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // TESTS

  // Directed frames one at a time on idle lanes; measures decode latency.
  task automatic test_latency();
    int jobs [$];
    longint worst = -1;
    int worst_job = -1;
    int job;

    set_ready(0, 1, 100);
    set_all_pace(PACE_FULL, 100);

    jobs.push_back(new_job("clean"));
    job = new_job("row 0, one bit");
    flip_bit(job, 0, 77);
    jobs.push_back(job);
    job = new_job("row 0, bits 0 and 127");
    flip_bit(job, 0, 0);
    flip_bit(job, 0, 127);
    jobs.push_back(job);
    job = new_job("row 67, bit 127");
    flip_bit(job, 67, 127);
    jobs.push_back(job);
    job = new_job("row 67, bits 3 and 112");
    flip_bit(job, 67, 3);
    flip_bit(job, 67, 112);
    jobs.push_back(job);
    job = new_job("row 5 alone, row 0 clean");
    flip_bit(job, 5, 40);
    flip_bit(job, 5, 90);
    jobs.push_back(job);
    job = new_job("rows 62 to 67, two bits");
    for (int r = 62; r < 68; r++) flip_random_bits(job, r, 2, 0, ROW_BITS);
    jobs.push_back(job);
    job = new_job("rows 0 to 5, two bits");
    for (int r = 0; r < 6; r++) flip_random_bits(job, r, 2, 0, ROW_BITS);
    jobs.push_back(job);
    job = new_job("parity rows, parity bits");
    flip_random_bits(job, 56, 2, 112, 16);
    flip_random_bits(job, 60, 2, 112, 16);
    flip_random_bits(job, 63, 2, 112, 16);
    flip_random_bits(job, 64, 1, 112, 16);
    flip_random_bits(job, 66, 2, 112, 16);
    flip_random_bits(job, 67, 2, 112, 16);
    jobs.push_back(job);
    job = new_job("row 33 alone");
    flip_random_bits(job, 33, 2, 0, ROW_BITS);
    jobs.push_back(job);
    jobs.push_back(random_error_job("six random rows", 6, 0));
    jobs.push_back(new_job("clean"));
    foreach (jobs[i]) set_bench_verdict(jobs[i]);
    for (int i = 0; i < case_total; i++) jobs.push_back(case_job(i));

    // Each directed case is built so that its verdict is certain.
    for (int i = 0; i < 12; i++) begin
      if (job_verdict[jobs[i]] == UNCORRECTABLE) fail("bench: directed case is not correctable");
    end

    foreach (jobs[i]) begin
      int lane = i % LANES;
      wait_cycles(60);
      send(lane, jobs[i]);
      wait_quiet(3000, job_name[jobs[i]]);
      $display("latency lane %0d %-40s verdict %0d: %0d cycles", lane, job_name[jobs[i]],
               job_verdict[jobs[i]], job_latency[jobs[i]]);
      if (!job_delivered[jobs[i]]) fail($sformatf("%s: frame never delivered", job_name[jobs[i]]));
      if (job_verdict[jobs[i]] != UNCORRECTABLE && job_latency[jobs[i]] > worst) begin
        worst = job_latency[jobs[i]];
        worst_job = jobs[i];
      end
    end
    check_counters("latency");
    if (worst_job >= 0) begin
      $display("worst decode latency %0d cycles on %s", worst, job_name[worst_job]);
      $display("FIGURE decode_latency_cycles %0d", worst);
    end else begin
      fail("latency: no frame delivered");
    end

    test_quiet_lane();
    test_status_hold();
  endtask

  // An enabled lane with no frame and lane_tvalid low keeps lane_tready low,
  // and takes the first beat on the second edge after lane_tvalid rises.
  task automatic test_quiet_lane();
    int quiet_lanes [3] = '{3, 6, 0};
    int idle_cycles [3] = '{40, 300, 5};
    int list_length = 3;
    int job;

    for (int i = 0; i < list_length; i++) begin
      int n = quiet_lanes[i];
      wait_quiet(3000, "before quiet lane");
      quiet_valid_cycle = -1;
      quiet_taken_cycle = -1;
      quiet_lane = n;
      if (idle_cycles[i] > GATE_SETTLE) wait_gates_shut(idle_cycles[i], "before a quiet lane");
      else wait_cycles(idle_cycles[i]);
      job = random_error_job("offered to a quiet lane", 1 + i, 0);
      send(n, job);
      wait_cycles(20);
      if (quiet_valid_cycle < 0 || quiet_taken_cycle < 0)
        fail($sformatf("quiet lane %0d: no beat taken (valid first seen at %0d)", n, quiet_valid_cycle));
      else if (quiet_taken_cycle != quiet_valid_cycle + 2)
        fail($sformatf("quiet lane %0d: first beat taken %0d edges after lane_tvalid was first seen, not 2",
                       n, quiet_taken_cycle - quiet_valid_cycle));
      $display("quiet lane %0d after %0d idle cycles: first beat taken %0d edges after lane_tvalid rose",
               n, idle_cycles[i], quiet_taken_cycle - quiet_valid_cycle);
      quiet_lane = -1;
      wait_quiet(3000, "frame on a quiet lane");
      if (!job_delivered[job]) fail($sformatf("quiet lane %0d: frame never delivered", n));
    end
    check_counters("quiet lane");
  endtask

  // The status beat waits at the pins for about 60 cycles with nothing else
  // pending: it must stay valid and unchanged and leave exactly once.
  task automatic test_status_hold();
    int hold_lanes [3] = '{2, 5, 7};
    int list_length = 3;
    int job;
    int port;

    for (int i = 0; i < list_length; i++) begin
      int n = hold_lanes[i];
      port = n / 4;
      wait_quiet(3000, "before status hold");
      job = i == 1 ? new_job("status held, clean") : random_error_job("status held", 2 * i + 1, 0);
      status_wait[port] = 0;
      status_beats[port] = 0;
      status_hold[port] = 1;
      send(n, job);
      wait_quiet(3000, "status hold");
      wait_cycles(200);
      if (status_wait[port] < 60)
        fail($sformatf("lane %0d: status beat waited %0d cycles, not 60", n, status_wait[port]));
      if (status_beats[port] != 1)
        fail($sformatf("lane %0d: %0d status beats for one frame", n, status_beats[port]));
      if (!job_delivered[job]) fail($sformatf("lane %0d: frame with a held status beat never delivered", n));
      if (status_hold[port]) fail("bench: status hold never released");
      $display("lane %0d: status beat held %0d cycles, %0d status beats", n, status_wait[port], status_beats[port]);
    end
    check_counters("status hold");
  endtask

  // Every lane offers a beat every cycle, every frame in error, lanes aligned.
  task automatic test_saturate();
    localparam int FRAMES_PER_LANE = 10;
    localparam int SKIP = 16;
    int total = LANES * FRAMES_PER_LANE;
    int window_end = total - LANES;
    real interval;

    set_ready(0, 1, 100);
    set_all_pace(PACE_FULL, 100);
    for (int f = 0; f < FRAMES_PER_LANE; f++) begin
      for (int n = 0; n < lane_total; n++) send(n, random_error_job("six bad rows", 6, 1));
    end
    wait_quiet(total * 150, "saturate");
    if (status_count != total) fail($sformatf("saturate: %0d of %0d frames delivered", status_count, total));
    if (status_count >= window_end) begin
      interval = real'(status_cycle[window_end - 1] - status_cycle[SKIP - 1]) / real'(window_end - SKIP);
      $display("saturate: %0d frames, first status at cycle %0d, last at %0d", status_count,
               status_cycle[0], status_cycle[status_count - 1]);
      $display("FIGURE frame_interval_cycles %0.2f", interval);
    end
    check_counters("saturate");
  endtask

  // Full load, partial load and idle, for power.
  task automatic test_workload();
    localparam int FULL_FRAMES = 4;
    localparam int PARTIAL_FRAMES = 3;
    longint first_done [LANES];
    longint start_ns;
    longint end_ns;
    logic [7:0] idle_ready = 0;

    set_ready(0, 1, 100);
    set_all_pace(PACE_CHANNEL, 100);

    // full load, lanes staggered by a frame interval
    for (int n = 0; n < lane_total; n++) begin
      fork
        automatic int lane = n;
        begin
          wait_cycles(54 * lane);
          for (int f = 0; f < FULL_FRAMES; f++) send(lane, random_error_job("full load", 6, 1));
        end
      join_none
    end
    wait_cycles(1);
    wait (frames_in[LANES - 1] >= 1);
    start_ns = longint'($realtime);
    wait (frames_in[0] >= FULL_FRAMES);
    end_ns = longint'($realtime);
    $display("FIGURE full_load_start_ns %0d", start_ns);
    $display("FIGURE full_load_end_ns %0d", end_ns);
    wait_quiet(8000, "full load");
    for (int n = 0; n < lane_total; n++) begin
      if (frames_in[n] != FULL_FRAMES) fail($sformatf("full load: lane %0d took %0d frames", n, frames_in[n]));
    end

    // partial load, lanes 0 and 4 with clean frames
    for (int f = 0; f < PARTIAL_FRAMES; f++) begin
      send(0, new_job("partial load"));
      send(4, new_job("partial load"));
    end
    wait (frames_in[0] >= FULL_FRAMES + 1 && frames_in[4] >= FULL_FRAMES + 1);
    start_ns = longint'($realtime);
    wait (frames_in[0] >= FULL_FRAMES + PARTIAL_FRAMES || frames_in[4] >= FULL_FRAMES + PARTIAL_FRAMES);
    end_ns = longint'($realtime);
    $display("FIGURE partial_load_start_ns %0d", start_ns);
    $display("FIGURE partial_load_end_ns %0d", end_ns);
    wait_quiet(4000, "partial load");

    // idle
    // A lane raises lane_tready only while its root gate is open, and the gate
    // of a lane with nothing offered and nothing held stays shut.
    wait_cycles(20);
    start_ns = longint'($realtime);
    gate_window_open();
    repeat (400) begin
      @(posedge clk);
      idle_ready |= lane_tready;
    end
    end_ns = longint'($realtime);
    gate_window_close("idle phase", 400);
    if (idle_ready != 0) fail($sformatf("lane_tready %b high on idle lanes", idle_ready));
    $display("FIGURE idle_start_ns %0d", start_ns);
    $display("FIGURE idle_end_ns %0d", end_ns);
    check_counters("workload");
  endtask

  // Random errors, uncorrectable cases, model frames, random pacing and backpressure.
  task automatic test_random();
    localparam int FRAMES_PER_LANE = 6;
    int model_next = (seed * 5) % MODEL_FRAMES;

    set_ready(1, 1, 65);
    for (int n = 0; n < lane_total; n++) begin
      pace_mode[n] = PACE_RANDOM;
      pace_percent[n] = 30 + random_below(71);
    end
    for (int f = 0; f < FRAMES_PER_LANE; f++) begin
      for (int n = 0; n < lane_total; n++) begin
        int choice = random_below(100);
        if (choice < 15) begin
          send(n, new_job("random clean"));
        end else if (choice < 55) begin
          send(n, random_error_job("random errors", 1 + random_below(6), 0));
        end else if (choice < 85) begin
          send(n, case_job(random_below(case_total)));
        end else begin
          send(n, model_job(model_next));
          model_next = (model_next + 1) % MODEL_FRAMES;
        end
      end
    end
    wait_cycles(3000);
    ready_percent[0] = 20;
    ready_percent[1] = 95;
    wait_cycles(2000);
    set_ready(1, 1, 80);
    wait_quiet(30000, "random");
    check_counters("random");
  endtask

  // Core reset alone in mid-traffic and mid-frame.
  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    longint lane0_handshakes;
    longint release_cycle;

    set_ready(1, 1, 70);
    set_all_pace(PACE_FULL, 100);
    for (int n = 0; n < lane_total; n++) begin
      cut_on_reset[n] = n < 4;
      for (int f = 0; f < 3; f++) send(n, random_error_job("core reset traffic", random_below(7), 0));
    end
    wait (frames_in[0] >= 1);
    wait_cycles(150 + random_below(50));
    $display("core reset in mid-traffic at %0.3f ns", $realtime);

    fork
      pulse_core_reset(300);
      begin
        // APB during the core reset: core-side accesses fail, CTRL works
        wait_apb_cycles(6);
        apb_read(ADDR_STATUS, value);
        if (value[31:2] != 0 || !value[0]) fail($sformatf("STATUS 0x%08h does not show the core in reset alone", value));
        apb_access(1, ADDR_SNAPSHOT, 0, value, error);
        if (!error) fail("SNAPSHOT write during a core reset did not end with pslverr");
        apb_access(1, ADDR_BIST_CTRL, 1, value, error);
        if (!error) fail("BIST_CTRL write during a core reset did not end with pslverr");
        apb_write(ADDR_CTRL, 32'h3FE);
        expect_register(ADDR_CTRL, 32'h3FE, "CTRL during core reset");
        if (rst_n) fail("bench: the CTRL write did not end inside the core reset");
      end
    join
    $display("core reset released at %0.3f ns, %0d frames dropped", $realtime, frames_dropped);
    lane0_handshakes = handshakes[0];
    release_cycle = cycle;

    // lane 0 was disabled during the reset; the core must fetch that
    wait_cycles(1500);
    if (handshakes[0] != lane0_handshakes)
      fail($sformatf("lane 0 took %0d beats within 1500 cycles of the release of a core reset, the last at cycle %0d of the release at %0d, although CTRL written during the reset disabled it",
                     handshakes[0] - lane0_handshakes, last_handshake_cycle[0], release_cycle));
    apb_write(ADDR_CTRL, CTRL_DEFAULT);
    wait_quiet(12000, "after core reset");
    check_counters("after core reset");
    expect_register(ADDR_STATUS, 0, "STATUS after core reset");

    // second reset while idle: a frame offered in the first cycle after it
    // ends, and an APB access in the first APB cycle after it ends
    for (int n = 0; n < lane_total; n++) cut_on_reset[n] = 1;
    fork
      begin
        pulse_core_reset(40);
      end
      begin
        wait (!rst_n);
        for (int n = 0; n < lane_total; n++) send(n, random_error_job("first cycle after core reset", 2, 0));
      end
      begin
        wait (!rst_n);
        wait (rst_n);
        apb_access(1, ADDR_SNAPSHOT, 0, value, error);
        $display("SNAPSHOT write in the first APB cycle after core reset: pslverr %0d", error);
      end
    join
    wait_quiet(6000, "first cycle after core reset");
    check_counters("first cycle after core reset");

    test_snapshot_reset();
    test_runt_reset();
  endtask

  function automatic void save_counters(output logic [31:0] saved [21]);
    for (int n = 0; n < lane_total; n++) begin
      saved[n] = frames_in[n];
      saved[8 + n] = framing_errors[n];
    end
    saved[16] = frames_clean;
    saved[17] = frames_corrected;
    saved[18] = frames_uncorrectable;
    saved[19] = rows_corrected;
    saved[20] = bits_corrected;
  endfunction

  function automatic logic [11:0] counter_address(int index);
    if (index < 8) return ADDR_FRAMES_IN + 12'(4 * index);
    if (index < 16) return ADDR_FRAMING_ERRORS + 12'(4 * (index - 8));
    return ADDR_FRAMES_CLEAN + 12'(4 * (index - 16));
  endfunction

  // A SNAPSHOT write meets a core reset at offsets across the write. Either
  // the write ends without an error and the snapshot holds the counts from
  // before the reset, or it ends with pslverr and the snapshot is unchanged.
  task automatic test_snapshot_reset();
    logic [31:0] earlier [21];
    logic [31:0] counts [21];
    logic [31:0] value;
    bit error;
    bit matches_earlier;
    bit matches_counts;
    int completed = 0;
    int refused = 0;
    real offset_ns;
    string held;

    set_ready(0, 1, 100);
    set_all_pace(PACE_FULL, 100);
    for (int n = 0; n < lane_total; n++) cut_on_reset[n] = 1;
    // fine steps over the window where the outcome turns
    for (int step = 0; step < 28; step++) begin
      offset_ns = step < 24 ? 0.9 * step : 2.7 * (step - 16);
      wait_gates_shut(100, "after a core reset");
      apb_write(ADDR_SNAPSHOT, 0);
      save_counters(earlier);
      for (int n = 0; n < lane_total; n++)
        send(n, (n + step) % 3 == 0 ? new_job("before snapshot") : random_error_job("before snapshot", 1 + random_below(6), 0));
      wait_quiet(3000, "traffic before snapshot and core reset");
      save_counters(counts);

      fork
        apb_access(1, ADDR_SNAPSHOT, 0, value, error);
        begin
          wait (apb_psel && apb_pwrite && apb_paddr == ADDR_SNAPSHOT);
          #(offset_ns);
          rst_n = 0;
          repeat (20) @(posedge clk);
          #(clk_period_ns * 0.61);
          rst_n = 1;
        end
      join
      if (!rst_n) wait (rst_n);
      wait_cycles(40);

      matches_earlier = 1;
      matches_counts = 1;
      for (int i = 0; i < 21; i++) begin
        apb_read(counter_address(i), value);
        if (value != earlier[i]) matches_earlier = 0;
        if (value != counts[i]) matches_counts = 0;
        if (error ? value != earlier[i] : value != counts[i])
          fail($sformatf("core reset %0.1f ns into a SNAPSHOT write (pslverr %0d): counter 0x%03h reads %0d, count before the reset %0d, earlier snapshot %0d",
                         offset_ns, error, counter_address(i), value, counts[i], earlier[i]));
      end
      if (error) refused++;
      else completed++;
      held = matches_counts ? "the counts before the reset" : matches_earlier ? "the earlier snapshot" : "a mixture";
      $display("core reset %0.1f ns into a SNAPSHOT write: pslverr %0d, snapshot holds %s", offset_ns, error, held);
      check_counters("after a core reset into a SNAPSHOT write");
    end
    $display("SNAPSHOT write against core reset: %0d completed, %0d refused", completed, refused);
    if (completed == 0 || refused == 0) fail("SNAPSHOT against core reset: the offsets did not give both outcomes");
  endtask

  // An rst_n pulse shorter than a clk cycle in mid-traffic is a full core
  // reset: frames in flight dropped, counters cleared, traffic resumes.
  task automatic test_runt_reset();
    logic [31:0] taken;
    int dropped;
    int flushes;
    real widths_ns [2] = '{0.27, 0.02};
    int list_length = 2;

    set_ready(1, 1, 70);
    set_all_pace(PACE_FULL, 100);
    for (int i = 0; i < list_length; i++) begin
      for (int n = 0; n < lane_total; n++) begin
        cut_on_reset[n] = 0;
        for (int f = 0; f < 3; f++) send(n, random_error_job("runt reset traffic", random_below(7), 0));
      end
      taken = frames_in[0];
      wait (frames_in[0] >= taken + 1);
      // the second pulse comes with the ports stopped, so that complete
      // frames wait in the lanes
      if (i == 1) set_ready(0, 0, 100);
      wait_cycles(150 + random_below(50));
      dropped = frames_dropped;
      flushes = core_flushes;
      @(posedge clk);
      #(clk_period_ns * 0.3);
      $display("rst_n pulse of %0.2f ns in mid-traffic at %0.3f ns", widths_ns[i], $realtime);
      rst_n = 0;
      #(widths_ns[i]);
      rst_n = 1;
      wait_cycles(10);
      if (core_flushes != flushes + 1) fail($sformatf("runt reset: the bench took %0d core resets, not one", core_flushes - flushes));
      $display("runt reset dropped %0d frames", frames_dropped - dropped);
      if (i == 1 && frames_dropped == dropped) fail("bench: no complete frame waited at the runt reset");
      set_ready(1, 1, 70);
      for (int n = 0; n < lane_total; n++) send(n, random_error_job("after runt reset", 1 + random_below(6), 0));
      wait_quiet(12000, "after runt reset");
      check_counters("after runt reset");
    end
  endtask

  // APB reset alone in mid-traffic.
  task automatic test_apb_reset();
    logic [31:0] value;

    set_ready(1, 1, 80);
    set_all_pace(PACE_CHANNEL, 100);
    for (int n = 0; n < lane_total; n++) begin
      for (int f = 0; f < 3; f++) send(n, random_error_job("APB reset traffic", random_below(7), 0));
    end
    apb_write(ADDR_CTRL, 32'h2FF);
    apb_write(ADDR_SNAPSHOT, 0);
    wait (frames_in[3] >= 1);
    $display("APB reset in mid-traffic at %0.3f ns", $realtime);

    // no access is started while the APB domain is in reset, because its
    // master would be held in the same reset
    pulse_apb_reset(12);
    wait_cycles(200);

    // a second APB reset, with an access whose setup is the first cycle after it
    apb_write(ADDR_CTRL, 32'h1FF);
    fork
      pulse_apb_reset(8);
      begin
        wait (!apb_presetn);
        wait (apb_presetn);
        expect_register(ADDR_CTRL, CTRL_DEFAULT, "CTRL read in the first cycle after APB reset");
      end
    join
    expect_register(ADDR_CTRL, CTRL_DEFAULT, "CTRL after APB reset");
    expect_register(ADDR_FRAMES_IN, 0, "FRAMES_IN[0] snapshot after APB reset");
    expect_register(ADDR_BIST_RESULT, 0, "BIST_RESULT after APB reset");
    apb_read(ADDR_STATUS, value);
    if (value[31:2] != 0) fail($sformatf("STATUS 0x%08h shows BIST after an APB reset", value));

    wait_quiet(12000, "after APB reset");
    check_counters("after APB reset");
  endtask

  // Register map, configuration in mid-traffic and counters.
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] again;
    bit error;
    logic [11:0] bad_addresses [5] = '{12'h018, 12'h0FC, 12'h154, 12'h200, 12'hFFC};
    logic [11:0] read_only [5] = '{ADDR_ID, ADDR_STATUS, ADDR_BIST_RESULT, ADDR_FRAMES_IN, ADDR_FRAMES_CLEAN};
    logic [31:0] low_bound [LANES];
    logic [31:0] high_bound [LANES];
    longint lane2_handshakes;
    int job;
    int list_length = 5;
    int held_jobs [$];
    int waited;
    logic [31:0] held_frames_in;

    // map
    expect_register(ADDR_ID, ID_VALUE, "ID");
    if (apb_wait_states != 0) fail($sformatf("ID read took %0d wait states", apb_wait_states));
    expect_register(ADDR_ID | 12'h003, ID_VALUE, "ID at byte address 0x003");
    expect_register(ADDR_CTRL, CTRL_DEFAULT, "CTRL after reset");
    expect_register(ADDR_STATUS, 0, "STATUS after reset");
    expect_register(ADDR_BIST_RESULT, 0, "BIST_RESULT after reset");
    apb_write(ADDR_CTRL, 32'h155);
    if (apb_wait_states != 0) fail($sformatf("CTRL write took %0d wait states", apb_wait_states));
    expect_register(ADDR_CTRL, 32'h155, "CTRL after write 0x155");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h3FF, "CTRL after write of all ones");
    for (int i = 0; i < list_length; i++) begin
      apb_access(0, bad_addresses[i], 0, value, error);
      if (!error || value !== 0)
        fail($sformatf("read of unmapped 0x%03h: pslverr %0d data 0x%08h", bad_addresses[i], error, value));
      apb_access(1, bad_addresses[i], 32'h0, value, error);
      if (!error) fail($sformatf("write of unmapped 0x%03h did not end with pslverr", bad_addresses[i]));
    end
    for (int i = 0; i < list_length; i++) begin
      apb_access(1, read_only[i], 32'h0000_0000, value, error);
      if (!error) fail($sformatf("write of read-only 0x%03h did not end with pslverr", read_only[i]));
    end
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_CTRL, 32'h3FF, "CTRL after writes elsewhere");
    check_counters("registers before traffic");

    // write-only registers read 0 without an error, before and after a snapshot
    for (int i = 0; i < 2; i++) begin
      apb_access(0, ADDR_SNAPSHOT, 0, value, error);
      if (error || value !== 0) fail($sformatf("read of SNAPSHOT: pslverr %0d data 0x%08h", error, value));
      apb_access(0, ADDR_BIST_CTRL, 0, value, error);
      if (error || value !== 0) fail($sformatf("read of BIST_CTRL: pslverr %0d data 0x%08h", error, value));
      if (i == 0) apb_write(ADDR_SNAPSHOT, 0);
    end
    expect_register(ADDR_STATUS, 0, "STATUS with the core idle");

    // lane 2 disabled in mid-frame: the frame completes, then nothing
    set_ready(0, 1, 100);
    set_all_pace(PACE_CHANNEL, 100);
    for (int n = 0; n < lane_total; n++) begin
      for (int f = 0; f < 3; f++) send(n, random_error_job("configuration traffic", random_below(7), 0));
    end
    wait (frame_beats[2] >= 100);
    apb_write(ADDR_CTRL, 32'h3FB);
    wait_cycles(600);
    lane2_handshakes = handshakes[2];
    if (frame_beats[2] != 0) fail($sformatf("lane 2 stopped in mid-frame, at beat %0d", frame_beats[2]));
    if (framing_errors[2] != 0) fail("lane 2 frame was cut by the lane disable");
    wait_cycles(1500);
    if (handshakes[2] != lane2_handshakes) fail("lane 2 took beats while disabled");
    if (lane_idle(2)) fail("bench: lane 2 had nothing left to offer while disabled");

    // snapshot in mid-traffic: between the counts before and after the write
    for (int n = 0; n < lane_total; n++) low_bound[n] = frames_in[n];
    apb_write(ADDR_SNAPSHOT, 0);
    for (int n = 0; n < lane_total; n++) high_bound[n] = frames_in[n];
    for (int n = 0; n < lane_total; n++) begin
      apb_read(ADDR_FRAMES_IN + 12'(4 * n), value);
      if (value < low_bound[n] || value > high_bound[n])
        fail($sformatf("FRAMES_IN[%0d] snapshot %0d outside %0d to %0d", n, value, low_bound[n], high_bound[n]));
    end
    wait_cycles(300);
    apb_read(ADDR_FRAMES_IN, again);
    apb_read(ADDR_FRAMES_IN, value);
    if (value != again) fail("FRAMES_IN[0] snapshot changed without a SNAPSHOT write");

    apb_write(ADDR_CTRL, CTRL_DEFAULT);
    wait_quiet(12000, "lane disable");
    check_counters("after lane disable");

    // decoders disabled: errored frames wait, clean frames pass
    set_all_pace(PACE_FULL, 100);
    apb_write(ADDR_CTRL, 32'h0FF);
    wait_cycles(20);
    job = random_error_job("held while decoders are disabled", 3, 0);
    send(1, job);
    send(5, new_job("clean, decoders disabled"));
    wait_cycles(1500);
    if (job_delivered[job]) fail("errored frame left while every decoder was disabled");
    if (expect_count(5) != 0) fail("clean frame on lane 5 did not pass with decoders disabled");
    apb_write(ADDR_CTRL, 32'h1FF);
    wait_quiet(3000, "decoder 0 alone");
    apb_write(ADDR_CTRL, 32'h2FF);
    for (int n = 0; n < lane_total; n++) send(n, random_error_job("decoder 1 alone", 6, 0));
    wait_quiet(6000, "decoder 1 alone");
    apb_write(ADDR_CTRL, CTRL_DEFAULT);
    check_counters("registers");
    expect_register(ADDR_STATUS, 0, "STATUS after the decoder traffic");
    expect_register(ADDR_BIST_RESULT, 0, "BIST_RESULT after the decoder traffic");

    // both decoders disabled for a long while: errored frames on four lanes
    // wait without a beat at either port, and leave corrected once re-enabled
    apb_write(ADDR_CTRL, 32'h0FF);
    wait_cycles(20);
    held_frames_in = frames_in[0] + frames_in[2] + frames_in[4] + frames_in[6];
    for (int n = 0; n < lane_total; n += 2) begin
      for (int f = 0; f < 2; f++) begin
        job = random_error_job("errored, decoders disabled", 1 + random_below(6), 0);
        held_jobs.push_back(job);
        send(n, job);
      end
    end
    waited = 0;
    while (frames_in[0] + frames_in[2] + frames_in[4] + frames_in[6] < held_frames_in + 8 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 3000) fail("decoders disabled: the lanes did not take eight frames");
    for (int c = 0; c < 6000; c++) begin
      @(posedge clk);
      if (out_tvalid != 0) begin
        fail($sformatf("out_tvalid %b with both decoders disabled, %0d cycles after the frames were taken", out_tvalid, c));
        break;
      end
    end
    foreach (held_jobs[i]) begin
      if (job_delivered[held_jobs[i]]) fail("errored frame left while both decoders were disabled");
    end
    $display("decoders disabled: %0d errored frames held for 6000 cycles", held_jobs.size());
    apb_write(ADDR_CTRL, CTRL_DEFAULT);
    wait_quiet(4000, "decoders enabled again");
    foreach (held_jobs[i]) begin
      if (!job_delivered[held_jobs[i]]) fail("frame held with decoders disabled was not delivered after re-enable");
      else if (job_verdict[held_jobs[i]] != CORRECTED) fail("bench: held frame is not a corrected one");
    end
    check_counters("decoders disabled and enabled again");
  endtask

  // Memory BIST: refused, passing, aborted by each reset.
  task automatic wait_bist_done(input longint start_cycle, input bit check_hold,
                                input logic [31:0] expected_result);
    logic [31:0] value;
    longint last_busy_cycle = -1;
    int polls = 0;
    longint read_start;
    forever begin
      read_start = cycle;
      apb_read(ADDR_STATUS, value);
      polls++;
      if (value[31:5] != 0 || value[0]) fail($sformatf("STATUS 0x%08h during BIST", value));
      if (value[3]) break;
      if (!value[2]) begin
        fail($sformatf("STATUS 0x%08h: BIST neither busy nor done", value));
        return;
      end
      last_busy_cycle = read_start;
      if (polls > 400) begin
        fail("BIST did not finish");
        return;
      end
      wait_apb_cycles(20);
    end
    if (value[31:2] != {27'd0, expected_result == BIST_ALL_PASSED, 2'b10})
      fail($sformatf("STATUS 0x%08h after BIST: expected done, passed %0d", value, expected_result == BIST_ALL_PASSED));
    expect_register(ADDR_BIST_RESULT, expected_result, "BIST_RESULT");
    $display("BIST done after %0d cycles, %0d status reads", cycle - start_cycle, polls);
    if (last_busy_cycle < 0) fail("BIST was never seen busy");
    // The busy bit crosses from the core, so allow its synchronizer delay.
    if (check_hold && first_activity_cycle >= 0 && first_activity_cycle < last_busy_cycle - 30)
      fail($sformatf("lane_tready or out_tvalid high at cycle %0d during BIST (busy seen at %0d)",
                     first_activity_cycle, last_busy_cycle));
  endtask

  task automatic start_bist(output longint start_cycle);
    logic [31:0] value;
    bit error;
    apb_access(1, ADDR_BIST_CTRL, 1, value, error);
    if (error) fail("BIST start refused while the core is quiet");
    start_cycle = cycle;
  endtask

  task automatic test_bist();
    logic [31:0] value;
    bit error;
    longint start_cycle;

    // refused while frames are held behind port 0
    set_ready(0, 1, 100);
    ready_level[0] = 0;
    set_all_pace(PACE_FULL, 100);
    for (int n = 0; n < lane_total - 3; n++) send(n, random_error_job("held frame", 2, 0));
    wait (frames_in[0] >= 1 && frames_in[1] >= 1 && frames_in[2] >= 1 && frames_in[3] >= 1 && frames_in[4] >= 1);
    wait_cycles(200);
    apb_write(ADDR_CTRL, 32'h300);
    wait_cycles(20);
    apb_access(1, ADDR_BIST_CTRL, 1, value, error);
    if (!error) fail("BIST start accepted while frames were held");
    apb_read(ADDR_STATUS, value);
    if (value[31:2] != 0 || value[0]) fail($sformatf("STATUS 0x%08h after a refused BIST start", value));
    ready_level[0] = 1;
    wait_quiet(3000, "held frames");

    // a full BIST; lanes enabled during it must stay stalled
    wait_cycles(50);
    start_bist(start_cycle);
    first_activity_cycle = -1;
    apb_write(ADDR_CTRL, CTRL_DEFAULT);
    send(0, random_error_job("offered during BIST", 3, 0));
    send(6, new_job("offered during BIST"));
    wait_bist_done(start_cycle, 1, BIST_ALL_PASSED);
    wait_quiet(3000, "after BIST");

    // APB reset in mid-BIST aborts it
    apb_write(ADDR_CTRL, 32'h300);
    wait_cycles(50);
    start_bist(start_cycle);
    wait_apb_cycles(40);
    apb_read(ADDR_STATUS, value);
    if (value[31:2] != 1 || value[0]) fail($sformatf("STATUS 0x%08h: BIST not busy before the APB reset", value));
    pulse_apb_reset(10);
    apb_read(ADDR_STATUS, value);
    if (value[31:2] != 0) fail($sformatf("STATUS 0x%08h after an APB reset in mid-BIST", value));
    expect_register(ADDR_BIST_RESULT, 0, "BIST_RESULT after an APB reset in mid-BIST");
    expect_register(ADDR_CTRL, CTRL_DEFAULT, "CTRL after an APB reset in mid-BIST");
    apb_write(ADDR_CTRL, CTRL_DEFAULT);
    for (int n = 0; n < lane_total; n++) send(n, random_error_job("after aborted BIST", 1 + random_below(6), 0));
    wait_quiet(6000, "after APB reset in mid-BIST");

    // core reset in mid-BIST aborts it
    apb_write(ADDR_CTRL, 32'h300);
    wait_cycles(50);
    start_bist(start_cycle);
    wait_apb_cycles(40);
    pulse_core_reset(60);
    wait_cycles(40);
    apb_read(ADDR_STATUS, value);
    if (value[31:2] != 0) fail($sformatf("STATUS 0x%08h after a core reset in mid-BIST", value));
    expect_register(ADDR_BIST_RESULT, 0, "BIST_RESULT after a core reset in mid-BIST");
    apb_write(ADDR_CTRL, CTRL_DEFAULT);
    for (int n = 0; n < lane_total; n++) send(n, random_error_job("after core reset in BIST", 1 + random_below(6), 0));
    wait_quiet(6000, "after core reset in mid-BIST");

    // a last full BIST after the aborted ones
    apb_write(ADDR_CTRL, 32'h300);
    wait_cycles(50);
    start_bist(start_cycle);
    wait_bist_done(start_cycle, 0, BIST_ALL_PASSED);
    apb_write(ADDR_CTRL, CTRL_DEFAULT);
    check_counters("bist");
  endtask

  // Pass bits expected when the macros inside the named wrappers are faulty.
  function automatic logic [31:0] bist_result_with_faults(string names);
    logic [31:0] result = BIST_ALL_PASSED;
    string name = "";
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != ",") begin
        name = {name, names.substr(i, i)};
        continue;
      end
      if (name == "u_buf_lo" || name == "u_buf_hi") begin
        for (int n = 0; n < lane_total; n++) result[2 * n + int'(name == "u_buf_hi")] = 1'b0;
      end else if (name == "u_mem0") begin
        result[16] = 1'b0;
      end else if (name == "u_mem1") begin
        result[17] = 1'b0;
      end else if (name == "u_mem2") begin
        result[18] = 1'b0;
      end else begin
        fail($sformatf("bench: +macro_fault names an unknown wrapper '%s'", name));
      end
      name = "";
    end
    return result;
  endfunction

  // Memory BIST over macros that read one bit stuck (the macro models'
  // +macro_fault): the faulty macros, and only those, must fail. With
  // +macro_fault_runs=1 the fault is gone for the second run, which must
  // then pass on every macro.
  task automatic test_bist_fault();
    string names;
    logic [31:0] expected;
    longint start_cycle;
    int fault_runs = -1;

    if (!$value$plusargs("macro_fault=%s", names)) begin
      fail("bist_fault needs +macro_fault");
      return;
    end
    expected = bist_result_with_faults(names);
    if (expected == BIST_ALL_PASSED) fail("bench: +macro_fault makes no macro faulty");
    $display("faulty wrappers %s, expected BIST_RESULT 0x%08h", names, expected);

    apb_write(ADDR_CTRL, 32'h300);
    wait_cycles(50);
    start_bist(start_cycle);
    first_activity_cycle = -1;
    wait_bist_done(start_cycle, 1, expected);

    // a second run gives the same result, or a pass once the fault is gone
    void'($value$plusargs("macro_fault_runs=%d", fault_runs));
    if (fault_runs == 1) begin
      expected = BIST_ALL_PASSED;
      $display("fault removed after the first run, expected BIST_RESULT 0x%08h", expected);
    end
    else if (fault_runs >= 0) fail("bench: bist_fault takes +macro_fault_runs=1 only");
    wait_cycles(50);
    start_bist(start_cycle);
    wait_bist_done(start_cycle, 0, expected);
    check_counters("bist_fault");
  endtask

  // Short, long and one-beat frames, a core reset in mid-frame, and every
  // slot of a lane full.
  task automatic test_framing();
    int job;
    int third_job [LANES];
    longint section_start [LANES];
    int waited;

    set_ready(0, 1, 100);
    set_all_pace(PACE_FULL, 100);

    job = new_job("short frame of 100 beats");
    job_length[job] = 100;
    send(3, job);
    send(3, random_error_job("good frame after a short one", 2, 0));

    job = new_job("long frame of 300 beats");
    job_length[job] = 300;
    send(6, job);
    send(6, random_error_job("good frame after a long one", 2, 0));

    job = new_job("frame of one beat");
    job_length[job] = 1;
    send(1, job);
    send(1, new_job("good frame after one beat"));

    job = new_job("544 beats, one tlast");
    job_length[job] = 544;
    send(0, job);
    send(0, random_error_job("good frame after 544 beats", 4, 0));

    send(5, new_job("good frame"));
    job = new_job("short frame of 271 beats");
    job_length[job] = 271;
    send(5, job);
    send(5, random_error_job("good frame after 271 beats", 1, 0));

    job = new_job("long frame of 273 beats");
    job_length[job] = 273;
    send(7, job);
    send(7, new_job("good frame after 273 beats"));

    wait_quiet(6000, "framing");
    check_counters("framing");

    // a core reset cuts lane 4 at beat 150; the sequencer restarts with a
    // complete frame, which must not be lost
    cut_on_reset[4] = 1;
    cut_on_reset[2] = 0;
    send(4, random_error_job("cut by core reset", 2, 0));
    send(4, random_error_job("complete frame after core reset", 2, 0));
    send(2, random_error_job("continued across core reset", 2, 0));
    send(2, random_error_job("good frame after the cut one", 2, 0));
    wait (frame_beats[4] >= 150);
    pulse_core_reset(30);
    wait_quiet(6000, "core reset in mid-frame");
    check_counters("core reset in mid-frame");

    // one-beat frames in a row on every lane: each dropped frame must give
    // back its slot, or the good frames after them never get in
    // The first good frame starts a cycle late, because a beat offered at once
    // can be taken before the lane has counted its slots, which would hide a
    // lost slot.
    for (int n = 0; n < lane_total; n++) begin
      for (int f = 0; f < 5; f++) begin
        job = new_job("frame of one beat");
        job_length[job] = 1;
        send(n, job);
        if (f == 3) begin
          job = random_error_job("good frame after four one-beat frames", 1, 0);
          job_pause_beat[job] = 0;
          send(n, job);
        end
      end
      send(n, new_job("good frame after a fifth one-beat frame"));
    end
    wait_quiet(6000, "one-beat frames");
    check_counters("one-beat frames");

    // every slot full behind stopped ports: the last beat of each lane's
    // third frame comes a cycle late and its fourth frame follows at once,
    // and the lane must take no beat of the fourth until a slot is free
    set_ready(0, 0, 100);
    for (int n = 0; n < lane_total; n++) begin
      section_start[n] = handshakes[n];
      for (int f = 0; f < 4; f++) begin
        job = random_error_job("frame behind a stopped port", f, 0);
        if (f == 2) begin
          job_pause_beat[job] = FRAME_BEATS - 1;
          third_job[n] = job;
        end
        send(n, job);
      end
    end
    waited = 0;
    for (int n = 0; n < lane_total; n++) begin
      while (job_last_cycle[third_job[n]] < 0 && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      if (job_last_cycle[third_job[n]] < 0) fail($sformatf("lane %0d did not take three frames behind a stopped port", n));
    end
    wait_cycles(300);
    for (int n = 0; n < lane_total; n++) begin
      if (handshakes[n] - section_start[n] != 3 * FRAME_BEATS)
        fail($sformatf("lane %0d took %0d beats behind a stopped port, not the %0d of three frames",
                       n, handshakes[n] - section_start[n], 3 * FRAME_BEATS));
    end
    set_ready(0, 1, 100);
    wait_quiet(8000, "frames behind a stopped port");
    check_counters("frames behind a stopped port");
  endtask

  // MAIN
  initial begin
    for (int n = 0; n < lane_total; n++) begin
      send_head[n] = 0;
      send_tail[n] = 0;
      lane_busy[n] = 0;
      current_job[n] = 0;
      current_beat[n] = 0;
      offered_job[n] = 0;
      offered_beat[n] = 0;
      pace_mode[n] = PACE_FULL;
      pace_percent[n] = 100;
      credit[n] = 0;
      cut_on_reset[n] = 1;
      paused[n] = 0;
      expect_head[n] = 0;
      expect_tail[n] = 0;
      handshakes[n] = 0;
      last_handshake_cycle[n] = -1;
    end
    for (int p = 0; p < port_total; p++) begin
      status_wait[p] = 0;
      status_beats[p] = 0;
      ready_mode[p] = 0;
      ready_level[p] = 1;
      ready_percent[p] = 100;
    end
    flush_core();
    rst_n = 0;
    apb_presetn = 0;

    code_init();
    #0.01;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0001_0000_01B3);
    void'(random32());
    load_error_cases();
    load_model_vectors();
    check_encoder_against_model();
    $display("test %s seed %0d clk period %0.3f ns, %0d model error cases", test_name, seed, clk_period_ns,
             case_total);

    case (test_name)
      "latency": watchdog_cycles = 40000;
      "saturate": watchdog_cycles = 20000;
      "workload": watchdog_cycles = 20000;
      "random": watchdog_cycles = 60000;
      "core_reset": watchdog_cycles = 90000;
      "apb_reset": watchdog_cycles = 30000;
      "registers": watchdog_cycles = 60000;
      "bist": watchdog_cycles = 80000;
      "bist_fault": watchdog_cycles = 20000;
      "framing": watchdog_cycles = 30000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // both resets together at the start
    repeat (60) @(posedge clk);
    apb_presetn = 1;
    #(clk_period_ns * 0.4);
    rst_n = 1;

    // A lane raises lane_tready only once it is offered a beat, so the
    // sequences simply start a little after the release.
    wait_cycles(64);

    case (test_name)
      "latency": test_latency();
      "saturate": test_saturate();
      "workload": test_workload();
      "random": test_random();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "framing": test_framing();
      default: ;
    endcase
    last_gate_window();
    finish_run();
  end

endmodule
