// Complex multiply by C - jS with Q15 rounding and saturation, three stages

module ier_cmul (
  input  logic        clk,
  input  logic        exact,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [16:0] c,
  input  logic [16:0] s,
  output logic [15:0] re,
  output logic [15:0] im,
  output logic [31:0] re_sum
);

  logic signed [31:0] ac;
  logic signed [31:0] bs;
  logic signed [31:0] bc;
  logic signed [31:0] as;
  logic signed [32:0] re_full;
  logic signed [32:0] im_full;
  logic               exact_q;
  logic signed [32:0] rounding;
  logic signed [17:0] re_scaled;
  logic signed [17:0] im_scaled;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7FFF;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Exact sums serve the bin power a^2 + b^2, which needs no rounding
  assign rounding  = exact_q ? 33'sd0 : 33'sd16384;
  assign re_scaled = 18'(re_full >>> 15);
  assign im_scaled = 18'(im_full >>> 15);
  assign re_sum    = re_full[31:0];

  always_ff @(posedge clk) begin
    // Products
    ac      <= 32'($signed(a) * $signed(c));
    bs      <= 32'($signed(b) * $signed(s));
    bc      <= 32'($signed(b) * $signed(c));
    as      <= 32'($signed(a) * $signed(s));
    exact_q <= exact;

    // Sums
    re_full <= 33'(ac) + 33'(bs) + rounding;
    im_full <= 33'(bc) - 33'(as) + rounding;

    // Scale and saturate
    re <= saturate(re_scaled);
    im <= saturate(im_scaled);
  end

endmodule
