// Queue of outer syndrome vectors between the lanes and the decoders.
module ecc_syndrome_queue #(
  parameter int NUM_DECODERS = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    bist_active,

  input  logic [7:0]              syn_valid,
  output logic [7:0]              syn_grant,
  input  logic [8*192-1:0]        syn_vector,
  input  logic [8*2-1:0]          syn_slot,

  output logic [NUM_DECODERS-1:0] dec_valid,
  input  logic [NUM_DECODERS-1:0] dec_ready,
  output logic [191:0]            dec_vector,
  output logic [2:0]              dec_lane,
  output logic [1:0]              dec_slot,

  output logic                    idle,

  input  logic                    bist_sel,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [5:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_check,
  input  logic                    bist_expect,
  input  logic                    bist_clear,
  output logic [2:0]              bist_fail
);

  // ROOT CLOCK GATE
  // The enable comes straight from a flop, because the gate is clocked well
  // before the queue's registers. The arbiter runs on the free clock, so a
  // grant is known a cycle ahead and opens the gate for the write.
  logic queue_clk;
  logic gate_open;
  logic [7:0] grant_next;

  always_ff @(posedge clk) begin
    gate_open <= rst | bist_active | (grant_next != 8'd0) | ~idle;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // ROUND-ROBIN ARBITER
  // The grant is registered, so that the 192-bit select toward the macros
  // starts at a flop. The lane granted in this cycle still shows its vector
  // and is left out of the next choice. Lanes above the last grant come
  // first, then the rest from lane 0.
  logic [7:0] grant;
  logic [2:0] grant_lane;
  logic [7:0] above_last;           // lanes above the last grant
  logic [7:0] request;
  logic [7:0] request_high;
  logic [7:0] request_from;
  logic       write;

  assign request = syn_valid & ~grant;
  assign request_high = request & above_last;
  assign request_from = (request_high != 8'd0) ? request_high : request;
  assign grant_next = request_from & (~request_from + 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      grant_lane <= '0;
      above_last <= '0;
    end else begin
      grant <= grant_next;
      if (grant_next != 8'd0) begin
        for (int lane = 0; lane < 8; lane++) begin
          above_last[lane] <= (grant_next & ((8'd1 << lane) - 8'd1)) != 8'd0;
          if (grant_next[lane]) begin
            grant_lane <= 3'(lane);
          end
        end
      end
    end
  end

  assign syn_grant = grant;
  assign write = (grant != 8'd0);

  // WRITE SIDE
  logic [191:0] write_vector;
  logic [1:0]   write_slot;
  logic [6:0]   write_pointer;      // one wrap bit above the address
  logic [6:0]   read_pointer;
  logic         read_pending;
  logic         out_valid;
  logic [NUM_DECODERS-1:0] offer;
  logic [NUM_DECODERS-1:0] offer_next;
  logic         take;
  logic         bypass;
  logic         store;

  always_comb begin
    write_vector = '0;
    write_slot = '0;
    for (int lane = 0; lane < 8; lane++) begin
      write_vector = write_vector | ({192{grant[lane]}} & syn_vector[192*lane +: 192]);
      write_slot = write_slot | ({2{grant[lane]}} & syn_slot[2*lane +: 2]);
    end
  end

  // A vector that finds the queue empty and the offer register free goes
  // straight into that register and never touches the macros. The macro
  // enables come from local registers only, not from the decoders' ready.
  assign take = (offer & dec_ready) != '0;
  assign bypass = write & (read_pointer == write_pointer) & ~read_pending & ~out_valid;
  assign store = write & ~bypass;

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (store) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // TAG ARRAY
  logic [4:0] tags [64];

  always_ff @(posedge queue_clk) begin
    for (int entry = 0; entry < 64; entry++) begin
      if (store && write_pointer[5:0] == 6'(entry)) begin
        tags[entry] <= {grant_lane, write_slot};
      end
    end
  end

  // READ SIDE
  logic         read;
  logic [4:0]   read_tag;
  logic [191:0] read_vector;

  assign read = (read_pointer != write_pointer) & ~read_pending & ~out_valid;

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      read_pointer <= '0;
      read_pending <= 1'b0;
      out_valid <= 1'b0;
      offer <= '0;
    end else begin
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      read_pending <= read;
      if (read_pending || bypass) begin
        out_valid <= 1'b1;
      end else if (take) begin
        out_valid <= 1'b0;
      end
      offer <= offer_next;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (read) begin
      read_tag <= tags[read_pointer[5:0]];
    end
  end

  // The macros' read data is registered here before it leaves the queue.
  always_ff @(posedge queue_clk) begin
    if (read_pending) begin
      dec_vector <= read_vector;
      {dec_lane, dec_slot} <= read_tag;
    end else if (bypass) begin
      dec_vector <= write_vector;
      {dec_lane, dec_slot} <= {grant_lane, write_slot};
    end
  end

  // BIST PORT
  // The broadcast test inputs are registered once more in the queue, so that
  // the select of the wrappers' muxes is a local net. The test then runs one
  // cycle behind the BIST's own registers.
  logic       test_sel;
  logic       test_wen;
  logic       test_ren;
  logic [5:0] test_addr;
  logic       test_data;
  logic       test_check;
  logic       test_expect;
  logic       test_clear;

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      test_sel <= 1'b0;
      test_wen <= 1'b0;
      test_ren <= 1'b0;
      test_check <= 1'b0;
      test_clear <= 1'b1;
    end else begin
      test_sel <= bist_sel;
      test_wen <= bist_wen;
      test_ren <= bist_ren;
      test_check <= bist_check;
      test_clear <= bist_clear;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (bist_sel) begin
      test_addr <= bist_addr;
      test_data <= bist_data;
      test_expect <= bist_expect;
    end
  end

  // MACROS
  sram_2p_64x64 u_mem0 (
    .clk         (queue_clk),
    .wen         (store),
    .waddr       (write_pointer[5:0]),
    .wdata       (write_vector[63:0]),
    .ren         (read),
    .raddr       (read_pointer[5:0]),
    .rdata       (read_vector[63:0]),
    .bist_sel    (test_sel),
    .bist_wen    (test_wen),
    .bist_ren    (test_ren),
    .bist_addr   (test_addr),
    .bist_data   (test_data),
    .bist_check  (test_check),
    .bist_expect (test_expect),
    .bist_clear  (test_clear),
    .bist_fail   (bist_fail[0])
  );

  sram_2p_64x64 u_mem1 (
    .clk         (queue_clk),
    .wen         (store),
    .waddr       (write_pointer[5:0]),
    .wdata       (write_vector[127:64]),
    .ren         (read),
    .raddr       (read_pointer[5:0]),
    .rdata       (read_vector[127:64]),
    .bist_sel    (test_sel),
    .bist_wen    (test_wen),
    .bist_ren    (test_ren),
    .bist_addr   (test_addr),
    .bist_data   (test_data),
    .bist_check  (test_check),
    .bist_expect (test_expect),
    .bist_clear  (test_clear),
    .bist_fail   (bist_fail[1])
  );

  sram_2p_64x64 u_mem2 (
    .clk         (queue_clk),
    .wen         (store),
    .waddr       (write_pointer[5:0]),
    .wdata       (write_vector[191:128]),
    .ren         (read),
    .raddr       (read_pointer[5:0]),
    .rdata       (read_vector[191:128]),
    .bist_sel    (test_sel),
    .bist_wen    (test_wen),
    .bist_ren    (test_ren),
    .bist_addr   (test_addr),
    .bist_data   (test_data),
    .bist_check  (test_check),
    .bist_expect (test_expect),
    .bist_clear  (test_clear),
    .bist_fail   (bist_fail[2])
  );

  // DECODER OFFER
  // The offer is registered, because dec_valid wakes the decoder's root gate.
  // The entry in the offer register goes to the lowest-numbered decoder that
  // was ready in the cycle before, leaving out the one that takes an entry
  // in that cycle. A decoder that is no longer ready lets the offer move on.
  logic [NUM_DECODERS-1:0] offer_from;
  logic                    holding;

  assign holding = read_pending | bypass | (out_valid & ~take);
  assign offer_from = dec_ready & ~offer;

  always_comb begin
    offer_next = '0;
    for (int d = NUM_DECODERS - 1; d >= 0; d--) begin
      if (holding && offer_from[d]) begin
        offer_next = '0;
        offer_next[d] = 1'b1;
      end
    end
  end

  assign dec_valid = offer;

  assign idle = (read_pointer == write_pointer) & ~read_pending & ~out_valid & ~write;

  // A grant meets a waiting vector, and the lane withdraws it in the next
  // cycle, so no vector is written twice.
  for (genvar lane = 0; lane < 8; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      grant[lane] |-> syn_valid[lane]);

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      grant[lane] |=> !syn_valid[lane]);
  end

  // At most 24 frames wait, so the 64 entries never fill.
  assert property (@(posedge queue_clk) disable iff (rst !== 1'b0)
    store |-> (write_pointer - read_pointer) != 7'd64);

endmodule
