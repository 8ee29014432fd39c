`timescale 1ns/1ps

module ecc_syndrome_queue_tb;

  localparam int Decoders = 2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DUT
  logic [7:0]          syn_valid = '0;
  logic [7:0]          syn_grant;
  logic [8*192-1:0]    syn_vector = '0;
  logic [8*2-1:0]      syn_slot = '0;
  logic [Decoders-1:0] dec_valid;
  logic [Decoders-1:0] dec_ready = '0;
  logic [191:0]        dec_vector;
  logic [2:0]          dec_lane;
  logic [1:0]          dec_slot;
  logic                idle;
  logic [2:0]          bist_fail;

  ecc_syndrome_queue #(
    .NUM_DECODERS (Decoders)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .bist_active (1'b0),
    .syn_valid   (syn_valid),
    .syn_grant   (syn_grant),
    .syn_vector  (syn_vector),
    .syn_slot    (syn_slot),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_vector  (dec_vector),
    .dec_lane    (dec_lane),
    .dec_slot    (dec_slot),
    .idle        (idle),
    .bist_sel    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_addr   (6'd0),
    .bist_data   (1'b0),
    .bist_check  (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b0),
    .bist_fail   (bist_fail)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // SCOREBOARD
  // Every process drives and samples at the falling edge.
  logic [196:0] expected [$];       // vector, lane, slot in grant order
  int           wait_cycles [8];
  int           wait_max = 0;
  int           taken = 0;
  int           ready_percent = 50;
  int           offer_percent = 10;
  bit           offering = 1'b1;
  int           first_offer = -1;
  int           first_valid = -1;

  bit granted [8];
  int busy_left [Decoders];
  int drop_percent = 0;
  logic [Decoders-1:0] last_ready = '0;
  logic [Decoders-1:0] last_valid = '0;

  always @(negedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (granted[lane]) syn_valid[lane] = 1'b0;
      end
      // A decoder stays ready until it takes an entry and is then busy for
      // a while, longer at a lower ready_percent. Now and then a free one
      // drops its ready for a cycle, as a disable would.
      for (int d = 0; d < Decoders; d++) begin
        if (busy_left[d] > 0) busy_left[d]--;
        dec_ready[d] = (ready_percent > 0) && (busy_left[d] == 0) && ($urandom_range(99) >= drop_percent);
      end
      // A lane's next vector comes a frame later at the soonest, so none is
      // offered in the cycle right after a grant.
      for (int lane = 0; lane < 8; lane++) begin
        if (offering && !syn_valid[lane] && !granted[lane] && $urandom_range(99) < offer_percent) begin
          syn_valid[lane] = 1'b1;
          syn_vector[192*lane +: 192] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          syn_slot[2*lane +: 2] = 2'($urandom_range(2));
          wait_cycles[lane] = 0;
          if (first_offer < 0) first_offer = int'($time);
        end
      end

      // Sample what the next rising edge will take.
      #0.1;
      check($countones(syn_grant) <= 1, "more than one grant");
      for (int lane = 0; lane < 8; lane++) begin
        granted[lane] = syn_valid[lane] & syn_grant[lane];
        if (granted[lane]) begin
          expected.push_back({syn_vector[192*lane +: 192], 3'(lane), syn_slot[2*lane +: 2]});
          if (wait_cycles[lane] > wait_max) wait_max = wait_cycles[lane];
        end else if (syn_valid[lane]) begin
          wait_cycles[lane]++;
        end else begin
          check(!syn_grant[lane], "grant without a vector");
        end
      end
      // The offer goes to the lowest-numbered decoder that was ready in the
      // cycle before and was not offered then. An entry moves when the
      // decoder that it is offered to is ready.
      check($countones(dec_valid) <= 1, "offer to more than one decoder");
      for (int d = 0; d < Decoders; d++) begin
        bit lower_free;
        lower_free = 1'b0;
        for (int e = 0; e < d; e++) lower_free = lower_free | (last_ready[e] & ~last_valid[e]);
        if (dec_valid[d]) begin
          check(last_ready[d] && !last_valid[d] && !lower_free,
                "offer to a decoder that is not the lowest ready");
        end
        if (dec_valid[d] && dec_ready[d]) begin
          check(expected.size() > 0, "offer from an empty queue");
          if (expected.size() > 0) begin
            check({dec_vector, dec_lane, dec_slot} == expected.pop_front(), "entry out of order");
          end
          taken++;
          if (first_valid < 0) first_valid = int'($time);
          busy_left[d] = 1 + $urandom_range((100 - ready_percent) / 4);
        end
      end
      last_ready = dec_ready;
      last_valid = dec_valid;
    end
  end

  // SEQUENCE
  int latency;

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // Latency: one vector into the empty queue, decoder 0 ready.
    $display("case: latency");
    offering = 1'b0;
    ready_percent = 100;
    @(negedge clk);
    syn_valid[3] = 1'b1;
    syn_vector[192*3 +: 192] = {6{32'h1234_5678}};
    syn_slot[7:6] = 2'd2;
    first_offer = int'($time + 0.1);
    repeat (10) @(negedge clk);
    latency = first_valid - first_offer;    // both sampled 0.1 after a falling edge
    check(latency == 2, $sformatf("queue latency %0d cycles", latency));

    // All eight lanes at once, then random traffic with decoders that are
    // often busy.
    $display("case: eight lanes together");
    ready_percent = 0;
    for (int lane = 0; lane < 8; lane++) begin
      syn_valid[lane] = 1'b1;
      syn_vector[192*lane +: 192] = {6{$urandom}};
      syn_slot[2*lane +: 2] = 2'(lane % 3);
      wait_cycles[lane] = 0;
    end
    repeat (12) @(negedge clk);
    check(wait_max == 8, $sformatf("longest wait %0d cycles for eight lanes", wait_max));
    check(expected.size() == 8, "eight lanes not all granted");
    ready_percent = 60;

    // Every lane offers again as soon as it is granted, so a lane that the
    // arbiter passes over waits more than eight cycles.
    $display("case: every lane offering");
    offering = 1'b1;
    offer_percent = 100;
    ready_percent = 100;
    repeat (40) @(negedge clk);
    offering = 1'b0;
    repeat (100) @(negedge clk);
    check(wait_max <= 8, $sformatf("a lane waited %0d cycles among eight", wait_max));

    $display("case: random traffic");
    drop_percent = 5;
    offering = 1'b1;
    offer_percent = 2;
    ready_percent = 30;
    repeat (3000) @(negedge clk);
    offering = 1'b0;
    ready_percent = 100;
    repeat (200) @(negedge clk);
    check(expected.size() == 0, "entries left over");
    check(idle, "queue not idle at the end");
    check(wait_max <= 8, $sformatf("a lane waited %0d cycles", wait_max));

    if (errors == 0) begin
      $display("PASS ecc_syndrome_queue_tb: %0d entries, latency %0d cycles", taken, latency);
    end else begin
      $fatal(1, "FAIL ecc_syndrome_queue_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
