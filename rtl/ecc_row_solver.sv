// Closed-form double-error solver that turns a row error syndrome into bit positions.
module ecc_row_solver #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [15:0]          in_syndrome,   // {S3, S1}
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic                 out_ok,        // one or two bits inside the row
  output logic                 out_two,
  output logic [6:0]           out_pos0,
  output logic [6:0]           out_pos1,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  import ecc_gf_pkg::*;

  // CONSTANT TABLES
  // Zero has no logarithm. It is given 255, which lies outside the row.
  function automatic logic [255:0][7:0] log_table();
    logic [255:0][7:0] table_out;
    logic [7:0] power;
    table_out[0] = 8'hFF;
    power = 8'h01;
    for (int i = 0; i < 255; i++) begin
      table_out[power] = 8'(i);
      power = gf8_mul(power, 8'h02);
    end
    return table_out;
  endfunction

  function automatic logic [255:0][7:0] cube_table(input bit inverse);
    logic [255:0][7:0] table_out;
    table_out[0] = 8'h00;
    for (int i = 0; i < 255; i++) table_out[gf8_pow(i)] = inverse ? gf8_pow(-3 * i) : gf8_pow(3 * i);
    return table_out;
  endfunction

  function automatic logic [7:0] trace_mask();
    logic [7:0] mask;
    logic [7:0] total;
    logic [7:0] value;
    for (int i = 0; i < 8; i++) begin
      value = 8'(1 << i);
      total = value;
      for (int s = 0; s < 7; s++) begin
        value = gf8_mul(value, value);
        total ^= value;
      end
      mask[i] = total[0];
    end
    return mask;
  endfunction

  // Column i solves y^2 + y = c for c = x^i, with a fixed trace-one element
  // added to the basis elements of trace one. The map is then exact on every
  // c of trace zero, whose basis expansion holds an even number of those.
  function automatic logic [7:0][7:0] quadratic_map();
    logic [7:0][7:0] columns;
    logic [7:0] mask;
    logic [7:0] trace_one;
    logic [7:0] target;
    logic found;
    mask = trace_mask();
    trace_one = '0;
    for (int i = 7; i >= 0; i--) if (mask[i]) trace_one = 8'(1 << i);
    for (int i = 0; i < 8; i++) begin
      target = 8'(1 << i);
      if (^(target & mask)) target ^= trace_one;
      columns[i] = '0;
      found = 1'b0;
      for (int y = 0; y < 256; y++) begin
        if (!found && ((gf8_mul(8'(y), 8'(y)) ^ 8'(y)) == target)) begin
          columns[i] = 8'(y);
          found = 1'b1;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [255:0][7:0] Log = log_table();
  localparam logic [255:0][7:0] Cube = cube_table(1'b0);
  localparam logic [255:0][7:0] InverseCube = cube_table(1'b1);
  localparam logic [7:0] TraceMask = trace_mask();
  localparam logic [7:0][7:0] QuadraticMap = quadratic_map();

  function automatic logic [7:0] apply_map(input logic [7:0] c, input logic [7:0][7:0] columns);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) result ^= {8{c[i]}} & columns[i];
    return result;
  endfunction

  logic [4:0] valid;

  // STAGE 1: CUBE, INVERSE CUBE AND LOG OF S1
  logic [7:0]           s1_1;
  logic [7:0]           s3_1;
  logic [7:0]           cube_1;
  logic [7:0]           inverse_cube_1;
  logic [7:0]           log_s1_1;
  logic [TAG_WIDTH-1:0] tag_1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_1 <= in_syndrome[7:0];
      s3_1 <= in_syndrome[15:8];
      cube_1 <= Cube[in_syndrome[7:0]];
      inverse_cube_1 <= InverseCube[in_syndrome[7:0]];
      log_s1_1 <= Log[in_syndrome[7:0]];
      tag_1 <= in_tag;
    end
  end

  // STAGE 2: C = (S3 + S1^3) / S1^3
  logic [7:0]           s1_2;
  logic [7:0]           c_2;
  logic                 single_2;
  logic                 s1_zero_2;
  logic [7:0]           log_s1_2;
  logic [TAG_WIDTH-1:0] tag_2;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      s1_2 <= s1_1;
      c_2 <= gf8_mul(s3_1 ^ cube_1, inverse_cube_1);
      single_2 <= (s3_1 == cube_1);
      s1_zero_2 <= (s1_1 == 8'h00);
      log_s1_2 <= log_s1_1;
      tag_2 <= tag_1;
    end
  end

  // STAGE 3: ROOT OF Y^2 + Y = C
  logic [7:0]           s1_3;
  logic [7:0]           y_3;
  logic                 trace_3;
  logic                 single_3;
  logic                 s1_zero_3;
  logic [7:0]           log_s1_3;
  logic [TAG_WIDTH-1:0] tag_3;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      s1_3 <= s1_2;
      y_3 <= apply_map(c_2, QuadraticMap);
      trace_3 <= ^(c_2 & TraceMask);
      single_3 <= single_2;
      s1_zero_3 <= s1_zero_2;
      log_s1_3 <= log_s1_2;
      tag_3 <= tag_2;
    end
  end

  // STAGE 4: ERROR LOCATIONS X1 = S1 Y, X2 = X1 + S1
  logic [7:0]           x1_4;
  logic [7:0]           x2_4;
  logic                 trace_4;
  logic                 single_4;
  logic                 s1_zero_4;
  logic [7:0]           log_s1_4;
  logic [TAG_WIDTH-1:0] tag_4;
  logic [7:0]           x1_product;

  assign x1_product = gf8_mul(s1_3, y_3);

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      x1_4 <= x1_product;
      x2_4 <= x1_product ^ s1_3;
      trace_4 <= trace_3;
      single_4 <= single_3;
      s1_zero_4 <= s1_zero_3;
      log_s1_4 <= log_s1_3;
      tag_4 <= tag_3;
    end
  end

  // STAGE 5: POSITIONS
  logic [7:0] log_x1;
  logic [7:0] log_x2;
  logic       two_ok;
  logic       single_ok;

  assign log_x1 = Log[x1_4];
  assign log_x2 = Log[x2_4];
  assign two_ok = !trace_4 && !log_x1[7] && !log_x2[7];
  assign single_ok = !log_s1_4[7];

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      out_ok <= !s1_zero_4 && (single_4 ? single_ok : two_ok);
      out_two <= !single_4;
      out_pos0 <= single_4 ? log_s1_4[6:0] : log_x1[6:0];
      out_pos1 <= log_x2[6:0];
      out_tag <= tag_4;
    end
  end

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else valid <= {valid[3:0], in_valid};
  end

  assign out_valid = valid[4];
  assign busy = |valid;

endmodule
