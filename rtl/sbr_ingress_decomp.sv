module sbr_ingress_decomp (
  input  logic [219:0] beat,
  output logic [383:0] prb
);

  logic [3:0] exponent;

  assign exponent = beat[219:216];

  // sign extension, shift by the exponent, low 16 bits kept
  always_comb begin
    for (int re = 0; re < 12; re++) begin
      prb[32*re +: 16]      = 16'({{7{beat[18*re + 8]}}, beat[18*re +: 9]} << exponent);
      prb[32*re + 16 +: 16] = 16'({{7{beat[18*re + 17]}}, beat[18*re + 9 +: 9]} << exponent);
    end
  end

endmodule
