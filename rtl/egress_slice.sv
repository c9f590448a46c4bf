// Egress slice: one egress pipe's output registers, one group per lane
module egress_slice #(
  parameter int BANKS = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [7:0]          result_valid,
  input  logic [63:0]         result_tag,
  input  logic [31:0]         result_bank,
  input  logic [16*BANKS-1:0] bank_slice,
  output logic [7:0]          egress_valid,
  output logic [63:0]         egress_tag,
  output logic [127:0]        egress_ports
);

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_valid <= 8'd0;
    end else begin
      egress_valid <= result_valid;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : lane
    logic [15:0] selected;
    logic        lane_clk;
    logic [7:0]  tag;
    logic [15:0] ports;

    // bank select
    always_comb begin
      selected = 16'd0;
      for (int b = 0; b < BANKS; b++) begin
        selected = selected | (bank_slice[16*b +: 16] & {16{result_bank[4*p +: 4] == 4'(b)}});
      end
    end

    // Reset stays out of this enable, so the pins keep the last result through a reset.
    clock_gate gate (
      .clk       (clk),
      .enable    (result_valid[p] & ~reset),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      tag <= result_tag[8*p +: 8];
      ports <= selected;
    end

    assign egress_tag[8*p +: 8] = tag;
    assign egress_ports[16*p +: 16] = ports;
  end

endmodule
