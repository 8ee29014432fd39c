// Code arithmetic and the frame encoder of the testbench.
package bench_code_pkg;

  localparam int ROWS = 68;
  localparam int ROW_BITS = 128;
  localparam int FRAME_BEATS = 272;
  localparam int FIRST_PARITY_ROW = 56;
  localparam int PARITY_LOW_BIT = 112;
  localparam int NUM_SYNDROMES = 12;

  localparam logic [7:0] GF8_REDUCE = 8'h1D;     // x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [15:0] GF16_REDUCE = 16'h100B; // x^16 + x^12 + x^3 + x + 1

  // Loop bounds are variables so that the simulator does not unroll these
  // loops at every call site.
  int syndrome_count = NUM_SYNDROMES;
  int symbol_bits = 16;
  int byte_bits = 8;

  // TABLES
  logic [15:0] position_syndrome [ROW_BITS];      // {S3, S1} of one bit
  logic [15:0] parity_inverse [16];               // bits 127:112 for syndrome bit m
  logic [15:0] outer_inverse [NUM_SYNDROMES][NUM_SYNDROMES];

  // FIELDS
  function automatic logic [7:0] gf8_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 0;
    for (int i = 0; i < byte_bits; i++) begin
      if (b[i]) product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? GF8_REDUCE : 8'h00);
    end
    return product;
  endfunction

  // GF(2^16) by log and antilog tables, filled by code_init.
  logic [15:0] gf16_exp [65535];
  int gf16_log [65536];

  function automatic logic [15:0] gf16_mul(logic [15:0] a, logic [15:0] b);
    if (a == 0 || b == 0) return 16'h0000;
    return gf16_exp[(gf16_log[a] + gf16_log[b]) % 65535];
  endfunction

  function automatic logic [15:0] gf16_power(logic [15:0] a, int n);
    if (a == 0) return (n == 0) ? 16'h0001 : 16'h0000;
    return gf16_exp[int'((longint'(gf16_log[a]) * longint'(n)) % 65535)];
  endfunction

  function automatic logic [15:0] gf16_inverse(logic [15:0] a);
    return gf16_exp[(65535 - gf16_log[a]) % 65535];
  endfunction

  // INNER CODE
  function automatic logic [15:0] row_syndrome(logic [127:0] row);
    logic [15:0] total = 0;
    for (int i = 0; i < ROW_BITS; i++) begin
      if (row[i]) total ^= position_syndrome[i];
    end
    return total;
  endfunction

  // Syndrome of a bit position anywhere in the length-255 code.
  function automatic logic [15:0] any_position_syndrome(int position);
    logic [7:0] s1 = 8'h01;
    logic [7:0] s3;
    for (int i = 0; i < position; i++) begin
      s1 = gf8_mul(s1, 8'h02);
    end
    s3 = gf8_mul(gf8_mul(s1, s1), s1);
    return {s3, s1};
  endfunction

  // True when s is the syndrome of one or two bit errors inside a row.
  function automatic bit in_row_pattern(logic [15:0] s);
    for (int a = 0; a < ROW_BITS; a++) begin
      if (s == position_syndrome[a]) return 1;
      for (int b = a + 1; b < ROW_BITS; b++) begin
        if (s == (position_syndrome[a] ^ position_syndrome[b])) return 1;
      end
    end
    return 0;
  endfunction

  // OUTER CODE
  // S_k sits at bits 16k-1:16k-16, as on the lane's syndrome vector.
  function automatic logic [191:0] fold(logic [191:0] accumulators, logic [15:0] s);
    logic [191:0] next;
    for (int k = 1; k <= syndrome_count; k++) begin
      next[16*(k-1) +: 16] = gf16_mul(accumulators[16*(k-1) +: 16], 16'(1 << k)) ^ s;
    end
    return next;
  endfunction

  // Twelve syndromes x_p for the parity rows at positions p = 0 to 11 (row 67 - p).
  function automatic logic [191:0] parity_solve(logic [191:0] residual);
    logic [191:0] needed = 0;
    logic [15:0] total;
    for (int p = 0; p < syndrome_count; p++) begin
      total = 0;
      for (int k = 0; k < syndrome_count; k++) begin
        total ^= gf16_mul(outer_inverse[p][k], residual[16*k +: 16]);
      end
      needed[16*p +: 16] = total;
    end
    return needed;
  endfunction

  // The 16 bits at positions 127:112 whose row syndrome is s.
  function automatic logic [15:0] parity_bits(logic [15:0] s);
    logic [15:0] bits = 0;
    for (int m = 0; m < symbol_bits; m++) begin
      if (s[m]) bits ^= parity_inverse[m];
    end
    return bits;
  endfunction

  // SET-UP
  function automatic void code_init();
    logic [7:0] alpha_power = 8'h01;
    logic [15:0] syndrome [16];
    logic [15:0] pattern [16];
    logic [15:0] matrix [NUM_SYNDROMES][2*NUM_SYNDROMES];
    logic [15:0] element = 16'h0001;

    // GF(2^16) tables
    for (int power = 0; power < 65535; power++) begin
      gf16_exp[power] = element;
      gf16_log[element] = power;
      element = {element[14:0], 1'b0} ^ (element[15] ? GF16_REDUCE : 16'h0000);
    end
    if (element != 16'h0001) $fatal(1, "bench code: GF(2^16) polynomial is not primitive");
    gf16_log[0] = 0;

    // position syndromes
    for (int i = 0; i < ROW_BITS; i++) begin
      position_syndrome[i] = {gf8_mul(gf8_mul(alpha_power, alpha_power), alpha_power), alpha_power};
      alpha_power = gf8_mul(alpha_power, 8'h02);
    end

    // parity bit map, by elimination over GF(2)
    for (int n = 0; n < 16; n++) begin
      syndrome[n] = position_syndrome[PARITY_LOW_BIT + n];
      pattern[n] = 16'(1 << n);
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      int pivot = -1;
      for (int r = bit_index; r < 16; r++) begin
        if (pivot < 0 && syndrome[r][bit_index]) pivot = r;
      end
      if (pivot < 0) $fatal(1, "bench code: parity columns are singular");
      {syndrome[pivot], syndrome[bit_index]} = {syndrome[bit_index], syndrome[pivot]};
      {pattern[pivot], pattern[bit_index]} = {pattern[bit_index], pattern[pivot]};
      for (int r = 0; r < 16; r++) begin
        if (r != bit_index && syndrome[r][bit_index]) begin
          syndrome[r] ^= syndrome[bit_index];
          pattern[r] ^= pattern[bit_index];
        end
      end
    end
    for (int m = 0; m < 16; m++) begin
      parity_inverse[m] = pattern[m];
    end

    // outer parity system, entry (k, p) = beta^(k p), inverted by Gauss-Jordan
    for (int k = 1; k <= NUM_SYNDROMES; k++) begin
      for (int p = 0; p < NUM_SYNDROMES; p++) begin
        matrix[k-1][p] = gf16_power(16'h0002, k * p);
        matrix[k-1][NUM_SYNDROMES + p] = (k - 1 == p) ? 16'h0001 : 16'h0000;
      end
    end
    for (int column = 0; column < NUM_SYNDROMES; column++) begin
      int pivot = -1;
      logic [15:0] scale;
      for (int r = column; r < NUM_SYNDROMES; r++) begin
        if (pivot < 0 && matrix[r][column] != 0) pivot = r;
      end
      if (pivot < 0) $fatal(1, "bench code: outer parity system is singular");
      for (int c = 0; c < 2 * NUM_SYNDROMES; c++) begin
        {matrix[pivot][c], matrix[column][c]} = {matrix[column][c], matrix[pivot][c]};
      end
      scale = gf16_inverse(matrix[column][column]);
      for (int c = 0; c < 2 * NUM_SYNDROMES; c++) begin
        matrix[column][c] = gf16_mul(matrix[column][c], scale);
      end
      for (int r = 0; r < NUM_SYNDROMES; r++) begin
        logic [15:0] factor = matrix[r][column];
        if (r != column && factor != 0) begin
          for (int c = 0; c < 2 * NUM_SYNDROMES; c++) begin
            matrix[r][c] ^= gf16_mul(factor, matrix[column][c]);
          end
        end
      end
    end
    for (int p = 0; p < NUM_SYNDROMES; p++) begin
      for (int k = 0; k < NUM_SYNDROMES; k++) begin
        outer_inverse[p][k] = matrix[p][NUM_SYNDROMES + k];
      end
    end
  endfunction

endpackage
