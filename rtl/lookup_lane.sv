// Ingress lane: lookups wait in arrival order in a head register, a prefetch
// register and a six-entry queue. The head holds its bank request already
// decoded, and every register of the lane has its next value ready for both a
// stall and an advance before the switches answer, so a win only selects
// between the two. A head whose bank does not exist is retired without asking,
// and the granted tag and bank travel down a delay line to the egress stage.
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
  output logic [BANKS-1:0] head_request,
  output logic [7:0]       head_row,
  input  logic [BANKS-1:0] won,
  output logic             result_valid,
  output logic [7:0]       result_tag,
  output logic [3:0]       result_bank
);

  localparam logic [15:0] PRESENT = 16'((17'd1 << BANKS) - 17'd1);

  logic             arrival_valid;
  logic [11:0]      arrival_group;
  logic [7:0]       arrival_tag;
  logic [11:0]      entry_group [6];
  logic [7:0]       entry_tag [6];
  logic [2:0]       queue_write;
  logic [2:0]       queue_read;
  logic [2:0]       queue_count;
  logic             queue_used;
  logic [2:0]       write_successor;
  logic [2:0]       read_successor;
  logic             stall_push;
  logic             advance_push;
  logic             advance_pop;
  logic [2:0]       stall_write;
  logic [2:0]       advance_write;
  logic [2:0]       advance_read;
  logic [2:0]       stall_count;
  logic [2:0]       advance_count;
  logic [11:0]      refill_group;
  logic [7:0]       refill_tag;
  logic             prefetch_valid;
  logic [11:0]      prefetch_group;
  logic [7:0]       prefetch_tag;
  logic             prefetch_take;
  logic             next_valid;
  logic [11:0]      next_group;
  logic [7:0]       next_tag;
  logic [BANKS-1:0] next_request;
  logic             next_missing;
  logic             head_valid;
  logic [3:0]       head_bank;
  logic [7:0]       head_tag;
  logic             head_missing;
  logic             granted;
  logic             advance;
  logic             issue_valid;
  logic [7:0]       issue_tag;
  logic [3:0]       issue_bank;
  logic             transit_valid;
  logic [7:0]       transit_tag;
  logic [3:0]       transit_bank;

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

  // head and grant
  assign granted = head_missing | (won != '0);
  assign advance = ~head_valid | granted;

  // next head
  assign next_valid = prefetch_valid | arrival_valid;
  assign next_group = prefetch_valid ? prefetch_group : arrival_group;
  assign next_tag = prefetch_valid ? prefetch_tag : arrival_tag;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_request[b] = next_valid & (next_group[3:0] == 4'(b));
    end
  end

  assign next_missing = next_valid & ~PRESENT[next_group[3:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_missing <= 1'b0;
      head_request <= '0;
    end else if (advance) begin
      head_valid <= next_valid;
      head_missing <= next_missing;
      head_request <= next_request;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head_bank <= next_group[3:0];
      head_row <= next_group[11:4];
      head_tag <= next_tag;
    end
  end

  // prefetch
  // The read index never passes 5, and the select below keeps synthesis and
  // equivalence from treating indices 6 and 7 as unknown.
  always_comb begin
    refill_group = arrival_group;
    refill_tag = arrival_tag;
    for (int i = 0; i < 6; i++) begin
      if (queue_used & (queue_read == 3'(i))) begin
        refill_group = entry_group[i];
        refill_tag = entry_tag[i];
      end
    end
  end
  assign prefetch_take = ~prefetch_valid | advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_valid <= 1'b0;
    end else if (advance) begin
      prefetch_valid <= prefetch_valid & (queue_used | arrival_valid);
    end else begin
      prefetch_valid <= prefetch_valid | arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_take) begin
      prefetch_group <= refill_group;
      prefetch_tag <= refill_tag;
    end
  end

  // An arrival is written at the write pointer whenever the prefetch is full,
  // also when it goes on to the prefetch. That keeps the switches out of the
  // gate enables, and the slot is free in either case.
  for (genvar i = 0; i < 6; i++) begin : entry
    logic        entry_clk;
    logic [11:0] group;
    logic [7:0]  tag;

    clock_gate gate (
      .clk       (clk),
      .enable    ((arrival_valid & prefetch_valid & (queue_write == 3'(i))) | reset),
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

  // queue pointers
  assign queue_used = queue_count != 3'd0;
  assign write_successor = (queue_write == 3'd5) ? 3'd0 : queue_write + 3'd1;
  assign read_successor = (queue_read == 3'd5) ? 3'd0 : queue_read + 3'd1;

  // An advance pushes only when it also pops, so it never grows the queue.
  assign stall_push = arrival_valid & prefetch_valid;
  assign advance_push = stall_push & queue_used;
  assign advance_pop = prefetch_valid & queue_used;

  assign stall_write = stall_push ? write_successor : queue_write;
  assign stall_count = stall_push ? queue_count + 3'd1 : queue_count;
  assign advance_write = advance_push ? write_successor : queue_write;
  assign advance_read = advance_pop ? read_successor : queue_read;
  assign advance_count = (advance_pop & ~advance_push) ? queue_count - 3'd1 : queue_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 3'd0;
    end else if (advance) begin
      queue_write <= advance_write;
      queue_read <= advance_read;
      queue_count <= advance_count;
    end else begin
      queue_write <= stall_write;
      queue_count <= stall_count;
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
    issue_bank <= head_bank;
    transit_tag <= issue_tag;
    transit_bank <= issue_bank;
    result_tag <= transit_tag;
    result_bank <= transit_bank;
  end

endmodule
