// Four-state reset check: no control output of sakaraha_ecc is unknown once both resets have acted.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  logic clk = 0;
  logic rst_n = 0;
  logic apb_pclk = 0;
  logic apb_presetn = 0;
  logic [7:0] lane_tvalid = 0;
  logic [255:0] lane_tdata = 0;
  logic [7:0] lane_tlast = 0;
  logic [1:0] out_tready = 2'b11;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;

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
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .out_tid     (out_tid),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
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

  // CHECKS
  int errors = 0;
  bit checking = 0;

  // Side-band bits count only with their out_tvalid.
  task automatic check_outputs(string when);
    bit unknown = $isunknown({lane_tready, out_tvalid});
    for (int p = 0; p < 2; p++) begin
      if (out_tvalid[p] === 1'b1 && $isunknown({out_tlast[p], out_tuser[2*p +: 2], out_tid[3*p +: 3]})) unknown = 1;
    end
    if (unknown) begin
      errors++;
      if (errors < 10)
        $display("ERROR %s at %0.3f ns: lane_tready %b out_tvalid %b out_tlast %b out_tuser %b out_tid %b",
                 when, $realtime, lane_tready, out_tvalid, out_tlast, out_tuser, out_tid);
    end
  endtask

  task automatic check_apb_outputs(string when);
    if ($isunknown({apb_pready, apb_pslverr})) begin
      errors++;
      if (errors < 10)
        $display("ERROR %s at %0.3f ns: apb_pready %b apb_pslverr %b", when, $realtime, apb_pready, apb_pslverr);
    end
  endtask

  always @(negedge clk) if (checking) check_outputs("core");
  always @(negedge apb_pclk) if (checking) check_apb_outputs("apb");

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge apb_pclk);
    #0.5;
    apb_psel = 1;
    apb_paddr = address;
    @(posedge apb_pclk);
    #0.5;
    apb_penable = 1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    value = apb_prdata;
    #0.5;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // SEQUENCE
  // Both resets are held for 20 cycles of the slower clock, so every
  // synchronized reset has acted before the outputs are judged.
  // +skip_core_reset leaves rst_n high throughout, to see the check fail.
  initial begin
    logic [31:0] value;
    if ($test$plusargs("skip_core_reset")) rst_n = 1;
    repeat (20) @(posedge apb_pclk);
    checking = 1;
    repeat (5) @(posedge apb_pclk);
    apb_presetn = 1;
    #0.2;
    rst_n = 1;
    repeat (400) @(posedge clk);
    apb_read(12'h004, value);
    if ($isunknown(value) || value !== 32'h0000_03FF) begin
      errors++;
      $display("ERROR CTRL reads %h after reset", value);
    end
    apb_read(12'h008, value);
    if ($isunknown(value)) begin
      errors++;
      $display("ERROR STATUS reads %h after reset", value);
    end
    repeat (200) @(posedge clk);
    if (errors == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL: %0d errors", errors);
    if (errors != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
