`timescale 1ns / 1ps

package bench_probe_pkg;

  string run_name = "";
  int error_limit = 5;
  int errors = 0;

  // RESET SYNCHRONIZERS
  int reset_checkers = 0;
  int releases_checked = 0;

  // CLOCK GATE CELLS
  string gate_path [$];
  longint gate_edges [$];

  function automatic void fail(string message);
    if (errors >= error_limit) return;
    errors++;
    $display("ERROR at %0.3f ns (%s): %s", $realtime, run_name, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int add_gate(string path);
    gate_path.push_back(path);
    gate_edges.push_back(0);
    return gate_path.size() - 1;
  endfunction

  function automatic bit is_root_gate(int index);
    string path = gate_path[index];
    for (int i = 0; i + 11 <= path.len(); i++) begin
      if (path.substr(i, i + 10) == "u_root_gate") return 1;
    end
    return 0;
  endfunction

  // ROOT GATE WINDOWS
  // A netlist keeps the clock gate cells as instances or flattens them. An
  // RTL run, seen by its reset synchronizers, and a netlist that keeps any
  // cell must show every root gate.
  localparam int ROOT_GATES = 15;
  longint window_start [$];
  int windows = 0;
  int gate_state = -1;               // -1 not counted, 0 not applied, 1 applied

  function automatic bit root_gates_found();
    int roots = 0;
    int cells = gate_path.size();
    if (gate_state >= 0) return gate_state == 1;
    for (int i = 0; i < cells; i++) roots += is_root_gate(i);
    if (reset_checkers != 0 && reset_checkers != 2)
      fail($sformatf("reset synchronizer check: %0d instances found, expected 2", reset_checkers));
    if (cells == 0 && reset_checkers == 0) begin
      $display("root gate windows not applied: this netlist has no clock gate cell instance");
      gate_state = 0;
    end else if (roots != ROOT_GATES) begin
      fail($sformatf("root gates: %0d found among %0d clock gate cells, expected %0d", roots, cells, ROOT_GATES));
      gate_state = 0;
    end else begin
      $display("root gates: %0d found, reset synchronizers: %0d", roots, reset_checkers);
      gate_state = 1;
    end
    return gate_state == 1;
  endfunction

  function automatic void window_open();
    window_start.delete();
    if (!root_gates_found()) return;
    foreach (gate_edges[i]) window_start.push_back(gate_edges[i]);
  endfunction

  function automatic void window_close(string where, int cycles);
    if (gate_state != 1 || window_start.size() == 0) return;
    windows++;
    foreach (window_start[i]) begin
      longint passed = gate_edges[i] - window_start[i];
      if (is_root_gate(i) && passed != 0)
        fail($sformatf("root gate shut (%s): %s passed %0d clk edges in %0d quiet cycles, expected 0",
                       where, gate_path[i], passed, cycles));
    end
    window_start.delete();
  endfunction

  function automatic void summary();
    if (gate_state == 1) $display("root gate windows: %0d, every root gate passed no edge in each", windows);
    if (reset_checkers != 0) $display("reset synchronizers: %0d releases checked", releases_checked);
  endfunction

endpackage

// Checks the edge counts of a reset synchronizer against the specification:
// rst rises on the second clk edge after rst_n_async falls and falls on the
// fourth edge after it rises.
module reset_sync_checker (
  input logic clk,
  input logic rst_n_async,
  input logic test_mode,
  input logic rst
);

  int  fall_edges = 0;        // edges since the last fall of rst_n_async
  int  rise_edges = 0;        // edges since the last rise
  bit  started = 0;
  bit  released = 0;          // rst_n_async has risen since its last fall
  bit  rst_at_fall = 0;
  bit  fall_known = 0;        // rst before the fall is known
  bit  reported = 0;
  bit  counted = 0;
  real edge_time = -1.0;
  real change_time = -2.0;

  initial bench_probe_pkg::reset_checkers++;

  always @(negedge rst_n_async) begin
    fall_edges = 0;
    rst_at_fall = rst;
    fall_known = started;
    started = 1;
    released = 0;
    reported = 0;
    counted = 0;
    change_time = $realtime;
  end

  always @(posedge rst_n_async) begin
    rise_edges = 0;
    released = started;
    change_time = $realtime;
  end

  // rst as read here is its value after the previous edge, which the two
  // counts describe. A reset pin that changes on a clock edge makes the
  // count ambiguous, so that reset is not checked.
  always @(posedge clk) begin
    if (change_time == $realtime) reported = 1;
    edge_time = $realtime;

    // A reset pin low from time zero has no falling edge. The clear then acts
    // at the first clock edge, which stands for the fall.
    if (!started && !rst_n_async) begin
      started = 1;
      fall_edges = -1;
      fall_known = 0;
      released = 0;
      reported = 0;
      counted = 0;
    end

    if (started && !test_mode && !reported) begin
      if (released && rise_edges >= 4) begin
        if (rst) begin
          bench_probe_pkg::fail($sformatf("reset synchronizer %m: rst still high %0d edges after rst_n_async rose, expected low from the 4th",
                                          rise_edges));
          reported = 1;
        end else if (!counted) begin
          bench_probe_pkg::releases_checked++;
          counted = 1;
        end
      end else if (fall_edges >= 2) begin
        if (!rst) begin
          if (released)
            bench_probe_pkg::fail($sformatf("reset synchronizer %m: rst fell %0d edges after rst_n_async rose, expected 4",
                                            rise_edges));
          else
            bench_probe_pkg::fail($sformatf("reset synchronizer %m: rst low %0d edges after rst_n_async fell, expected high from the 2nd",
                                            fall_edges));
          reported = 1;
        end
      end else if (fall_edges == 1 && fall_known && !rst_at_fall && rst) begin
        bench_probe_pkg::fail($sformatf("reset synchronizer %m: rst rose 1 edge after rst_n_async fell, expected 2"));
        reported = 1;
      end
    end

    if (started) begin
      if (fall_edges < 1000) fall_edges++;
      if (rise_edges < 1000) rise_edges++;
    end
  end

endmodule

// Counts the rising edges that a clock gate cell passes.
module clock_gate_monitor (
  input logic GCLK
);

  int index = -1;

  initial index = bench_probe_pkg::add_gate($sformatf("%m"));

  always @(posedge GCLK) begin
    if (index >= 0) bench_probe_pkg::gate_edges[index]++;
  end

endmodule

// The design's reset synchronizers exist only in the RTL, and its clock gate
// cells keep their instance names wherever the netlist keeps the cells.
bind reset_sync reset_sync_checker u_reset_check (
  .clk         (clk),
  .rst_n_async (rst_n_async),
  .test_mode   (test_mode),
  .rst         (rst)
);

bind ICGx1_ASAP7_75t_R clock_gate_monitor u_gate_monitor (
  .GCLK (GCLK)
);
