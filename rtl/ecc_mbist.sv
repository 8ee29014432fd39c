// March C- memory BIST over the buffer and queue macros through their wrappers.
module ecc_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        abort,
  output logic        active,
  output logic        busy,
  output logic        done,
  output logic [18:0] pass,
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  output logic        bist_rf_wen,
  output logic        bist_rf_ren,
  output logic [5:0]  bist_rf_addr,
  output logic        bist_rf_check,
  input  logic [18:0] bist_fail
);

  // March elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  // The lanes and the queue register the test inputs once more, so the last
  // check reaches the fail flags one cycle later than it leaves here.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  // ROOT CLOCK GATE
  // The start and abort flops open the gate directly. The rest is held in a
  // flop of its own, because the gate is clocked well before the registers
  // behind it.
  logic running;                             // from start to the latched result
  logic test_clk;
  logic gate_open;

  always_ff @(posedge clk) begin
    gate_open <= rst | start | running;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (start | abort | gate_open),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // SEQUENCER STATE
  logic       sweep;                         // march operations are issued
  logic       drain;                         // last checks reach the fail flags
  logic [2:0] drain_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;

  logic down;
  logic read_only;
  logic write_only;
  logic op_read;
  logic op_write;
  logic read_value;
  logic write_value;
  logic address_done;
  logic last_address;
  logic element_done;
  logic sweep_done;
  logic launch;
  logic stop;

  assign down = (element == 3'd3) || (element == 3'd4);
  assign write_only = (element == 3'd0);
  assign read_only = (element == LAST_ELEMENT);
  assign op_read = sweep & ~write_only & (read_only | ~write_phase);
  assign op_write = sweep & ~read_only & (write_only | write_phase);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);

  assign address_done = write_only | read_only | write_phase;
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign element_done = address_done & last_address;
  assign sweep_done = element_done & (element == LAST_ELEMENT);

  assign launch = start & ~running & ~abort;
  assign stop = rst | abort;

  always_ff @(posedge test_clk) begin
    if (stop) begin
      sweep <= 1'b0;
    end else if (launch) begin
      sweep <= 1'b1;
    end else if (sweep && sweep_done) begin
      sweep <= 1'b0;
    end
  end

  logic finished;

  assign finished = drain & (drain_count == 3'd1);

  always_ff @(posedge test_clk) begin
    if (stop) begin
      running <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
    end else if (finished) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge test_clk) begin
    if (stop) begin
      drain <= 1'b0;
      drain_count <= '0;
    end else if (sweep && sweep_done) begin
      drain <= 1'b1;
      drain_count <= DRAIN_CYCLES;
    end else if (drain) begin
      drain <= (drain_count != 3'd1);
      drain_count <= drain_count - 3'd1;
    end
  end

  always_ff @(posedge test_clk) begin
    if (stop || launch) begin
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (sweep) begin
      if (!address_done) begin
        write_phase <= 1'b1;
      end else if (element_done) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        write_phase <= 1'b0;
      end else begin
        address <= down ? address - 8'd1 : address + 8'd1;
        write_phase <= 1'b0;
      end
    end
  end

  // TEST PORT REGISTERS
  // Every test output is registered, because it is broadcast across the die.
  // A read issued in one cycle is checked by the wrappers in the next.
  logic       select_out;
  logic       ce_out;
  logic       we_out;
  logic [7:0] addr_out;
  logic       data_out;
  logic       check_out;
  logic       expect_out;
  logic       clear_out;
  logic       rf_wen_out;
  logic       rf_ren_out;
  logic [5:0] rf_addr_out;
  logic       rf_check_out;
  logic       rf_range;

  assign rf_range = (address[7:6] == 2'b00);

  // The clear is asserted in reset too, so the fail flags start defined.
  // It is also held through the first operation, because the root gates of
  // an idle lane and of the queue open one cycle after bist_sel rises and
  // would miss a one-cycle clear. The first write reaches them in time.
  always_ff @(posedge test_clk) begin
    if (stop) begin
      select_out <= 1'b0;
      ce_out <= 1'b0;
      we_out <= 1'b0;
      rf_wen_out <= 1'b0;
      rf_ren_out <= 1'b0;
      check_out <= 1'b0;
      rf_check_out <= 1'b0;
      clear_out <= 1'b1;
    end else begin
      select_out <= launch | sweep | (drain & ~finished);
      ce_out <= op_read | op_write;
      we_out <= op_write;
      rf_wen_out <= op_write & rf_range;
      rf_ren_out <= op_read & rf_range;
      check_out <= ce_out & ~we_out;
      rf_check_out <= rf_ren_out;
      clear_out <= launch | (sweep & (element == 3'd0) & (address == 8'd0));
    end
  end

  always_ff @(posedge test_clk) begin
    if (sweep) begin
      addr_out <= address;
      rf_addr_out <= address[5:0];
      data_out <= op_write ? write_value : read_value;
    end
  end

  always_ff @(posedge test_clk) begin
    if (ce_out && !we_out) begin
      expect_out <= data_out;
    end
  end

  assign bist_sel = select_out;
  assign bist_ce = ce_out;
  assign bist_we = we_out;
  assign bist_addr = addr_out;
  assign bist_data = data_out;
  assign bist_check = check_out;
  assign bist_expect = expect_out;
  assign bist_clear = clear_out;
  assign bist_rf_wen = rf_wen_out;
  assign bist_rf_ren = rf_ren_out;
  assign bist_rf_addr = rf_addr_out;
  assign bist_rf_check = rf_check_out;

  // RESULT
  logic        complete;
  logic [18:0] pass_flags;

  always_ff @(posedge test_clk) begin
    if (stop || launch) begin
      complete <= 1'b0;
      pass_flags <= '0;
    end else if (finished) begin
      complete <= 1'b1;
      pass_flags <= ~bist_fail;
    end
  end

  assign active = select_out;
  assign busy = running;
  assign done = complete;
  assign pass = pass_flags;

endmodule
