// Bank switch: grants one of the lane heads asking this bank in each cycle, in
// round-robin order from the pointer, and gives a cycle in which no lane asks
// to the update engine. The pointer is held as a mask of the lanes at or after
// it, so the order between any two lanes is one gate on registers. Each won bit
// is one AND of the lane's request with the inverted OR of the requests ahead
// of it, and the mask, the update grant and the grant register depend on the
// won bits only, so a bank-wide hold can be added as one more input of that AND.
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

  logic [6:0] pointer_mask;
  logic [7:0] order;
  logic [7:0] ahead;
  logic [6:0] mask_next;
  logic       won_any;
  logic [7:0] lane_row;
  logic       update_grant;

  // Bit q of the mask is set when lane q is at or after the pointer. Lane 7
  // always is, so its bit is not stored.
  assign order = {1'b1, pointer_mask};

  // round robin
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      ahead[p] = 1'b0;
      for (int q = 0; q < p; q++) begin
        ahead[p] = ahead[p] | (request[q] & (order[q] | ~order[p]));
      end
      for (int q = p + 1; q < 8; q++) begin
        ahead[p] = ahead[p] | (request[q] & order[q] & ~order[p]);
      end
    end
  end

  assign won = request & ~ahead;
  assign won_any = won != 8'd0;

  // mask after a win
  always_comb begin
    for (int q = 0; q < 7; q++) begin
      mask_next[q] = won[7];
      for (int w = 0; w < q; w++) begin
        mask_next[q] = mask_next[q] | won[w];
      end
    end
  end

  // winner's row
  always_comb begin
    lane_row = 8'd0;
    for (int p = 0; p < 8; p++) begin
      lane_row = lane_row | (head_row[8*p +: 8] & {8{won[p]}});
    end
  end

  // The engine sees its grant one cycle late and still asks in that cycle, so
  // an update is never granted right after another.
  assign update_grant = ~won_any & update_select & update_request & ~grant_update;

  // grant register
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_mask <= 7'h7f;
      grant_valid <= 1'b0;
      grant_update <= 1'b0;
      grant_write <= 1'b0;
    end else begin
      if (won_any) begin
        pointer_mask <= mask_next;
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
