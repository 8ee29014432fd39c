`timescale 1ns/1ps

module ecc_mbist_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic abort = 1'b0;

  always #0.339 clk = ~clk;

  // DUT
  logic        active;
  logic        busy;
  logic        done;
  logic [18:0] pass;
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
  logic [18:0] bist_fail;

  ecc_mbist dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .start         (start),
    .abort         (abort),
    .active        (active),
    .busy          (busy),
    .done          (done),
    .pass          (pass),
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

  // MACRO WRAPPERS
  for (genvar index = 0; index < 16; index++) begin : g_buffer
    logic [63:0] rdata;

    sram_sp_256x64 u_wrap (
      .clk         (clk),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (64'd0),
      .rdata       (rdata),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[index])
    );
  end

  for (genvar index = 0; index < 3; index++) begin : g_queue
    logic [63:0] rdata;

    sram_2p_64x64 u_wrap (
      .clk         (clk),
      .wen         (1'b0),
      .waddr       (6'd0),
      .wdata       (64'd0),
      .ren         (1'b0),
      .raddr       (6'd0),
      .rdata       (rdata),
      .bist_sel    (bist_sel),
      .bist_wen    (bist_rf_wen),
      .bist_ren    (bist_rf_ren),
      .bist_addr   (bist_rf_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_rf_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[16 + index])
    );
  end

  // CHECKS
  int errors = 0;

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      errors++;
      $display("MISMATCH %s: 0x%08h, expected 0x%08h", what, seen, wanted);
    end
  endtask

  // Operation counts and the march order, from the test port
  int buffer_reads;
  int buffer_writes;
  int queue_reads;
  int queue_writes;
  int checks;
  int active_cycles;

  // Outputs are judged once the reset has acted
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen) begin
      if (bist_ce && bist_we) buffer_writes++;
      if (bist_ce && !bist_we) buffer_reads++;
      if (bist_rf_wen) queue_writes++;
      if (bist_rf_ren) queue_reads++;
      if (bist_check) checks++;
      if (active) active_cycles++;
      if (bist_rf_wen && (!bist_ce || !bist_we || bist_addr[5:0] != bist_rf_addr || bist_addr[7:6] != 2'b00)) begin
        errors++;
        $display("MISMATCH queue write outside a buffer write below address 64");
      end
      if ((bist_ce || bist_rf_wen || bist_rf_ren) && !bist_sel) begin
        errors++;
        $display("MISMATCH test access without bist_sel");
      end
    end
  end

  task automatic clear_counts();
    buffer_reads = 0;
    buffer_writes = 0;
    queue_reads = 0;
    queue_writes = 0;
    checks = 0;
    active_cycles = 0;
  endtask

  task automatic run_bist(output int cycles);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    expect_equal("busy after start", 32'(busy), 32'd1);
    expect_equal("active after start", 32'(active), 32'd1);
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $display("BENCH FAIL BIST never finished");
        $finish;
      end
    end
    expect_equal("busy at done", 32'(busy), 32'd0);
    expect_equal("active at done", 32'(active), 32'd0);
  endtask

  task automatic expect_idle_port(input string what);
    expect_equal({what, ": bist_sel"}, 32'(bist_sel), 32'd0);
    expect_equal({what, ": bist_ce"}, 32'(bist_ce), 32'd0);
    expect_equal({what, ": bist_rf_wen"}, 32'(bist_rf_wen), 32'd0);
    expect_equal({what, ": bist_rf_ren"}, 32'(bist_rf_ren), 32'd0);
    expect_equal({what, ": busy"}, 32'(busy), 32'd0);
    expect_equal({what, ": done"}, 32'(done), 32'd0);
    expect_equal({what, ": pass"}, 32'(pass), 32'd0);
  endtask

  // TESTS
  int cycles;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    expect_idle_port("after reset");
    expect_equal("fail flags cleared in reset", 32'(bist_fail), 32'd0);

    // Good macros pass
    $display("good macros");
    clear_counts();
    run_bist(cycles);
    $display("run took %0d cycles", cycles);
    expect_equal("pass on good macros", 32'(pass), 32'h7ffff);
    expect_equal("buffer writes", 32'(buffer_writes), 32'(256 * 5));
    expect_equal("buffer reads", 32'(buffer_reads), 32'(256 * 5));
    expect_equal("queue writes", 32'(queue_writes), 32'(64 * 5));
    expect_equal("queue reads", 32'(queue_reads), 32'(64 * 5));
    expect_equal("checks", 32'(checks), 32'(256 * 5));
    repeat (10) @(negedge clk);
    expect_equal("done held", 32'(done), 32'd1);
    expect_equal("pass held", 32'(pass), 32'h7ffff);

    // Faulty macros fail: stuck read bits and a stuck address bit
    $display("faulty macros");
    force g_buffer[5].u_wrap.u_ram.rd_out[17] = 1'b0;
    force g_buffer[12].u_wrap.ram_addr[3] = 1'b1;
    force g_queue[1].u_wrap.u_ram.rdata_out[40] = 1'b1;
    run_bist(cycles);
    expect_equal("pass with three faults", 32'(pass), 32'h7ffff & ~(32'h1 << 5) & ~(32'h1 << 12) & ~(32'h1 << 17));
    release g_buffer[5].u_wrap.u_ram.rd_out[17];
    release g_buffer[12].u_wrap.ram_addr[3];
    release g_queue[1].u_wrap.u_ram.rdata_out[40];

    // A new run clears the fail flags
    run_bist(cycles);
    expect_equal("pass after faults removed", 32'(pass), 32'h7ffff);

    // A fault seen only by the last read still fails its macro
    clear_counts();
    fork
      run_bist(cycles);
      begin
        wait (buffer_reads == 256 * 5);
        @(negedge clk);
        force g_buffer[3].u_wrap.u_ram.rd_out[0] = 1'b1;
        wait (done);
        release g_buffer[3].u_wrap.u_ram.rd_out[0];
      end
    join
    expect_equal("pass with a fault on the last read", 32'(pass), 32'h7ffff & ~(32'h1 << 3));

    // Abort in mid-run
    $display("abort");
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    expect_equal("busy before abort", 32'(busy), 32'd1);
    abort = 1'b1;
    repeat (2) @(negedge clk);
    expect_idle_port("after abort");
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    expect_equal("no start during abort", 32'(busy), 32'd0);
    abort = 1'b0;
    repeat (2) @(negedge clk);
    run_bist(cycles);
    expect_equal("pass after abort", 32'(pass), 32'h7ffff);

    // Abort clears a finished result
    @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    @(negedge clk);
    expect_idle_port("abort after done");

    // Core reset in mid-run
    $display("core reset");
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1500) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    expect_idle_port("in core reset");
    rst = 1'b0;
    // Start in the first cycle after the reset
    run_bist(cycles);
    expect_equal("pass after core reset", 32'(pass), 32'h7ffff);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #30000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
