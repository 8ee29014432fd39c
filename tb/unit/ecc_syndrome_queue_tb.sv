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
  logic [8*64-1:0]     syn_beat = '0;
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
    .syn_beat    (syn_beat),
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

  int    errors = 0;
  int    case_errors = 0;
  string phase = "";

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s%s", $time, phase, what);
    end
  endtask

  // A broken queue repeats its fault every cycle, so each case prints the
  // first few errors of the scoreboard only.
  task automatic check_cycle(input bit condition, input string what);
    if (!condition) begin
      errors++;
      case_errors++;
      if (case_errors <= 12) $display("ERROR %0t: %s%s", $time, phase, what);
    end
  endtask

  task automatic start_case(input string name);
    $display("case: %s", name);
    case_errors = 0;
    phase = "";
  endtask

  // LANE MODELS
  // A lane shows beat 0 of its vector while it waits, steps to the next beat
  // after each granted cycle and drops syn_valid after the third. Every
  // vector sent is kept, so that a wrong entry can be traced to its owners.
  logic [191:0] lane_vector [8];
  int           lane_beat [8];
  int           lane_id [8];
  int           wait_cycles [8];
  logic [191:0] sent_vector [$];
  int           sent_lane [$];
  int           sent_slot [$];
  int           third_owner [logic [63:0]];

  task automatic offer_vector(input int lane, input logic [1:0] slot);
    logic [191:0] vector;
    do begin
      vector = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end while (third_owner.exists(vector[63:0]) || third_owner.exists(vector[127:64]) ||
               third_owner.exists(vector[191:128]));
    for (int k = 0; k < 3; k++) third_owner[vector[64*k +: 64]] = sent_vector.size();
    lane_id[lane] = sent_vector.size();
    sent_vector.push_back(vector);
    sent_lane.push_back(lane);
    sent_slot.push_back(int'(slot));
    lane_vector[lane] = vector;
    lane_beat[lane] = 0;
    wait_cycles[lane] = 0;
    syn_valid[lane] = 1'b1;
    syn_slot[2*lane +: 2] = slot;
    syn_beat[64*lane +: 64] = vector[63:0];
  endtask

  function automatic string owner(input logic [63:0] third);
    if (!third_owner.exists(third)) return "no vector";
    return $sformatf("vector %0d (lane %0d)", third_owner[third], sent_lane[third_owner[third]]);
  endfunction

  // SCOREBOARD
  // Every process drives and samples at the falling edge.
  int           expected [$];       // vector numbers in grant order
  int           waiting_run [8];    // samples in a row with beat 0 shown and no grant
  int           wait_max = 0;
  int           taken = 0;
  int           ready_percent = 50;
  int           offer_percent = 10;
  bit           offering = 1'b1;
  bit           scripted = 1'b0;    // the sequence drives dec_ready itself
  int           first_offer = -1;
  int           first_valid = -1;
  int           cycle = 0;
  int           last_grant = -1;
  int           start_lane [$];     // every grant's lane, first cycle and wait
  int           start_cycle [$];
  int           start_wait [$];

  bit granted [8];
  bit released [8];
  int busy_left [Decoders];
  int drop_percent = 0;
  logic [Decoders-1:0] last_ready = '0;
  logic [Decoders-1:0] last_valid = '0;

  task automatic check_entry();
    int number;
    int owners [3];
    if (expected.size() == 0) begin
      check_cycle(1'b0, "offer from an empty queue");
      return;
    end
    number = expected.pop_front();
    if ({dec_vector, dec_lane, dec_slot} == {sent_vector[number], 3'(sent_lane[number]), 2'(sent_slot[number])}) begin
      return;
    end
    for (int k = 0; k < 3; k++) begin
      owners[k] = third_owner.exists(dec_vector[64*k +: 64]) ? third_owner[dec_vector[64*k +: 64]] : -1;
    end
    if (owners[0] != owners[1] || owners[1] != owners[2] || owners[0] < 0) begin
      check_cycle(1'b0, $sformatf("entry split between vectors: bits 63:0 of %s, 127:64 of %s, 191:128 of %s, vector %0d (lane %0d) expected",
                            owner(dec_vector[63:0]), owner(dec_vector[127:64]), owner(dec_vector[191:128]),
                            number, sent_lane[number]));
    end else if (owners[0] == number) begin
      check_cycle(1'b0, $sformatf("vector %0d of lane %0d slot %0d read with the tag of lane %0d slot %0d",
                            number, sent_lane[number], sent_slot[number], dec_lane, dec_slot));
    end else begin
      check_cycle(1'b0, $sformatf("entry out of order: vector %0d (lane %0d) read, vector %0d (lane %0d) expected",
                            owners[0], sent_lane[owners[0]], number, sent_lane[number]));
    end
  endtask

  // A lane passed over had shown beat 0 for two samples or more, so any
  // registered arbiter must have seen it when it chose.
  task automatic check_round_robin(input int lane);
    int from;
    from = last_grant + 1;
    for (int step = 0; step < 8; step++) begin
      int other;
      other = (from + step) % 8;
      if (other == lane) break;
      check_cycle(waiting_run[other] < 2,
            $sformatf("grant order: lane %0d granted after lane %0d while lane %0d waited", lane, last_grant, other));
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      cycle++;

      // Lanes step after a granted cycle, and a lane's next vector comes a
      // frame later at the soonest, so none is offered in the cycle right
      // after its last beat.
      for (int lane = 0; lane < 8; lane++) begin
        released[lane] = 1'b0;
        if (granted[lane]) begin
          if (lane_beat[lane] == 2) begin
            syn_valid[lane] = 1'b0;
            lane_beat[lane] = 0;
            released[lane] = 1'b1;
          end else begin
            lane_beat[lane]++;
          end
        end
      end

      // A decoder stays ready until it takes an entry and is then busy for
      // a while, longer at a lower ready_percent. Now and then a free one
      // drops its ready for a cycle, as a disable would.
      if (!scripted) begin
        for (int d = 0; d < Decoders; d++) begin
          if (busy_left[d] > 0) busy_left[d]--;
          dec_ready[d] = (ready_percent > 0) && (busy_left[d] == 0) && ($urandom_range(99) >= drop_percent);
        end
      end

      for (int lane = 0; lane < 8; lane++) begin
        if (offering && !syn_valid[lane] && !released[lane] && $urandom_range(99) < offer_percent) begin
          offer_vector(lane, 2'($urandom_range(2)));
          if (first_offer < 0) first_offer = int'($time);
        end
      end

      // Beats of the lanes. A lane without a vector shows noise.
      for (int lane = 0; lane < 8; lane++) begin
        if (syn_valid[lane]) begin
          syn_beat[64*lane +: 64] = lane_vector[lane][64*lane_beat[lane] +: 64];
        end else begin
          syn_beat[64*lane +: 64] = {$urandom, $urandom};
          syn_slot[2*lane +: 2] = 2'($urandom);
        end
      end

      // Sample what the next rising edge will take.
      #0.1;
      check_cycle($countones(syn_grant) <= 1, "more than one grant");
      for (int lane = 0; lane < 8; lane++) begin
        granted[lane] = syn_valid[lane] & syn_grant[lane];
        if (granted[lane] && lane_beat[lane] == 0) begin
          check_round_robin(lane);
          last_grant = lane;
          start_lane.push_back(lane);
          start_cycle.push_back(cycle);
          start_wait.push_back(wait_cycles[lane]);
          expected.push_back(lane_id[lane]);
          if (wait_cycles[lane] > wait_max) wait_max = wait_cycles[lane];
        end else if (!syn_valid[lane]) begin
          check_cycle(!syn_grant[lane], $sformatf("grant without a vector on lane %0d", lane));
        end else if (!granted[lane] && lane_beat[lane] != 0) begin
          check_cycle(1'b0, $sformatf("grant of lane %0d ended after %0d beats", lane, lane_beat[lane]));
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (syn_valid[lane] && !granted[lane] && lane_beat[lane] == 0) begin
          wait_cycles[lane]++;
          waiting_run[lane]++;
        end else begin
          waiting_run[lane] = 0;
        end
      end

      // The offer goes to the lowest-numbered decoder that was ready in the
      // cycle before and was not offered then. An entry moves when the
      // decoder that it is offered to is ready.
      check_cycle($countones(dec_valid) <= 1, "offer to more than one decoder");
      for (int d = 0; d < Decoders; d++) begin
        bit lower_free;
        lower_free = 1'b0;
        for (int e = 0; e < d; e++) lower_free = lower_free | (last_ready[e] & ~last_valid[e]);
        if (dec_valid[d]) begin
          check_cycle(last_ready[d] && !last_valid[d] && !lower_free,
                "offer to a decoder that is not the lowest ready");
        end
        if (dec_valid[d] && dec_ready[d]) begin
          check_entry();
          taken++;
          if (first_valid < 0) first_valid = int'($time);
          if (!scripted) busy_left[d] = 1 + $urandom_range((100 - ready_percent) / 4);
        end
      end
      check_cycle(!idle || (expected.size() == 0 && syn_grant == '0), "idle with a vector in the queue");
      last_ready = dec_ready;
      last_valid = dec_valid;
    end
  end

  // SEQUENCE
  int latency;

  task automatic drain();
    scripted = 1'b0;
    ready_percent = 100;
    for (int i = 0; i < 300 && !(idle && expected.size() == 0); i++) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d entries left over", expected.size()));
    check(idle, "queue not idle after the drain");
  endtask

  // All eight lanes in one cycle, with no decoder ready: grants in round-robin
  // order from the lane after the last grant, three cycles each, so the last
  // lane's grant starts 21 cycles after the first.
  task automatic eight_lanes_at_once();
    int from;
    int count;
    ready_percent = 0;
    from = last_grant + 1;
    count = start_lane.size();
    for (int lane = 0; lane < 8; lane++) begin
      offer_vector(lane, 2'(lane % 3));
    end
    repeat (30) @(negedge clk);
    check(start_lane.size() - count == 8, $sformatf("%0d of eight lanes granted", start_lane.size() - count));
    if (start_lane.size() - count == 8) begin
      for (int k = 0; k < 8; k++) begin
        check(start_lane[count + k] == (from + k) % 8,
              $sformatf("grant order: lane %0d granted %0d-th, lane %0d expected", start_lane[count + k], k,
                        (from + k) % 8));
        check(start_cycle[count + k] - start_cycle[count] == 3 * k,
              $sformatf("grant %0d started %0d cycles after the first, expected %0d", k,
                        start_cycle[count + k] - start_cycle[count], 3 * k));
      end
      check(start_wait[count] == 1, $sformatf("first grant %0d cycles after the request", start_wait[count]));
      check(start_cycle[count + 7] - start_cycle[count] == 21,
            $sformatf("last lane's grant %0d cycles after the first, expected 21",
                      start_cycle[count + 7] - start_cycle[count]));
    end
    drain();
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // Latency: one vector into the empty queue, decoder 0 ready. Two beats
    // more and the write register add three cycles.
    start_case("latency");
    offering = 1'b0;
    ready_percent = 100;
    @(negedge clk);
    offer_vector(3, 2'd2);
    first_offer = int'($time + 0.1);
    repeat (12) @(negedge clk);
    latency = first_valid - first_offer;    // both sampled 0.1 after a falling edge
    check(latency == 5, $sformatf("queue latency %0d cycles", latency));

    // All eight lanes at once, then random traffic with decoders that are
    // often busy.
    start_case("eight lanes together");
    ready_percent = 0;
    for (int lane = 0; lane < 8; lane++) begin
      offer_vector(lane, 2'(lane % 3));
    end
    repeat (30) @(negedge clk);
    check(wait_max == 22, $sformatf("longest wait %0d cycles for eight lanes", wait_max));
    check(expected.size() == 8, "eight lanes not all granted");
    ready_percent = 60;
    drain();

    // Round-robin order and spacing, from two different last grants.
    start_case("eight lanes in one cycle, a grant every three cycles");
    ready_percent = 100;
    offer_vector(5, 2'd1);
    repeat (8) @(negedge clk);
    eight_lanes_at_once();
    offer_vector(0, 2'd0);
    repeat (8) @(negedge clk);
    eight_lanes_at_once();

    // A decoder takes the entry in the offer register in each cycle around
    // the beats of a vector that finds the queue empty and the register
    // busy, so that vector must go to the macros whole.
    start_case("offer taken during a stored vector's beats");
    offering = 1'b0;
    for (int round = 0; round < 2; round++) begin
      for (int d = 0; d < Decoders; d++) begin
        for (int offset = -1; offset <= 4; offset++) begin
          int lane_a;
          int lane_b;
          int count;
          phase = $sformatf("decoder %0d taking in cycle G%s%0d: ", d, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
          lane_a = $urandom_range(7);
          lane_b = (lane_a + 1 + $urandom_range(6)) % 8;
          scripted = 1'b1;
          dec_ready = '0;
          offer_vector(lane_a, 2'($urandom_range(2)));
          repeat (10) @(negedge clk);
          check(dec_valid == '0 && !idle, "first vector not held in the offer register");
          count = start_lane.size();
          // Cycle t is counted from lane B's first grant, one cycle after
          // its request.
          for (int t = -3; t <= 8; t++) begin
            if (t == -1) offer_vector(lane_b, 2'($urandom_range(2)));
            dec_ready = '0;
            dec_ready[d] = (t == offset - 1) || (t == offset);
            #0.2;
            if (t == offset) begin
              check(dec_valid[d], "offer not on the decoder when taken");
            end
            @(negedge clk);
          end
          check(start_lane.size() == count + 1 && start_lane[count] == lane_b && start_wait[count] == 1,
                $sformatf("lane %0d not granted one cycle after its request", lane_b));
          drain();
        end
      end
    end
    phase = "";

    // Every lane offers again as soon as it may, so a lane that the arbiter
    // passes over waits more than seven other lanes' three beats.
    start_case("every lane offering");
    offering = 1'b1;
    offer_percent = 100;
    ready_percent = 100;
    repeat (100) @(negedge clk);
    offering = 1'b0;
    repeat (200) @(negedge clk);
    check(wait_max <= 22, $sformatf("a lane waited %0d cycles among eight", wait_max));

    start_case("random traffic");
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
    check(wait_max <= 22, $sformatf("a lane waited %0d cycles", wait_max));

    // Core reset with a vector between its beats: the queue drops it, leaves
    // no grant or offer, and takes the next vector with an empty queue's
    // latency.
    start_case("reset during a vector's beats");
    drop_percent = 0;
    for (int beat = 0; beat < 3; beat++) begin
      int after_reset;
      drain();
      offer_vector(2, 2'd1);
      repeat (1 + beat) @(negedge clk);
      #0.2;
      check(syn_grant == 8'b0000_0100 && lane_beat[2] == beat, $sformatf("lane 2 not granted at beat %0d when reset arrives", beat));
      rst = 1'b1;
      syn_valid = '0;
      for (int lane = 0; lane < 8; lane++) begin
        granted[lane] = 1'b0;
        lane_beat[lane] = 0;
        waiting_run[lane] = 0;
      end
      for (int d = 0; d < Decoders; d++) busy_left[d] = 0;
      expected.delete();
      last_grant = -1;
      repeat (3) @(negedge clk);
      rst = 1'b0;
      #0.1;
      check(syn_grant == '0 && dec_valid == '0 && idle, "grant, offer or entry left after reset");
      @(negedge clk);
      first_valid = -1;
      offer_vector(6, 2'd2);
      first_offer = int'($time + 0.1);
      repeat (12) @(negedge clk);
      after_reset = first_valid - first_offer;
      check(after_reset == 5, $sformatf("queue latency %0d cycles after a reset at beat %0d", after_reset, beat));
    end
    drain();

    if (errors == 0) begin
      $display("PASS ecc_syndrome_queue_tb: %0d entries, latency %0d cycles", taken, latency);
    end else begin
      $fatal(1, "FAIL ecc_syndrome_queue_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL ecc_syndrome_queue_tb: time-out");
  end

endmodule
