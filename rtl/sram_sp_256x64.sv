// Single-port 256x64 buffer macro with its BIST test port and compare.
module sram_sp_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,        // from the macro, one cycle after a read; holds until the next read
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // TEST PORT MUX
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  assign ram_ce = bist_sel ? bist_ce : ce;
  assign ram_we = bist_sel ? bist_we : we;
  assign ram_addr = bist_sel ? bist_addr : addr;
  assign ram_wdata = bist_sel ? {64{bist_data}} : wdata;

  // MACRO
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

  // BIST COMPARE
  // The read data is compared before any register, one macro output delay
  // into the cycle. A 64-bit reduction next to the macro fits, and a
  // register stage would cost 64 flops a macro.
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
