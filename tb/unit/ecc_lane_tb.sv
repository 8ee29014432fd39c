`timescale 1ns/1ps

module ecc_lane_tb;

  localparam int Beats = 272;
  localparam int Rows = 68;
  localparam int VectorFrames = 8;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DUT
  logic         s_tvalid = 1'b0;
  logic         s_tready;
  logic [31:0]  s_tdata = '0;
  logic         s_tlast = 1'b0;
  logic         enable = 1'b1;
  logic         config_valid = 1'b1;
  logic         bist_active = 1'b0;
  logic         syn_valid;
  logic         syn_grant = 1'b0;
  logic [191:0] syn_vector;
  logic [1:0]   syn_slot;
  logic         head_valid;
  logic [1:0]   head_slot;
  logic         head_clean;
  logic [15:0]  head_seq;
  logic         head_done = 1'b0;
  logic         rd_req = 1'b0;
  logic [6:0]   rd_row = '0;
  logic         rd_gnt;
  logic         rd_data_valid;
  logic [127:0] rd_data;
  logic         frame_received;
  logic         framing_error;
  logic         idle;
  logic [1:0]   bist_fail;

  ecc_lane #(
    .LANE (0)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .s_tvalid       (s_tvalid),
    .s_tready       (s_tready),
    .s_tdata        (s_tdata),
    .s_tlast        (s_tlast),
    .enable         (enable),
    .config_valid   (config_valid),
    .bist_active    (bist_active),
    .syn_valid      (syn_valid),
    .syn_grant      (syn_grant),
    .syn_vector     (syn_vector),
    .syn_slot       (syn_slot),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_clean     (head_clean),
    .head_seq       (head_seq),
    .head_done      (head_done),
    .rd_req         (rd_req),
    .rd_row         (rd_row),
    .rd_gnt         (rd_gnt),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .frame_received (frame_received),
    .framing_error  (framing_error),
    .idle           (idle),
    .bist_sel       (1'b0),
    .bist_ce        (1'b0),
    .bist_we        (1'b0),
    .bist_addr      (8'd0),
    .bist_data      (1'b0),
    .bist_check     (1'b0),
    .bist_expect    (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (bist_fail)
  );

  // VECTORS
  logic [31:0] beats [VectorFrames * Beats];
  logic [15:0] outer [VectorFrames * 12];

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  function automatic logic [127:0] expected_row(input int frame, input int row);
    logic [127:0] value;
    for (int b = 0; b < 4; b++) begin
      value[32*b +: 32] = beats[frame * Beats + 4 * row + b];
    end
    return value;
  endfunction

  function automatic logic [191:0] expected_vector(input int frame);
    logic [191:0] value;
    for (int k = 0; k < 12; k++) begin
      value[16*k +: 16] = outer[frame * 12 + k];
    end
    return value;
  endfunction

  // SCOREBOARD
  int  good_frames[$];              // frames that must reach the frame order
  int  vector_frames[$];            // errored frames whose vector must reach the queue
  int  received = 0;
  int  framing_errors = 0;
  int  collisions = 0;
  int  expected_seq = 0;
  bit  reads_enabled = 1'b1;
  int  grant_delay_max = 5;
  int  latency_last = -1;
  int  latency_max = 0;
  time last_beat_time;

  // Every process of this testbench drives and samples at the falling edge,
  // where the design's signals are stable.
  always @(negedge clk) begin
    if (!rst) begin
      if (frame_received) received++;
      if (framing_error) framing_errors++;
      if (rd_req && !rd_gnt) collisions++;
    end
  end

  // The lane may never take a beat while its vector waits.
  always @(negedge clk) begin
    if (!rst && syn_valid) begin
      check(!s_tready, "tready high while a vector waits");
    end
  end

  // INPUT DRIVER
  task automatic send_beat(input logic [31:0] data, input logic last, input int gap_max);
    int gap;
    gap = (gap_max > 0) ? $urandom_range(gap_max) : 0;
    repeat (gap) @(negedge clk);
    s_tvalid = 1'b1;
    s_tdata = data;
    s_tlast = last;
    while (!s_tready) @(negedge clk);
    @(posedge clk);
    last_beat_time = $time;
    @(negedge clk);
    s_tvalid = 1'b0;
    s_tlast = 1'b0;
  endtask

  task automatic send_frame(input int frame, input int gap_max);
    int errored;
    errored = (expected_vector(frame) != '0);
    for (int i = 0; i < Beats; i++) begin
      if (i == Beats - 1) begin
        good_frames.push_back(frame);
        if (errored) vector_frames.push_back(frame);
      end
      send_beat(beats[frame * Beats + i], i == Beats - 1, gap_max);
    end
  endtask

  task automatic send_junk(input int count, input bit last_at_end);
    for (int i = 0; i < count; i++) begin
      send_beat($urandom, last_at_end && (i == count - 1), 1);
    end
  endtask

  // STREAM DRIVER
  // tvalid is held high from beat to beat, so the next beat is on offer in
  // the cycle after a handshake. lane_tready does not follow lane_tvalid
  // within a cycle, so its value at the falling edge is the one at the next
  // rising edge.
  int beats_taken = 0;
  int stream_frame = 0;
  int stream_beat = 0;

  task automatic offer_cycle(input logic [31:0] data, input logic last, output bit taken);
    s_tvalid = 1'b1;
    s_tdata = data;
    s_tlast = last;
    taken = s_tready;
    @(negedge clk);
    if (taken) begin
      beats_taken++;
      last_beat_time = $time - 0.5ns;
    end
  endtask

  task automatic offer_beat(input logic [31:0] data, input logic last, input string what);
    bit taken;
    int waited;
    waited = 0;
    do begin
      offer_cycle(data, last, taken);
      waited++;
    end while (!taken && waited < 400);
    check(taken, $sformatf("%s not taken in %0d cycles", what, waited));
  endtask

  // Good frames from stream_frame and stream_beat on, for a number of cycles
  // or up to the end of the frame on offer. The beat on offer at the end stays
  // on offer.
  task automatic stream_frames(input int cycles, input bit to_frame_end);
    bit taken;
    bit ended;
    int count;
    ended = 1'b0;
    count = 0;
    while (to_frame_end ? !ended : count < cycles) begin
      offer_cycle(beats[stream_frame * Beats + stream_beat], stream_beat == Beats - 1, taken);
      count++;
      if (taken && stream_beat == Beats - 1) begin
        good_frames.push_back(stream_frame);
        if (expected_vector(stream_frame) != '0) vector_frames.push_back(stream_frame);
        stream_frame = (stream_frame + 1) % VectorFrames;
        stream_beat = 0;
        ended = 1'b1;
      end else if (taken) begin
        stream_beat++;
      end
      if (to_frame_end && count > 4000) begin
        check(1'b0, $sformatf("frame %0d stopped at beat %0d", stream_frame, stream_beat));
        break;
      end
    end
  endtask

  // A frame of length beats, its lane_tlast on the last, in which the enable
  // is cleared as beat disable_beat is offered. A good frame runs at full rate
  // before it, and good frames follow it at once. Once its lane_tlast is
  // taken, the disabled lane takes no beat and reports no frame beyond the
  // one before and this one, if good. With the enable set again the good
  // frame on offer is taken and decoded.
  task automatic disable_in_frame(input string name, input int length, input int disable_beat, input bit good);
    int  seen_errors;
    int  seen_received;
    int  seen_taken;
    int  first_late;
    seen_errors = framing_errors;
    seen_received = received;
    stream_frames(0, 1'b1);

    // Frame in which the enable is cleared
    for (int i = 0; i < length; i++) begin
      if (i == disable_beat) enable = 1'b0;
      offer_beat(good ? beats[stream_frame * Beats + i] : $urandom, i == length - 1,
                 $sformatf("%s: beat %0d", name, i));
    end
    if (good) begin
      good_frames.push_back(stream_frame);
      if (expected_vector(stream_frame) != '0) vector_frames.push_back(stream_frame);
      stream_frame = (stream_frame + 1) % VectorFrames;
    end

    // Good frames offered at once
    seen_taken = beats_taken;
    first_late = -1;
    for (int cycle = 1; cycle <= 600; cycle++) begin
      stream_frames(1, 1'b0);
      if (first_late < 0 && beats_taken != seen_taken) first_late = cycle;
    end
    check(first_late < 0, $sformatf("%s: disabled lane took a beat %0d cycles after lane_tlast, %0d beats in all",
                                    name, first_late, beats_taken - seen_taken));
    check(received == seen_received + 1 + int'(good),
          $sformatf("%s: %0d frames received, expected %0d", name, received - seen_received, 1 + int'(good)));
    check(framing_errors == seen_errors + int'(!good),
          $sformatf("%s: %0d framing errors, expected %0d", name, framing_errors - seen_errors, int'(!good)));

    // Enabled again
    enable = 1'b1;
    seen_received = received;
    stream_frames(0, 1'b1);
    s_tvalid = 1'b0;
    s_tlast = 1'b0;
    repeat (600) @(negedge clk);
    check(received == seen_received + 1, $sformatf("%s: good frame after the enable is set again not received", name));
    check(good_frames.size() == 0, $sformatf("%s: %0d frames not read out", name, good_frames.size()));
    check(idle, $sformatf("%s: lane not idle", name));
  endtask

  // LATENCY
  // From the edge that takes beat 271 to the first cycle with the vector or
  // the clean head on offer.
  always @(negedge clk) begin
    if (!rst && dut.fold_end) begin
      latency_last = int'(($time + 0.5ns - last_beat_time) / 1ns);
      if (latency_last > latency_max) latency_max = latency_last;
    end
  end

  // QUEUE MODEL
  initial begin
    forever begin
      @(negedge clk);
      if (!rst && syn_valid && !syn_grant) begin
        int frame;
        repeat ($urandom_range(grant_delay_max)) @(negedge clk);
        check(vector_frames.size() > 0, "vector with no errored frame sent");
        if (vector_frames.size() > 0) begin
          frame = vector_frames.pop_front();
          check(syn_vector == expected_vector(frame),
                $sformatf("outer syndromes of frame %0d: %h", frame, syn_vector));
        end
        syn_grant = 1'b1;
        @(negedge clk);
        syn_grant = 1'b0;
      end
    end
  end

  // GATHER MODEL
  initial begin
    forever begin
      @(negedge clk);
      if (!rst && head_valid && reads_enabled) begin
        int frame;
        int issued;
        int returned;
        frame = good_frames.pop_front();
        check(head_clean == (expected_vector(frame) == '0),
              $sformatf("head_clean of frame %0d", frame));
        check(head_seq == 16'(expected_seq), $sformatf("head_seq %0d, expected %0d", head_seq, expected_seq));
        expected_seq++;
        issued = 0;
        returned = 0;
        while (returned < Rows) begin
          if (rd_data_valid) begin
            check(rd_data == expected_row(frame, returned),
                  $sformatf("frame %0d row %0d read %h", frame, returned, rd_data));
            returned++;
          end
          if (issued < Rows && $urandom_range(3) != 0) begin
            rd_req = 1'b1;
            rd_row = 7'(issued);
          end else begin
            rd_req = 1'b0;
          end
          #0.1;
          if (rd_req && rd_gnt) issued++;
          @(negedge clk);
          if (rst) break;
        end
        rd_req = 1'b0;
        head_done = 1'b1;
        @(negedge clk);
        head_done = 1'b0;
      end
    end
  end

  // SEQUENCE
  initial begin
    string dir;
    int seen;
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({dir, "/frames_in.hex"}, beats);
    $readmemh({dir, "/outer_syndromes.hex"}, outer);

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // Back-to-back frames at full rate, then with gaps, against reads.
    $display("case: frames at full rate");
    for (int f = 0; f < 4; f++) send_frame(f, 0);
    $display("case: frames with gaps");
    for (int f = 4; f < VectorFrames; f++) send_frame(f, 2);
    repeat (300) @(negedge clk);
    check(good_frames.size() == 0, "frames left in the frame order");
    check(received == VectorFrames, $sformatf("frame_received %0d", received));
    check(collisions > 0, "no read met a row write");
    check(latency_max == 4, $sformatf("lane latency %0d cycles", latency_max));
    check(idle, "lane not idle after the frames drained");

    // Short frame, then a good one.
    $display("case: short frame");
    seen = framing_errors;
    send_junk(100, 1'b1);
    send_frame(1, 0);
    repeat (200) @(negedge clk);
    check(framing_errors == seen + 1, "short frame not counted");

    // Frame of one beat.
    $display("case: one-beat frame");
    seen = framing_errors;
    send_junk(1, 1'b1);
    send_frame(2, 0);
    repeat (200) @(negedge clk);
    check(framing_errors == seen + 1, "one-beat frame not counted");

    // Long frame: 272 beats without tlast, then discard up to the next tlast.
    $display("case: long frame");
    seen = framing_errors;
    send_junk(Beats, 1'b0);
    send_junk(30, 1'b1);
    send_frame(3, 1);
    repeat (200) @(negedge clk);
    check(framing_errors == seen + 1, "long frame not counted");
    check(good_frames.size() == 0, "frames lost after framing errors");

    // Slots full: three frames held, the fourth waits.
    $display("case: three slots held");
    reads_enabled = 1'b0;
    for (int f = 0; f < 3; f++) send_frame(f + 1, 0);
    repeat (20) @(negedge clk);
    s_tvalid = 1'b1;
    s_tdata = beats[4 * Beats];
    s_tlast = 1'b0;
    repeat (50) begin
      @(negedge clk);
      check(!s_tready, "tready high with every slot held");
    end
    s_tvalid = 1'b0;
    reads_enabled = 1'b1;
    send_frame(4, 0);
    repeat (600) @(negedge clk);
    check(good_frames.size() == 0, "frames lost after the slots freed");

    // Disabled lane: nothing is taken at a frame boundary.
    $display("case: disabled lane");
    enable = 1'b0;
    repeat (3) @(negedge clk);
    s_tvalid = 1'b1;
    repeat (20) begin
      @(negedge clk);
      check(!s_tready, "tready high on a disabled lane");
    end
    s_tvalid = 1'b0;
    check(idle, "disabled lane not idle");
    enable = 1'b1;

    // No configuration yet, then BIST: tready stays low with tvalid high.
    $display("case: configuration not taken, BIST");
    config_valid = 1'b0;
    s_tvalid = 1'b1;
    repeat (20) begin
      @(negedge clk);
      check(!s_tready, "tready high before the configuration is taken");
    end
    config_valid = 1'b1;
    bist_active = 1'b1;
    repeat (20) begin
      @(negedge clk);
      check(!s_tready, "tready high during BIST");
    end
    bist_active = 1'b0;
    s_tvalid = 1'b0;
    send_frame(7, 0);
    repeat (300) @(negedge clk);
    check(good_frames.size() == 0, "frame lost after BIST");

    // Core reset in mid-frame: the rest of the frame ends short.
    $display("case: reset in mid-frame");
    fork
      begin
        for (int i = 0; i < 150; i++) send_beat(beats[5 * Beats + i], 1'b0, 0);
      end
    join
    rst = 1'b1;
    repeat (4) @(negedge clk);
    good_frames.delete();
    vector_frames.delete();
    expected_seq = 0;
    rst = 1'b0;
    seen = framing_errors;
    for (int i = 150; i < Beats; i++) send_beat(beats[5 * Beats + i], i == Beats - 1, 0);
    send_frame(6, 0);
    repeat (300) @(negedge clk);
    check(framing_errors == seen + 1, "cut frame after reset not dropped");
    check(good_frames.size() == 0, "frame lost after reset");

    // Enough frames to carry the sequence number past 255.
    $display("case: sequence number past 255");
    for (int f = 0; f < 258; f++) send_frame(f % VectorFrames, 0);
    repeat (300) @(negedge clk);
    check(good_frames.size() == 0, "frames lost in the long run");
    check(expected_seq == 259, $sformatf("%0d frames since reset", expected_seq));

    // Lane disabled in a frame, with the next frame offered in the cycle after
    // its lane_tlast. Each case runs twice, the enable cleared one beat apart,
    // because a disabled lane may take beats at any rate.
    for (int phase = 0; phase < 2; phase++) begin
      $display("case: disabled in a good frame");
      disable_in_frame("good frame", Beats, 150 + phase, 1'b1);
      $display("case: disabled in a short frame");
      disable_in_frame("short frame", 120, 55 + phase, 1'b0);
      $display("case: disabled while a long frame counts");
      disable_in_frame("long frame", Beats + 30, 200 + phase, 1'b0);
      $display("case: disabled while a long frame is discarded");
      disable_in_frame("long frame tail", Beats + 40, Beats + 10 + phase, 1'b0);
    end

    if (errors == 0) begin
      $display("PASS ecc_lane_tb: lane latency %0d cycles, %0d read collisions", latency_max, collisions);
    end else begin
      $fatal(1, "FAIL ecc_lane_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL ecc_lane_tb: time-out");
  end

endmodule
