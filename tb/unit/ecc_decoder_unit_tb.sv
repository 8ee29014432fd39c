`timescale 1ns/1ps

module ecc_decoder_unit_tb;

  localparam int Rows = 68;
  localparam int Syndromes = 12;
  localparam int T = 6;
  localparam int WordsPerCase = 1 + Syndromes + Rows + 2 * T + 1;
  localparam int MaxCases = 64;
  localparam int Corrected = 1;
  localparam int LatencyBudget = 24;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic         enable = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [191:0] in_vector = '0;
  logic [2:0]   in_lane = '0;
  logic [1:0]   in_slot = '0;
  logic         vd_valid;
  logic [2:0]   vd_lane;
  logic [1:0]   vd_slot;
  logic [6:0]   vd_row;
  logic         vd_fix;
  logic         vd_two;
  logic [6:0]   vd_pos0;
  logic [6:0]   vd_pos1;
  logic         vd_fail;
  logic         vd_last;
  logic         idle;

  ecc_outer_decoder dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .enable    (enable),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_vector (in_vector),
    .in_lane   (in_lane),
    .in_slot   (in_slot),
    .vd_valid  (vd_valid),
    .vd_lane   (vd_lane),
    .vd_slot   (vd_slot),
    .vd_row    (vd_row),
    .vd_fix    (vd_fix),
    .vd_two    (vd_two),
    .vd_pos0   (vd_pos0),
    .vd_pos1   (vd_pos1),
    .vd_fail   (vd_fail),
    .vd_last   (vd_last),
    .idle      (idle)
  );

  // CASES
  logic [31:0] words [MaxCases*WordsPerCase];
  int          num_cases;
  string       case_file;

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) case_file = "decoder_cases.hex";
    for (int i = 0; i < MaxCases * WordsPerCase; i++) words[i] = 32'hFFFF_FFFF;
    $readmemh(case_file, words);
    num_cases = 0;
    while (num_cases < MaxCases && words[num_cases*WordsPerCase] != 32'hFFFF_FFFF) num_cases++;
    if (num_cases == 0) $fatal(1, "no cases read from %s", case_file);
  end

  function automatic int status_of(int index);
    return int'(words[index*WordsPerCase][7:0]);
  endfunction

  function automatic int length_of(int index);
    return int'(words[index*WordsPerCase][15:8]);
  endfunction

  function automatic logic [31:0] expected_row(int index, int row);
    return words[index*WordsPerCase + 1 + Syndromes + row];
  endfunction

  // ACCEPTED FRAMES
  logic rst_taken = 1'b1;     // rst at the last rising edge

  always @(posedge clk) rst_taken <= rst;

  int accepted_cycle [$];
  int tag_case [$];
  int errors = 0;
  int frames_checked = 0;

  // Monitors sample on the falling edge, where the decoder's flops on its
  // gated clock have settled in every simulator.
  always @(negedge clk) begin
    if (in_valid && in_ready) begin
      accepted_cycle.push_back(cycle);
    end
  end

  // KEY EQUATION RESULT
  // The riBM registers must equal the model's after the last iteration, not
  // only up to a common factor, which the verdicts alone cannot tell.
  int          key_case [$];
  int          key_index;
  logic [15:0] key_value;

  always @(negedge clk) begin
    if (rst_taken) key_case.delete();
    if (!rst_taken && dut.transfer) begin
      key_index = key_case.pop_front();
      for (int i = 0; i <= 2 * T; i++) begin
        if (i <= T) key_value = dut.delta[T + i];
        else if (i == T + 1) key_value = dut.g_group[0].delta_zero;
        else key_value = dut.delta[i - T - 1];
        if (key_value != words[key_index*WordsPerCase + 1 + Syndromes + Rows + i][15:0]) begin
          $error("case %0d: riBM word %0d is %h, model %h", key_index, i, key_value,
                 words[key_index*WordsPerCase + 1 + Syndromes + Rows + i][15:0]);
          errors++;
        end
      end
    end
    if (in_valid && in_ready) key_case.push_back(tag_case[tag_case.size() - 1]);
  end

  // VERDICT CHECK
  int          current_case = -1;
  int          current_start = 0;
  int          expected_row_number = 0;
  int          latencies [$];
  int          row0_cycles [$];
  logic [31:0] expect_word;
  logic [6:0]  low;
  logic [6:0]  high;

  // Rows of a frame cut by reset never appear, from the first edge in reset on.
  always @(negedge clk) begin
    if (vd_valid && (rst_taken || (vd_row != 7'd0 && current_case < 0))) begin
      $error("verdict in reset or from a flushed frame");
      errors++;
    end
  end

  always @(negedge clk) begin
    if (rst_taken) current_case = -1;
    if (!rst_taken && vd_valid) begin
      if (vd_row == 7'd0) begin
        if (tag_case.size() == 0) begin
          $error("verdict for a frame that was never accepted");
          errors++;
        end else begin
          current_case = tag_case.pop_front();
          current_start = accepted_cycle.pop_front();
          latencies.push_back(cycle - current_start);
          row0_cycles.push_back(cycle);
        end
        expected_row_number = 0;
      end
      if (int'(vd_row) != expected_row_number) begin
        $error("case %0d: row %0d where %0d was expected", current_case, vd_row, expected_row_number);
        errors++;
      end
      if (vd_lane != 3'(current_case % 8) || vd_slot != 2'(current_case % 3)) begin
        $error("case %0d row %0d: tag lane %0d slot %0d", current_case, vd_row, vd_lane, vd_slot);
        errors++;
      end
      if (vd_last != (vd_row == 7'd67)) begin
        $error("case %0d row %0d: vd_last %0b", current_case, vd_row, vd_last);
        errors++;
      end
      if (length_of(current_case) > 6 && !vd_fail) begin
        $error("case %0d row %0d: L = %0d without fail", current_case, vd_row, length_of(current_case));
        errors++;
      end
      expect_word = expected_row(current_case, int'(vd_row));
      if (status_of(current_case) == Corrected) begin
        low = (vd_two && vd_pos1 < vd_pos0) ? vd_pos1 : vd_pos0;
        high = vd_two ? ((vd_pos1 < vd_pos0) ? vd_pos0 : vd_pos1) : vd_pos0;
        if (vd_fail) begin
          $error("case %0d row %0d: fail on a correctable frame", current_case, vd_row);
          errors++;
        end
        if (vd_fix != expect_word[16] || (vd_fix && (vd_two != expect_word[15]
            || low != expect_word[6:0] || high != expect_word[14:8]))) begin
          $error("case %0d row %0d: fix %0b two %0b pos %0d %0d, expected %h", current_case, vd_row,
                 vd_fix, vd_two, vd_pos0, vd_pos1, expect_word);
          errors++;
        end
      end
      if (vd_last) begin
        if (status_of(current_case) != Corrected && !vd_fail) begin
          $error("case %0d: uncorrectable frame passed at row 67", current_case);
          errors++;
        end
        frames_checked++;
      end
      expected_row_number++;
    end
  end

  // DRIVER
  // Frames leave in the order they are taken, so the monitor pairs each
  // row 0 verdict with the oldest offered case.
  task automatic offer(int index);
    for (int k = 0; k < Syndromes; k++) in_vector[16*k +: 16] = words[index*WordsPerCase + 1 + k][15:0];
    in_lane = 3'(index % 8);
    in_slot = 2'(index % 3);
    in_valid = 1'b1;
    tag_case.push_back(index);
    do @(negedge clk); while (!in_ready);
    @(posedge clk);
    #0.1;
    in_valid = 1'b0;
  endtask

  task automatic wait_idle();
    do @(negedge clk); while (!idle || in_valid);
    repeat (2) @(posedge clk);
  endtask

  int gated_edges = 0;
  always @(posedge dut.gated_clk) gated_edges++;

  initial begin
    int edges_before;
    int interval;
    int worst_interval;

    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;

    // one frame at a time
    for (int c = 0; c < num_cases; c++) begin
      offer(c);
      wait_idle();
      #0.1;
    end
    if (frames_checked != num_cases) begin
      $error("%0d frames checked of %0d", frames_checked, num_cases);
      errors++;
    end
    $display("FIGURE decoder_latency_cycles %0d (budget %0d)", latencies[0], LatencyBudget);
    foreach (latencies[i]) begin
      if (latencies[i] != latencies[0]) begin
        $error("latency %0d differs from %0d", latencies[i], latencies[0]);
        errors++;
      end
    end
    if (latencies[0] > LatencyBudget) begin
      $error("latency %0d above budget %0d", latencies[0], LatencyBudget);
      errors++;
    end

    // idle: the root gate stays shut
    edges_before = gated_edges;
    repeat (20) @(posedge clk);
    if (gated_edges != edges_before) begin
      $error("gated clock ran %0d edges while idle", gated_edges - edges_before);
      errors++;
    end

    // enable low: nothing is taken
    enable = 1'b0;
    for (int k = 0; k < Syndromes; k++) in_vector[16*k +: 16] = words[1 + k][15:0];
    in_lane = 3'd0;
    in_slot = 2'd0;
    in_valid = 1'b1;
    repeat (30) begin
      @(negedge clk);
      if (in_ready || !idle) begin
        $error("decoder took work while disabled");
        errors++;
      end
    end
    #0.1;
    in_valid = 1'b0;
    enable = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;

    // reset in the middle of a walk, then a frame in the first cycle after it
    offer(7);
    repeat (30) @(posedge clk);
    #0.1;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    tag_case.delete();
    accepted_cycle.delete();
    latencies.delete();
    frames_checked = 0;
    rst = 1'b0;
    offer(8);
    wait_idle();
    if (frames_checked != 1 || latencies.size() != 1) begin
      $error("after reset: %0d frames checked", frames_checked);
      errors++;
    end

    // back to back
    latencies.delete();
    row0_cycles.delete();
    frames_checked = 0;
    fork
      begin
        for (int c = 0; c < num_cases; c++) offer(c);
      end
    join
    wait_idle();
    if (frames_checked != num_cases) begin
      $error("back to back: %0d frames checked of %0d", frames_checked, num_cases);
      errors++;
    end
    worst_interval = 0;
    for (int i = 1; i < row0_cycles.size(); i++) begin
      interval = row0_cycles[i] - row0_cycles[i-1];
      if (interval > worst_interval) worst_interval = interval;
    end
    $display("FIGURE decoder_frame_interval_cycles %0d over %0d frames", worst_interval, row0_cycles.size());
    if (worst_interval != Rows) begin
      $error("frame interval %0d, expected %0d", worst_interval, Rows);
      errors++;
    end

    if (errors == 0) $display("PASS %0d cases", num_cases);
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "time-out");
  end

endmodule
