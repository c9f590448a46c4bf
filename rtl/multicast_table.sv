// Multicast group table top
module multicast_table #(
  parameter int BANKS = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    lookup_valid,
  input  logic [95:0]   lookup_group,
  input  logic [63:0]   lookup_tag,
  output logic [7:0]    lookup_credit,
  output logic [63:0]   egress_valid,
  output logic [511:0]  egress_tag,
  output logic [1023:0] egress_ports,
  input  logic          config_in_valid,
  input  logic          config_in_start,
  input  logic          config_in_last,
  input  logic [63:0]   config_in_data,
  output logic          config_in_ready,
  output logic          config_out_valid,
  output logic          config_out_start,
  output logic          config_out_last,
  output logic [63:0]   config_out_data,
  input  logic          config_out_ready,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic                    reset;
  logic [8*BANKS-1:0]      head_request;
  logic [63:0]             head_row;
  logic [8*BANKS-1:0]      won;
  logic [7:0]              result_valid;
  logic [63:0]             result_tag;
  logic [31:0]             result_bank;
  logic [BANKS-1:0]        grant_valid;
  logic [BANKS-1:0]        grant_update;
  logic [BANKS-1:0]        grant_write;
  logic [8*BANKS-1:0]      grant_row;
  logic [128*BANKS-1:0]    read_data;
  logic [128*BANKS-1:0]    slice_data;
  logic [64*BANKS+63:0]    chain;
  logic [BANKS-1:0]        update_select;
  logic                    update_request;
  logic                    update_write;
  logic [7:0]              update_row;
  logic [6:0]              update_port;
  logic                    update_set;
  logic                    update_clear;
  logic [63:0]             update_data;
  logic                    write_low;
  logic                    write_high;
  logic                    commit;
  logic                    pending_clear;
  logic                    readback_high;

  assign scan_out = 16'd0;

  reset_pin reset_register (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // ingress lanes
  for (genvar p = 0; p < 8; p++) begin : lane
    lookup_lane #(
      .BANKS (BANKS)
    ) lane (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .lookup_valid  (lookup_valid[p]),
      .lookup_group  (lookup_group[12*p +: 12]),
      .lookup_tag    (lookup_tag[8*p +: 8]),
      .lookup_credit (lookup_credit[p]),
      .head_request  (head_request[BANKS*p +: BANKS]),
      .head_row      (head_row[8*p +: 8]),
      .won           (won[BANKS*p +: BANKS]),
      .result_valid  (result_valid[p]),
      .result_tag    (result_tag[8*p +: 8]),
      .result_bank   (result_bank[4*p +: 4])
    );
  end

  // bank switches
  switch_cluster #(
    .BANKS (BANKS)
  ) switches (
    .clk            (clk),
    .reset          (reset),
    .head_request   (head_request),
    .head_row       (head_row),
    .update_select  (update_select),
    .update_request (update_request),
    .update_write   (update_write),
    .update_row     (update_row),
    .won            (won),
    .grant_valid    (grant_valid),
    .grant_update   (grant_update),
    .grant_write    (grant_write),
    .grant_row      (grant_row)
  );

  // banks
  assign chain[64*BANKS +: 64] = 64'd0;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    table_bank bank (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .grant_valid   (grant_valid[b]),
      .grant_update  (grant_update[b]),
      .grant_write   (grant_write[b]),
      .grant_row     (grant_row[8*b +: 8]),
      .update_select (update_select[b]),
      .update_row    (update_row),
      .update_port   (update_port),
      .update_set    (update_set),
      .update_clear  (update_clear),
      .update_data   (update_data),
      .write_low     (write_low),
      .write_high    (write_high),
      .commit        (commit),
      .pending_clear (pending_clear),
      .readback_high (readback_high),
      .chain_in      (chain[64*(b+1) +: 64]),
      .chain_out     (chain[64*b +: 64]),
      .read_data     (read_data[128*b +: 128])
    );

    for (genvar e = 0; e < 8; e++) begin : slice
      assign slice_data[16*BANKS*e + 16*b +: 16] = read_data[128*b + 16*e +: 16];
    end
  end

  // egress pipes
  for (genvar e = 0; e < 8; e++) begin : egress
    egress_slice #(
      .BANKS (BANKS)
    ) slice (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .result_valid (result_valid),
      .result_tag   (result_tag),
      .result_bank  (result_bank),
      .bank_slice   (slice_data[16*BANKS*e +: 16*BANKS]),
      .egress_valid (egress_valid[8*e +: 8]),
      .egress_tag   (egress_tag[64*e +: 64]),
      .egress_ports (egress_ports[128*e +: 128])
    );
  end

  // configuration
  update_engine #(
    .BANKS (BANKS)
  ) engine (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .config_in_valid  (config_in_valid),
    .config_in_start  (config_in_start),
    .config_in_last   (config_in_last),
    .config_in_data   (config_in_data),
    .config_in_ready  (config_in_ready),
    .config_out_valid (config_out_valid),
    .config_out_start (config_out_start),
    .config_out_last  (config_out_last),
    .config_out_data  (config_out_data),
    .config_out_ready (config_out_ready),
    .update_select    (update_select),
    .update_request   (update_request),
    .update_write     (update_write),
    .update_row       (update_row),
    .update_port      (update_port),
    .update_set       (update_set),
    .update_clear     (update_clear),
    .update_data      (update_data),
    .write_low        (write_low),
    .write_high       (write_high),
    .commit           (commit),
    .pending_clear    (pending_clear),
    .readback_high    (readback_high),
    .update_granted   (grant_update),
    .readback         (chain[63:0])
  );

endmodule
