// Table bank: one SRAM and its pending row. An update read loads the pending
// row with the modified word, and lookup reads of that row take the pending
// row instead of the SRAM word until the write-back has been written. The
// pending row also feeds the read-back chain toward the update engine.
module table_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         grant_valid,
  input  logic         grant_update,
  input  logic         grant_write,
  input  logic [7:0]   grant_row,
  input  logic         update_select,
  input  logic [7:0]   update_row,
  input  logic [6:0]   update_port,
  input  logic         update_set,
  input  logic         update_clear,
  input  logic [63:0]  update_data,
  input  logic         write_low,
  input  logic         write_high,
  input  logic         commit,
  input  logic         pending_clear,
  input  logic         readback_high,
  input  logic [63:0]  chain_in,
  output logic [63:0]  chain_out,
  output logic [127:0] read_data
);

  logic [127:0] sram_data;
  logic         read_lookup;
  logic         read_update;
  logic [7:0]   read_row;
  logic         forward;
  logic         read_clk;
  logic [127:0] port_mask;
  logic [127:0] modified;
  logic         pending_valid;
  logic [7:0]   pending_row;
  logic [63:0]  pending_low;
  logic [63:0]  pending_high;
  logic [127:0] pending_data;
  logic         low_clk;
  logic         high_clk;
  logic [63:0]  pending_half;

  table_sram sram (
    .clk        (clk),
    .enable     (grant_valid),
    .write      (grant_write),
    .address    (grant_row),
    .write_data (pending_data),
    .read_data  (sram_data)
  );

  // read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_update <= 1'b0;
    end else begin
      read_lookup <= grant_valid & ~grant_update;
      read_update <= grant_update & ~grant_write;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= grant_row;
  end

  // forwarding and read register
  assign forward = pending_valid & (pending_row == read_row);

  clock_gate read_gate (
    .clk       (clk),
    .enable    (read_lookup | reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= forward ? pending_data : sram_data;
  end

  // bit modify
  assign port_mask = 128'd1 << update_port;
  assign modified = (sram_data & ~(port_mask & {128{update_clear}})) | (port_mask & {128{update_set}});

  // pending row
  clock_gate low_gate (
    .clk       (clk),
    .enable    (read_update | (write_low & update_select) | reset),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  clock_gate high_gate (
    .clk       (clk),
    .enable    (read_update | (write_high & update_select) | reset),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    pending_low <= read_update ? modified[63:0] : update_data;
  end

  always_ff @(posedge high_clk) begin
    pending_high <= read_update ? modified[127:64] : update_data;
  end

  assign pending_data = {pending_high, pending_low};

  // The row follows the engine's header, which holds still while a row is pending.
  always_ff @(posedge clk) begin
    pending_row <= update_row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (read_update | (commit & update_select)) begin
      pending_valid <= 1'b1;
    end else if (grant_write | pending_clear) begin
      pending_valid <= 1'b0;
    end
  end

  // read-back chain
  assign pending_half = readback_high ? pending_high : pending_low;
  assign chain_out = chain_in | (pending_half & {64{pending_valid}});

endmodule
