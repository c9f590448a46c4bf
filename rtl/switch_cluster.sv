// Bank switches, kept in one place between the lane heads and the banks
module switch_cluster #(
  parameter int BANKS = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [8*BANKS-1:0] head_request,
  input  logic [63:0]        head_row,
  input  logic [BANKS-1:0]   update_select,
  input  logic               update_request,
  input  logic               update_write,
  input  logic [7:0]         update_row,
  output logic [8*BANKS-1:0] won,
  output logic [BANKS-1:0]   grant_valid,
  output logic [BANKS-1:0]   grant_update,
  output logic [BANKS-1:0]   grant_write,
  output logic [8*BANKS-1:0] grant_row
);

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [7:0] request;
    logic [7:0] lane_won;

    // lane-major request and won
    for (genvar p = 0; p < 8; p++) begin : lane
      assign request[p] = head_request[BANKS*p + b];
      assign won[BANKS*p + b] = lane_won[p];
    end

    bank_switch switch (
      .clk            (clk),
      .reset          (reset),
      .request        (request),
      .head_row       (head_row),
      .update_select  (update_select[b]),
      .update_request (update_request),
      .update_write   (update_write),
      .update_row     (update_row),
      .won            (lane_won),
      .grant_valid    (grant_valid[b]),
      .grant_update   (grant_update[b]),
      .grant_write    (grant_write[b]),
      .grant_row      (grant_row[8*b +: 8])
    );
  end

endmodule
