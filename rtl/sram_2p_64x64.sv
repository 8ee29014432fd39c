// Two-port 64x64 queue macro with its BIST test port and compare.
module sram_2p_64x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,        // from the macro, one cycle after a read; holds until the next read
  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // TEST PORT MUX
  logic        ram_wen;
  logic        ram_ren;
  logic [5:0]  ram_waddr;
  logic [5:0]  ram_raddr;
  logic [63:0] ram_wdata;

  assign ram_wen = bist_sel ? bist_wen : wen;
  assign ram_ren = bist_sel ? bist_ren : ren;
  assign ram_waddr = bist_sel ? bist_addr : waddr;
  assign ram_raddr = bist_sel ? bist_addr : raddr;
  assign ram_wdata = bist_sel ? {64{bist_data}} : wdata;

  // MACRO
  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ram_ren),
    .wen_in    (ram_wen),
    .raddr_in  (ram_raddr),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

  // BIST COMPARE
  logic mismatch;
  logic fail_flag;

  assign mismatch = |(rdata ^ {64{bist_expect}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail_flag <= 1'b0;
    end else if (bist_check && mismatch) begin
      fail_flag <= 1'b1;
    end
  end

  assign bist_fail = fail_flag;

endmodule
