// Output stage of one 128-bit AXI4-Stream port.
module ecc_out_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_active,

  input  logic         s_valid,
  output logic         s_ready,
  input  logic [127:0] s_data,
  input  logic         s_last,
  input  logic [1:0]   s_user,
  input  logic [2:0]   s_id,

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [127:0] out_tdata,
  output logic         out_tlast,
  output logic [1:0]   out_tuser,
  output logic [2:0]   out_tid,

  output logic         idle
);

  localparam int Width = 134;

  // HANDSHAKES
  logic [Width-1:0] in_beat;
  logic             push;
  logic             pop;

  assign in_beat = {s_id, s_user, s_last, s_data};
  assign push = s_valid & s_ready;

  // BEAT RING
  // Three registers, the output register and two skid places, used in turn.
  // The pins read the oldest through a registered one-hot pointer. out_tready
  // then reaches only the pointer and the counts, never a data register,
  // because the pin arrives late in the cycle.
  logic [Width-1:0] ring [3];
  logic [2:0]       read_select;    // oldest entry, one-hot
  logic [2:0]       write_select;   // next free entry, one-hot
  logic [1:0]       held;           // entries in use
  logic             out_valid;      // held != 0
  logic             blocked;
  logic [1:0]       held_next;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (push && write_select[entry]) begin
        ring[entry] <= in_beat;
      end
    end
  end

  // BIST starts only with the port empty, so a registered copy of
  // bist_active is enough to hold tvalid low and keeps that wide net off the
  // pop logic. pop leaves out rst as well, because reset overrides every
  // register that pop steers.
  always_ff @(posedge clk) begin
    blocked <= bist_active;
  end

  assign out_tvalid = out_valid & ~rst & ~blocked;
  assign pop = out_valid & ~blocked & out_tready;

  always_comb begin
    {out_tid, out_tuser, out_tlast, out_tdata} = '0;
    for (int entry = 0; entry < 3; entry++) begin
      {out_tid, out_tuser, out_tlast, out_tdata} = {out_tid, out_tuser, out_tlast, out_tdata}
                                                 | ({Width{read_select[entry]}} & ring[entry]);
    end
  end

  always_comb begin
    held_next = held;
    if (push && !pop) begin
      held_next = held + 2'd1;
    end else if (pop && !push) begin
      held_next = held - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 3'b001;
      write_select <= 3'b001;
      held <= '0;
      out_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_select <= {read_select[1:0], read_select[2]};
      end
      if (push) begin
        write_select <= {write_select[1:0], write_select[2]};
      end
      held <= held_next;
      out_valid <= (held_next != 2'd0);
    end
  end

  // READY
  // Registered, so it must leave room for the beat that may come in the
  // cycle after it is computed.
  always_ff @(posedge clk) begin
    if (rst) begin
      s_ready <= 1'b0;
    end else begin
      s_ready <= (held_next != 2'd3);
    end
  end

  assign idle = ~out_valid;

endmodule
