`timescale 1ns/1ps

module ecc_port_gather_slots_bench #(
  parameter int Port = 1
) (
  output logic done,
  output int   errors
);

  localparam int Decoders = 2;
  localparam int Rows = 68;
  localparam int Frames = 3;
  localparam int Blocker = 0;       // clean frame that holds the port
  localparam int Target = 1;        // frame whose verdicts come partly late
  localparam int Follower = 2;      // frame behind the target in its lane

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

  string case_name = "reset";
  int    error_count = 0;
  logic  finished = 1'b0;

  assign errors = error_count;
  assign done = finished;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      error_count++;
      $display("ERROR %0t: %s: %s", $time, case_name, what);
    end
  endtask

  // FRAMES
  // Kinds are 0 clean, 1 corrected and 2 uncorrectable.
  logic [127:0] sent [Frames][Rows];
  logic [127:0] stored [Frames][Rows];
  int           frame_lane [Frames];
  int           frame_slot [Frames];
  int           frame_seq [Frames];
  int           frame_kind [Frames];
  int           fail_row [Frames];
  bit           bad [Frames][Rows];
  bit           bad_two [Frames][Rows];
  int           bad_pos0 [Frames][Rows];
  int           bad_pos1 [Frames][Rows];
  int           bad_rows [Frames];
  int           bad_bits [Frames];
  int           verdicts_given [Frames];  // rows whose verdict has been driven
  int           reads_taken [Frames];
  bit           status_passed [Frames];   // status beat has left the gather
  bit           start_refused [Frames];

  function automatic void new_frame(input int f, input int lane, input int slot, input int kind);
    frame_lane[f] = lane;
    frame_slot[f] = slot;
    frame_kind[f] = kind;
    fail_row[f] = $urandom_range(Rows - 1);
    verdicts_given[f] = 0;
    reads_taken[f] = 0;
    status_passed[f] = 1'b0;
    start_refused[f] = 1'b0;
    for (int j = 0; j < Rows; j++) begin
      sent[f][j] = {$urandom, $urandom, $urandom, $urandom};
      bad[f][j] = 1'b0;
    end
  endfunction

  function automatic void corrupt_frame(input int f);
    bad_rows[f] = 0;
    bad_bits[f] = 0;
    for (int j = 0; j < Rows; j++) begin
      stored[f][j] = sent[f][j];
      bad_two[f][j] = 1'b0;
      bad_pos0[f][j] = 0;
      bad_pos1[f][j] = 0;
      if (bad[f][j]) begin
        bad_two[f][j] = 1'($urandom_range(1));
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
  // A lane can refuse its first request for row 0, which is the read that a
  // frame's start issues, so that the frame must find row 0 in its table.
  int  lane_queue [4][$];           // frames in the buffer, oldest first
  int  lane_seq [4];
  bit  hold_first [4];
  bit  read_pipe1 [4];
  int  read_row1 [4];
  bit  read_pipe2 [4];
  int  read_row2 [4];
  int  refuse_percent = 0;

  logic [3:0] refuse = '0;
  assign rd_gnt = ~refuse;

  task automatic arrive(input int f);
    frame_seq[f] = lane_seq[frame_lane[f]];
    lane_seq[frame_lane[f]]++;
    lane_queue[frame_lane[f]].push_back(f);
  endtask

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      read_pipe1[i] <= rd_req[i] & rd_gnt[i];
      read_row1[i] <= int'(rd_row[7*i +: 7]);
      read_pipe2[i] <= read_pipe1[i];
      read_row2[i] <= read_row1[i];
      rd_data_valid[i] <= read_pipe2[i];
      if (read_pipe2[i] && lane_queue[i].size() > 0) begin
        rd_data[128*i +: 128] <= stored[lane_queue[i][0]][read_row2[i]];
      end
    end
  end

  // Requests are checked before the edge that takes them. Row j of a frame
  // with verdicts may be requested in the cycle of its verdict at the earliest.
  always @(posedge clk) begin
    if (!rst) begin
      check($onehot0(rd_req), $sformatf("read requests %b on several lanes", rd_req));
      for (int i = 0; i < 4; i++) begin
        if (rd_req[i] && lane_queue[i].size() == 0) begin
          check(1'b0, $sformatf("read request on lane %0d with no head frame", i));
        end else if (rd_req[i] && frame_kind[lane_queue[i][0]] != 0) begin
          check(int'(rd_row[7*i +: 7]) < verdicts_given[lane_queue[i][0]],
                $sformatf("frame %0d: row %0d requested with %0d verdicts in", lane_queue[i][0],
                          rd_row[7*i +: 7], verdicts_given[lane_queue[i][0]]));
        end
      end
    end
  end

  // The gather moves on only at its own clock's edges. A new head frame on
  // lane 0 can raise rd_req in the cycle before the root gate opens, and the
  // request is made again at the next edge.
  always @(posedge port_clk) begin
    if (!rst) begin
      for (int i = 0; i < 4; i++) begin
        if (rd_req[i] && lane_queue[i].size() > 0) begin
          int f;
          int row;
          f = lane_queue[i][0];
          row = int'(rd_row[7*i +: 7]);
          check(row == reads_taken[f], $sformatf("frame %0d: row %0d requested, row %0d due", f, row,
                                                 reads_taken[f]));
          if (rd_gnt[i]) begin
            reads_taken[f]++;
          end else if (hold_first[i] && row == 0) begin
            hold_first[i] = 1'b0;
            start_refused[f] = 1'b1;
          end
        end
      end
    end
  end

  // Drive and sample at the falling edge, where the design's signals are stable.
  always @(negedge clk) begin
    for (int i = 0; i < 4; i++) begin
      refuse[i] <= hold_first[i] | ($urandom_range(99) < refuse_percent);
      if (!rst && head_done[i]) begin
        if (lane_queue[i].size() == 0) begin
          check(1'b0, $sformatf("head_done on lane %0d with no head frame", i));
        end else begin
          int f;
          f = lane_queue[i].pop_front();
          check(status_passed[f], $sformatf("frame %0d: head_done before its status beat", f));
        end
      end
      head_valid[i] = (lane_queue[i].size() > 0);
      head_slot[2*i +: 2] = head_valid[i] ? 2'(frame_slot[lane_queue[i][0]]) : 2'd0;
      head_clean[i] = head_valid[i] ? (frame_kind[lane_queue[i][0]] == 0) : 1'b0;
      head_seq[16*i +: 16] = head_valid[i] ? 16'(frame_seq[lane_queue[i][0]]) : 16'd0;
    end
  end

  // DECODER MODELS
  // Called at a falling edge. A verdict is held for one cycle.
  task automatic drive_verdict(input int d, input int lane, input int slot, input int row, input bit fix,
                               input bit two, input int pos0, input int pos1, input bit fail);
    vd_valid[d] = 1'b1;
    vd_lane[3*d +: 3] = 3'(lane);
    vd_slot[2*d +: 2] = 2'(slot);
    vd_row[7*d +: 7] = 7'(row);
    vd_fix[d] = fix;
    vd_two[d] = two;
    vd_pos0[7*d +: 7] = 7'(pos0);
    vd_pos1[7*d +: 7] = 7'(pos1);
    vd_fail[d] = fail;
    vd_last[d] = (row == Rows - 1);
    @(negedge clk);
    vd_valid[d] = 1'b0;
    vd_fix[d] = 1'b0;
    vd_fail[d] = 1'b0;
    vd_last[d] = 1'b0;
  endtask

  task automatic send_rows(input int d, input int f, input int first, input int last, input int gap_max);
    for (int j = first; j <= last; j++) begin
      repeat ($urandom_range(gap_max)) @(negedge clk);
      verdicts_given[f] = j + 1;
      drive_verdict(d, 4 * Port + frame_lane[f], frame_slot[f], j, bad[f][j], bad_two[f][j],
                    bad_pos0[f][j], bad_pos1[f][j], (frame_kind[f] == 2) && (j >= fail_row[f]));
    end
  endtask

  // Verdicts for the same lane and slot numbers on the other port.
  task automatic send_foreign(input int d, input int lane, input int slot, input int rows);
    for (int j = 0; j < rows; j++) begin
      drive_verdict(d, 4 * (1 - Port) + lane, slot, j, 1'b1, 1'b1, $urandom_range(127),
                    $urandom_range(127), 1'b0);
    end
  endtask

  // GATHER OUTPUT
  // A frame's status beat may leave the gather only after row 67's verdict.
  int gather_order [$];

  always @(posedge clk) begin
    if (!rst && m_valid && m_ready && m_last) begin
      if (gather_order.size() == 0) begin
        check(1'b0, "status beat with no frame due");
      end else begin
        int f;
        f = gather_order.pop_front();
        check(frame_kind[f] == 0 || verdicts_given[f] == Rows,
              $sformatf("frame %0d: status beat left the gather with %0d verdicts in", f, verdicts_given[f]));
        status_passed[f] = 1'b1;
      end
    end
  end

  // PORT CHECKER
  int expected_out [$];
  int out_frame = -1;
  int out_row = 0;
  int frames_out = 0;
  int ready_percent = 0;
  int status_verdicts [3];
  int status_rows = 0;
  int status_bits = 0;
  int pulses [3];
  int pulse_rows = 0;
  int pulse_bits = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (frame_clean) pulses[0]++;
      if (frame_corrected) begin
        pulses[1]++;
        pulse_rows += int'(rows_corrected);
        pulse_bits += int'(bits_corrected);
      end
      if (frame_uncorrectable) pulses[2]++;
    end
  end

  always @(negedge clk) begin
    out_tready = ($urandom_range(99) < ready_percent);
    if (!rst && out_tvalid && out_tready) begin
      if (out_frame < 0) begin
        check(expected_out.size() > 0, "beat with no frame due");
        out_frame = (expected_out.size() > 0) ? expected_out.pop_front() : 0;
        out_row = 0;
        check(out_tuser == 2'b01, $sformatf("frame %0d does not start with row 0", out_frame));
      end
      check(int'(out_tid) == 4 * Port + frame_lane[out_frame],
            $sformatf("frame %0d: beat %0d with tid %0d", out_frame, out_row, out_tid));
      if (out_row < Rows) begin
        check(out_tuser == ((out_row == 0) ? 2'b01 : 2'b00) && !out_tlast,
              $sformatf("frame %0d row %0d: tuser %b tlast %b", out_frame, out_row, out_tuser, out_tlast));
        if (frame_kind[out_frame] != 2) begin
          check(out_tdata == sent[out_frame][out_row],
                $sformatf("frame %0d row %0d: %h, sent %h", out_frame, out_row, out_tdata,
                          sent[out_frame][out_row]));
        end
        out_row++;
      end else begin
        logic [1:0] verdict;
        verdict = 2'(frame_kind[out_frame]);
        check(out_tuser == 2'b10 && out_tlast, $sformatf("frame %0d: status beat marks", out_frame));
        check(out_tdata[1:0] == verdict, $sformatf("frame %0d: verdict %0d, expected %0d", out_frame,
                                                   out_tdata[1:0], verdict));
        check(out_tdata[18:16] == 3'(4 * Port + frame_lane[out_frame]), $sformatf("frame %0d: status lane",
                                                                                   out_frame));
        check(out_tdata[47:32] == 16'(frame_seq[out_frame]), $sformatf("frame %0d: status sequence number",
                                                                        out_frame));
        if (verdict == 2'd1) begin
          check(out_tdata[7:4] == 4'(bad_rows[out_frame]) && out_tdata[12:8] == 5'(bad_bits[out_frame]),
                $sformatf("frame %0d: %0d rows and %0d bits corrected, expected %0d and %0d", out_frame,
                          out_tdata[7:4], out_tdata[12:8], bad_rows[out_frame], bad_bits[out_frame]));
          status_rows += bad_rows[out_frame];
          status_bits += bad_bits[out_frame];
        end else if (verdict == 2'd0) begin
          check(out_tdata[12:4] == '0, $sformatf("frame %0d: counts of a clean frame", out_frame));
        end
        check(out_tdata[127:48] == '0 && out_tdata[31:19] == '0 && out_tdata[15:13] == '0
              && out_tdata[3:2] == '0, $sformatf("frame %0d: status reserved bits", out_frame));
        status_verdicts[verdict]++;
        frames_out++;
        out_frame = -1;
      end
    end
  end

  // CASES
  // Each case starts from reset, so that a failure names its own slot. The
  // blocker holds the port with its output stopped while the target's first
  // rows get their verdicts, so the target starts with those rows in its
  // table and must then wait at the first row without one.
  task automatic reset_bench();
    rst = 1'b1;
    ready_percent = 0;
    refuse_percent = 0;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      lane_queue[i].delete();
      lane_seq[i] = 0;
      hold_first[i] = 1'b0;
    end
    expected_out.delete();
    gather_order.delete();
    out_frame = -1;
    frames_out = 0;
    status_rows = 0;
    status_bits = 0;
    pulse_rows = 0;
    pulse_bits = 0;
    for (int v = 0; v < 3; v++) begin
      status_verdicts[v] = 0;
      pulses[v] = 0;
    end
    rst = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic run_case(input int lane, input int slot, input bit refused_start);
    int known;                      // target rows with a verdict before it starts
    int waited;
    int errors_before;

    case_name = $sformatf("port %0d lane %0d slot %0d, start read %s", Port, 4 * Port + lane, slot,
                          refused_start ? "refused" : "granted");
    reset_bench();
    errors_before = error_count;

    // Frames
    known = 1 + (6 * (3 * lane + slot) + 29 * int'(refused_start)) % 60;
    new_frame(Blocker, (lane + 2) % 4, (slot + 1) % 3, 0);
    new_frame(Target, lane, slot, 1);
    bad[Target][known - 1] = 1'b1;
    bad[Target][known] = 1'b1;
    bad[Target][known + 3] = 1'b1;
    bad[Target][Rows - 1] = 1'b1;
    if (refused_start) bad[Target][0] = 1'b1;
    new_frame(Follower, lane, (slot + 2) % 3, refused_start ? 2 : 1);
    for (int n = $urandom_range(1, 6); n > 0; ) begin
      int j;
      j = $urandom_range(Rows - 1);
      if (!bad[Follower][j]) begin
        bad[Follower][j] = 1'b1;
        n--;
      end
    end
    for (int f = 0; f < Frames; f++) corrupt_frame(f);
    expected_out = '{Blocker, Target, Follower};
    gather_order = '{Blocker, Target, Follower};

    // Blocker holds the port
    arrive(Blocker);
    repeat (20) @(negedge clk);
    check(reads_taken[Blocker] > 0, "blocker did not start");

    // Early verdicts while the port is held
    hold_first[lane] = refused_start;
    arrive(Target);
    arrive(Follower);
    fork
      begin
        send_rows(0, Target, 0, known - 1, 2);
        send_foreign(0, lane, slot, 12);
      end
      send_rows(1, Follower, 0, Rows - 1, 1);
    join
    check(reads_taken[Target] == 0, "target read while the blocker held the port");

    // Rows from the table
    ready_percent = 100;
    waited = 0;
    while (reads_taken[Target] < known && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    check(reads_taken[Target] == known, $sformatf("%0d of the %0d target rows in the table read",
                                                  reads_taken[Target], known));
    check(start_refused[Target] == refused_start, "start read not refused as set");
    repeat (30) @(negedge clk);
    check(reads_taken[Target] == known, $sformatf("%0d target rows read with %0d verdicts in",
                                                  reads_taken[Target], known));

    // Late verdicts with back pressure and refused reads
    ready_percent = 70;
    refuse_percent = 25;
    send_rows(0, Target, known, Rows - 1, 3);
    waited = 0;
    while ((frames_out < Frames || !gather_idle || !out_idle) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    check(frames_out == Frames, $sformatf("%0d of %0d frames out", frames_out, Frames));
    check(gather_order.size() == 0 && lane_queue[lane].size() == 0, "frames left in the gather's lanes");
    check(pulses[0] == status_verdicts[0] && pulses[1] == status_verdicts[1]
          && pulses[2] == status_verdicts[2], $sformatf("counter pulses %p for status beats %p", pulses,
                                                        status_verdicts));
    check(pulse_rows == status_rows && pulse_bits == status_bits, "counted rows and bits");

    if (error_count != errors_before) begin
      $display("case %s: %0d errors", case_name, error_count - errors_before);
    end
  endtask

  int cases = 0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 3; slot++) begin
        for (int refused_start = 0; refused_start < 2; refused_start++) begin
          run_case(lane, slot, 1'(refused_start));
          cases++;
        end
      end
    end
    $display("port %0d: %0d cases, %0d errors", Port, cases, error_count);
    finished = 1'b1;
  end

endmodule

module ecc_port_gather_slots_tb;

  logic done0;
  logic done1;
  int errors0;
  int errors1;

  ecc_port_gather_slots_bench #(.Port(0)) u_port0 (.done(done0), .errors(errors0));
  ecc_port_gather_slots_bench #(.Port(1)) u_port1 (.done(done1), .errors(errors1));

  initial begin
    wait (done0 && done1);
    if (errors0 + errors1 == 0) begin
      $display("PASS ecc_port_gather_slots_tb: 24 slot cases a port on both ports");
    end else begin
      $display("FAIL ecc_port_gather_slots_tb: %0d errors on port 0, %0d on port 1", errors0, errors1);
      $fatal(1, "FAIL ecc_port_gather_slots_tb");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL ecc_port_gather_slots_tb: time-out");
    $fatal(1, "FAIL ecc_port_gather_slots_tb: time-out");
  end

endmodule
