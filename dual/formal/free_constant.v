// Free constant for the proofs: any value, the same in every cycle

module free_constant_9 (value);

  output [8:0] value;

  (* anyconst *) reg [8:0] held;

  assign value = held;

endmodule
