// Outer decoder with the riBM key equation, row walk, Forney values, row solver and verdicts.
module ecc_outer_decoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [191:0] in_vector,
  input  logic [2:0]   in_lane,
  input  logic [1:0]   in_slot,
  output logic         vd_valid,
  output logic [2:0]   vd_lane,
  output logic [1:0]   vd_slot,
  output logic [6:0]   vd_row,
  output logic         vd_fix,
  output logic         vd_two,
  output logic [6:0]   vd_pos0,
  output logic [6:0]   vd_pos1,
  output logic         vd_fail,
  output logic         vd_last,
  output logic         idle
);

  import ecc_gf_pkg::*;

  localparam int T = 6;
  localparam int NumSyndromes = 2 * T;
  localparam int NumPe = 3 * T + 1;
  localparam int LastRow = 67;
  localparam int ForneyShift = 2 * T + 1;
  localparam int NumGroups = 10;
  localparam int GroupSize = 2;

  // ROOT CLOCK GATE
  // The gate is clocked well before the decoder's registers, so its enable
  // is a flop ORed with the queue's registered offer. The decoder's state
  // only starts to change with an accepted offer, which sets the flop for
  // the next cycle.
  logic gated_clk;
  logic gate_enable;
  logic gate_open;
  logic busy;
  logic accept;

  always_ff @(posedge clk) begin
    gate_open <= rst | accept | busy;
  end

  assign gate_enable = in_valid | gate_open;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // KEY EQUATION CONTROL
  logic       ke_busy;     // iterating
  logic       ke_done;     // result waits for the walk
  logic [3:0] ke_count;
  logic [2:0] ke_lane;
  logic [1:0] ke_slot;
  logic       walk_active;
  logic [6:0] walk_row;
  logic       walk_free;
  logic       transfer;
  logic       ke_free;
  logic       capture;

  logic       ke_last;
  logic       walk_last;
  logic       ke_busy_next;
  logic       ke_done_next;
  logic       walk_active_next;
  logic [6:0] walk_row_next;

  assign ke_last = ke_busy && (ke_count == 4'(NumSyndromes - 1));
  assign walk_last = walk_active && (walk_row == 7'(LastRow));
  assign walk_free = !walk_active || walk_last;
  assign transfer = ke_done && walk_free;
  assign in_ready = enable && !rst && ke_free;
  assign accept = in_valid && in_ready;

  // The riBM registers take in_vector whenever it is offered to a free key
  // equation, and only accept starts the iterations. A capture that is not
  // accepted (decoder disabled or in reset) is overwritten by the next one,
  // so enable and rst stay off the write enables of some 700 flops.
  assign capture = in_valid && ke_free;

  // NEXT STATE
  // ke_free is registered from the next state, because it heads the enable
  // tree of the riBM registers.
  always_comb begin
    ke_busy_next = ke_busy;
    ke_done_next = ke_done;
    if (accept) ke_busy_next = 1'b1;
    else if (ke_last) ke_busy_next = 1'b0;
    if (ke_last) ke_done_next = 1'b1;
    else if (transfer) ke_done_next = 1'b0;

    walk_active_next = walk_active;
    walk_row_next = walk_row;
    if (transfer) begin
      walk_active_next = 1'b1;
      walk_row_next = '0;
    end else if (walk_active) begin
      walk_row_next = walk_row + 7'd1;
      if (walk_last) walk_active_next = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ke_busy <= 1'b0;
      ke_done <= 1'b0;
      ke_free <= 1'b1;
      walk_active <= 1'b0;
      walk_row <= '0;
    end else begin
      ke_busy <= ke_busy_next;
      ke_done <= ke_done_next;
      ke_free <= !ke_busy_next && (!ke_done_next || !walk_active_next || (walk_row_next == 7'(LastRow)));
      walk_active <= walk_active_next;
      walk_row <= walk_row_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) ke_count <= '0;
    else if (accept) ke_count <= '0;
    else if (ke_busy) ke_count <= ke_count + 4'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      ke_lane <= in_lane;
      ke_slot <= in_slot;
    end
  end

  // RIBM REGISTERS
  // delta_0 and gamma are kept once for each pair of processing
  // elements, and each copy drives the matrix side of its group's
  // multipliers. gamma is held as the columns of its multiplier (gamma x^i
  // for i = 0 to 15). Column i is column i-1 shifted up one bit with its top
  // bit folded into bits 0, 1, 3 and 12, so only the folded bits 1, 3 and 12
  // of each column need flops of their own. The gamma products then start at
  // flops and end early, which leaves room for the load select on their side.
  // The copies are equal by construction and carry keep attributes, because
  // synthesis would otherwise join them again.
  logic [15:0] delta [1:NumPe-1];
  logic [15:0] theta [0:NumPe-1];
  logic [5:0]  ke_k;       // signed, -12 to 12
  logic [15:0] delta_next [0:NumPe-1];

  localparam int FoldBits [3] = '{1, 3, 12};

  // Bit k of value x^i is the XOR of value[j] over the j where x^(i+j) has
  // bit k set.
  function automatic logic [15:1][2:0][15:0] fold_masks();
    logic [15:1][2:0][15:0] masks;
    for (int i = 1; i < 16; i++) begin
      for (int n = 0; n < 3; n++) begin
        for (int j = 0; j < 16; j++) masks[i][n][j] = GF16_XPOW[i+j][FoldBits[n]];
      end
    end
    return masks;
  endfunction

  localparam logic [15:1][2:0][15:0] FoldMasks = fold_masks();

  function automatic logic [15:1][2:0] column_folds(input logic [15:0] value);
    logic [15:1][2:0] folds;
    for (int i = 1; i < 16; i++) begin
      for (int n = 0; n < 3; n++) folds[i][n] = ^(value & FoldMasks[i][n]);
    end
    return folds;
  endfunction

  localparam logic [15:1][2:0] OneFolds = column_folds(16'h0001);

  function automatic logic [15:0][15:0] unfold(input logic [15:0] value, input logic [15:1][2:0] folds);
    logic [15:0][15:0] columns;
    columns[0] = value;
    for (int i = 1; i < 16; i++) begin
      columns[i] = {columns[i-1][14:0], columns[i-1][15]};
      for (int n = 0; n < 3; n++) columns[i][FoldBits[n]] = folds[i][n];
    end
    return columns;
  endfunction

  for (genvar g = 0; g < NumGroups; g++) begin : g_group
    (* keep *) logic [15:0]      delta_zero;
    (* keep *) logic [15:0]      gamma;
    (* keep *) logic [15:1][2:0] gamma_fold;
    logic [15:0][15:0] gamma_column;
    logic update;

    assign update = (delta_zero != 16'h0000) && !ke_k[5];
    assign gamma_column = unfold(gamma, gamma_fold);

    // The kept copies get no clock gate, so they take in_vector on every
    // cycle that the key equation is free, and in_valid stays off their
    // data inputs. Out of the iterations delta_next[0] is in_vector[15:0].
    always_ff @(posedge gated_clk) begin
      if (ke_free || ke_busy) delta_zero <= delta_next[0];
    end

    always_ff @(posedge gated_clk) begin
      if (ke_free || (ke_busy && update)) begin
        gamma <= ke_busy ? delta_zero : 16'h0001;
        gamma_fold <= ke_busy ? column_folds(delta_zero) : OneFolds;
      end
    end
  end

  // PROCESSING ELEMENTS
  // delta_i <- gamma delta_(i+1) + delta_0 theta_i. Out of the iterations
  // theta is masked to zero and the gamma side gives the initial value, so
  // delta_0's path ends in one XOR. Each element has its own two copies of
  // ke_busy for the mask and the select, so that neither needs a buffer tree.
  for (genvar i = 0; i < NumPe; i++) begin : g_pe
    localparam int Group = i / GroupSize;
    (* keep *) logic iterate;
    (* keep *) logic load;
    logic [15:0] shifted;
    logic [15:0] initial_value;
    logic [15:0] gamma_side;
    logic [15:0] zero_side;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        iterate <= 1'b0;
        load <= 1'b1;
      end else begin
        iterate <= ke_busy_next;
        load <= !ke_busy_next;
      end
    end

    if (i < NumPe - 1) begin : g_shift
      assign shifted = delta[i+1];
    end else begin : g_last
      assign shifted = 16'h0000;
    end

    if (i < NumSyndromes) begin : g_syndrome
      assign initial_value = in_vector[16*i +: 16];
    end else if (i == NumPe - 1) begin : g_one
      assign initial_value = 16'h0001;
    end else begin : g_zero
      assign initial_value = 16'h0000;
    end

    assign gamma_side = load ? initial_value : gf16_mul_columns(shifted, g_group[Group].gamma_column);
    assign zero_side = gf16_mul(theta[i] & {16{iterate}}, g_group[Group].delta_zero);
    assign delta_next[i] = gamma_side ^ zero_side;

    if (i > 0) begin : g_delta
      always_ff @(posedge gated_clk) begin
        if (capture || ke_busy) delta[i] <= delta_next[i];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (capture || (ke_busy && g_group[Group].update)) theta[i] <= ke_busy ? shifted : initial_value;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!ke_busy) begin
      if (capture) ke_k <= '0;
    end else begin
      ke_k <= g_group[0].update ? (~ke_k) : (ke_k + 6'd1);
    end
  end

  // LENGTH FROM K
  // L = (12 - k) / 2 after the last iteration.
  logic [3:0] ke_length;
  logic       ke_length_bad;

  assign ke_length = 4'((6'(NumSyndromes) - ke_k) >> 1);
  assign ke_length_bad = (ke_length > 4'(T)) || (ke_length == 4'd0);

  // ROW WALK REGISTERS
  // Row j is evaluated at x = beta^(j - 67). The evaluator terms carry the
  // Forney factor x^13, so the error value is x^13 Omega(x) / Lambda_odd(x).
  function automatic logic [T:0][15:0][15:0] locator_start();
    logic [T:0][15:0][15:0] matrices;
    for (int i = 0; i <= T; i++) matrices[i] = gf16_scale_matrix(gf16_pow(-LastRow * i));
    return matrices;
  endfunction

  function automatic logic [T:0][15:0][15:0] locator_step();
    logic [T:0][15:0][15:0] matrices;
    for (int i = 0; i <= T; i++) matrices[i] = gf16_scale_matrix(gf16_pow(i));
    return matrices;
  endfunction

  function automatic logic [T-1:0][15:0][15:0] evaluator_start();
    logic [T-1:0][15:0][15:0] matrices;
    for (int i = 0; i < T; i++) matrices[i] = gf16_scale_matrix(gf16_pow(-LastRow * (i + ForneyShift)));
    return matrices;
  endfunction

  function automatic logic [T-1:0][15:0][15:0] evaluator_step();
    logic [T-1:0][15:0][15:0] matrices;
    for (int i = 0; i < T; i++) matrices[i] = gf16_scale_matrix(gf16_pow(i + ForneyShift));
    return matrices;
  endfunction

  localparam logic [T:0][15:0][15:0]   LocatorStart = locator_start();
  localparam logic [T:0][15:0][15:0]   LocatorStep = locator_step();
  localparam logic [T-1:0][15:0][15:0] EvaluatorStart = evaluator_start();
  localparam logic [T-1:0][15:0][15:0] EvaluatorStep = evaluator_step();

  logic [15:0] locator_term [0:T];
  logic [15:0] evaluator_term [0:T-1];
  logic [2:0]  walk_lane;
  logic [1:0]  walk_slot;
  logic [3:0]  walk_length;
  logic        walk_length_bad;

  always_ff @(posedge gated_clk) begin
    if (transfer) begin
      walk_lane <= ke_lane;
      walk_slot <= ke_slot;
      walk_length <= ke_length;
      walk_length_bad <= ke_length_bad;
    end
  end

  // Lambda_i is PE 6 + i and Omega_i is PE i after the last iteration.
  for (genvar i = 0; i <= T; i++) begin : g_locator
    always_ff @(posedge gated_clk) begin
      if (transfer) locator_term[i] <= gf16_apply(delta[T+i], LocatorStart[i]);
      else if (walk_active) locator_term[i] <= gf16_apply(locator_term[i], LocatorStep[i]);
    end
  end

  for (genvar i = 0; i < T; i++) begin : g_evaluator
    logic [15:0] omega;

    if (i == 0) begin : g_zero
      assign omega = g_group[0].delta_zero;
    end else begin : g_other
      assign omega = delta[i];
    end

    always_ff @(posedge gated_clk) begin
      if (transfer) evaluator_term[i] <= gf16_apply(omega, EvaluatorStart[i]);
      else if (walk_active) evaluator_term[i] <= gf16_apply(evaluator_term[i], EvaluatorStep[i]);
    end
  end

  // CHIEN EVALUATION
  logic [15:0] locator_value;
  logic [15:0] locator_odd;
  logic [15:0] evaluator_value;

  always_comb begin
    locator_value = '0;
    locator_odd = '0;
    for (int i = 0; i <= T; i++) begin
      locator_value ^= locator_term[i];
      if (i % 2 == 1) locator_odd ^= locator_term[i];
    end
    evaluator_value = '0;
    for (int i = 0; i < T; i++) evaluator_value ^= evaluator_term[i];
  end

  logic        eval_valid;
  logic [6:0]  eval_row;
  logic        eval_bad;
  logic [15:0] eval_numerator;
  logic [15:0] eval_denominator;
  logic [2:0]  eval_lane;
  logic [1:0]  eval_slot;
  logic [3:0]  eval_length;
  logic        eval_length_bad;

  always_ff @(posedge gated_clk) begin
    if (rst) eval_valid <= 1'b0;
    else eval_valid <= walk_active;
  end

  always_ff @(posedge gated_clk) begin
    if (walk_active) begin
      eval_row <= walk_row;
      eval_bad <= (locator_value == 16'h0000);
      eval_numerator <= evaluator_value;
      eval_denominator <= locator_odd;
      eval_lane <= walk_lane;
      eval_slot <= walk_slot;
      eval_length <= walk_length;
      eval_length_bad <= walk_length_bad;
    end
  end

  // BAD ROW COUNT
  logic [6:0] bad_count;      // bad rows before the row in eval
  logic [6:0] bad_total;
  logic       count_wrong;

  assign bad_total = bad_count + {6'd0, eval_bad};
  assign count_wrong = (bad_total != {3'd0, eval_length});

  always_ff @(posedge gated_clk) begin
    if (rst) bad_count <= '0;
    else if (eval_valid) bad_count <= (eval_row == 7'(LastRow)) ? 7'd0 : bad_total;
  end

  // FORNEY VALUE
  // D^-1 = D^256 (D^257)^-1, and the norm D^257 lies in the GF(2^8)
  // subfield. Bits 0, 1, 2, 3, 4, 7, 8 and 9 tell its 256 elements apart, so
  // its inverse is a table on those eight bits.
  localparam logic [15:0][15:0][15:0] NormTensor = gf16_square_tensor(0, 8);
  localparam logic [15:0][15:0][15:0] ConjugateTensor = gf16_product_tensor(0, 8);
  localparam int KeyBits [8] = '{0, 1, 2, 3, 4, 7, 8, 9};

  function automatic logic [7:0] subfield_key(input logic [15:0] value);
    logic [7:0] key;
    for (int n = 0; n < 8; n++) key[n] = value[KeyBits[n]];
    return key;
  endfunction

  function automatic logic [255:0][15:0] subfield_inverse();
    logic [255:0][15:0] table_out;
    logic [15:0] element;
    logic [15:0] inverse;
    logic [15:0] step;
    logic [15:0] step_inverse;
    table_out = '0;
    element = 16'h0001;
    inverse = 16'h0001;
    step = gf16_pow(257);
    step_inverse = gf16_pow(-257);
    for (int i = 0; i < 255; i++) begin
      table_out[subfield_key(element)] = inverse;
      element = gf16_mul_serial(element, step);
      inverse = gf16_mul_serial(inverse, step_inverse);
    end
    return table_out;
  endfunction

  localparam logic [255:0][15:0] SubfieldInverse = subfield_inverse();

  localparam int TagWidth = 15;
  typedef struct packed {
    logic [2:0] lane;
    logic [1:0] slot;
    logic [6:0] row;
    logic       last;
    logic       bad;
    logic       fail;
  } row_tag_t;

  logic        norm_valid;
  logic [7:0]  norm_key;
  logic [15:0] norm_product;
  row_tag_t    norm_tag;

  always_ff @(posedge gated_clk) begin
    if (rst) norm_valid <= 1'b0;
    else norm_valid <= eval_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (eval_valid) begin
      norm_key <= subfield_key(gf16_bilinear(eval_denominator, eval_denominator, NormTensor));
      norm_product <= gf16_bilinear(eval_numerator, eval_denominator, ConjugateTensor);
      norm_tag.lane <= eval_lane;
      norm_tag.slot <= eval_slot;
      norm_tag.row <= eval_row;
      norm_tag.last <= (eval_row == 7'(LastRow));
      norm_tag.bad <= eval_bad;
      norm_tag.fail <= eval_length_bad || ((eval_row == 7'(LastRow)) && count_wrong);
    end
  end

  logic        inverse_valid;
  logic [15:0] inverse_value;
  logic [15:0] inverse_product;
  row_tag_t    inverse_tag;

  always_ff @(posedge gated_clk) begin
    if (rst) inverse_valid <= 1'b0;
    else inverse_valid <= norm_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (norm_valid) begin
      inverse_value <= SubfieldInverse[norm_key];
      inverse_product <= norm_product;
      inverse_tag <= norm_tag;
    end
  end

  logic        error_valid;
  logic [15:0] error_value;
  row_tag_t    error_tag;

  always_ff @(posedge gated_clk) begin
    if (rst) error_valid <= 1'b0;
    else error_valid <= inverse_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (inverse_valid) begin
      error_value <= gf16_mul(inverse_value, inverse_product);
      error_tag <= inverse_tag;
    end
  end

  // ROW SOLVER
  logic     solver_valid;
  logic     solver_ok;
  logic     solver_two;
  logic [6:0] solver_pos0;
  logic [6:0] solver_pos1;
  row_tag_t solver_tag;
  logic     solver_busy;

  ecc_row_solver #(
    .TAG_WIDTH (TagWidth)
  ) u_solver (
    .clk         (gated_clk),
    .rst         (rst),
    .in_valid    (error_valid),
    .in_syndrome (error_value),
    .in_tag      (error_tag),
    .out_valid   (solver_valid),
    .out_ok      (solver_ok),
    .out_two     (solver_two),
    .out_pos0    (solver_pos0),
    .out_pos1    (solver_pos1),
    .out_tag     (solver_tag),
    .busy        (solver_busy)
  );

  // VERDICTS
  // A bad row whose syndrome is no one- or two-bit pattern inside the row
  // fails the frame. The flag is held to row 67, so that the last verdict
  // carries every failure of the frame.
  logic row_fail;
  logic fail_held;

  assign row_fail = solver_tag.fail || (solver_tag.bad && !solver_ok);

  always_ff @(posedge gated_clk) begin
    if (rst) fail_held <= 1'b0;
    else if (solver_valid) fail_held <= !solver_tag.last && (fail_held || row_fail);
  end

  assign vd_valid = solver_valid;
  assign vd_lane = solver_tag.lane;
  assign vd_slot = solver_tag.slot;
  assign vd_row = solver_tag.row;
  assign vd_fix = solver_tag.bad && solver_ok;
  assign vd_two = solver_tag.bad && solver_ok && solver_two;
  assign vd_pos0 = solver_pos0;
  assign vd_pos1 = solver_pos1;
  assign vd_fail = fail_held || row_fail;
  assign vd_last = solver_tag.last;

  // IDLE
  assign busy = ke_busy || ke_done || walk_active || eval_valid || norm_valid
             || inverse_valid || error_valid || solver_busy;
  assign idle = !busy;

endmodule
