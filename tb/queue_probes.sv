`timescale 1ns / 1ps

// QUEUE WRITE SIDE
// The write register loads only in a granted cycle, and every stored entry
// must be read with the tag written for it. The tag array is shadowed here,
// written at the same address whenever the queue stores a vector's first beat.
module queue_write_checker (
  input logic       clk,
  input logic       rst,
  input logic [7:0] grant,
  input logic [63:0] write_data,
  input logic [2:0] store,
  input logic [6:0] write_pointer,
  input logic [4:0] write_tag,
  input logic       read,
  input logic [6:0] read_pointer,
  input logic       read_pending,
  input logic [4:0] read_tag
);

  logic [4:0] shadow [64];
  logic [63:0] data_before;
  logic [4:0] tag_expected;
  bit granted_before = 1;
  bit read_before = 0;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      granted_before <= 1;
      read_before <= 0;
    end else begin
      if (!granted_before && write_data !== data_before)
        bench_probe_pkg::fail($sformatf("queue: write register changed from %h to %h after a cycle without a grant",
                                        data_before, write_data));
      if (read_before && read_pending && read_tag !== tag_expected)
        bench_probe_pkg::fail($sformatf("queue: entry read with tag %b, stored with %b", read_tag, tag_expected));
      if (store[0]) shadow[write_pointer[5:0]] <= write_tag;
      if (read) tag_expected <= shadow[read_pointer[5:0]];
      granted_before <= grant != 8'd0;
      read_before <= read;
      data_before <= write_data;
    end
  end

endmodule

bind ecc_syndrome_queue queue_write_checker u_queue_check (
  .clk           (queue_clk),
  .rst           (rst),
  .grant         (grant),
  .write_data    (write_data),
  .store         (store),
  .write_pointer (write_pointer),
  .write_tag     (write_tag),
  .read          (read),
  .read_pointer  (read_pointer),
  .read_pending  (read_pending),
  .read_tag      (read_tag)
);
