// Input lane: framing, row syndromes, outer fold and a three-frame row buffer.
module ecc_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s_tvalid,
  output logic         s_tready,
  input  logic [31:0]  s_tdata,
  input  logic         s_tlast,

  input  logic         enable,
  input  logic         config_valid,
  input  logic         bist_active,

  output logic         syn_valid,
  input  logic         syn_grant,
  output logic [191:0] syn_vector,
  output logic [1:0]   syn_slot,

  output logic         head_valid,
  output logic [1:0]   head_slot,
  output logic         head_clean,
  output logic [15:0]  head_seq,
  input  logic         head_done,

  input  logic         rd_req,
  input  logic [6:0]   rd_row,
  output logic         rd_gnt,
  output logic         rd_data_valid,
  output logic [127:0] rd_data,

  output logic         frame_received,
  output logic         framing_error,
  output logic         idle,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  import ecc_gf_pkg::*;

  localparam int LastBeat = 271;

  // CONSTANT MAPS
  // Column k holds alpha^k (S1) or alpha^3k (S3) for bit k of a beat.
  function automatic logic [255:0] beat_columns(input int step);
    logic [255:0] columns;
    for (int k = 0; k < 32; k++) begin
      columns[8*k +: 8] = gf8_pow(step * k);
    end
    return columns;
  endfunction

  localparam logic [255:0] S1Columns = beat_columns(1);
  localparam logic [255:0] S3Columns = beat_columns(3);

  function automatic logic [7:0] beat_sum(input logic [31:0] data, input logic [255:0] columns);
    logic [7:0] sum;
    sum = '0;
    for (int k = 0; k < 32; k++) begin
      if (data[k]) begin
        sum = sum ^ columns[8*k +: 8];
      end
    end
    return sum;
  endfunction

  // ROOT CLOCK GATE
  // The gate is clocked well before the lane's registers, so its enable comes
  // straight from a flop that takes the wake terms one cycle ahead. The
  // lane's state only starts to change with a taken beat, and the flop is set
  // for every cycle in which tready is high. A reset opens the gate from its
  // second cycle, and every reset lasts at least two.
  logic lane_clk;
  logic gate_open;
  logic lane_busy;
  logic awake;              // tvalid seen at the last edge
  logic ready_next;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      awake <= 1'b0;
    end else begin
      awake <= s_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    gate_open <= rst | bist_active | s_tvalid | lane_busy | ready_next;
  end

  // INPUT REGISTER
  // The pins go straight into flops. The handshake is rebuilt from the
  // registered tvalid and tready.
  logic        in_tvalid;
  logic        in_tready;
  logic [31:0] in_data;
  logic        in_last;
  logic        in_valid;
  logic        ready_q;

  assign s_tready = ready_q & ~rst;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      in_tvalid <= 1'b0;
      in_tready <= 1'b0;
    end else begin
      in_tvalid <= s_tvalid;
      in_tready <= s_tready;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (s_tvalid) begin
      in_data <= s_tdata;
      in_last <= s_tlast;
    end
  end

  assign in_valid = in_tvalid & in_tready;

  // FRAMING
  logic       frame_open;
  logic       discard;
  logic [8:0] beat;
  logic       beat_used;
  logic       frame_start;
  logic       good_end;
  logic       short_end;
  logic       long_end;
  logic       frame_drop;
  logic       frame_open_next;
  logic       discard_next;
  logic [8:0] beat_next;

  assign beat_used = in_valid & ~discard;
  assign frame_start = beat_used & (beat == 9'd0);
  assign good_end = beat_used & in_last & (beat == 9'(LastBeat));
  assign short_end = beat_used & in_last & (beat != 9'(LastBeat));
  assign long_end = beat_used & ~in_last & (beat == 9'(LastBeat));
  assign frame_drop = short_end | long_end;

  always_comb begin
    frame_open_next = frame_open;
    discard_next = discard;
    beat_next = beat;
    if (in_valid && discard) begin
      discard_next = ~in_last;
    end else if (beat_used) begin
      if (in_last || beat == 9'(LastBeat)) begin
        frame_open_next = 1'b0;
        beat_next = '0;
        discard_next = long_end;
      end else begin
        frame_open_next = 1'b1;
        beat_next = beat + 9'd1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      discard <= 1'b0;
      beat <= '0;
    end else if (in_valid) begin
      frame_open <= frame_open_next;
      discard <= discard_next;
      beat <= beat_next;
    end
  end

  // SLOTS
  logic [2:0] slot_busy;
  logic [2:0] slot_busy_next;
  logic [1:0] free_slot;
  logic [1:0] cur_slot;
  logic       fifo_pop;

  always_comb begin
    free_slot = 2'd0;
    if (slot_busy[0]) begin
      free_slot = slot_busy[1] ? 2'd2 : 2'd1;
    end
  end

  always_comb begin
    slot_busy_next = slot_busy;
    if (frame_start && !frame_drop) begin
      slot_busy_next[free_slot] = 1'b1;
    end
    if (frame_drop && !frame_start) begin
      slot_busy_next[cur_slot] = 1'b0;
    end
    if (fifo_pop) begin
      slot_busy_next[head_slot] = 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else if (frame_start || frame_drop || fifo_pop) begin
      slot_busy <= slot_busy_next;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (frame_start) begin
      cur_slot <= free_slot;
    end
  end

  // ROW ASSEMBLY AND WRITE
  logic [95:0]  row_low;
  logic         row_write;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  // Address 68 * slot + row, as one constant add per slot behind a select.
  function automatic logic [7:0] slot_row(input logic [1:0] slot, input logic [6:0] row);
    logic [7:0] address;
    case (slot)
      2'd1:    address = {1'b0, row} + 8'd68;
      2'd2:    address = {1'b0, row} + 8'd136;
      default: address = {1'b0, row};
    endcase
    return address;
  endfunction

  always_ff @(posedge lane_clk) begin
    for (int word = 0; word < 3; word++) begin
      if (beat_used && beat[1:0] == 2'(word)) begin
        row_low[32*word +: 32] <= in_data;
      end
    end
  end

  assign row_write = beat_used & (beat[1:0] == 2'd3);
  assign write_addr = slot_row(cur_slot, beat[8:2]);
  assign write_data = {in_data, row_low};

  // BUFFER PORT
  // The gather's read request is registered here, beside the macros, and
  // reaches them in the next cycle. A request is taken only in a cycle that
  // no row write can follow, so a registered read never meets a row write.
  // At full input rate that refuses one cycle in four, as a row write did.
  logic         read_request;
  logic [7:0]   read_addr;
  logic         write_soon;
  logic         buf_ce;
  logic [7:0]   buf_addr;
  logic [127:0] buf_rdata;
  logic         read_pending;
  logic         read_done;

  assign write_soon = ready_q & beat[1] & (in_valid ^ beat[0]);
  assign rd_gnt = ~write_soon;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      read_request <= 1'b0;
    end else begin
      read_request <= rd_req & rd_gnt;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rd_req && rd_gnt) begin
      read_addr <= slot_row(head_slot, rd_row);
    end
  end

  assign buf_ce = row_write | read_request;
  assign buf_addr = row_write ? write_addr : read_addr;

  // BIST PORT
  // The broadcast test inputs are registered once more in the lane, so that
  // the select of the wrappers' muxes is a local net. The test then runs one
  // cycle behind the BIST's own registers.
  logic       test_sel;
  logic       test_ce;
  logic       test_we;
  logic [7:0] test_addr;
  logic       test_data;
  logic       test_check;
  logic       test_expect;
  logic       test_clear;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      test_sel <= 1'b0;
      test_ce <= 1'b0;
      test_we <= 1'b0;
      test_check <= 1'b0;
      test_clear <= 1'b1;
    end else begin
      test_sel <= bist_sel;
      test_ce <= bist_ce;
      test_we <= bist_we;
      test_check <= bist_check;
      test_clear <= bist_clear;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (bist_sel) begin
      test_addr <= bist_addr;
      test_data <= bist_data;
      test_expect <= bist_expect;
    end
  end

  sram_sp_256x64 u_buf_lo (
    .clk         (lane_clk),
    .ce          (buf_ce),
    .we          (row_write),
    .addr        (buf_addr),
    .wdata       (write_data[63:0]),
    .rdata       (buf_rdata[63:0]),
    .bist_sel    (test_sel),
    .bist_ce     (test_ce),
    .bist_we     (test_we),
    .bist_addr   (test_addr),
    .bist_data   (test_data),
    .bist_check  (test_check),
    .bist_expect (test_expect),
    .bist_clear  (test_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_sp_256x64 u_buf_hi (
    .clk         (lane_clk),
    .ce          (buf_ce),
    .we          (row_write),
    .addr        (buf_addr),
    .wdata       (write_data[127:64]),
    .rdata       (buf_rdata[127:64]),
    .bist_sel    (test_sel),
    .bist_ce     (test_ce),
    .bist_we     (test_we),
    .bist_addr   (test_addr),
    .bist_data   (test_data),
    .bist_check  (test_check),
    .bist_expect (test_expect),
    .bist_clear  (test_clear),
    .bist_fail   (bist_fail[1])
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_done <= read_pending;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (read_pending) begin
      rd_data <= buf_rdata;
    end
  end

  assign rd_data_valid = read_done;

  // BEAT SYNDROME
  logic       part_valid;
  logic [1:0] part_beat;
  logic       part_first_row;
  logic       part_end;
  logic [7:0] part_s1;
  logic [7:0] part_s3;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= beat_used;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (beat_used) begin
      part_beat <= beat[1:0];
      part_first_row <= (beat[8:2] == 7'd0);
      part_end <= good_end;
      part_s1 <= beat_sum(in_data, S1Columns);
      part_s3 <= beat_sum(in_data, S3Columns);
    end
  end

  // ROW SYNDROME
  // Beat b carries bits 32b to 32b+31, so its partial sums count with weights
  // alpha^32b (S1) and alpha^96b (S3). They are summed by Horner's rule with
  // the inverse weights, which keeps one constant multiplier in the loop, and
  // the fold applies the final alpha^96 and alpha^288.
  localparam int S1Step = 255 - 32;       // alpha^-32
  localparam int S3Step = 255 - 96;       // alpha^-96
  localparam int S1Final = 96;
  localparam int S3Final = 288 % 255;

  logic [7:0]  row_s1;
  logic [7:0]  row_s3;
  logic        row_valid;
  logic        row_first;
  logic        row_end;
  logic [15:0] row_syndrome;

  always_ff @(posedge lane_clk) begin
    if (part_valid) begin
      if (part_beat == 2'd0) begin
        row_s1 <= part_s1;
        row_s3 <= part_s3;
      end else begin
        row_s1 <= gf8_mul(row_s1, gf8_pow(S1Step)) ^ part_s1;
        row_s3 <= gf8_mul(row_s3, gf8_pow(S3Step)) ^ part_s3;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= part_valid & (part_beat == 2'd3);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (part_valid && part_beat == 2'd3) begin
      row_first <= part_first_row;
      row_end <= part_end;
    end
  end

  assign row_syndrome = {gf8_mul(row_s3, gf8_pow(S3Final)), gf8_mul(row_s1, gf8_pow(S1Final))};

  // OUTER FOLD
  // A_k <- A_k beta^k + s_j in arrival order; row 0 starts from zero.
  logic [15:0] accum [1:12];
  logic        fold_end;

  always_ff @(posedge lane_clk) begin
    if (row_valid) begin
      for (int k = 1; k <= 12; k++) begin
        if (row_first) begin
          accum[k] <= row_syndrome;
        end else begin
          accum[k] <= gf16_mul(accum[k], gf16_pow(k)) ^ row_syndrome;
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      fold_end <= 1'b0;
    end else begin
      fold_end <= row_valid & row_end;
    end
  end

  always_comb begin
    for (int k = 1; k <= 12; k++) begin
      syn_vector[16*k-1 -: 16] = accum[k];
    end
  end

  // CLEAN TEST
  logic frame_clean;
  logic syn_waiting;
  logic hold;
  logic hold_next;
  logic fifo_push;

  assign frame_clean = (syn_vector == '0);
  assign fifo_push = fold_end;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      syn_waiting <= 1'b0;
    end else if (fold_end) begin
      syn_waiting <= ~frame_clean;
    end else if (syn_grant) begin
      syn_waiting <= 1'b0;
    end
  end

  assign syn_valid = syn_waiting;
  assign syn_slot = cur_slot;

  // The next frame may not fold into accumulators whose vector has not been
  // taken, so lane_tready stays low from a good end to the clean test or grant.
  always_comb begin
    hold_next = hold;
    if (good_end) begin
      hold_next = 1'b1;
    end else if (fold_end && frame_clean) begin
      hold_next = 1'b0;
    end else if (syn_waiting && syn_grant) begin
      hold_next = 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // FRAME ORDER
  // A shift queue, so that the head the gather reads comes from flops.
  logic [1:0]  order_slot [3];
  logic [2:0]  order_clean;
  logic [15:0] order_seq [3];
  logic [1:0]  fifo_count;
  logic [15:0] sequence_number;
  logic [2:0]  order_load;
  logic [2:0]  order_new;           // entry takes the pushed frame, else its successor

  assign fifo_pop = head_done & head_valid;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      if (fifo_pop) begin
        order_new[entry] = fifo_push & (fifo_count == 2'(entry + 1));
        order_load[entry] = 1'b1;
      end else begin
        order_new[entry] = 1'b1;
        order_load[entry] = fifo_push & (fifo_count == 2'(entry));
      end
    end
  end

  // The upper byte steps on a registered carry, to keep the count short.
  logic low_full;                   // low byte of sequence_number is all ones

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      fifo_count <= '0;
      sequence_number <= '0;
      low_full <= 1'b0;
    end else begin
      if (fifo_push) begin
        sequence_number[7:0] <= sequence_number[7:0] + 8'd1;
        low_full <= (sequence_number[7:0] == 8'hFE);
        if (low_full) begin
          sequence_number[15:8] <= sequence_number[15:8] + 8'd1;
        end
      end
      if (fifo_push != fifo_pop) begin
        fifo_count <= fifo_push ? fifo_count + 2'd1 : fifo_count - 2'd1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (rst) begin
        order_slot[entry] <= '0;
        order_clean[entry] <= 1'b0;
      end else if (order_load[entry]) begin
        if (order_new[entry] || entry == 2) begin
          order_slot[entry] <= cur_slot;
          order_clean[entry] <= frame_clean;
        end else begin
          order_slot[entry] <= order_slot[(entry + 1) % 3];
          order_clean[entry] <= order_clean[(entry + 1) % 3];
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (order_load[entry]) begin
        if (order_new[entry] || entry == 2) begin
          order_seq[entry] <= sequence_number;
        end else begin
          order_seq[entry] <= order_seq[(entry + 1) % 3];
        end
      end
    end
  end

  assign head_valid = (fifo_count != 2'd0);
  assign head_slot = order_slot[0];
  assign head_clean = order_clean[0];
  assign head_seq = order_seq[0];

  // COUNTER PULSES
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      frame_received <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      frame_received <= fifo_push;
      framing_error <= frame_drop;
    end
  end

  // READY
  // Runs on the ungated clock and reads the lane state after the beat in the
  // input register. The beat on the pins is not looked at, so tready falls for
  // a cycle after offering beat 271, whether or not it was taken. tready rises
  // only when awake or lane_busy kept the gate open at the last edge, and both
  // keep it open at the next.
  // The slots are read before this cycle's changes, which can only free one
  // at a boundary. A grant or clean test releases tready one cycle after hold
  // falls, which keeps the queue's arbiter off this path.
  // A disabled lane takes the rest of its frame every other cycle. A lane_tlast
  // is then in the input register before tready can rise again, so no beat of
  // the next frame is taken, and the pins stay off this path. The root gate
  // still opens on ready_next, at most a cycle more than it must.
  logic at_boundary;
  logic slot_free;
  logic offer_last;

  assign at_boundary = ~frame_open_next & ~discard_next;
  assign slot_free = (slot_busy != 3'b111);
  assign offer_last = ready_q & ((beat_used & ~in_last & (beat == 9'(LastBeat - 1)))
                               | (~in_valid & ~discard & (beat == 9'(LastBeat))));

  assign ready_next = (awake | lane_busy) & config_valid & ~bist_active & ~good_end & ~hold
                    & ~offer_last & (~at_boundary | (enable & slot_free));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next & (enable | ~ready_q);
    end
  end

  // ACTIVITY
  assign lane_busy = (slot_busy != 3'b000) | syn_waiting | hold | in_valid | part_valid
                   | row_valid | fold_end | read_request | read_pending | read_done
                   | frame_received | framing_error;

  assign idle = ~frame_open & ~discard & (slot_busy == 3'b000) & ~syn_waiting & ~hold
              & ~in_valid & ~part_valid & ~row_valid & ~fold_end & ~ready_q;

  // CHECKS
  // Disabled while rst is unknown as well, before the reset synchronizer has
  // filled.
  assert property (@(posedge lane_clk) disable iff (rst !== 1'b0)
    frame_start |-> slot_busy != 3'b111);

  assert property (@(posedge lane_clk) disable iff (rst !== 1'b0)
    fifo_push |-> fifo_count != 2'd3);

  assert property (@(posedge lane_clk) disable iff (rst !== 1'b0)
    !(read_request && row_write));

endmodule
