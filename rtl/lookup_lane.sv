// Ingress lane: lookups queue in an eight-entry FIFO whose oldest entry is the
// head. The head asks the switch of its group's bank and pops on that switch's
// grant, and the granted tag and bank travel down a delay line to the egress
// stage. A head whose bank does not exist is retired without asking.
module lookup_lane #(
  parameter int BANKS = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             lookup_valid,
  input  logic [11:0]      lookup_group,
  input  logic [7:0]       lookup_tag,
  output logic             lookup_credit,
  output logic             head_valid,
  output logic [11:0]      head_group,
  input  logic [BANKS-1:0] bank_grant,
  output logic             result_valid,
  output logic [7:0]       result_tag,
  output logic [3:0]       result_bank
);

  localparam logic [15:0] PRESENT = 16'((17'd1 << BANKS) - 17'd1);

  logic        arrival_valid;
  logic [11:0] arrival_group;
  logic [7:0]  arrival_tag;
  logic [11:0] entry_group [8];
  logic [7:0]  entry_tag [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  occupancy;
  logic [7:0]  head_tag;
  logic        head_missing;
  logic        granted;
  logic        issue_valid;
  logic [7:0]  issue_tag;
  logic [3:0]  issue_bank;
  logic        transit_valid;
  logic [7:0]  transit_tag;
  logic [3:0]  transit_bank;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_group <= lookup_group;
    arrival_tag <= lookup_tag;
  end

  // storage entries
  for (genvar i = 0; i < 8; i++) begin : entry
    logic        entry_clk;
    logic [11:0] group;
    logic [7:0]  tag;

    clock_gate gate (
      .clk       (clk),
      .enable    ((arrival_valid & (write_pointer == 3'(i))) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      group <= arrival_group;
      tag <= arrival_tag;
    end

    assign entry_group[i] = group;
    assign entry_tag[i] = tag;
  end

  // head and grant
  assign head_valid = occupancy != 4'd0;
  assign head_group = entry_group[read_pointer];
  assign head_tag = entry_tag[read_pointer];
  assign head_missing = head_valid & ~PRESENT[head_group[3:0]];
  assign granted = head_missing | (bank_grant != '0);

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      occupancy <= 4'd0;
    end else begin
      if (arrival_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (granted) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy <= occupancy + 4'(arrival_valid) - 4'(granted);
    end
  end

  // credit, issue and delay line
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_credit <= 1'b0;
      issue_valid <= 1'b0;
      transit_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_credit <= granted;
      issue_valid <= granted;
      transit_valid <= issue_valid;
      result_valid <= transit_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag <= head_tag;
    issue_bank <= head_group[3:0];
    transit_tag <= issue_tag;
    transit_bank <= issue_bank;
    result_tag <= transit_tag;
    result_bank <= transit_bank;
  end

endmodule
