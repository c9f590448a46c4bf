// Reset pin register
module reset_pin (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

endmodule
