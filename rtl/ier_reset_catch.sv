// Catches a foreign domain's reset and turns it into a synchronous clear

module ier_reset_catch (
  input  logic clk,
  input  logic rst_n,
  input  logic foreign_rst_n,
  input  logic test_mode,
  output logic clear
);

  logic catch_rst_n;
  logic caught_n;
  logic [1:0] stage_n;

  // The catcher must not fire during scan shift, so test_mode holds its reset off.
  assign catch_rst_n = foreign_rst_n | test_mode;

  always_ff @(posedge clk or negedge catch_rst_n) begin
    if (!catch_rst_n) begin
      caught_n <= 1'b0;
    end else begin
      caught_n <= 1'b1;
    end
  end

  // Synchronizer stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_n <= 2'b00;
    end else begin
      stage_n <= {stage_n[0], caught_n};
    end
  end

  assign clear = ~stage_n[1];

endmodule
