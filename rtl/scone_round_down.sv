// Distance rounding

module scone_round_down (
  input  logic [36:0] value,
  output logic [8:0]  code
);

  // Keep the leading one's position plus one and the three bits below it
  logic [39:0] padded;

  always_comb begin
    padded = {value, 3'b000};
    code = '0;
    for (int e = 0; e < 37; e++) begin
      if (value[e]) begin
        code = {6'(e + 1), padded[e+2 -: 3]};
      end
    end
  end

endmodule
