// Reed-Solomon field arithmetic

package rs_pkg;

  // x^8 mod (x^8 + x^4 + x^3 + x^2 + 1)
  localparam logic [7:0] FIELD_REDUCTION = 8'h1D;

  // multiply by alpha
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (FIELD_REDUCTION & {8{value[7]}});
  endfunction

  // multiply by alpha^-1 (0x8E)
  function automatic logic [7:0] times_alpha_inverse(input logic [7:0] value);
    return {1'b0, value[7:1]} ^ (8'h8E & {8{value[0]}});
  endfunction

  // raise alpha to a constant power
  function automatic logic [7:0] alpha_power(input int unsigned exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int unsigned step = 0; step < exponent % 255; step++) begin
      value = times_alpha(value);
    end
    return value;
  endfunction

  // build x^8 .. x^14 reduced, one byte each
  function automatic logic [55:0] high_power_table();
    logic [55:0] table_value;
    logic [7:0]  power;
    power = FIELD_REDUCTION;
    for (int k = 0; k < 7; k++) begin
      table_value[8 * k +: 8] = power;
      power = times_alpha(power);
    end
    return table_value;
  endfunction

  localparam logic [55:0] HIGH_POWERS = high_power_table();

  // build the inverse table by walking alpha^i and alpha^-i together
  function automatic logic [2047:0] inverse_table();
    logic [2047:0] table_value;
    logic [7:0]    power;
    logic [7:0]    inverse;
    table_value = '0;
    power = 8'h01;
    inverse = 8'h01;
    for (int i = 0; i < 255; i++) begin
      table_value[{power, 3'b000} +: 8] = inverse;
      power = times_alpha(power);
      inverse = times_alpha_inverse(inverse);
    end
    return table_value;
  endfunction

  // reduce a carry-less product of degree 14
  function automatic logic [7:0] gf_reduce(input logic [14:0] product);
    logic [7:0] result;
    result = product[7:0];
    for (int k = 0; k < 7; k++) begin
      result = result ^ (HIGH_POWERS[8 * k +: 8] & {8{product[k + 8]}});
    end
    return result;
  endfunction

  // multiply two field elements
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({7'b0, a & {8{b[i]}}} << i);
    end
    return gf_reduce(product);
  endfunction

  // square a field element
  function automatic logic [7:0] gf_square(input logic [7:0] a);
    logic [14:0] spread;
    spread = '0;
    for (int i = 0; i < 8; i++) begin
      spread[2 * i] = a[i];
    end
    return gf_reduce(spread);
  endfunction

endpackage
