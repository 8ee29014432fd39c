// Lane stall: all eight lanes end an errored frame in one cycle, and each lane's lane_tready stall is measured.
`timescale 1ns / 1ps

module lane_stall_tb;

  localparam int FrameBeats = 272;
  localparam int StallFirst = 9;    // cycles low after the last beat, first lane granted
  localparam int StallStep = 3;     // one grant every three cycles

  logic clk = 0;
  logic rst_n = 0;
  logic apb_pclk = 0;
  logic apb_presetn = 0;
  logic [7:0] lane_tvalid = 0;
  logic [255:0] lane_tdata = 0;
  logic [7:0] lane_tlast = 0;

  logic [7:0] lane_tready;
  logic [1:0] out_tvalid;
  logic [255:0] out_tdata;
  logic [1:0] out_tlast;
  logic [3:0] out_tuser;
  logic [5:0] out_tid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  sakaraha_ecc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_tvalid (lane_tvalid),
    .lane_tready (lane_tready),
    .lane_tdata  (lane_tdata),
    .lane_tlast  (lane_tlast),
    .out_tvalid  (out_tvalid),
    .out_tready  (2'b11),
    .out_tdata   (out_tdata),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .out_tid     (out_tid),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  always #0.339 clk = ~clk;
  initial begin
    #1.37;
    forever #2.0 apb_pclk = ~apb_pclk;
  end

  // LANE SOURCES
  // Every lane sends random rows, so every frame is in error, and marks its
  // 272nd beat. The lanes start together and see the same lane_tready, so
  // their frames end in one cycle.
  int cycle = 0;
  int beats [8];
  int last_cycle [8];
  int stall [8];
  bit sending = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_tvalid[lane] && lane_tready[lane]) begin
        if (lane_tlast[lane]) begin
          last_cycle[lane] <= cycle;
        end
        beats[lane] <= beats[lane] + 1;
      end
      if (stall[lane] < 0 && last_cycle[lane] >= 0 && cycle > last_cycle[lane] && lane_tready[lane]) begin
        stall[lane] <= cycle - last_cycle[lane] - 1;
      end
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_tvalid[lane] <= sending && beats[lane] < FrameBeats;
      lane_tlast[lane] <= sending && beats[lane] == FrameBeats - 1;
      lane_tdata[32*lane +: 32] <= $urandom;
    end
  end

  // RUN
  int errors = 0;

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      beats[lane] = 0;
      last_cycle[lane] = -1;
      stall[lane] = -1;
    end
    repeat (8) @(posedge clk);
    rst_n = 1;
    apb_presetn = 1;
    repeat (100) @(posedge clk);
    @(negedge clk);
    sending = 1;
    wait (last_cycle[0] >= 0 && last_cycle[1] >= 0 && last_cycle[2] >= 0 && last_cycle[3] >= 0
          && last_cycle[4] >= 0 && last_cycle[5] >= 0 && last_cycle[6] >= 0 && last_cycle[7] >= 0);
    repeat (100) @(posedge clk);

    for (int lane = 1; lane < 8; lane++) begin
      if (last_cycle[lane] != last_cycle[0]) begin
        errors++;
        $display("ERROR: lane %0d ended its frame in cycle %0d, lane 0 in cycle %0d", lane, last_cycle[lane], last_cycle[0]);
      end
    end

    // The k-th lane granted, in order of its stall, must wait exactly three
    // cycles more than the one before.
    begin
      int order [$];
      for (int lane = 0; lane < 8; lane++) begin
        order.push_back(stall[lane]);
        $display("lane %0d: lane_tready low for %0d cycles after its last beat", lane, stall[lane]);
      end
      order.sort();
      for (int k = 0; k < 8; k++) begin
        if (order[k] != StallFirst + StallStep * k) begin
          errors++;
          $display("ERROR: grant %0d: the lane stalled %0d cycles, expected %0d", k, order[k], StallFirst + StallStep * k);
        end
      end
      $display("FIGURE lane_stall_max_cycles %0d", order[7]);
    end

    if (errors == 0) begin
      $display("LANE STALL PASS");
    end else begin
      $display("LANE STALL FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("LANE STALL FAIL: time-out");
    $finish;
  end

endmodule
