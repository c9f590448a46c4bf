// Bank switch: decodes every lane's head group and grants one lane per cycle in
// round-robin order from the pointer. A cycle in which no lane asks goes to the
// update engine. The grant register carries the row and access kind to the SRAM.
module bank_switch #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  head_valid,
  input  logic [95:0] head_group,
  input  logic        update_select,
  input  logic        update_request,
  input  logic        update_write,
  input  logic [7:0]  update_row,
  output logic [7:0]  lane_grant,
  output logic        grant_valid,
  output logic        grant_update,
  output logic        grant_write,
  output logic [7:0]  grant_row
);

  logic [7:0] request;
  logic [2:0] pointer;
  logic [7:0] upper;
  logic [7:0] choice;
  logic       lane_any;
  logic [2:0] winner;
  logic [7:0] lane_row;
  logic       update_grant;

  // address decode
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      request[p] = head_valid[p] & (head_group[12*p +: 4] == 4'(BANK));
    end
  end

  // round robin
  assign upper = request & (8'hff << pointer);
  assign choice = (upper != 8'd0) ? upper : request;
  assign lane_grant = choice & ~(choice - 8'd1);
  assign lane_any = request != 8'd0;

  always_comb begin
    winner = 3'd0;
    lane_row = 8'd0;
    for (int p = 0; p < 8; p++) begin
      if (lane_grant[p]) begin
        winner = 3'(p);
      end
      lane_row = lane_row | (head_group[12*p+4 +: 8] & {8{lane_grant[p]}});
    end
  end

  // The engine sees its grant one cycle late and still asks in that cycle, so
  // an update is never granted right after another.
  assign update_grant = ~lane_any & update_select & update_request & ~grant_update;

  // grant register
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 3'd0;
      grant_valid <= 1'b0;
      grant_update <= 1'b0;
      grant_write <= 1'b0;
    end else begin
      if (lane_any) begin
        pointer <= winner + 3'd1;
      end
      grant_valid <= lane_any | update_grant;
      grant_update <= update_grant;
      grant_write <= update_grant & update_write;
    end
  end

  always_ff @(posedge clk) begin
    grant_row <= lane_any ? lane_row : update_row;
  end

endmodule
