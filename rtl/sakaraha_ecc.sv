// Tensor-product BCH read decoder for eight flash channels.
module sakaraha_ecc #(
  parameter int NUM_DECODERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   lane_tvalid,
  output logic [7:0]   lane_tready,
  input  logic [255:0] lane_tdata,
  input  logic [7:0]   lane_tlast,

  output logic [1:0]   out_tvalid,
  input  logic [1:0]   out_tready,
  output logic [255:0] out_tdata,
  output logic [1:0]   out_tlast,
  output logic [3:0]   out_tuser,
  output logic [5:0]   out_tid,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The chains are stitched after placement and drive scan_out then.
  assign scan_out = '0;

  // RESETS
  logic rst;
  logic apb_rst;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .rst_n_async (apb_presetn),
    .test_mode   (test_mode),
    .rst         (apb_rst)
  );

  // CONFIGURATION, COUNTERS AND BIST CONTROL
  logic [7:0]              lane_enable;
  logic [NUM_DECODERS-1:0] decoder_enable;
  logic                    config_valid;
  logic [7:0]              frame_received;
  logic [7:0]              framing_error;
  logic [1:0]              frame_clean;
  logic [1:0]              frame_corrected;
  logic [1:0]              frame_uncorrectable;
  logic [7:0]              rows_corrected;
  logic [9:0]              bits_corrected;
  logic                    core_quiet;
  logic                    bist_start;
  logic                    bist_abort;
  logic                    bist_busy;
  logic                    bist_done;
  logic [18:0]             bist_pass;

  ecc_apb #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_apb (
    .apb_pclk            (apb_pclk),
    .apb_rst             (apb_rst),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .lane_enable         (lane_enable),
    .decoder_enable      (decoder_enable),
    .config_valid        (config_valid),
    .frame_received      (frame_received),
    .framing_error       (framing_error),
    .frame_clean         (frame_clean),
    .frame_corrected     (frame_corrected),
    .frame_uncorrectable (frame_uncorrectable),
    .rows_corrected      (rows_corrected),
    .bits_corrected      (bits_corrected),
    .core_quiet          (core_quiet),
    .bist_start          (bist_start),
    .bist_abort          (bist_abort),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass)
  );

  // MEMORY BIST
  logic        bist_active;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic        bist_rf_wen;
  logic        bist_rf_ren;
  logic [5:0]  bist_rf_addr;
  logic        bist_rf_check;
  logic [18:0] bist_fail;           // 2n+m lane n macro m, 16 to 18 queue macros

  ecc_mbist u_mbist (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (bist_start),
    .abort         (bist_abort),
    .active        (bist_active),
    .busy          (bist_busy),
    .done          (bist_done),
    .pass          (bist_pass),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_rf_wen   (bist_rf_wen),
    .bist_rf_ren   (bist_rf_ren),
    .bist_rf_addr  (bist_rf_addr),
    .bist_rf_check (bist_rf_check),
    .bist_fail     (bist_fail)
  );

  // LANES
  logic [7:0]       syn_valid;
  logic [7:0]       syn_grant;
  logic [8*192-1:0] syn_vector;
  logic [8*2-1:0]   syn_slot;
  logic [7:0]       head_valid;
  logic [15:0]      head_slot;
  logic [7:0]       head_clean;
  logic [127:0]     head_seq;
  logic [7:0]       head_done;
  logic [7:0]       rd_req;
  logic [55:0]      rd_row;
  logic [7:0]       rd_gnt;
  logic [7:0]       rd_data_valid;
  logic [1023:0]    rd_data;
  logic [7:0]       lane_idle;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    ecc_lane #(
      .LANE (n)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .s_tvalid       (lane_tvalid[n]),
      .s_tready       (lane_tready[n]),
      .s_tdata        (lane_tdata[32*n +: 32]),
      .s_tlast        (lane_tlast[n]),
      .enable         (lane_enable[n]),
      .config_valid   (config_valid),
      .bist_active    (bist_active),
      .syn_valid      (syn_valid[n]),
      .syn_grant      (syn_grant[n]),
      .syn_vector     (syn_vector[192*n +: 192]),
      .syn_slot       (syn_slot[2*n +: 2]),
      .head_valid     (head_valid[n]),
      .head_slot      (head_slot[2*n +: 2]),
      .head_clean     (head_clean[n]),
      .head_seq       (head_seq[16*n +: 16]),
      .head_done      (head_done[n]),
      .rd_req         (rd_req[n]),
      .rd_row         (rd_row[7*n +: 7]),
      .rd_gnt         (rd_gnt[n]),
      .rd_data_valid  (rd_data_valid[n]),
      .rd_data        (rd_data[128*n +: 128]),
      .frame_received (frame_received[n]),
      .framing_error  (framing_error[n]),
      .idle           (lane_idle[n]),
      .bist_sel       (bist_sel),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_check     (bist_check),
      .bist_expect    (bist_expect),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[2*n +: 2])
    );
  end

  // SYNDROME QUEUE
  logic [NUM_DECODERS-1:0] dec_valid;
  logic [NUM_DECODERS-1:0] dec_ready;
  logic [191:0]            dec_vector;
  logic [2:0]              dec_lane;
  logic [1:0]              dec_slot;
  logic                    queue_idle;

  ecc_syndrome_queue #(
    .NUM_DECODERS (NUM_DECODERS)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .syn_valid   (syn_valid),
    .syn_grant   (syn_grant),
    .syn_vector  (syn_vector),
    .syn_slot    (syn_slot),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_vector  (dec_vector),
    .dec_lane    (dec_lane),
    .dec_slot    (dec_slot),
    .idle        (queue_idle),
    .bist_sel    (bist_sel),
    .bist_wen    (bist_rf_wen),
    .bist_ren    (bist_rf_ren),
    .bist_addr   (bist_rf_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_rf_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[18:16])
  );

  // DECODERS
  logic [NUM_DECODERS-1:0]   vd_valid;
  logic [NUM_DECODERS*3-1:0] vd_lane;
  logic [NUM_DECODERS*2-1:0] vd_slot;
  logic [NUM_DECODERS*7-1:0] vd_row;
  logic [NUM_DECODERS-1:0]   vd_fix;
  logic [NUM_DECODERS-1:0]   vd_two;
  logic [NUM_DECODERS*7-1:0] vd_pos0;
  logic [NUM_DECODERS*7-1:0] vd_pos1;
  logic [NUM_DECODERS-1:0]   vd_fail;
  logic [NUM_DECODERS-1:0]   vd_last;
  logic [NUM_DECODERS-1:0]   decoder_idle;

  for (genvar d = 0; d < NUM_DECODERS; d++) begin : g_dec
    ecc_outer_decoder u_decoder (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .enable    (decoder_enable[d]),
      .in_valid  (dec_valid[d]),
      .in_ready  (dec_ready[d]),
      .in_vector (dec_vector),
      .in_lane   (dec_lane),
      .in_slot   (dec_slot),
      .vd_valid  (vd_valid[d]),
      .vd_lane   (vd_lane[3*d +: 3]),
      .vd_slot   (vd_slot[2*d +: 2]),
      .vd_row    (vd_row[7*d +: 7]),
      .vd_fix    (vd_fix[d]),
      .vd_two    (vd_two[d]),
      .vd_pos0   (vd_pos0[7*d +: 7]),
      .vd_pos1   (vd_pos1[7*d +: 7]),
      .vd_fail   (vd_fail[d]),
      .vd_last   (vd_last[d]),
      .idle      (decoder_idle[d])
    );
  end

  // OUTPUT PORTS
  // Port p serves lanes 4p to 4p+3. The gather's root gate clocks the output
  // stage too.
  logic [1:0] gather_idle;
  logic [1:0] port_idle;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic         port_clk;
    logic         m_valid;
    logic         m_ready;
    logic [127:0] m_data;
    logic         m_last;
    logic [1:0]   m_user;
    logic [2:0]   m_id;

    ecc_port_gather #(
      .PORT         (p),
      .NUM_DECODERS (NUM_DECODERS)
    ) u_gather (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .bist_active         (bist_active),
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
      .head_valid          (head_valid[4*p +: 4]),
      .head_slot           (head_slot[8*p +: 8]),
      .head_clean          (head_clean[4*p +: 4]),
      .head_seq            (head_seq[64*p +: 64]),
      .head_done           (head_done[4*p +: 4]),
      .rd_req              (rd_req[4*p +: 4]),
      .rd_row              (rd_row[28*p +: 28]),
      .rd_gnt              (rd_gnt[4*p +: 4]),
      .rd_data_valid       (rd_data_valid[4*p +: 4]),
      .rd_data             (rd_data[512*p +: 512]),
      .m_valid             (m_valid),
      .m_ready             (m_ready),
      .m_data              (m_data),
      .m_last              (m_last),
      .m_user              (m_user),
      .m_id                (m_id),
      .out_idle            (port_idle[p]),
      .port_clk            (port_clk),
      .frame_clean         (frame_clean[p]),
      .frame_corrected     (frame_corrected[p]),
      .frame_uncorrectable (frame_uncorrectable[p]),
      .rows_corrected      (rows_corrected[4*p +: 4]),
      .bits_corrected      (bits_corrected[5*p +: 5]),
      .idle                (gather_idle[p])
    );

    ecc_out_port u_out (
      .clk         (port_clk),
      .rst         (rst),
      .bist_active (bist_active),
      .s_valid     (m_valid),
      .s_ready     (m_ready),
      .s_data      (m_data),
      .s_last      (m_last),
      .s_user      (m_user),
      .s_id        (m_id),
      .out_tvalid  (out_tvalid[p]),
      .out_tready  (out_tready[p]),
      .out_tdata   (out_tdata[128*p +: 128]),
      .out_tlast   (out_tlast[p]),
      .out_tuser   (out_tuser[2*p +: 2]),
      .out_tid     (out_tid[3*p +: 3]),
      .idle        (port_idle[p])
    );
  end

  // QUIET
  // BIST may start only with every lane disabled and nothing held or moving.
  assign core_quiet = (lane_idle == 8'hFF) & queue_idle & (decoder_idle == '1)
                    & (gather_idle == 2'b11) & (port_idle == 2'b11) & (lane_enable == 8'h00);

endmodule
