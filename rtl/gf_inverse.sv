// GF(2^8) inverse

module gf_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  localparam logic [2047:0] INVERSE_TABLE = rs_pkg::inverse_table();

  // Zero maps to zero, and callers flag that case themselves.
  assign inverse = INVERSE_TABLE[{value, 3'b000} +: 8];

endmodule
