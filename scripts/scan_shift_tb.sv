// Scan shift through every chain of the scan-inserted netlist, at 100 MHz in shift mode.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFTS = 4096;
  localparam int TAIL = 64;             // shifts past the longest chain
  localparam real PERIOD_NS = 10.0;

  logic clk = 0;
  logic apb_pclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire [7:0] lane_tready;
  wire [1:0] out_tvalid;
  wire [255:0] out_tdata;
  wire [1:0] out_tlast;
  wire [3:0] out_tuser;
  wire [5:0] out_tid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // Functional inputs stay quiet. The resets are released, and test_mode
  // holds the synchronized resets inactive in any case.
  sakaraha_ecc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .lane_tvalid (8'h00),
    .lane_tready (lane_tready),
    .lane_tdata  (256'h0),
    .lane_tlast  (8'h00),
    .out_tvalid  (out_tvalid),
    .out_tready  (2'b00),
    .out_tdata   (out_tdata),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .out_tid     (out_tid),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_SHIFTS];
  logic sampled [CHAINS][MAX_SHIFTS];

  // PATTERN
  // A different pseudo-random sequence on each chain, so that a chain of the
  // wrong length or two chains crossed show up as mismatches.
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    string chain_file;
    int fd;
    int chain;
    int chain_length;
    int chain_invert;
    int longest;
    int shifts;
    int failed;
    bit [31:0] state;

    // CHAIN TABLE
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    fd = $fopen(chain_file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot read %s", chain_file);
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
    end
    while ($fscanf(fd, "%d %d %d", chain, chain_length, chain_invert) == 3) begin
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
    end
    $fclose(fd);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $fatal(1, "chain %0d has no length in %s", c, chain_file);
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end
    shifts = longest + TAIL;
    if (shifts > MAX_SHIFTS) begin
      $fatal(1, "chain of %0d flops is longer than the bench allows", longest);
    end

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e37_79b9 ^ (c * 32'h0101_0101 + 1);
      for (int k = 0; k < shifts; k++) begin
        state = next_state(state);
        pattern[c][k] = state[7];
      end
    end

    // SHIFT
    // scan_out is sampled and scan_in changed at the falling edge, half a
    // period clear of the shifting edge.
    for (int k = 0; k < shifts; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sampled[c][k] = scan_out[c];
        scan_in[c] = pattern[c][k];
      end
    end

    // COMPARE
    // Bit k leaves a chain of length L at sample k + L, inverted once per
    // inverting element on the way.
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int k = length[c]; k < shifts; k++) begin
        if (sampled[c][k] !== (pattern[c][k - length[c]] ^ invert[c])) begin
          if (wrong == 0) begin
            first_wrong = k;
          end
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d length %0d inverted %0d: %0d of %0d bits out", c, length[c], invert[c],
                 shifts - length[c], shifts - length[c]);
      end else begin
        failed++;
        $display("chain %0d length %0d inverted %0d: %0d of %0d bits wrong, first at shift %0d (read %b)", c,
                 length[c], invert[c], wrong, shifts - length[c], first_wrong, sampled[c][first_wrong]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL on %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
