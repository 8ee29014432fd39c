// Galois field arithmetic for the inner GF(2^8) and outer GF(2^16) codes.
package ecc_gf_pkg;

  // FIELD POLYNOMIALS
  localparam logic [8:0]  GF8_POLY  = 9'h11D;
  localparam logic [16:0] GF16_POLY = 17'h1100B;

  // CONSTANT HELPERS
  function automatic logic [7:0] gf8_xtime(input logic [7:0] a);
    return a[7] ? ((a << 1) ^ GF8_POLY[7:0]) : (a << 1);
  endfunction

  function automatic logic [15:0] gf16_xtime(input logic [15:0] a);
    return a[15] ? ((a << 1) ^ GF16_POLY[15:0]) : (a << 1);
  endfunction

  // x^d mod p16 for d = 0 to 30, the reduction columns of a product
  function automatic logic [30:0][15:0] gf16_reduction_table();
    logic [30:0][15:0] table_out;
    logic [15:0] power;
    power = 16'h0001;
    for (int d = 0; d < 31; d++) begin
      table_out[d] = power;
      power = gf16_xtime(power);
    end
    return table_out;
  endfunction

  localparam logic [30:0][15:0] GF16_XPOW = gf16_reduction_table();

  // shift-and-add product, for constant evaluation only
  function automatic logic [15:0] gf16_mul_serial(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] result;
    logic [15:0] shifted;
    result = '0;
    shifted = a;
    for (int i = 0; i < 16; i++) begin
      if (b[i]) result ^= shifted;
      shifted = gf16_xtime(shifted);
    end
    return result;
  endfunction

  // MULTIPLIERS
  // Each output bit is a 16-term XOR of a[i] AND (b times x^i)[k], where the
  // second factor is itself a short XOR of b bits. The reduction is folded in,
  // so the depth is one AND between two 4-level XOR trees, and a constant b
  // collapses into a plain XOR matrix on a.
  function automatic logic [7:0] gf8_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    logic [7:0] shifted;
    result = '0;
    shifted = b;
    for (int i = 0; i < 8; i++) begin
      result ^= {8{a[i]}} & shifted;
      shifted = gf8_xtime(shifted);
    end
    return result;
  endfunction

  function automatic logic [15:0] gf16_mul(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] result;
    logic [15:0] column;
    for (int k = 0; k < 16; k++) begin
      logic [15:0] terms;
      for (int i = 0; i < 16; i++) begin
        column = '0;
        for (int l = 0; l < 16; l++) column[l] = b[l] & GF16_XPOW[i+l][k];
        terms[i] = a[i] & (^column);
      end
      result[k] = ^terms;
    end
    return result;
  endfunction

  // A product whose second factor is given as its columns, b x^i for i = 0
  // to 15, so that only the AND and the XOR tree remain.
  function automatic logic [15:0] gf16_mul_columns(input logic [15:0] a, input logic [15:0][15:0] columns);
    logic [15:0] result;
    for (int k = 0; k < 16; k++) begin
      logic [15:0] terms;
      for (int i = 0; i < 16; i++) terms[i] = a[i] & columns[i][k];
      result[k] = ^terms;
    end
    return result;
  endfunction

  // POWERS
  function automatic logic [7:0] gf8_pow(input int e);
    int reduced;
    logic [7:0] result;
    reduced = e % 255;
    if (reduced < 0) reduced += 255;
    result = 8'h01;
    for (int i = 0; i < reduced; i++) result = gf8_xtime(result);
    return result;
  endfunction

  function automatic logic [15:0] gf16_pow(input int e);
    int reduced;
    logic [15:0] result;
    logic [15:0] square;
    reduced = e % 65535;
    if (reduced < 0) reduced += 65535;
    result = 16'h0001;
    square = 16'h0002;
    for (int i = 0; i < 16; i++) begin
      if (reduced[i]) result = gf16_mul_serial(result, square);
      square = gf16_mul_serial(square, square);
    end
    return result;
  endfunction

  // LINEAR MAPS
  // Column i of a matrix is the image of x^i, and the map is a flat XOR per
  // output bit.
  function automatic logic [15:0][15:0] gf16_scale_matrix(input logic [15:0] c);
    logic [15:0][15:0] matrix;
    for (int i = 0; i < 16; i++) matrix[i] = gf16_mul_serial(c, GF16_XPOW[i]);
    return matrix;
  endfunction

  // a to a^(2^j)
  function automatic logic [15:0][15:0] gf16_frobenius_matrix(input int j);
    logic [15:0][15:0] matrix;
    logic [15:0] image;
    for (int i = 0; i < 16; i++) begin
      image = GF16_XPOW[i];
      for (int s = 0; s < j; s++) image = gf16_mul_serial(image, image);
      matrix[i] = image;
    end
    return matrix;
  endfunction

  function automatic logic [15:0] gf16_apply(input logic [15:0] a, input logic [15:0][15:0] matrix);
    logic [15:0] result;
    for (int k = 0; k < 16; k++) begin
      logic [15:0] terms;
      for (int i = 0; i < 16; i++) terms[i] = a[i] & matrix[i][k];
      result[k] = ^terms;
    end
    return result;
  endfunction

  // BILINEAR AND QUADRATIC FORMS
  // tensor[i][l] is the product of x^i and x^l after each factor has been
  // raised to its Frobenius power, so a^(2^ja) * b^(2^jb) costs one multiplier.
  function automatic logic [15:0][15:0][15:0] gf16_product_tensor(input int ja, input int jb);
    logic [15:0][15:0][15:0] tensor;
    logic [15:0][15:0] frob_a;
    logic [15:0][15:0] frob_b;
    frob_a = gf16_frobenius_matrix(ja);
    frob_b = gf16_frobenius_matrix(jb);
    for (int i = 0; i < 16; i++) begin
      for (int l = 0; l < 16; l++) tensor[i][l] = gf16_mul_serial(frob_a[i], frob_b[l]);
    end
    return tensor;
  endfunction

  // Both factors from one value: a[i]a[l] and a[l]a[i] cancel in pairs, so
  // the lower triangle is folded onto the upper one.
  function automatic logic [15:0][15:0][15:0] gf16_square_tensor(input int ja, input int jb);
    logic [15:0][15:0][15:0] tensor;
    logic [15:0][15:0][15:0] folded;
    tensor = gf16_product_tensor(ja, jb);
    for (int i = 0; i < 16; i++) begin
      for (int l = 0; l < 16; l++) begin
        if (l > i) folded[i][l] = tensor[i][l] ^ tensor[l][i];
        else if (l == i) folded[i][l] = tensor[i][l];
        else folded[i][l] = '0;
      end
    end
    return folded;
  endfunction

  function automatic logic [15:0] gf16_bilinear(input logic [15:0] a, input logic [15:0] b,
                                                input logic [15:0][15:0][15:0] tensor);
    logic [15:0] result;
    for (int k = 0; k < 16; k++) begin
      logic [15:0] terms;
      for (int i = 0; i < 16; i++) begin
        logic [15:0] column;
        for (int l = 0; l < 16; l++) column[l] = b[l] & tensor[i][l][k];
        terms[i] = a[i] & (^column);
      end
      result[k] = ^terms;
    end
    return result;
  endfunction

endpackage
