// Induction proof that C0's access age may wrap from 7 to 0 without any change at the ports
//
// Two copies of the update engine and the bank switches run side by side on the same inputs: C0's
// engine (update_engine) and a copy whose age counts on from 7 to 0 (update_engine_agewrap, written
// by make from C0's file with one edit). The lookup lanes, banks and egress pipes see the engine and
// the switches through their outputs alone, so the whole table's ports cannot differ while these
// outputs are equal; every input from the rest of the table is free here, which allows more than the
// table can do. Both copies start from the same state, any state, and rst_n is low in the first two
// cycles.
//
// Besides the outputs, the proof holds these invariants, each checked in every cycle, so that
// induction can close:
//   equal    every engine and switch register is the same in both copies, but the age;
//   age      the two ages are equal, or C0's is 7, the copy's is 0, and a grant is seen in this cycle;
//   urgent   in C0's engine the urgent flag equals (age >= threshold).
// In the cycle in which C0's age stays at 7 and the copy's wraps, no grant is seen, the engine
// asks and reset is low. The flag is then up, so the selected bank's switch holds its lanes and
// grants the update, and the grant is seen in the next cycle, where both ages load the same value.
// With PORTS_ONLY defined, only the outputs are asserted: a bounded search for a copy whose
// fault shows at the ports then fails on the outputs themselves.
module agewrap_miter #(
  parameter int BANKS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               config_in_valid,
  input  logic               config_in_start,
  input  logic               config_in_last,
  input  logic [63:0]        config_in_data,
  input  logic               config_out_ready,
  input  logic [8*BANKS-1:0] head_request,
  input  logic [63:0]        head_row,
  input  logic [63:0]        readback
);

  logic reset;
  reset_pin reset_register (.clk(clk), .rst_n(rst_n), .reset(reset));

  // cycle count from the start of the proof, held at 3
  logic [1:0] cycle = 2'd0;
  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  // one set of outputs for each copy
  `define ENGINE_OUTPUTS(p) \
    logic               p``_config_in_ready; \
    logic               p``_config_out_valid; \
    logic               p``_config_out_start; \
    logic               p``_config_out_last; \
    logic [63:0]        p``_config_out_data; \
    logic [BANKS-1:0]   p``_update_select; \
    logic               p``_update_request; \
    logic               p``_update_urgent; \
    logic               p``_update_write; \
    logic [7:0]         p``_update_row; \
    logic [6:0]         p``_update_port; \
    logic               p``_update_set; \
    logic               p``_update_clear; \
    logic [63:0]        p``_update_data; \
    logic               p``_write_low; \
    logic               p``_write_high; \
    logic               p``_commit; \
    logic               p``_pending_clear; \
    logic               p``_readback_high; \
    logic [8*BANKS-1:0] p``_won; \
    logic [BANKS-1:0]   p``_grant_valid; \
    logic [BANKS-1:0]   p``_grant_update; \
    logic [BANKS-1:0]   p``_grant_write; \
    logic [8*BANKS-1:0] p``_grant_row;

  `ENGINE_OUTPUTS(g)
  `ENGINE_OUTPUTS(m)

  `define ENGINE_PORTS(p) \
    .clk              (clk), \
    .reset            (reset), \
    .rst_n            (rst_n), \
    .config_in_valid  (config_in_valid), \
    .config_in_start  (config_in_start), \
    .config_in_last   (config_in_last), \
    .config_in_data   (config_in_data), \
    .config_in_ready  (p``_config_in_ready), \
    .config_out_valid (p``_config_out_valid), \
    .config_out_start (p``_config_out_start), \
    .config_out_last  (p``_config_out_last), \
    .config_out_data  (p``_config_out_data), \
    .config_out_ready (config_out_ready), \
    .update_select    (p``_update_select), \
    .update_request   (p``_update_request), \
    .update_urgent    (p``_update_urgent), \
    .update_write     (p``_update_write), \
    .update_row       (p``_update_row), \
    .update_port      (p``_update_port), \
    .update_set       (p``_update_set), \
    .update_clear     (p``_update_clear), \
    .update_data      (p``_update_data), \
    .write_low        (p``_write_low), \
    .write_high       (p``_write_high), \
    .commit           (p``_commit), \
    .pending_clear    (p``_pending_clear), \
    .readback_high    (p``_readback_high), \
    .update_granted   (p``_grant_update), \
    .readback         (readback)

  `define SWITCH_PORTS(p) \
    .clk            (clk), \
    .reset          (reset), \
    .head_request   (head_request), \
    .head_row       (head_row), \
    .update_select  (p``_update_select), \
    .update_request (p``_update_request), \
    .update_urgent  (p``_update_urgent), \
    .update_write   (p``_update_write), \
    .update_row     (p``_update_row), \
    .won            (p``_won), \
    .grant_valid    (p``_grant_valid), \
    .grant_update   (p``_grant_update), \
    .grant_write    (p``_grant_write), \
    .grant_row      (p``_grant_row)

  update_engine #(.BANKS(BANKS)) g_engine (`ENGINE_PORTS(g));
  switch_cluster #(.BANKS(BANKS)) g_switches (`SWITCH_PORTS(g));
  update_engine_agewrap #(.BANKS(BANKS)) m_engine (`ENGINE_PORTS(m));
  switch_cluster #(.BANKS(BANKS)) m_switches (`SWITCH_PORTS(m));

  // every engine register but the age, one list for the start and the invariant
  `define ENGINE_REGISTERS_EQUAL \
    g_engine.acknowledge_due == m_engine.acknowledge_due && \
    g_engine.asking_read     == m_engine.asking_read && \
    g_engine.asking_write    == m_engine.asking_write && \
    g_engine.beat_data       == m_engine.beat_data && \
    g_engine.beat_last       == m_engine.beat_last && \
    g_engine.beat_start      == m_engine.beat_start && \
    g_engine.beat_valid      == m_engine.beat_valid && \
    g_engine.beats_seen      == m_engine.beats_seen && \
    g_engine.collecting      == m_engine.collecting && \
    g_engine.commit          == m_engine.commit && \
    g_engine.header_due      == m_engine.header_due && \
    g_engine.header_group    == m_engine.header_group && \
    g_engine.header_opcode   == m_engine.header_opcode && \
    g_engine.header_port     == m_engine.header_port && \
    g_engine.header_seq      == m_engine.header_seq && \
    g_engine.held            == m_engine.held && \
    g_engine.in_progress     == m_engine.in_progress && \
    g_engine.out_data        == m_engine.out_data && \
    g_engine.out_last        == m_engine.out_last && \
    g_engine.out_start       == m_engine.out_start && \
    g_engine.out_valid       == m_engine.out_valid && \
    g_engine.pending_clear   == m_engine.pending_clear && \
    g_engine.read_step       == m_engine.read_step && \
    g_engine.readback_data   == m_engine.readback_data && \
    g_engine.readback_high   == m_engine.readback_high && \
    g_engine.ready           == m_engine.ready && \
    g_engine.threshold       == m_engine.threshold && \
    g_engine.urgent          == m_engine.urgent && \
    g_engine.was_taken       == m_engine.was_taken && \
    g_engine.write_high      == m_engine.write_high && \
    g_engine.write_low       == m_engine.write_low

  // the switches' registers, bank by bank
  logic [BANKS-1:0] switch_equal;
  for (genvar b = 0; b < BANKS; b++) begin : bank
    assign switch_equal[b] =
        g_switches.bank[b].switch.pointer_mask == m_switches.bank[b].switch.pointer_mask &&
        g_switches.bank[b].switch.grant_valid  == m_switches.bank[b].switch.grant_valid &&
        g_switches.bank[b].switch.grant_update == m_switches.bank[b].switch.grant_update &&
        g_switches.bank[b].switch.grant_write  == m_switches.bank[b].switch.grant_write &&
        g_switches.bank[b].switch.grant_row    == m_switches.bank[b].switch.grant_row;
  end

  logic registers_equal;
  logic age_related;
  logic urgent_holds;
  logic outputs_equal;
  assign registers_equal = (`ENGINE_REGISTERS_EQUAL) && switch_equal == '1;
  assign age_related = g_engine.age == m_engine.age
                       || (g_engine.age == 3'd7 && m_engine.age == 3'd0 && g_engine.granted);
  assign urgent_holds = g_engine.urgent == (g_engine.age >= g_engine.threshold);
  assign outputs_equal =
      {g_config_in_ready, g_config_out_valid, g_config_out_start, g_config_out_last, g_config_out_data,
       g_update_select, g_update_request, g_update_urgent, g_update_write, g_update_row, g_update_port,
       g_update_set, g_update_clear, g_update_data, g_write_low, g_write_high, g_commit, g_pending_clear,
       g_readback_high, g_won, g_grant_valid, g_grant_update, g_grant_write, g_grant_row}
      ==
      {m_config_in_ready, m_config_out_valid, m_config_out_start, m_config_out_last, m_config_out_data,
       m_update_select, m_update_request, m_update_urgent, m_update_write, m_update_row, m_update_port,
       m_update_set, m_update_clear, m_update_data, m_write_low, m_write_high, m_commit, m_pending_clear,
       m_readback_high, m_won, m_grant_valid, m_grant_update, m_grant_write, m_grant_row};

  always_comb begin
    if (cycle == 2'd0) begin
      assume (registers_equal && g_engine.age == m_engine.age);
    end
    if (cycle < 2'd2) begin
      assume (!rst_n);
    end
    assert (outputs_equal);
`ifndef PORTS_ONLY
    assert (registers_equal);
    if (cycle >= 2'd2) begin
      assert (age_related);
      assert (urgent_holds);
    end
`endif
    // the copy's age has wrapped where C0's stays at 7 (the cover task must reach it)
    cover (cycle == 2'd3 && g_engine.age == 3'd7 && m_engine.age == 3'd0);
  end

endmodule
