// APB register block with the counters, configuration and BIST handshakes into the core.
module ecc_apb #(
  parameter int NUM_DECODERS = 2
) (
  input  logic                    apb_pclk,
  input  logic                    apb_rst,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  output logic [7:0]              lane_enable,
  output logic [NUM_DECODERS-1:0] decoder_enable,
  output logic                    config_valid,
  input  logic [7:0]              frame_received,
  input  logic [7:0]              framing_error,
  input  logic [1:0]              frame_clean,
  input  logic [1:0]              frame_corrected,
  input  logic [1:0]              frame_uncorrectable,
  input  logic [7:0]              rows_corrected,
  input  logic [9:0]              bits_corrected,
  input  logic                    core_quiet,
  output logic                    bist_start,
  output logic                    bist_abort,
  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic [18:0]             bist_pass
);

  localparam int CONFIG_WIDTH = 8 + NUM_DECODERS;
  localparam int COUNTERS = 21;
  localparam logic [31:0] ID_VALUE = 32'h5345_4343;

  // REGISTER ADDRESSES
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_SNAPSHOT    = 10'h003;
  localparam logic [9:0] ADDR_BIST_CTRL   = 10'h004;
  localparam logic [9:0] ADDR_BIST_RESULT = 10'h005;

  // ==========================================================================
  // CORE DOMAIN
  // ==========================================================================

  // Request lines from the APB domain
  logic                    snap_req;         // APB domain
  logic                    bist_req;         // APB domain
  logic                    config_req;       // APB domain
  logic                    reset_seen;       // APB domain
  logic [CONFIG_WIDTH-1:0] config_hold;      // APB domain, stable while config_req is high

  // CORE SYNCHRONIZERS
  // These run on the free clock, because they wake the root gate.
  logic snap_req_core;
  logic bist_req_core;
  logic config_req_core;
  logic reset_seen_core;

  sync_2ff u_sync_snap_req (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_core)
  );

  sync_2ff u_sync_bist_req (
    .clk (clk),
    .d   (bist_req),
    .q   (bist_req_core)
  );

  sync_2ff u_sync_config_req (
    .clk (clk),
    .d   (config_req),
    .q   (config_req_core)
  );

  sync_2ff u_sync_reset_seen (
    .clk (clk),
    .d   (reset_seen),
    .q   (reset_seen_core)
  );

  sync_2ff u_sync_abort (
    .clk (clk),
    .d   (apb_rst),
    .q   (bist_abort)
  );

  // Core handshake state
  logic reset_flag;                          // core has been in reset, not yet seen by APB
  logic snap_ack;
  logic bist_accepted;
  logic bist_refused;
  logic config_ack;
  logic start_pulse;

  logic snap_take;
  logic bist_take;
  logic bist_allow;
  logic config_take;
  logic any_event;
  logic root_enable;
  logic core_clk;

  assign snap_take = snap_req_core & ~snap_ack & ~reset_flag & ~rst;
  assign bist_take = bist_req_core & ~bist_accepted & ~bist_refused & ~reset_flag;
  assign bist_allow = core_quiet & ~bist_busy;
  assign config_take = config_req_core & ~config_ack & ~reset_flag;

  // EVENT INPUTS
  // The pulses come from across the die, so they are registered on the free
  // clock before they reach the counters or the root gate enable.
  logic       event_arrived;
  logic [7:0] received_in;
  logic [7:0] dropped_in;
  logic [1:0] clean_in;
  logic [1:0] corrected_in;
  logic [1:0] failed_in;
  logic [7:0] rows_in;
  logic [9:0] bits_in;

  assign event_arrived = |{frame_received, framing_error, frame_clean, frame_corrected, frame_uncorrectable};
  assign any_event = |{received_in, dropped_in, clean_in, corrected_in, failed_in};

  always_ff @(posedge clk) begin
    if (rst) begin
      received_in <= '0;
      dropped_in <= '0;
      clean_in <= '0;
      corrected_in <= '0;
      failed_in <= '0;
      rows_in <= '0;
      bits_in <= '0;
    end else if (event_arrived || any_event) begin
      received_in <= frame_received;
      dropped_in <= framing_error;
      clean_in <= frame_clean;
      corrected_in <= frame_corrected;
      failed_in <= frame_uncorrectable;
      rows_in <= rows_corrected;
      bits_in <= bits_corrected;
    end
  end

  // ROOT CLOCK GATE
  // The gate is clocked well before the unit's registers, so its enable is a
  // flop that holds the wake terms of the cycle before. A counter event is
  // seen a cycle ahead at the event inputs. A request from the APB side is
  // served one cycle later than its synchronizer shows it.
  logic gate_open;

  assign root_enable = rst
                     | any_event
                     | reset_flag
                     | start_pulse
                     | (snap_req_core ^ snap_ack)
                     | (bist_req_core ^ (bist_accepted | bist_refused))
                     | (config_req_core ^ config_ack);

  always_ff @(posedge clk) begin
    gate_open <= root_enable | event_arrived;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // CORE RESET REPORT
  // The flag stays up after the reset until the APB side has seen it and has
  // dropped its requests, so that a short reset is never missed and no request
  // from before the reset is served after it. That includes a configuration
  // copy opened before a CTRL write that lands during the reset.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      reset_flag <= 1'b1;
    end else if (reset_seen_core && !snap_req_core && !bist_req_core && !config_req_core) begin
      reset_flag <= 1'b0;
    end
  end

  // SNAPSHOT HANDSHAKE
  // A core reset does not clear the acknowledge. A copy made just before the
  // reset is then still answered, and its acknowledge reaches the APB side
  // ahead of the reset report, so the write ends with an error exactly when
  // no copy was made. The acknowledge falls with the request, as usual.
  always_ff @(posedge core_clk) begin
    if (snap_take) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_core) begin
      snap_ack <= 1'b0;
    end
  end

  // BIST START HANDSHAKE
  // The answer goes back as one of two acknowledge lines, so that no data
  // crosses with it.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      bist_accepted <= 1'b0;
      bist_refused <= 1'b0;
    end else if (bist_take) begin
      bist_accepted <= bist_allow;
      bist_refused <= ~bist_allow;
    end else if (!bist_req_core) begin
      bist_accepted <= 1'b0;
      bist_refused <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= bist_take & bist_allow;
    end
  end

  assign bist_start = start_pulse;

  // CONFIGURATION
  logic [7:0]              lane_enable_core;
  logic [NUM_DECODERS-1:0] decoder_enable_core;
  logic                    config_valid_core;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      config_ack <= 1'b0;
    end else if (config_take) begin
      config_ack <= 1'b1;
    end else if (!config_req_core) begin
      config_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      lane_enable_core <= '1;
      decoder_enable_core <= '1;
      config_valid_core <= 1'b0;
    end else if (config_take) begin
      lane_enable_core <= config_hold[7:0];
      decoder_enable_core <= config_hold[CONFIG_WIDTH-1:8];
      config_valid_core <= 1'b1;
    end
  end

  assign lane_enable = lane_enable_core;
  assign decoder_enable = decoder_enable_core;
  assign config_valid = config_valid_core;

  // COUNTERS
  // Counters 0 to 7 count frames in and 8 to 15 framing errors, by lane. Then
  // come clean, corrected and uncorrectable frames, rows and bits corrected.
  logic [31:0] count_add [COUNTERS];
  logic [31:0] snapshot [COUNTERS];

  logic [3:0] rows_port0;
  logic [3:0] rows_port1;
  logic [4:0] bits_port0;
  logic [4:0] bits_port1;

  assign rows_port0 = corrected_in[0] ? rows_in[3:0] : 4'd0;
  assign rows_port1 = corrected_in[1] ? rows_in[7:4] : 4'd0;
  assign bits_port0 = corrected_in[0] ? bits_in[4:0] : 5'd0;
  assign bits_port1 = corrected_in[1] ? bits_in[9:5] : 5'd0;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      count_add[lane] = {31'd0, received_in[lane]};
      count_add[8 + lane] = {31'd0, dropped_in[lane]};
    end
    count_add[16] = {31'd0, clean_in[0]} + {31'd0, clean_in[1]};
    count_add[17] = {31'd0, corrected_in[0]} + {31'd0, corrected_in[1]};
    count_add[18] = {31'd0, failed_in[0]} + {31'd0, failed_in[1]};
    count_add[19] = {28'd0, rows_port0} + {28'd0, rows_port1};
    count_add[20] = {27'd0, bits_port0} + {27'd0, bits_port1};
  end

  // Each counter is two 16-bit halves. The carry out of the low half is
  // registered and added to the high half in the next cycle, so that neither
  // adder is longer than 16 bits. The count is {high, low} plus the pending
  // carry at bit 16, and the snapshot adds that carry to the high half as it
  // copies, so every counter is copied whole in one cycle.
  logic [15:0] count_low [COUNTERS];
  logic [15:0] count_high [COUNTERS];
  logic [COUNTERS-1:0] carry;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (rst) begin
        count_low[index] <= '0;
        carry[index] <= 1'b0;
      end else if (count_add[index] != '0 || carry[index]) begin
        {carry[index], count_low[index]} <= {1'b0, count_low[index]} + count_add[index][16:0];
      end
    end

    always_ff @(posedge core_clk) begin
      if (rst) begin
        count_high[index] <= '0;
      end else if (carry[index]) begin
        count_high[index] <= count_high[index] + 16'd1;
      end
    end

    // The snapshot has no reset. A core reset must not move it while the APB
    // side may be reading it, and the APB side reads 0 until a snapshot is taken.
    always_ff @(posedge core_clk) begin
      if (snap_take) begin
        snapshot[index] <= {count_high[index] + 16'(carry[index]), count_low[index]};
      end
    end
  end

  // ==========================================================================
  // APB DOMAIN
  // ==========================================================================

  // APB SYNCHRONIZERS
  logic reset_flag_apb;
  logic snap_ack_apb;
  logic bist_accepted_apb;
  logic bist_refused_apb;
  logic config_ack_apb;
  logic config_valid_apb;
  logic bist_busy_apb;
  logic bist_done_apb;

  sync_2ff u_sync_reset_flag (
    .clk (apb_pclk),
    .d   (reset_flag),
    .q   (reset_flag_apb)
  );

  sync_2ff u_sync_snap_ack (
    .clk (apb_pclk),
    .d   (snap_ack),
    .q   (snap_ack_apb)
  );

  sync_2ff u_sync_bist_accepted (
    .clk (apb_pclk),
    .d   (bist_accepted),
    .q   (bist_accepted_apb)
  );

  sync_2ff u_sync_bist_refused (
    .clk (apb_pclk),
    .d   (bist_refused),
    .q   (bist_refused_apb)
  );

  sync_2ff u_sync_config_ack (
    .clk (apb_pclk),
    .d   (config_ack),
    .q   (config_ack_apb)
  );

  sync_2ff u_sync_config_valid (
    .clk (apb_pclk),
    .d   (config_valid_core),
    .q   (config_valid_apb)
  );

  sync_2ff u_sync_bist_busy (
    .clk (apb_pclk),
    .d   (bist_busy),
    .q   (bist_busy_apb)
  );

  sync_2ff u_sync_bist_done (
    .clk (apb_pclk),
    .d   (bist_done),
    .q   (bist_done_apb)
  );

  // CORE RESET SEEN
  logic core_in_reset;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= reset_flag_apb;
    end
  end

  assign core_in_reset = reset_flag_apb | reset_seen;

  // ACCESS DECODE
  // A transfer is taken when psel is high and no earlier one is still open,
  // which is its setup cycle in normal operation. A setup cycle that falls in
  // the tail of the APB reset is taken in the access phase once the reset has
  // released, with pready low until then.
  logic       ready;
  logic       snap_wait;
  logic       bist_wait;
  logic       start;
  logic [9:0] word;
  logic       counter_hit;
  logic [4:0] counter_index;
  logic       read_hit;
  logic       write_hit;
  logic       ctrl_write;
  logic       snap_write;
  logic       bist_write;

  assign start = apb_psel & ~ready & ~snap_wait & ~bist_wait;
  assign word = apb_paddr[11:2];
  assign counter_index = word[4:0];
  assign counter_hit = (word[9:6] == 4'd1) && (word[5:0] < 6'(COUNTERS));

  always_comb begin
    read_hit = 1'b0;
    write_hit = 1'b0;
    case (word)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_BIST_RESULT: read_hit = 1'b1;
      ADDR_CTRL,
      ADDR_SNAPSHOT,
      ADDR_BIST_CTRL: begin
        read_hit = 1'b1;
        write_hit = 1'b1;
      end
      default: read_hit = counter_hit;
    endcase
  end

  assign ctrl_write = start & apb_pwrite & (word == ADDR_CTRL);
  assign snap_write = start & apb_pwrite & (word == ADDR_SNAPSHOT);
  assign bist_write = start & apb_pwrite & (word == ADDR_BIST_CTRL) & apb_pwdata[0];

  // CONFIGURATION REGISTER
  logic [7:0]              ctrl_lanes;
  logic [NUM_DECODERS-1:0] ctrl_decoders;
  logic                    config_dirty;     // CTRL changed since the last copy to the core
  logic                    config_open;
  logic                    config_push;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      ctrl_lanes <= '1;
      ctrl_decoders <= '1;
    end else if (ctrl_write) begin
      ctrl_lanes <= apb_pwdata[7:0];
      ctrl_decoders <= apb_pwdata[8 +: NUM_DECODERS];
    end
  end

  // CONFIGURATION COPY
  // The hold register has no reset, so that an APB reset cannot change it
  // while the core may still be sampling it. After the reset the defaults go
  // across in a new handshake.
  // No copy is opened while the core reports a reset, and an open one is
  // withdrawn, because the core takes none then. The first copy after a core
  // reset therefore carries CTRL as it stands when the reset is over.
  assign config_open = config_req | config_ack_apb;
  assign config_push = ~config_open & ~core_in_reset & (config_dirty | ~config_valid_apb);

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      config_dirty <= 1'b1;
    end else if (ctrl_write) begin
      config_dirty <= 1'b1;
    end else if (config_push) begin
      config_dirty <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      config_req <= 1'b0;
    end else if (config_push) begin
      config_req <= 1'b1;
    end else if (config_ack_apb || core_in_reset) begin
      config_req <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (config_push) begin
      config_hold <= {ctrl_decoders, ctrl_lanes};
    end
  end

  // CORE REQUESTS
  // A SNAPSHOT or BIST_CTRL write waits with pready low until the core answers.
  // A request opens only after the previous acknowledge has fallen.
  logic snap_done;
  logic bist_done_answer;
  logic snap_abort;
  logic bist_abort_wait;

  assign snap_done = snap_wait & snap_req & snap_ack_apb;
  assign bist_done_answer = bist_wait & bist_req & (bist_accepted_apb | bist_refused_apb);
  assign snap_abort = snap_wait & core_in_reset & ~snap_done;
  assign bist_abort_wait = bist_wait & core_in_reset & ~bist_done_answer;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      snap_wait <= 1'b0;
    end else if (snap_write && !core_in_reset) begin
      snap_wait <= 1'b1;
    end else if (snap_done || snap_abort) begin
      snap_wait <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      snap_req <= 1'b0;
    end else if (snap_wait && !snap_req && !snap_ack_apb && !core_in_reset) begin
      snap_req <= 1'b1;
    end else if (snap_done || snap_abort) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      bist_wait <= 1'b0;
    end else if (bist_write && !core_in_reset) begin
      bist_wait <= 1'b1;
    end else if (bist_done_answer || bist_abort_wait) begin
      bist_wait <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      bist_req <= 1'b0;
    end else if (bist_wait && !bist_req && !bist_accepted_apb && !bist_refused_apb && !core_in_reset) begin
      bist_req <= 1'b1;
    end else if (bist_done_answer || bist_abort_wait) begin
      bist_req <= 1'b0;
    end
  end

  // SNAPSHOT VALID
  // Counter reads return 0 until a snapshot has been taken since the APB reset.
  logic snap_valid;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      snap_valid <= 1'b0;
    end else if (snap_done) begin
      snap_valid <= 1'b1;
    end
  end

  // BIST RESULT
  // bist_pass is stable while bist_done is high, so it is sampled when the
  // synchronized done changes.
  logic        done_seen;
  logic [18:0] bist_result;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      done_seen <= 1'b0;
      bist_result <= '0;
    end else if (bist_done_apb != done_seen) begin
      done_seen <= bist_done_apb;
      bist_result <= bist_done_apb ? bist_pass : '0;
    end
  end

  // BIST BUSY
  // Busy and done leave the core on the same edge but cross in separate
  // synchronizers, which can resolve a cycle apart, and done_seen follows done
  // a cycle later. Bit 2 is stretched by two cycles, so the first read with it
  // clear already sees done and the result.
  logic [1:0] busy_tail;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      busy_tail <= '0;
    end else begin
      busy_tail <= {busy_tail[0], bist_busy_apb};
    end
  end

  // READ DATA
  logic [31:0] status_word;
  logic [31:0] counter_word;
  logic [31:0] read_word;

  assign status_word = {27'd0,
                        &bist_result,
                        done_seen,
                        bist_busy_apb | (|busy_tail),
                        config_dirty | config_req | ~config_valid_apb,
                        core_in_reset};

  assign counter_word = snap_valid ? snapshot[counter_index] : 32'd0;

  always_comb begin
    case (word)
      ADDR_ID:          read_word = ID_VALUE;
      ADDR_CTRL:        read_word = 32'({ctrl_decoders, ctrl_lanes});
      ADDR_STATUS:      read_word = status_word;
      ADDR_BIST_RESULT: read_word = {13'd0, bist_result};
      default:          read_word = counter_hit ? counter_word : 32'd0;
    endcase
  end

  // ACCESS RESPONSE
  logic        error;
  logic [31:0] read_data;
  logic        finish;
  logic        immediate;
  logic        bad_access;

  assign bad_access = apb_pwrite ? ~write_hit : ~read_hit;
  assign immediate = start & ~((snap_write | bist_write) & ~core_in_reset);
  assign finish = ready & apb_psel & apb_penable;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      ready <= 1'b0;
      error <= 1'b0;
    end else if (immediate) begin
      ready <= 1'b1;
      error <= bad_access | snap_write | bist_write;
    end else if (snap_done || bist_done_answer) begin
      ready <= 1'b1;
      error <= bist_done_answer & bist_refused_apb;
    end else if (snap_abort || bist_abort_wait) begin
      ready <= 1'b1;
      error <= 1'b1;
    end else if (finish) begin
      ready <= 1'b0;
      error <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      read_data <= '0;
    end else if (start) begin
      read_data <= (apb_pwrite || bad_access) ? 32'd0 : read_word;
    end
  end

  assign apb_pready = ready & ~apb_rst;
  assign apb_pslverr = ready & error & ~apb_rst;
  assign apb_prdata = read_data;

endmodule
