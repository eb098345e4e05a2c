// GF(2^10) arithmetic
package fec_gf_pkg;

  localparam int GF_BITS = 10;
  localparam int GF_ORDER = 1023;

  typedef logic [GF_BITS-1:0] gf_t;

  // Fold a product of degree 18 or less modulo x^10 + x^3 + 1
  function automatic gf_t gf_reduce(input logic [18:0] product);
    logic [11:0] folded;
    gf_t result;
    folded = {product[18:10], 3'b000} ^ {3'b000, product[18:10]};
    result = product[9:0] ^ folded[9:0];
    result = result ^ ({GF_BITS{folded[10]}} & 10'h009);
    result = result ^ ({GF_BITS{folded[11]}} & 10'h012);
    return result;
  endfunction

  // Multiply two elements
  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      product = product ^ ({19{b[i]}} & ({9'b0, a} << i));
    end
    return gf_reduce(product);
  endfunction

  // Square an element
  function automatic gf_t gf_square(input gf_t a);
    logic [18:0] spread;
    spread = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      spread[2*i] = a[i];
    end
    return gf_reduce(spread);
  endfunction

  // Raise to the fourth power
  function automatic gf_t gf_power4(input gf_t a);
    return gf_square(gf_square(a));
  endfunction

  // Raise to the sixteenth power
  function automatic gf_t gf_power16(input gf_t a);
    return gf_power4(gf_power4(a));
  endfunction

  // Return alpha^exponent, any sign of exponent
  function automatic gf_t gf_alpha_power(input int exponent);
    int remaining;
    gf_t result;
    gf_t base;
    remaining = exponent % GF_ORDER;
    if (remaining < 0)
      remaining = remaining + GF_ORDER;
    result = 10'd1;
    base = 10'd2;
    for (int i = 0; i < GF_BITS; i++) begin
      if (remaining[i])
        result = gf_mul(result, base);
      base = gf_square(base);
    end
    return result;
  endfunction

endpackage
