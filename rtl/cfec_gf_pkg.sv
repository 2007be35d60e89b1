// GF(2^10) arithmetic of the outer code, with p(x) = x^10 + x^3 + 1 and alpha = x.
package cfec_gf_pkg;

  typedef logic [9:0] gf_t;

  localparam gf_t GF_ONE = 10'd1;

  // multiply by alpha
  function automatic gf_t gf_times_alpha(gf_t value);
    return {value[8:0], 1'b0} ^ {6'b0, value[9], 2'b0, value[9]};
  endfunction

  // With a constant first operand the shifted terms fold away, and only the XOR network of the second operand is left.
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    gf_t product;
    gf_t term;
    product = '0;
    term    = a;
    for (int j = 0; j < 10; j++) begin
      product = product ^ (term & {10{b[j]}});
      term    = gf_times_alpha(term);
    end
    return product;
  endfunction

  // alpha^exponent, for constants only
  function automatic gf_t gf_power(int exponent);
    gf_t value;
    int  steps;
    steps = exponent % 1023;
    if (steps < 0)
      steps = steps + 1023;
    value = GF_ONE;
    for (int j = 0; j < steps; j++)
      value = gf_times_alpha(value);
    return value;
  endfunction

  // squaring is linear, so write it without the AND terms of a general multiplier
  function automatic gf_t gf_square(gf_t value);
    gf_t result;
    gf_t term;
    result = '0;
    term   = GF_ONE;
    for (int j = 0; j < 10; j++) begin
      result = result ^ (term & {10{value[j]}});
      term   = gf_times_alpha(gf_times_alpha(term));
    end
    return result;
  endfunction

  // number of set lanes in a beat, as a balanced adder tree
  function automatic logic [3:0] lane_count(logic [11:0] lanes);
    logic [1:0] pairs [6];
    logic [2:0] quads [3];
    for (int j = 0; j < 6; j++)
      pairs[j] = {1'b0, lanes[2*j]} + {1'b0, lanes[2*j+1]};
    for (int j = 0; j < 3; j++)
      quads[j] = {1'b0, pairs[2*j]} + {1'b0, pairs[2*j+1]};
    return {1'b0, quads[0]} + {1'b0, quads[1]} + {1'b0, quads[2]};
  endfunction

endpackage
