// Products for the multiplier model: any values in every cycle

module free_products (value);

  output [127:0] value;

  (* anyseq *) reg [127:0] free;

  assign value = free;

endmodule
