`timescale 1ns/1ps

module ecc_apb_tb;

  localparam int NUM_DECODERS = 2;

  // CLOCKS AND RESETS
  logic apb_pclk = 1'b0;
  logic clk = 1'b0;
  logic apb_presetn = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst;
  logic rst;

  always #2.0 apb_pclk = ~apb_pclk;
  always #0.339 clk = ~clk;

  reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .rst_n_async (apb_presetn),
    .test_mode   (1'b0),
    .rst         (apb_rst)
  );

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (1'b0),
    .rst         (rst)
  );

  // DUT
  logic                    psel = 1'b0;
  logic                    penable = 1'b0;
  logic                    pwrite = 1'b0;
  logic [11:0]             paddr = '0;
  logic [31:0]             pwdata = '0;
  logic [31:0]             prdata;
  logic                    pready;
  logic                    pslverr;
  logic [7:0]              lane_enable;
  logic [NUM_DECODERS-1:0] decoder_enable;
  logic                    config_valid;
  logic [7:0]              frame_received = '0;
  logic [7:0]              framing_error = '0;
  logic [1:0]              frame_clean = '0;
  logic [1:0]              frame_corrected = '0;
  logic [1:0]              frame_uncorrectable = '0;
  logic [7:0]              rows_corrected = '0;
  logic [9:0]              bits_corrected = '0;
  logic                    core_quiet = 1'b0;
  logic                    bist_start;
  logic                    bist_abort;
  logic                    bist_busy = 1'b0;
  logic                    bist_done = 1'b0;
  logic [18:0]             bist_pass = '0;

  ecc_apb #(.NUM_DECODERS(NUM_DECODERS)) dut (
    .apb_pclk            (apb_pclk),
    .apb_rst             (apb_rst),
    .apb_psel            (psel),
    .apb_penable         (penable),
    .apb_pwrite          (pwrite),
    .apb_paddr           (paddr),
    .apb_pwdata          (pwdata),
    .apb_prdata          (prdata),
    .apb_pready          (pready),
    .apb_pslverr         (pslverr),
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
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

  // CHECKS
  int errors = 0;

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      errors++;
      $display("MISMATCH %s: 0x%08h, expected 0x%08h", what, seen, wanted);
    end
  endtask

  // Signals change on the falling edges, so what is seen there holds at the
  // next rising edge.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge apb_pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge apb_pclk);
    penable = 1'b1;
    waited = 0;
    while (!pready) begin
      @(negedge apb_pclk);
      waited++;
      if (waited > 200) begin
        $display("BENCH FAIL access to 0x%03h never completed", address);
        $finish;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(negedge apb_pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error);
    apb_access(1'b0, address, 32'd0, value, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, value, unused, error);
  endtask

  // Back-to-back transfers. The setup phase starts at the falling edge where
  // the task is called, and the task returns at the falling edge after the
  // access, where the next setup can follow at once.
  task automatic apb_chained(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error);
    int waited;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge apb_pclk);
    penable = 1'b1;
    waited = 0;
    while (!pready) begin
      @(negedge apb_pclk);
      waited++;
      if (waited > 200) begin
        $display("BENCH FAIL access to 0x%03h never completed", address);
        $finish;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(negedge apb_pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted, input logic wanted_error);
    logic [31:0] value;
    logic error;
    apb_read(address, value, error);
    expect_equal($sformatf("read 0x%03h", address), value, wanted);
    expect_equal($sformatf("read 0x%03h pslverr", address), 32'(error), 32'(wanted_error));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] value, input logic wanted_error);
    logic error;
    apb_write(address, value, error);
    expect_equal($sformatf("write 0x%03h pslverr", address), 32'(error), 32'(wanted_error));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_config_valid();
    int waited = 0;
    while (!config_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 500) begin
        $display("BENCH FAIL config_valid never rose");
        $finish;
      end
    end
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    logic error;
    int polls = 0;
    status = 32'd1;
    while (status[0]) begin
      apb_read(12'h008, status, error);
      polls++;
      if (polls > 20) begin
        $display("BENCH FAIL STATUS bit 0 never cleared");
        $finish;
      end
    end
  endtask

  // Event pulses in the core domain
  task automatic pulse_events(input logic [7:0] received, input logic [7:0] dropped,
                              input logic [1:0] clean, input logic [1:0] corrected, input logic [1:0] failed,
                              input logic [7:0] rows, input logic [9:0] bits);
    @(negedge clk);
    frame_received = received;
    framing_error = dropped;
    frame_clean = clean;
    frame_corrected = corrected;
    frame_uncorrectable = failed;
    rows_corrected = rows;
    bits_corrected = bits;
    @(negedge clk);
    frame_received = '0;
    framing_error = '0;
    frame_clean = '0;
    frame_corrected = '0;
    frame_uncorrectable = '0;
    rows_corrected = '0;
    bits_corrected = '0;
  endtask

  // No handshake completes while its domain is in reset
  always @(posedge apb_pclk) begin
    if (apb_rst === 1'b1 && pready !== 1'b0) begin
      errors++;
      $display("MISMATCH apb_pready high in APB reset");
    end
  end

  // bist_start is a single-cycle pulse
  logic start_seen = 1'b0;
  int   start_count = 0;

  // Outputs are judged once the core reset has acted
  logic core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    start_seen <= bist_start & core_reset_seen;
    if (core_reset_seen) begin
      if (bist_start) begin
        start_count++;
      end
      if (bist_start && start_seen) begin
        errors++;
        $display("MISMATCH bist_start longer than one cycle");
      end
    end
  end

  // A core or APB reset aborts the BIST and clears its result
  always @(posedge clk) begin
    if (rst || bist_abort) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= '0;
    end
  end

  // BIST ENGINE MODEL
  // Used by the BIST run cases only. Busy rises on the edge after the start
  // pulse, as in the engine, and falls run_cycles core cycles after the start
  // was accepted. Done and the pass flags are raised done_skew core cycles
  // after busy falls (before it when negative), which stands for the two
  // synchronizers resolving at different times.
  logic        engine_on = 1'b0;
  int          run_cycles = 2565;
  int          done_skew = 0;
  logic [18:0] run_pass = '1;
  int          run_count = -1;          // core cycles since the start pulse, -1 with no run

  always @(posedge clk) begin
    if (engine_on && !rst && !bist_abort) begin
      if (bist_start) begin
        run_count <= 0;
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_pass <= '0;
      end else if (run_count >= 0) begin
        run_count <= run_count + 1;
        if (run_count + 1 == run_cycles - 1) begin
          bist_busy <= 1'b0;
        end
        if (run_count + 1 == run_cycles - 1 + done_skew) begin
          bist_done <= 1'b1;
          bist_pass <= run_pass;
        end
        if (run_count + 1 >= run_cycles - 1 + ((done_skew > 0) ? done_skew : 0)) begin
          run_count <= -1;
        end
      end
    end else if (rst || bist_abort) begin
      run_count <= -1;
    end
  end

  // Where the APB side first samples busy low and done high. The two clocks
  // never have coincident rising edges here, so every synchronizer on
  // apb_pclk sees an edge in the same cycle as this sampler.
  int   apb_edge = 0;
  int   busy_fall_edge = 0;
  int   done_rise_edge = 0;
  logic busy_sampled = 1'b0;
  logic done_sampled = 1'b0;

  always @(posedge apb_pclk) begin
    apb_edge++;
    if (busy_sampled && !bist_busy) begin
      busy_fall_edge = apb_edge;
    end
    if (!done_sampled && bist_done) begin
      done_rise_edge = apb_edge;
    end
    busy_sampled = bist_busy;
    done_sampled = bist_done;
  end

  // One BIST run with STATUS read back to back from the completed start on.
  // Every read must show busy or done, and the first read with busy clear
  // must already show done, the pass summary and BIST_RESULT.
  int order_count [3] = '{0, 0, 0};     // done seen a cycle before, with, a cycle after busy falls

  task automatic bist_run(input int length, input int skew, input logic [18:0] flags);
    string       run;
    logic [31:0] status;
    logic [31:0] result;
    logic        error;
    int          reads;
    bit          busy_seen;
    bit          done_clear_seen;
    int          order;

    run = $sformatf("BIST run of %0d cycles, done %0d cycles after busy", length, skew);
    run_cycles = length;
    done_skew = skew;
    run_pass = flags;
    @(negedge apb_pclk);
    apb_chained(1'b1, 12'h010, 32'h0000_0001, result, error);
    if (error) begin
      errors++;
      $display("MISMATCH %s: start refused", run);
      return;
    end

    // Poll
    reads = 0;
    busy_seen = 1'b0;
    done_clear_seen = 1'b0;
    forever begin
      apb_chained(1'b0, 12'h008, 32'd0, status, error);
      reads++;
      if (reads == 1 && !status[2]) begin
        errors++;
        $display("MISMATCH %s: STATUS 0x%08h in the first read after the start", run, status);
      end
      if (!status[2] && !status[3]) begin
        errors++;
        $display("MISMATCH %s: STATUS 0x%08h in read %0d, neither busy nor done", run, status, reads);
      end
      if (status[2]) begin
        busy_seen = 1'b1;
        done_clear_seen |= ~status[3];
      end
      if (busy_seen && !status[2]) begin
        break;
      end
      if (reads > 2 * length) begin
        errors++;
        $display("MISMATCH %s: STATUS bit 2 never cleared", run);
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
    end

    // First read with busy clear, then the result at once
    expect_equal({run, ": STATUS bits 4:3 in the first read without busy"}, 32'(status[4:3]), {30'd0, &flags, 1'b1});
    apb_chained(1'b0, 12'h014, 32'd0, result, error);
    expect_equal({run, ": BIST_RESULT after the first read without busy"}, result, 32'(flags));
    if (!done_clear_seen) begin
      errors++;
      $display("MISMATCH %s: STATUS bit 3 never cleared after the start", run);
    end

    // Done holds
    repeat (4) begin
      apb_chained(1'b0, 12'h008, 32'd0, status, error);
      expect_equal({run, ": STATUS bits 4:2 after the run"}, 32'(status[4:2]), {29'd0, &flags, 2'b10});
    end

    order = done_rise_edge - busy_fall_edge;
    if (order >= -1 && order <= 1) begin
      order_count[order + 1]++;
    end else begin
      $display("BENCH FAIL %s: done seen %0d cycles from busy", run, order);
      $finish;
    end
  endtask

  // A run aborted by a reset. STATUS bit 2 clears and stays clear, and bits 3
  // and 4 and BIST_RESULT read 0.
  task automatic bist_aborted(input string run, input int reads_wanted);
    logic [31:0] status;
    logic [31:0] result;
    logic        error;
    int          reads;
    int          quiet_reads;
    bit          busy_cleared;

    reads = 0;
    quiet_reads = 0;
    busy_cleared = 1'b0;
    while (quiet_reads < reads_wanted) begin
      apb_chained(1'b0, 12'h008, 32'd0, status, error);
      reads++;
      if (status[4:3] != 2'b00) begin
        errors++;
        $display("MISMATCH %s: STATUS 0x%08h in read %0d, done or passed", run, status, reads);
      end
      if (busy_cleared && status[2]) begin
        errors++;
        $display("MISMATCH %s: STATUS 0x%08h in read %0d, busy again", run, status, reads);
      end
      busy_cleared |= ~status[2];
      quiet_reads = (status == 32'd0) ? quiet_reads + 1 : 0;
      if (reads > 400) begin
        errors++;
        $display("MISMATCH %s: STATUS 0x%08h after %0d reads", run, status, reads);
        break;
      end
    end
    if (quiet_reads == reads_wanted) begin
      $display("%s: STATUS clear after %0d reads", run, reads - reads_wanted);
    end
    apb_chained(1'b0, 12'h014, 32'd0, result, error);
    expect_equal({run, ": BIST_RESULT"}, result, 32'd0);
  endtask

  // TESTS
  logic [31:0] value;
  logic        error;

  initial begin
    // Power-up, both resets
    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(negedge apb_pclk);
    expect_equal("config_valid during fetch", 32'(config_valid), 32'd0);
    wait_config_valid();
    expect_equal("lane_enable default", 32'(lane_enable), 32'hff);
    expect_equal("decoder_enable default", 32'(decoder_enable), 32'h3);

    // Register map
    $display("register map");
    read_expect(12'h000, 32'h5345_4343, 1'b0);
    read_expect(12'h004, 32'h0000_03ff, 1'b0);
    read_expect(12'h008, 32'h0000_0000, 1'b0);
    read_expect(12'h00c, 32'h0000_0000, 1'b0);
    read_expect(12'h010, 32'h0000_0000, 1'b0);
    read_expect(12'h014, 32'h0000_0000, 1'b0);
    read_expect(12'h100, 32'h0000_0000, 1'b0);
    read_expect(12'h150, 32'h0000_0000, 1'b0);
    read_expect(12'h154, 32'h0000_0000, 1'b1);
    read_expect(12'h018, 32'h0000_0000, 1'b1);
    read_expect(12'h0fc, 32'h0000_0000, 1'b1);
    read_expect(12'h200, 32'h0000_0000, 1'b1);
    read_expect(12'hffc, 32'h0000_0000, 1'b1);
    read_expect(12'h007, 32'h0000_03ff, 1'b0);
    write_expect(12'h000, 32'h1234_5678, 1'b1);
    write_expect(12'h008, 32'hffff_ffff, 1'b1);
    write_expect(12'h014, 32'hffff_ffff, 1'b1);
    write_expect(12'h120, 32'hffff_ffff, 1'b1);
    write_expect(12'h400, 32'hffff_ffff, 1'b1);
    write_expect(12'h010, 32'h0000_0000, 1'b0);
    read_expect(12'h000, 32'h5345_4343, 1'b0);
    read_expect(12'h004, 32'h0000_03ff, 1'b0);

    // Configuration handshake
    $display("configuration");
    write_expect(12'h004, 32'hffff_fc5a, 1'b0);
    read_expect(12'h004, 32'h0000_005a, 1'b0);
    core_cycles(40);
    expect_equal("lane_enable after write", 32'(lane_enable), 32'h5a);
    expect_equal("decoder_enable after write", 32'(decoder_enable), 32'h0);
    read_expect(12'h008, 32'h0000_0000, 1'b0);
    write_expect(12'h004, 32'h0000_0201, 1'b0);
    write_expect(12'h004, 32'h0000_0102, 1'b0);
    core_cycles(40);
    expect_equal("lane_enable after two writes", 32'(lane_enable), 32'h02);
    expect_equal("decoder_enable after two writes", 32'(decoder_enable), 32'h1);
    expect_equal("config_valid held", 32'(config_valid), 32'd1);

    // Counters and snapshot
    $display("counters");
    pulse_events(8'b1000_0001, 8'b0000_0010, 2'b11, 2'b00, 2'b00, 8'h00, 10'h000);
    pulse_events(8'b1000_0000, 8'b0000_0000, 2'b01, 2'b11, 2'b10, 8'h63, {5'd12, 5'd7});
    pulse_events(8'b0000_0000, 8'b0000_0010, 2'b00, 2'b10, 2'b00, 8'h4f, {5'd3, 5'd31});
    read_expect(12'h100, 32'h0000_0000, 1'b0);
    write_expect(12'h00c, 32'h0000_0000, 1'b0);
    read_expect(12'h100, 32'd1, 1'b0);
    read_expect(12'h104, 32'd0, 1'b0);
    read_expect(12'h11c, 32'd2, 1'b0);
    read_expect(12'h124, 32'd2, 1'b0);
    read_expect(12'h120, 32'd0, 1'b0);
    read_expect(12'h140, 32'd3, 1'b0);
    read_expect(12'h144, 32'd3, 1'b0);
    read_expect(12'h148, 32'd1, 1'b0);
    read_expect(12'h14c, 32'd3 + 32'd6 + 32'd4, 1'b0);
    read_expect(12'h150, 32'd7 + 32'd12 + 32'd3, 1'b0);

    // The snapshot holds while the counters move
    pulse_events(8'hff, 8'hff, 2'b11, 2'b11, 2'b11, 8'h11, {5'd1, 5'd1});
    read_expect(12'h100, 32'd1, 1'b0);
    read_expect(12'h140, 32'd3, 1'b0);
    write_expect(12'h00c, 32'h0000_0000, 1'b0);
    read_expect(12'h100, 32'd2, 1'b0);
    read_expect(12'h108, 32'd1, 1'b0);
    read_expect(12'h140, 32'd5, 1'b0);
    read_expect(12'h150, 32'd24, 1'b0);

    // Events on every cycle while a snapshot is taken are never lost
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          pulse_events(8'h01, 8'h00, 2'b00, 2'b00, 2'b00, 8'h00, 10'h000);
        end
      end
      begin
        core_cycles(100);
        write_expect(12'h00c, 32'h0000_0000, 1'b0);
      end
    join
    write_expect(12'h00c, 32'h0000_0000, 1'b0);
    read_expect(12'h100, 32'd302, 1'b0);

    // A count that carries into its high half is read whole. The bits
    // counter is set just below a carry and counts 62 every other cycle
    // while a snapshot is taken. The start value and the cycle of the
    // SNAPSHOT write move from round to round, so that some round takes the
    // snapshot while a carry is pending.
    $display("counter carry");
    for (int round = 0; round < 40; round++) begin
      logic [31:0] start;
      logic [31:0] value;
      logic        error;
      @(negedge clk);
      start = {16'h0123 + 16'(round), 16'hFFFF - 16'(62 * (round / 3))};
      dut.count_high[20] = start[31:16];
      dut.count_low[20] = start[15:0];
      fork
        begin
          for (int i = 0; i < 60; i++) begin
            pulse_events(8'h00, 8'h00, 2'b00, 2'b11, 2'b00, 8'h00, {5'd31, 5'd31});
          end
        end
        begin
          core_cycles(round % 3);
          write_expect(12'h00c, 32'h0000_0000, 1'b0);
        end
      join
      apb_read(12'h150, value, error);
      if (value < start || value > start + 32'(60 * 62) || (value - start) % 62 != 0) begin
        errors++;
        $display("MISMATCH snapshot across a carry: 0x%08h from 0x%08h", value, start);
      end
    end

    // BIST start
    $display("bist");
    core_quiet = 1'b0;
    write_expect(12'h010, 32'h0000_0001, 1'b1);
    expect_equal("no start when refused", 32'(start_count), 32'd0);
    core_quiet = 1'b1;
    write_expect(12'h010, 32'h0000_0001, 1'b0);
    expect_equal("one start when accepted", 32'(start_count), 32'd1);
    bist_busy = 1'b1;
    core_cycles(20);
    read_expect(12'h008, 32'h0000_0004, 1'b0);
    write_expect(12'h010, 32'h0000_0001, 1'b1);
    expect_equal("no start while busy", 32'(start_count), 32'd1);
    @(negedge clk);
    bist_busy = 1'b0;
    bist_done = 1'b1;
    bist_pass = 19'h7fff7;
    core_cycles(20);
    read_expect(12'h008, 32'h0000_0008, 1'b0);
    read_expect(12'h014, 32'h0007_fff7, 1'b0);
    @(negedge clk);
    bist_done = 1'b0;
    bist_pass = '0;
    core_cycles(20);
    read_expect(12'h014, 32'h0000_0000, 1'b0);
    @(negedge clk);
    bist_done = 1'b1;
    bist_pass = 19'h7ffff;
    core_cycles(20);
    read_expect(12'h008, 32'h0000_0018, 1'b0);
    read_expect(12'h014, 32'h0007_ffff, 1'b0);

    // Core reset alone
    $display("core reset");
    write_expect(12'h004, 32'h0000_0133, 1'b0);
    core_cycles(40);
    expect_equal("lane_enable before core reset", 32'(lane_enable), 32'h33);
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(30);
    expect_equal("config_valid in core reset", 32'(config_valid), 32'd0);
    read_expect(12'h008, 32'h0000_0003, 1'b0);
    read_expect(12'h014, 32'h0000_0000, 1'b0);
    write_expect(12'h00c, 32'h0000_0000, 1'b1);
    write_expect(12'h010, 32'h0000_0001, 1'b1);
    read_expect(12'h004, 32'h0000_0133, 1'b0);
    read_expect(12'h100, 32'd302, 1'b0);
    expect_equal("no start in core reset", 32'(start_count), 32'd1);
    @(negedge clk);
    rst_n = 1'b1;
    // First access after the core reset ends. STATUS bit 0 stays set until
    // the APB side has seen the reset, and a SNAPSHOT write fails until then.
    @(negedge rst);
    apb_write(12'h00c, 32'h0000_0000, error);
    $display("first SNAPSHOT write after the core reset: pslverr %0d", error);
    if (error) begin
      wait_core_out_of_reset();
      write_expect(12'h00c, 32'h0000_0000, 1'b0);
    end
    read_expect(12'h100, 32'd0, 1'b0);
    read_expect(12'h140, 32'd0, 1'b0);
    wait_config_valid();
    expect_equal("lane_enable fetched after core reset", 32'(lane_enable), 32'h33);
    expect_equal("decoder_enable fetched after core reset", 32'(decoder_enable), 32'h1);
    read_expect(12'h008, 32'h0000_0000, 1'b0);

    // A short core reset while a snapshot waits ends it with an error
    pulse_events(8'h04, 8'h00, 2'b00, 2'b00, 2'b00, 8'h00, 10'h000);
    fork
      begin
        write_expect(12'h00c, 32'h0000_0000, 1'b1);
      end
      begin
        core_cycles(2);
        rst_n = 1'b0;
        core_cycles(1);
        rst_n = 1'b1;
      end
    join
    wait_core_out_of_reset();
    write_expect(12'h00c, 32'h0000_0000, 1'b0);
    read_expect(12'h108, 32'd0, 1'b0);
    wait_config_valid();

    // A short core reset while a BIST start waits ends it with an error, and
    // the request is not served after the reset
    core_quiet = 1'b1;
    fork
      begin
        write_expect(12'h010, 32'h0000_0001, 1'b1);
      end
      begin
        core_cycles(2);
        rst_n = 1'b0;
        core_cycles(1);
        rst_n = 1'b1;
      end
    join
    core_cycles(100);
    expect_equal("no start across a short core reset", 32'(start_count), 32'd1);
    wait_config_valid();
    wait_core_out_of_reset();

    // A long core reset while a BIST start waits ends it with an error
    core_quiet = 1'b0;
    fork
      begin
        write_expect(12'h010, 32'h0000_0001, 1'b1);
      end
      begin
        core_cycles(1);
        rst_n = 1'b0;
        core_cycles(40);
        rst_n = 1'b1;
      end
    join
    wait_config_valid();
    wait_core_out_of_reset();
    core_quiet = 1'b1;
    expect_equal("no start across core reset", 32'(start_count), 32'd1);
    write_expect(12'h010, 32'h0000_0001, 1'b0);
    expect_equal("start after core reset", 32'(start_count), 32'd2);

    // APB reset alone
    $display("apb reset");
    pulse_events(8'h10, 8'h00, 2'b00, 2'b00, 2'b00, 8'h00, 10'h000);
    write_expect(12'h00c, 32'h0000_0000, 1'b0);
    read_expect(12'h110, 32'd1, 1'b0);
    write_expect(12'h004, 32'h0000_0000, 1'b0);
    core_cycles(40);
    expect_equal("lane_enable before apb reset", 32'(lane_enable), 32'h00);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    psel = 1'b1;
    paddr = 12'h000;
    pwrite = 1'b0;
    @(negedge apb_pclk);
    penable = 1'b1;
    repeat (3) @(negedge apb_pclk);
    expect_equal("bist_abort in apb reset", 32'(bist_abort), 32'd1);
    expect_equal("config_valid kept in apb reset", 32'(config_valid), 32'd1);
    @(negedge apb_pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_presetn = 1'b1;
    // First access after the APB reset ends
    @(negedge apb_rst);
    read_expect(12'h004, 32'h0000_03ff, 1'b0);
    read_expect(12'h110, 32'd0, 1'b0);
    read_expect(12'h014, 32'd0, 1'b0);
    core_cycles(60);
    expect_equal("lane_enable default after apb reset", 32'(lane_enable), 32'hff);
    expect_equal("decoder_enable default after apb reset", 32'(decoder_enable), 32'h3);
    expect_equal("bist_abort released", 32'(bist_abort), 32'd0);
    expect_equal("counters kept in apb reset", {dut.count_high[4], dut.count_low[4]}, 32'd1);
    write_expect(12'h00c, 32'h0000_0000, 1'b0);
    read_expect(12'h110, 32'd1, 1'b0);

    // APB reset arriving on the setup edge of an access
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    @(negedge apb_pclk);
    psel = 1'b1;
    paddr = 12'h000;
    pwrite = 1'b0;
    @(negedge apb_pclk);
    penable = 1'b1;
    repeat (3) @(negedge apb_pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_presetn = 1'b1;
    @(negedge apb_rst);

    // APB reset while a snapshot waits
    @(negedge apb_pclk);
    psel = 1'b1;
    paddr = 12'h00c;
    pwrite = 1'b1;
    @(negedge apb_pclk);
    penable = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (2) @(negedge apb_pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_presetn = 1'b1;
    @(negedge apb_rst);
    read_expect(12'h110, 32'd0, 1'b0);
    write_expect(12'h00c, 32'h0000_0000, 1'b0);
    read_expect(12'h110, 32'd1, 1'b0);

    // Accesses whose setup is the first cycle after the APB reset pin rises
    // complete with wait states, each taken exactly once
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (3) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    read_expect(12'h004, 32'h0000_03ff, 1'b0);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (3) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    write_expect(12'h004, 32'h0000_02a5, 1'b0);
    read_expect(12'h004, 32'h0000_02a5, 1'b0);
    core_cycles(60);
    expect_equal("lane_enable after first-cycle write", 32'(lane_enable), 32'ha5);

    // CTRL written inside a core reset is the first configuration the core
    // takes after it
    $display("ctrl write in core reset");
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(30);
    read_expect(12'h008, 32'h0000_0003, 1'b0);
    write_expect(12'h004, 32'h0000_013c, 1'b0);
    read_expect(12'h004, 32'h0000_013c, 1'b0);
    @(negedge clk);
    rst_n = 1'b1;
    wait_config_valid();
    expect_equal("first lane_enable after core reset", 32'(lane_enable), 32'h3c);
    expect_equal("first decoder_enable after core reset", 32'(decoder_enable), 32'h1);
    wait_core_out_of_reset();
    read_expect(12'h008, 32'h0000_0000, 1'b0);

    // BIST run of full length, STATUS read back to back
    $display("bist run");
    engine_on = 1'b1;
    core_quiet = 1'b1;
    bist_run(2565, 0, '1);

    // End of the run swept. Done comes up to five core cycles before or after
    // busy falls, and the run length moves the end through two read periods,
    // so the APB side sees busy and done in one cycle and a cycle apart in
    // either order, with every read phase.
    $display("bist end sweep");
    for (int skew = -5; skew <= 5; skew++) begin
      for (int shift = 0; shift < 12; shift++) begin
        bist_run(120 + shift, skew, (shift == 5) ? 19'h7bfff : '1);
      end
    end
    $display("bist end sweep: done a cycle before busy falls %0d, with it %0d, a cycle after %0d",
             order_count[0], order_count[1], order_count[2]);
    for (int order = 0; order < 3; order++) begin
      if (order_count[order] < 10) begin
        errors++;
        $display("MISMATCH bist end sweep: order %0d reached %0d times", order - 1, order_count[order]);
      end
    end

    // Core reset in a run
    $display("bist aborted by a core reset");
    run_cycles = 2565;
    done_skew = 0;
    @(negedge apb_pclk);
    apb_chained(1'b1, 12'h010, 32'h0000_0001, value, error);
    expect_equal("start before core reset pslverr", 32'(error), 32'd0);
    core_cycles(100);
    read_expect(12'h008, 32'h0000_0004, 1'b0);
    fork
      begin
        core_cycles(100);
        rst_n = 1'b0;
        core_cycles(30);
        rst_n = 1'b1;
      end
      begin
        @(negedge apb_pclk);
        bist_aborted("core reset in a BIST run", 300);
      end
    join

    // APB reset in a run
    $display("bist aborted by an apb reset");
    wait_config_valid();
    @(negedge apb_pclk);
    apb_chained(1'b1, 12'h010, 32'h0000_0001, value, error);
    expect_equal("start before apb reset pslverr", 32'(error), 32'd0);
    repeat (20) read_expect(12'h008, 32'h0000_0004, 1'b0);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (3) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge apb_rst);
    @(negedge apb_pclk);
    bist_aborted("apb reset in a BIST run", 300);
    engine_on = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
