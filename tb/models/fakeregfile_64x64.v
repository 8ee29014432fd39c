// Simulation model of the kit's fakeregfile_64x64 with separate read and write ports.
module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // FAULT INJECTION
  // A run with +macro_fault=NAMES, a comma-separated list of wrapper instance
  // names such as u_buf_lo, gives every macro inside a named wrapper one read
  // bit stuck, so that the BIST must fail on it. Without the plusarg the model
  // is the plain one that the gate-level runs also use.
  // With +macro_fault_runs=N as well, the fault acts only until the first write
  // of BIST run N+1. The model counts the BIST's solid-word writes, five to an
  // address in March C- (320 a run here), so an aborted run or traffic with
  // solid words between runs shifts that point.
  reg [8*512-1:0] fault_list;
  reg [8*512-1:0] fault_path;
  integer fault_bit;
  integer fault_sum;
  integer fault_index;
  integer fault_runs;
  integer solid_writes;
  reg fault_value;

  // Name of the instance above this one, from a path ending in WRAPPER.u_ram.
  function [8*64-1:0] wrapper_name;
    input [8*512-1:0] path;
    integer i;
    integer dots;
    integer length;
    reg [7:0] character;
    begin
      wrapper_name = 0;
      dots = 0;
      length = 0;
      for (i = 0; i < 512; i = i + 1) begin
        character = path[8*i +: 8];
        if (character == ".") begin
          dots = dots + 1;
        end else if (dots == 1 && character != " " && length < 64) begin
          wrapper_name[8*length +: 8] = character;
          length = length + 1;
        end
      end
    end
  endfunction

  function named_in;
    input [8*512-1:0] list;
    input [8*64-1:0] name;
    integer i;
    integer length;
    reg [8*64-1:0] token;
    reg [7:0] character;
    begin
      named_in = 1'b0;
      token = 0;
      length = 0;
      for (i = 0; i <= 512; i = i + 1) begin
        character = (i < 512) ? list[8*i +: 8] : 8'h00;
        if (character == "," || character == 8'h00) begin
          if (length > 0 && token == name) named_in = 1'b1;
          token = 0;
          length = 0;
        end else if (length < 64) begin
          token[8*length +: 8] = character;
          length = length + 1;
        end
      end
    end
  endfunction

  initial begin
    fault_bit = -1;
    fault_value = 1'b0;
    fault_list = 0;
    fault_runs = -1;
    solid_writes = 0;
    if (!$value$plusargs("macro_fault_runs=%d", fault_runs)) fault_runs = -1;
    fault_path = 0;
    if ($value$plusargs("macro_fault=%s", fault_list)) begin
      $sformat(fault_path, "%m");
      if (named_in(fault_list, wrapper_name(fault_path))) begin
        fault_sum = 0;
        for (fault_index = 0; fault_index < 512; fault_index = fault_index + 1)
          fault_sum = fault_sum + fault_path[8*fault_index +: 8];
        fault_bit = fault_sum % 64;
        fault_value = fault_sum[6];
        $display("macro fault: %0s reads bit %0d stuck at %0d", fault_path, fault_bit, fault_value);
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      if (wdata_in == 64'd0 || wdata_in == ~64'd0) solid_writes = solid_writes + 1;
    end
  end

  // A read of the address written on the same edge returns the old word.
  // rdata_out changes only on a read.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fault_bit >= 0 && (fault_runs < 0 || solid_writes <= fault_runs * 320)) rdata_out[fault_bit] <= fault_value;
    end
  end

endmodule
