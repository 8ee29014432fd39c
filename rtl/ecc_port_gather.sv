// Per-port correction tables, frame selection, buffer reads and row correction.
module ecc_port_gather #(
  parameter int PORT = 0,
  parameter int NUM_DECODERS = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      bist_active,

  input  logic [NUM_DECODERS-1:0]   vd_valid,
  input  logic [NUM_DECODERS*3-1:0] vd_lane,
  input  logic [NUM_DECODERS*2-1:0] vd_slot,
  input  logic [NUM_DECODERS*7-1:0] vd_row,
  input  logic [NUM_DECODERS-1:0]   vd_fix,
  input  logic [NUM_DECODERS-1:0]   vd_two,
  input  logic [NUM_DECODERS*7-1:0] vd_pos0,
  input  logic [NUM_DECODERS*7-1:0] vd_pos1,
  input  logic [NUM_DECODERS-1:0]   vd_fail,
  input  logic [NUM_DECODERS-1:0]   vd_last,

  input  logic [3:0]                head_valid,
  input  logic [7:0]                head_slot,
  input  logic [3:0]                head_clean,
  input  logic [63:0]               head_seq,
  output logic [3:0]                head_done,

  output logic [3:0]                rd_req,
  output logic [27:0]               rd_row,
  input  logic [3:0]                rd_gnt,
  input  logic [3:0]                rd_data_valid,
  input  logic [511:0]              rd_data,

  output logic                      m_valid,
  input  logic                      m_ready,
  output logic [127:0]              m_data,
  output logic                      m_last,
  output logic [1:0]                m_user,
  output logic [2:0]                m_id,

  input  logic                      out_idle,
  output logic                      port_clk,

  output logic                      frame_clean,
  output logic                      frame_corrected,
  output logic                      frame_uncorrectable,
  output logic [3:0]                rows_corrected,
  output logic [4:0]                bits_corrected,

  output logic                      idle
);

  localparam int Slots = 12;        // four lanes of three slots, index 3 * lane + slot
  localparam int Records = 6;
  localparam int RowCount = 68;

  // ROOT CLOCK GATE
  // One gate for the port: the output stage runs on port_clk as well. The
  // enable comes straight from a flop, because the gate is clocked well
  // before the port's registers. A verdict only comes for a frame that is
  // already in its lane's frame order, so head_valid has kept the gate open
  // since the cycle before, and a new head frame waits one cycle at most.
  logic port_hit;
  logic gate_open;

  always_comb begin
    port_hit = 1'b0;
    for (int d = 0; d < NUM_DECODERS; d++) begin
      port_hit = port_hit | (vd_valid[d] & (vd_lane[3*d+2] == 1'(PORT)));
    end
  end

  always_ff @(posedge clk) begin
    gate_open <= rst | port_hit | (head_valid != 4'd0) | ~idle | ~out_idle;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // VERDICT ROUTING
  // Each slot takes at most one decoder's verdict in a cycle, because a frame
  // is decoded by one decoder.
  logic [Slots-1:0] slot_hit;
  logic [6:0]       hit_row [Slots];
  logic [Slots-1:0] hit_fix;
  logic [Slots-1:0] hit_two;
  logic [6:0]       hit_pos0 [Slots];
  logic [6:0]       hit_pos1 [Slots];
  logic [Slots-1:0] hit_fail;

  always_comb begin
    for (int t = 0; t < Slots; t++) begin
      slot_hit[t] = 1'b0;
      hit_row[t] = '0;
      hit_fix[t] = 1'b0;
      hit_two[t] = 1'b0;
      hit_pos0[t] = '0;
      hit_pos1[t] = '0;
      hit_fail[t] = 1'b0;
      for (int d = 0; d < NUM_DECODERS; d++) begin
        if (vd_valid[d] && vd_lane[3*d +: 3] == 3'(4 * PORT + t / 3) && vd_slot[2*d +: 2] == 2'(t % 3)) begin
          slot_hit[t] = 1'b1;
          hit_row[t] = hit_row[t] | vd_row[7*d +: 7];
          hit_fix[t] = hit_fix[t] | vd_fix[d];
          hit_two[t] = hit_two[t] | vd_two[d];
          hit_pos0[t] = hit_pos0[t] | vd_pos0[7*d +: 7];
          hit_pos1[t] = hit_pos1[t] | vd_pos1[7*d +: 7];
          hit_fail[t] = hit_fail[t] | vd_fail[d];
        end
      end
    end
  end

  // SLOT TABLES
  logic [6:0]  table_rows [Slots];          // rows with a verdict
  logic [Slots-1:0] table_started;          // row 0's verdict is in
  logic        table_fail [Slots];
  logic [2:0]  table_count [Slots];         // correction records held
  logic [21:0] table_record [Slots][Records];   // row, two, pos0, pos1
  logic [Slots-1:0] slot_clear;

  always_ff @(posedge port_clk) begin
    for (int t = 0; t < Slots; t++) begin
      if (rst || slot_clear[t]) begin
        table_rows[t] <= '0;
        table_started[t] <= 1'b0;
        table_fail[t] <= 1'b0;
        table_count[t] <= '0;
      end else if (slot_hit[t]) begin
        table_rows[t] <= table_rows[t] + 7'd1;
        table_started[t] <= 1'b1;
        if (hit_fail[t] || (hit_fix[t] && table_count[t] == 3'(Records))) begin
          table_fail[t] <= 1'b1;
        end
        if (hit_fix[t] && table_count[t] != 3'(Records)) begin
          table_count[t] <= table_count[t] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge port_clk) begin
    for (int t = 0; t < Slots; t++) begin
      for (int r = 0; r < Records; r++) begin
        if (slot_hit[t] && hit_fix[t] && table_count[t] == 3'(r)) begin
          table_record[t][r] <= {hit_row[t], hit_two[t], hit_pos0[t], hit_pos1[t]};
        end
      end
    end
  end

  // FRAME CHOICE
  // A lane is eligible when its head frame is clean or row 0's verdict is in
  // the table. The next frame comes from a registered candidate lane, picked
  // round robin among eligible lanes, or among lanes with any head frame when
  // none is. A row 0 verdict that arrives for the candidate then starts the
  // frame and its first read in the same cycle.
  logic [Slots-1:0] head_onehot;
  logic [3:0]       eligible;
  logic [3:0]       pick_set;
  logic [3:0]       pick_high;
  logic [3:0]       pick_from;
  logic [3:0]       pick;
  logic [1:0]       last_lane;
  logic [1:0]       candidate;
  logic [1:0]       candidate_next;
  logic [1:0]       candidate_slot;
  logic [Slots-1:0] candidate_onehot;
  logic             candidate_rows;
  logic             candidate_hit;
  logic             candidate_ready;
  logic             active;
  logic             starting;

  always_comb begin
    for (int t = 0; t < Slots; t++) begin
      head_onehot[t] = head_valid[t/3] & (head_slot[2*(t/3) +: 2] == 2'(t % 3));
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eligible[i] = head_valid[i] & head_clean[i];
      for (int s = 0; s < 3; s++) begin
        eligible[i] = eligible[i] | (head_onehot[3*i+s] & table_started[3*i+s]);
      end
    end
  end

  assign pick_set = (eligible != 4'd0) ? eligible : head_valid;
  assign pick_high = pick_set & ~((4'd2 << last_lane) - 4'd1);
  assign pick_from = (pick_high != 4'd0) ? pick_high : pick_set;
  assign pick = pick_from & (~pick_from + 4'd1);

  always_comb begin
    candidate_next = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (pick[i]) begin
        candidate_next = candidate_next | 2'(i);
      end
    end
  end

  // The candidate is refreshed during a frame too, from the pointer that the
  // frame's start moved on, so that the lane just served goes last.
  always_ff @(posedge port_clk) begin
    if (rst) begin
      candidate <= 2'd0;
    end else begin
      candidate <= candidate_next;
    end
  end

  assign candidate_slot = head_slot[2*candidate +: 2];

  always_comb begin
    candidate_rows = 1'b0;
    for (int t = 0; t < Slots; t++) begin
      candidate_onehot[t] = head_onehot[t] & (candidate == 2'(t / 3));
      candidate_rows = candidate_rows | (candidate_onehot[t] & table_started[t]);
    end
  end

  always_comb begin
    candidate_hit = 1'b0;
    for (int d = 0; d < NUM_DECODERS; d++) begin
      candidate_hit = candidate_hit | (vd_valid[d] & (vd_lane[3*d +: 3] == {1'(PORT), candidate})
                                                  & (vd_slot[2*d +: 2] == candidate_slot));
    end
  end

  assign candidate_ready = head_valid[candidate]
                         & (head_clean[candidate] | candidate_rows | candidate_hit);
  assign starting = ~active & ~bist_active & candidate_ready;

  // ACTIVE FRAME
  // The active slot is also kept one-hot, because it selects among 72 records.
  logic [1:0]       active_lane;
  logic [1:0]       active_slot;
  logic [Slots-1:0] active_onehot;
  logic             active_clean;
  logic [15:0]      active_seq;
  logic [6:0]       next_row;       // next row to read, 68 once all are read
  logic             status_issued;
  logic             active_hit;
  logic             row_present;
  logic [1:0]       current_lane;
  logic             can_issue;
  logic             want_read;
  logic             read_taken;
  logic             issue_status;
  logic             status_leaves;  // the frame's status beat has left

  always_comb begin
    active_hit = 1'b0;
    for (int d = 0; d < NUM_DECODERS; d++) begin
      active_hit = active_hit | (vd_valid[d] & (vd_lane[3*d +: 3] == {1'(PORT), active_lane})
                                            & (vd_slot[2*d +: 2] == active_slot));
    end
  end

  // Verdicts come in row order and a row is read only after its own, so the
  // table's row count is never below next_row.
  always_comb begin
    row_present = active_clean | active_hit;
    for (int t = 0; t < Slots; t++) begin
      row_present = row_present | (active_onehot[t] & (table_rows[t] != next_row));
    end
  end

  assign current_lane = active ? active_lane : candidate;
  assign want_read = (active ? row_present : starting) & (next_row != 7'(RowCount)) & can_issue;
  assign read_taken = want_read & rd_gnt[current_lane];
  assign issue_status = active & (next_row == 7'(RowCount)) & ~status_issued & can_issue;

  always_comb begin
    rd_req = '0;
    rd_req[current_lane] = want_read;
  end

  assign rd_row = {4{next_row}};

  always_ff @(posedge port_clk) begin
    if (rst) begin
      active <= 1'b0;
      last_lane <= 2'd3;
      next_row <= '0;
      status_issued <= 1'b0;
    end else begin
      if (starting) begin
        active <= 1'b1;
        last_lane <= candidate;
      end else if (status_leaves) begin
        active <= 1'b0;
      end
      if (status_leaves) begin
        next_row <= '0;
      end else if (read_taken) begin
        next_row <= next_row + 7'd1;
      end
      if (status_leaves) begin
        status_issued <= 1'b0;
      end else if (issue_status) begin
        status_issued <= 1'b1;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (starting) begin
      active_lane <= candidate;
      active_slot <= candidate_slot;
      active_onehot <= candidate_onehot;
      active_clean <= head_clean[candidate];
      active_seq <= head_seq[16*candidate +: 16];
    end
  end

  // ACTIVE RECORDS
  // A copy of the frame's records and count as the table will hold them after
  // this edge, taken from the active slot or, in the starting cycle, from the
  // candidate's. Stage 1 then selects among six records rather than 72.
  logic [Slots-1:0] current_onehot;
  logic [21:0]      current_record [Records];
  logic [2:0]       current_count;
  logic             current_fix;
  logic [21:0]      incoming_record;
  logic [21:0]      active_records [Records];
  logic [2:0]       active_count;

  assign current_onehot = active ? active_onehot : candidate_onehot;

  always_comb begin
    current_count = '0;
    current_fix = 1'b0;
    incoming_record = '0;
    for (int r = 0; r < Records; r++) begin
      current_record[r] = '0;
    end
    for (int t = 0; t < Slots; t++) begin
      current_count = current_count | ({3{current_onehot[t]}} & table_count[t]);
      current_fix = current_fix | (current_onehot[t] & slot_hit[t] & hit_fix[t]);
      incoming_record = incoming_record | ({22{current_onehot[t]}}
                                           & {hit_row[t], hit_two[t], hit_pos0[t], hit_pos1[t]});
      for (int r = 0; r < Records; r++) begin
        current_record[r] = current_record[r] | ({22{current_onehot[t]}} & table_record[t][r]);
      end
    end
  end

  logic copy_records;

  assign copy_records = starting | (active & current_fix);

  always_ff @(posedge port_clk) begin
    for (int r = 0; r < Records; r++) begin
      if (copy_records) begin
        if (current_fix && current_count == 3'(r)) begin
          active_records[r] <= incoming_record;
        end else begin
          active_records[r] <= current_record[r];
        end
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (copy_records) begin
      if (current_fix && current_count != 3'(Records)) begin
        active_count <= current_count + 3'd1;
      end else begin
        active_count <= current_count;
      end
    end
  end

  // STAGE 1: CORRECTION LOOKUP
  // Row j's record, if any, is the next unused one of the frame.
  logic               stage1_valid;
  logic               stage1_status;
  logic [6:0]         stage1_row;
  logic [Records-1:0] record_onehot;  // next unused record
  logic [21:0]        record;
  logic               record_left;
  logic               record_match;
  logic [3:0]         active_bits;
  logic               active_fail;
  logic [1:0]         verdict;
  logic [47:0]        status_word;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= read_taken | issue_status;
    end
  end

  always_ff @(posedge port_clk) begin
    if (read_taken || issue_status) begin
      stage1_status <= issue_status;
      stage1_row <= next_row;
    end
  end

  always_comb begin
    record = '0;
    record_left = 1'b0;
    active_bits = {1'b0, active_count};
    active_fail = 1'b0;
    for (int r = 0; r < Records; r++) begin
      record = record | ({22{record_onehot[r]}} & active_records[r]);
      record_left = record_left | (record_onehot[r] & (active_count > 3'(r)));
      if (active_count > 3'(r)) begin
        active_bits = active_bits + {3'd0, active_records[r][14]};
      end
    end
    for (int t = 0; t < Slots; t++) begin
      active_fail = active_fail | (active_onehot[t] & table_fail[t]);
    end
  end

  assign record_match = stage1_valid & ~stage1_status & record_left & (record[21:15] == stage1_row);

  always_ff @(posedge port_clk) begin
    if (rst || status_leaves) begin
      record_onehot <= Records'(1);
    end else if (record_match) begin
      record_onehot <= {record_onehot[Records-2:0], 1'b0};
    end
  end

  always_comb begin
    if (active_clean) begin
      verdict = 2'd0;
    end else if (active_fail) begin
      verdict = 2'd2;
    end else begin
      verdict = 2'd1;
    end
  end

  always_comb begin
    status_word = '0;
    status_word[1:0] = verdict;
    status_word[18:16] = 3'(4 * PORT) | {1'b0, active_lane};
    status_word[47:32] = active_seq;
    if (!active_clean) begin
      status_word[7:4] = {1'b0, active_count};
      status_word[12:8] = {1'b0, active_bits};
    end
  end

  // READ WAIT
  // The lane registers the read request before its macros, so the data comes
  // three cycles after the request and the lookup waits here for a cycle.
  logic         wait_valid;
  logic         wait_status;
  logic         wait_first;
  logic         wait_fix;
  logic [14:0]  wait_record;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= stage1_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    if (stage1_valid) begin
      wait_status <= stage1_status;
      wait_first <= ~stage1_status & (stage1_row == 7'd0);
      wait_fix <= record_match;
      wait_record <= record[14:0];
    end
  end

  // STAGE 2: MASK
  // The record is decoded into a mask here, beside the read data's arrival.
  logic         stage2_valid;
  logic         stage2_status;
  logic         stage2_first;
  logic         stage2_fix;
  logic         stage2_two;
  logic [6:0]   stage2_pos0;
  logic [6:0]   stage2_pos1;
  logic [47:0]  stage2_word;
  logic [127:0] fix_mask;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= wait_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    if (wait_valid) begin
      stage2_status <= wait_status;
      stage2_first <= wait_first;
      stage2_fix <= wait_fix;
      stage2_two <= wait_record[14];
      stage2_pos0 <= wait_record[13:7];
      stage2_pos1 <= wait_record[6:0];
    end
  end

  // The frame's records and counts are final once its status is issued, and
  // the next frame starts only after the status beat has left.
  always_ff @(posedge port_clk) begin
    if (wait_valid && wait_status) begin
      stage2_word <= status_word;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      fix_mask[bit_index] = stage2_fix & ((stage2_pos0 == 7'(bit_index))
                                          | (stage2_two & (stage2_pos1 == 7'(bit_index))));
    end
  end

  // CORRECTION
  // The lane's registered read data arrives with stage 2.
  logic [3:0]   data_select;        // active lane, one-hot
  logic [127:0] lane_data;
  logic [133:0] arriving;

  always_ff @(posedge port_clk) begin
    if (starting) begin
      data_select <= 4'd1 << candidate;
    end
  end

  always_comb begin
    lane_data = '0;
    for (int i = 0; i < 4; i++) begin
      lane_data = lane_data | ({128{data_select[i]}} & rd_data[128*i +: 128]);
    end
  end

  assign arriving = {3'(4 * PORT) | {1'b0, active_lane}, stage2_status, stage2_first, stage2_status,
                     stage2_status ? {80'd0, stage2_word} : (lane_data ^ fix_mask)};

  // LANDING BUFFER
  // Reads are issued three cycles ahead of their data, so up to four beats
  // can be under way when the output port stops taking them. Beats pass
  // straight through while the buffer is empty and the port is ready.
  logic [133:0] landing [4];
  logic [2:0]   landing_count;
  logic [1:0]   landing_read;
  logic [1:0]   landing_write;
  logic         landing_push;
  logic         landing_pop;
  logic [133:0] out_beat;

  assign can_issue = (landing_count + {2'b00, stage1_valid} + {2'b00, wait_valid} + {2'b00, stage2_valid}) < 3'd4;
  assign landing_pop = (landing_count != 3'd0) & m_ready;
  assign landing_push = stage2_valid & ~((landing_count == 3'd0) & m_ready);

  always_ff @(posedge port_clk) begin
    if (rst) begin
      landing_count <= '0;
      landing_read <= '0;
      landing_write <= '0;
    end else begin
      if (landing_push) begin
        landing_write <= landing_write + 2'd1;
      end
      if (landing_pop) begin
        landing_read <= landing_read + 2'd1;
      end
      if (landing_push != landing_pop) begin
        landing_count <= landing_push ? landing_count + 3'd1 : landing_count - 3'd1;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (landing_push && landing_write == 2'(entry)) begin
        landing[entry] <= arriving;
      end
    end
  end

  always_comb begin
    out_beat = arriving;
    for (int entry = 0; entry < 4; entry++) begin
      if (landing_count != 3'd0 && landing_read == 2'(entry)) begin
        out_beat = landing[entry];
      end
    end
  end

  assign m_valid = (landing_count != 3'd0) | stage2_valid;
  assign {m_id, m_user, m_last, m_data} = out_beat;

  // FRAME CLOSE
  // The frame closes in the cycle after its status beat entered the output
  // port. head_done then leaves a flop, because it steers the lane's queue.
  logic status_handshake;

  assign status_handshake = m_valid & m_ready & m_last;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      status_leaves <= 1'b0;
    end else begin
      status_leaves <= status_handshake;
    end
  end

  always_comb begin
    head_done = '0;
    head_done[active_lane] = status_leaves;
  end

  always_comb begin
    for (int t = 0; t < Slots; t++) begin
      slot_clear[t] = status_leaves & active_onehot[t];
    end
  end

  // COUNTER PULSES
  // The status word stays in stage 2 until the next frame's, which comes only
  // after this one has left.
  logic counting;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      frame_clean <= 1'b0;
      frame_corrected <= 1'b0;
      frame_uncorrectable <= 1'b0;
      counting <= 1'b0;
    end else begin
      frame_clean <= status_leaves & (stage2_word[1:0] == 2'd0);
      frame_corrected <= status_leaves & (stage2_word[1:0] == 2'd1);
      frame_uncorrectable <= status_leaves & (stage2_word[1:0] == 2'd2);
      counting <= status_leaves;
    end
  end

  always_ff @(posedge port_clk) begin
    if (rst) begin
      rows_corrected <= '0;
      bits_corrected <= '0;
    end else if (status_leaves || counting) begin
      rows_corrected <= (status_leaves && stage2_word[1:0] == 2'd1) ? stage2_word[7:4] : 4'd0;
      bits_corrected <= (status_leaves && stage2_word[1:0] == 2'd1) ? stage2_word[12:8] : 5'd0;
    end
  end

  assign idle = ~active & ~stage1_valid & ~wait_valid & ~stage2_valid & (landing_count == 3'd0) & ~counting
              & ~status_leaves;

  // CHECKS
  // Disabled while rst is unknown as well, before the reset synchronizer has
  // filled.
  assert property (@(posedge port_clk) disable iff (rst !== 1'b0)
    stage2_valid && !stage2_status |-> rd_data_valid[active_lane]);

  for (genvar d = 0; d < NUM_DECODERS; d++) begin : g_check
    assert property (@(posedge port_clk) disable iff (rst !== 1'b0)
      vd_valid[d] && vd_last[d] |-> vd_row[7*d +: 7] == 7'(RowCount - 1));
  end

endmodule
