`timescale 1ns/1ps

module ecc_port_gather_tb;

  localparam int Port = 1;
  localparam int Decoders = 2;
  localparam int Rows = 68;
  localparam int Frames = 48;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DUT
  logic [Decoders-1:0]   vd_valid = '0;
  logic [Decoders*3-1:0] vd_lane = '0;
  logic [Decoders*2-1:0] vd_slot = '0;
  logic [Decoders*7-1:0] vd_row = '0;
  logic [Decoders-1:0]   vd_fix = '0;
  logic [Decoders-1:0]   vd_two = '0;
  logic [Decoders*7-1:0] vd_pos0 = '0;
  logic [Decoders*7-1:0] vd_pos1 = '0;
  logic [Decoders-1:0]   vd_fail = '0;
  logic [Decoders-1:0]   vd_last = '0;
  logic [3:0]            head_valid;
  logic [7:0]            head_slot;
  logic [3:0]            head_clean;
  logic [63:0]           head_seq;
  logic [3:0]            head_done;
  logic [3:0]            rd_req;
  logic [27:0]           rd_row;
  logic [3:0]            rd_gnt;
  logic [3:0]            rd_data_valid;
  logic [511:0]          rd_data;
  logic                  m_valid;
  logic                  m_ready;
  logic [127:0]          m_data;
  logic                  m_last;
  logic [1:0]            m_user;
  logic [2:0]            m_id;
  logic                  out_idle;
  logic                  port_clk;
  logic                  frame_clean;
  logic                  frame_corrected;
  logic                  frame_uncorrectable;
  logic [3:0]            rows_corrected;
  logic [4:0]            bits_corrected;
  logic                  gather_idle;
  logic                  out_tvalid;
  logic                  out_tready = 1'b0;
  logic [127:0]          out_tdata;
  logic                  out_tlast;
  logic [1:0]            out_tuser;
  logic [2:0]            out_tid;

  ecc_port_gather #(
    .PORT         (Port),
    .NUM_DECODERS (Decoders)
  ) dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .bist_active         (1'b0),
    .vd_valid            (vd_valid),
    .vd_lane             (vd_lane),
    .vd_slot             (vd_slot),
    .vd_row              (vd_row),
    .vd_fix              (vd_fix),
    .vd_two              (vd_two),
    .vd_pos0             (vd_pos0),
    .vd_pos1             (vd_pos1),
    .vd_fail             (vd_fail),
    .vd_last             (vd_last),
    .head_valid          (head_valid),
    .head_slot           (head_slot),
    .head_clean          (head_clean),
    .head_seq            (head_seq),
    .head_done           (head_done),
    .rd_req              (rd_req),
    .rd_row              (rd_row),
    .rd_gnt              (rd_gnt),
    .rd_data_valid       (rd_data_valid),
    .rd_data             (rd_data),
    .m_valid             (m_valid),
    .m_ready             (m_ready),
    .m_data              (m_data),
    .m_last              (m_last),
    .m_user              (m_user),
    .m_id                (m_id),
    .out_idle            (out_idle),
    .port_clk            (port_clk),
    .frame_clean         (frame_clean),
    .frame_corrected     (frame_corrected),
    .frame_uncorrectable (frame_uncorrectable),
    .rows_corrected      (rows_corrected),
    .bits_corrected      (bits_corrected),
    .idle                (gather_idle)
  );

  ecc_out_port u_out (
    .clk         (port_clk),
    .rst         (rst),
    .bist_active (1'b0),
    .s_valid     (m_valid),
    .s_ready     (m_ready),
    .s_data      (m_data),
    .s_last      (m_last),
    .s_user      (m_user),
    .s_id        (m_id),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .out_tid     (out_tid),
    .idle        (out_idle)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // FRAMES
  // Each frame has its sent rows, the rows as stored in the lane buffer
  // (with the injected bit errors) and its correction records.
  logic [127:0] sent [Frames][Rows];
  logic [127:0] stored [Frames][Rows];
  int           frame_lane [Frames];
  int           frame_slot [Frames];
  int           frame_seq [Frames];
  bit           frame_clean_flag [Frames];
  bit           frame_fail [Frames];
  int           fail_row [Frames];
  bit           bad [Frames][Rows];
  bit           bad_two [Frames][Rows];
  int           bad_pos0 [Frames][Rows];
  int           bad_pos1 [Frames][Rows];
  int           bad_rows [Frames];
  int           bad_bits [Frames];
  int           frames_made = 0;

  function automatic void make_frame(input int f, input int lane, input int kind, input int first_bad);
    int count;
    frame_lane[f] = lane;
    frame_clean_flag[f] = (kind == 0);
    frame_fail[f] = (kind == 2);
    fail_row[f] = $urandom_range(Rows - 1);
    bad_rows[f] = 0;
    bad_bits[f] = 0;
    for (int j = 0; j < Rows; j++) begin
      sent[f][j] = {$urandom, $urandom, $urandom, $urandom};
      bad[f][j] = 1'b0;
    end
    count = (kind == 0) ? 0 : $urandom_range(1, 6);
    if (first_bad >= 0) begin
      bad[f][first_bad] = 1'b1;
      count = count - 1;
    end
    while (count > 0) begin
      int j;
      j = $urandom_range(Rows - 1);
      if (!bad[f][j]) begin
        bad[f][j] = 1'b1;
        count--;
      end
    end
    for (int j = 0; j < Rows; j++) begin
      stored[f][j] = sent[f][j];
      if (bad[f][j]) begin
        bad_two[f][j] = $urandom_range(1);
        bad_pos0[f][j] = $urandom_range(127);
        bad_pos1[f][j] = (bad_pos0[f][j] + $urandom_range(1, 127)) % 128;
        stored[f][j][bad_pos0[f][j]] = ~stored[f][j][bad_pos0[f][j]];
        if (bad_two[f][j]) stored[f][j][bad_pos1[f][j]] = ~stored[f][j][bad_pos1[f][j]];
        bad_rows[f]++;
        bad_bits[f] += bad_two[f][j] ? 2 : 1;
      end
    end
  endfunction

  // LANE MODELS
  // Up to three frames a lane, in arrival order. A read is refused one cycle
  // in four, as a lane refuses it before a row write, and its data comes
  // three cycles after the request.
  int  lane_queue [4][$];           // frames in the buffer, oldest first
  int  lane_pending [4][$];         // frames still to arrive
  int  lane_seq [4];
  bit  slot_used [4][3];
  int  decode_jobs [$];
  bit  read_pipe1 [4];
  int  read_row1 [4];
  bit  read_pipe2 [4];
  int  read_row2 [4];
  int  refuse_percent = 25;
  int  arrival_percent = 12;

  logic [3:0] refuse = '0;
  assign rd_gnt = ~refuse;

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      read_pipe1[i] <= rd_req[i] & rd_gnt[i];
      read_row1[i] <= int'(rd_row[7*i +: 7]);
      read_pipe2[i] <= read_pipe1[i];
      read_row2[i] <= read_row1[i];
      rd_data_valid[i] <= read_pipe2[i];
      if (read_pipe2[i]) begin
        rd_data[128*i +: 128] <= stored[lane_queue[i][0]][read_row2[i]];
      end
    end
  end

  // Drive and sample at the falling edge, where the design's signals are stable.
  always @(negedge clk) begin
    for (int i = 0; i < 4; i++) begin
      refuse[i] <= ($urandom_range(99) < refuse_percent);
      if (!rst && head_done[i]) begin
        int f;
        check(lane_queue[i].size() > 0, "head_done with no head frame");
        f = lane_queue[i].pop_front();
        slot_used[i][frame_slot[f]] = 1'b0;
      end
      if (!rst && lane_queue[i].size() < 3 && lane_pending[i].size() > 0 && $urandom_range(99) < arrival_percent) begin
        int f;
        int s;
        f = lane_pending[i].pop_front();
        s = 0;
        while (slot_used[i][s]) s++;
        slot_used[i][s] = 1'b1;
        frame_slot[f] = s;
        frame_seq[f] = lane_seq[i];
        lane_seq[i]++;
        lane_queue[i].push_back(f);
        if (!frame_clean_flag[f]) decode_jobs.push_back(f);
      end
      head_valid[i] = (lane_queue[i].size() > 0);
      head_slot[2*i +: 2] = head_valid[i] ? 2'(frame_slot[lane_queue[i][0]]) : 2'd0;
      head_clean[i] = head_valid[i] ? frame_clean_flag[lane_queue[i][0]] : 1'b0;
      head_seq[16*i +: 16] = head_valid[i] ? 16'(frame_seq[lane_queue[i][0]]) : 16'd0;
    end
  end

  // DECODER MODELS
  // Each decoder takes the oldest job and issues one verdict a row in row
  // order, with gaps. Jobs with a negative number are frames of the other
  // port, whose verdicts this gather must ignore.
  int verdict_gap_max = 2;
  int first_verdict_time = -1;
  int last_verdict_time = -1;

  task automatic run_decoder(input int d);
    forever begin
      int f;
      bit foreign;
      @(negedge clk);
      if (rst || decode_jobs.size() == 0) continue;
      f = decode_jobs.pop_front();
      foreign = (f < 0);
      for (int j = 0; j < Rows; j++) begin
        repeat ($urandom_range(verdict_gap_max)) @(negedge clk);
        vd_valid[d] = 1'b1;
        vd_lane[3*d +: 3] = foreign ? 3'($urandom_range(3)) + 3'(4 * (1 - Port)) : 3'(4 * Port + frame_lane[f]);
        vd_slot[2*d +: 2] = foreign ? 2'($urandom_range(2)) : 2'(frame_slot[f]);
        vd_row[7*d +: 7] = 7'(j);
        vd_fix[d] = foreign ? 1'b1 : bad[f][j];
        vd_two[d] = foreign ? 1'b1 : bad_two[f][j];
        vd_pos0[7*d +: 7] = foreign ? 7'($urandom) : 7'(bad_pos0[f][j]);
        vd_pos1[7*d +: 7] = foreign ? 7'($urandom) : 7'(bad_pos1[f][j]);
        vd_fail[d] = foreign ? 1'b0 : (frame_fail[f] && j >= fail_row[f]);
        vd_last[d] = (j == Rows - 1);
        if (j == 0) first_verdict_time = int'($time);
        if (j == Rows - 1) last_verdict_time = int'($time);
        @(negedge clk);
        vd_valid[d] = 1'b0;
        vd_fix[d] = 1'b0;
        vd_fail[d] = 1'b0;
        vd_last[d] = 1'b0;
      end
    end
  endtask

  initial run_decoder(0);
  initial run_decoder(1);

  // OUTPUT CHECKER
  int  out_frame = -1;
  int  out_row = 0;
  int  frames_out = 0;
  int  count_clean = 0;
  int  count_corrected = 0;
  int  count_uncorrectable = 0;
  int  sum_rows = 0;
  int  sum_bits = 0;
  int  pulse_clean = 0;
  int  pulse_corrected = 0;
  int  pulse_uncorrectable = 0;
  int  pulse_rows = 0;
  int  pulse_bits = 0;
  int  lane_out [4][$];             // frames expected out of each lane, in order
  int  ready_percent = 70;
  int  first_out_time = -1;
  int  status_time = -1;
  int  lane_order [$];              // lanes in the order their frames left

  int  both_decoders = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (vd_valid == 2'b11 && vd_lane[2] == 1'(Port) && vd_lane[5] == 1'(Port)) both_decoders++;
      if (frame_clean) pulse_clean++;
      if (frame_corrected) begin
        pulse_corrected++;
        pulse_rows += int'(rows_corrected);
        pulse_bits += int'(bits_corrected);
      end
      if (frame_uncorrectable) pulse_uncorrectable++;
      if (out_tvalid && first_out_time < 0) first_out_time = int'($time);
    end
  end

  always @(negedge clk) begin
    out_tready = ($urandom_range(99) < ready_percent);
    if (!rst && out_tvalid && out_tready) begin
      if (out_frame < 0) begin
        int lane;
        lane = int'(out_tid) - 4 * Port;
        check(out_tid[2] == 1'(Port), "beat for a lane of the other port");
        check(out_tuser == 2'b01, "frame does not start with row 0");
        check(lane_out[lane].size() > 0, "frame from a lane with none due");
        out_frame = lane_out[lane].pop_front();
        out_row = 0;
        lane_order.push_back(lane);
      end
      check(int'(out_tid) == 4 * Port + frame_lane[out_frame], "lane changed within a frame");
      if (out_row < Rows) begin
        check(out_tuser == ((out_row == 0) ? 2'b01 : 2'b00), "row tuser");
        check(!out_tlast, "tlast on a row");
        if (!frame_fail[out_frame]) begin
          check(out_tdata == sent[out_frame][out_row],
                $sformatf("frame %0d row %0d: %h, sent %h", out_frame, out_row, out_tdata,
                          sent[out_frame][out_row]));
        end
        out_row++;
      end else begin
        logic [1:0] verdict;
        verdict = frame_clean_flag[out_frame] ? 2'd0 : (frame_fail[out_frame] ? 2'd2 : 2'd1);
        check(out_tuser == 2'b10 && out_tlast, "status beat marks");
        check(out_tdata[1:0] == verdict, $sformatf("frame %0d verdict %0d", out_frame, out_tdata[1:0]));
        check(out_tdata[18:16] == 3'(4 * Port + frame_lane[out_frame]), "status lane");
        check(out_tdata[47:32] == 16'(frame_seq[out_frame]), "status sequence number");
        if (verdict == 2'd1) begin
          check(out_tdata[7:4] == 4'(bad_rows[out_frame]), "rows corrected");
          check(out_tdata[12:8] == 5'(bad_bits[out_frame]), "bits corrected");
          count_corrected++;
          sum_rows += bad_rows[out_frame];
          sum_bits += bad_bits[out_frame];
        end else if (verdict == 2'd0) begin
          check(out_tdata[12:4] == '0, "counts of a clean frame");
          count_clean++;
        end else begin
          count_uncorrectable++;
        end
        check(out_tdata[127:48] == '0 && out_tdata[31:19] == '0 && out_tdata[15:13] == '0
              && out_tdata[3:2] == '0, "status reserved bits");
        frames_out++;
        out_frame = -1;
        if (status_time < 0) status_time = int'($time);
      end
    end
  end

  // SEQUENCE
  task automatic add_frame(input int lane, input int kind, input int first_bad);
    make_frame(frames_made, lane, kind, first_bad);
    lane_pending[lane].push_back(frames_made);
    lane_out[lane].push_back(frames_made);
    frames_made++;
  endtask

  task automatic wait_drained(input int frames, input int limit);
    int waited;
    waited = 0;
    while ((frames_out < frames || !gather_idle || !out_idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(frames_out == frames, $sformatf("%0d of %0d frames out", frames_out, frames));
  endtask

  int latency;

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // Latency: one frame with row 0 in error on an idle port, verdicts at
    // full rate, output always ready.
    $display("case: latency");
    ready_percent = 100;
    refuse_percent = 0;
    verdict_gap_max = 0;
    add_frame(2, 1, 0);
    wait_drained(1, 2000);
    // Here the head frame appears one cycle before its first verdict, so the
    // port's root gate opens one cycle late and the frame starts one cycle
    // later than it would behind a head frame that was already waiting.
    latency = first_out_time - first_verdict_time;
    check(latency == 5, $sformatf("gather latency %0d cycles", latency));
    check(status_time - last_verdict_time == 6,
          $sformatf("status beat %0d cycles after row 67's verdict", status_time - last_verdict_time));

    // Mixed traffic: four lanes, two decoders in parallel, verdicts of the
    // other port, refused reads and output back pressure.
    $display("case: mixed traffic");
    ready_percent = 70;
    refuse_percent = 25;
    verdict_gap_max = 2;
    for (int n = 0; n < 30; n++) begin
      int kind;
      kind = $urandom_range(9);
      add_frame($urandom_range(3), (kind < 3) ? 0 : ((kind == 9) ? 2 : 1), -1);
      if (n % 4 == 0) decode_jobs.push_back(-1);
    end
    wait_drained(31, 40000);

    // Both decoders on one lane's two slots, at full verdict rate.
    $display("case: two decoders on one lane");
    verdict_gap_max = 0;
    ready_percent = 100;
    refuse_percent = 0;
    for (int n = 0; n < 3; n++) add_frame(0, 1, -1);
    add_frame(3, 1, 67);
    wait_drained(35, 5000);

    // Round robin: with every lane holding clean frames, each run of four
    // frames takes one from every lane.
    $display("case: four lanes waiting");
    lane_order.delete();
    arrival_percent = 100;
    for (int n = 0; n < 3; n++) begin
      for (int lane = 0; lane < 4; lane++) add_frame(lane, 0, -1);
    end
    wait_drained(47, 5000);
    for (int n = 0; n + 4 <= lane_order.size(); n += 4) begin
      bit [3:0] seen;
      seen = '0;
      for (int k = 0; k < 4; k++) seen[lane_order[n + k]] = 1'b1;
      check(seen == 4'hF, $sformatf("frames %0d to %0d not from all four lanes: %p", n, n + 3, lane_order));
    end

    check(pulse_clean == count_clean && pulse_corrected == count_corrected
          && pulse_uncorrectable == count_uncorrectable, "counter pulses");
    check(pulse_rows == sum_rows && pulse_bits == sum_bits, "counted rows and bits");
    check(both_decoders > 0, "no cycle with verdicts from both decoders");
    check(count_clean > 0 && count_corrected > 0 && count_uncorrectable > 0, "a verdict kind never came");
    $display("frames: %0d clean, %0d corrected, %0d uncorrectable; %0d cycles with both decoders",
             count_clean, count_corrected, count_uncorrectable, both_decoders);

    if (errors == 0) begin
      $display("PASS ecc_port_gather_tb: %0d frames, latency %0d cycles", frames_out, latency);
    end else begin
      $fatal(1, "FAIL ecc_port_gather_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL ecc_port_gather_tb: time-out");
  end

endmodule
