// Bank switch: grants one of the lane heads asking this bank in each cycle, in
// round-robin order from the pointer, and gives a cycle in which no lane asks
// to the update engine. Each won bit is one AND of the lane's request with the
// inverted OR of the requests ahead of it, and the pointer, the update grant and
// the grant register depend on the won bits only, so a bank-wide hold can be
// added as one more input of that AND.
module bank_switch (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  request,
  input  logic [63:0] head_row,
  input  logic        update_select,
  input  logic        update_request,
  input  logic        update_write,
  input  logic [7:0]  update_row,
  output logic [7:0]  won,
  output logic        grant_valid,
  output logic        grant_update,
  output logic        grant_write,
  output logic [7:0]  grant_row
);

  logic [2:0] pointer;
  logic [7:0] ahead;
  logic       won_any;
  logic [2:0] winner;
  logic [7:0] lane_row;
  logic       update_grant;

  // round robin
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      ahead[p] = 1'b0;
      for (int q = 0; q < 8; q++) begin
        ahead[p] = ahead[p] | (request[q] & ((3'(q) - pointer) < (3'(p) - pointer)));
      end
    end
  end

  assign won = request & ~ahead;
  assign won_any = won != 8'd0;

  // winner and its row
  always_comb begin
    winner = 3'd0;
    lane_row = 8'd0;
    for (int p = 0; p < 8; p++) begin
      if (won[p]) begin
        winner = 3'(p);
      end
      lane_row = lane_row | (head_row[8*p +: 8] & {8{won[p]}});
    end
  end

  // The engine sees its grant one cycle late and still asks in that cycle, so
  // an update is never granted right after another.
  assign update_grant = ~won_any & update_select & update_request & ~grant_update;

  // grant register
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 3'd0;
      grant_valid <= 1'b0;
      grant_update <= 1'b0;
      grant_write <= 1'b0;
    end else begin
      if (won_any) begin
        pointer <= winner + 3'd1;
      end
      grant_valid <= won_any | update_grant;
      grant_update <= update_grant;
      grant_write <= update_grant & update_write;
    end
  end

  always_ff @(posedge clk) begin
    grant_row <= won_any ? lane_row : update_row;
  end

endmodule
