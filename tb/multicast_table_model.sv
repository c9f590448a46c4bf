// Cycle-exact reference model of the multicast group table
`timescale 1ns/1ps
package multicast_table_model_pkg;

  // stepping B0 aging rule
  localparam bit B0_AGING = 0;

  localparam int LANES = 8;
  localparam int BANKS = 16;
  localparam int GROUPS = 4096;
  localparam int LANE_DEPTH = 8;
  localparam int AGING_LIMIT = 4;
  localparam int RING = 8;

  localparam bit [3:0] OP_JOIN = 4'd1;
  localparam bit [3:0] OP_LEAVE = 4'd2;
  localparam bit [3:0] OP_WRITE = 4'd3;
  localparam bit [3:0] OP_READ = 4'd4;

  localparam bit [3:0] STATUS_OK = 4'd0;
  localparam bit [3:0] STATUS_OPCODE = 4'd1;
  localparam bit [3:0] STATUS_LENGTH = 4'd2;
  localparam bit [3:0] STATUS_GROUP = 4'd3;

  class multicast_table_model;

    // outputs in the coming cycle
    bit known;
    bit [7:0] lookup_credit;
    bit [63:0] egress_valid;
    bit [511:0] egress_tag;
    bit [1023:0] egress_ports;
    bit [1023:0] egress_mask;
    bit [63:0] egress_seen;
    bit config_in_ready;
    bit config_out_valid;
    bit config_out_start;
    bit config_out_last;
    bit [63:0] config_out_data;
    bit [63:0] config_out_mask;
    bit config_out_seen;

    // events of the last step
    int cycle;
    bit [7:0] event_grant;
    bit [11:0] event_group [LANES];
    bit event_read_grant;
    bit event_writeback_grant;
    bit event_packet_end;
    bit [3:0] event_status;
    bit [3:0] event_opcode;
    bit [11:0] event_command_group;
    int errors;

    // reset register
    bit reset_q;

    // lanes
    bit [11:0] lane_group [LANES][RING];
    bit [7:0] lane_tag [LANES][RING];
    int lane_eligible [LANES][RING];
    int lane_read [LANES];
    int lane_count [LANES];

    // banks
    int pointer [BANKS];

    // table and pending row
    // Bits not written since power-up are unknown, so the bench masks them out of its compares.
    bit [127:0] table_row [GROUPS];
    bit [127:0] table_known [GROUPS];
    bit pending_on;
    bit [11:0] pending_group;
    bit [127:0] pending_row;
    bit [127:0] pending_known;

    // result pipeline
    bit result_valid [RING][LANES];
    bit [7:0] result_tag [RING][LANES];
    bit [127:0] result_row [RING][LANES];
    bit [127:0] result_known [RING][LANES];

    // parser
    bit collecting;
    bit [63:0] header;
    int beat_count;
    bit [63:0] data_low;
    bit [63:0] data_high;
    bit beat_valid;
    bit beat_from_hold;
    bit beat_start;
    bit beat_last;
    bit [63:0] beat_data;
    bit held;
    bit held_last;
    bit [63:0] held_data;

    // engine
    bit command_on;
    bit [3:0] command_opcode;
    bit [11:0] command_group;
    bit [6:0] command_port;
    bit [63:0] command_header;
    bit access_on;
    bit access_writeback;
    int access_from;
    int access_wait_from;
    bit write_on;
    int write_cycle;

    // response
    bit response_on;
    int response_count;
    int response_index;
    int response_due;
    bit [63:0] response_data [3];
    bit [63:0] response_mask [3];

    function new();
      known = 0;
      reset_q = 1;
      cycle = 0;
      errors = 0;
      egress_seen = '0;
      egress_tag = '0;
      egress_ports = '0;
      egress_mask = '0;
      config_out_seen = 0;
      config_out_data = '0;
      config_out_mask = '0;
      for (int g = 0; g < GROUPS; g++) begin
        table_row[g] = '0;
        table_known[g] = '0;
      end
      for (int p = 0; p < LANES; p++) begin
        for (int k = 0; k < RING; k++) begin
          lane_group[p][k] = '0;
          lane_tag[p][k] = '0;
          lane_eligible[p][k] = 0;
        end
      end
      for (int s = 0; s < RING; s++) begin
        for (int p = 0; p < LANES; p++) begin
          result_tag[s][p] = '0;
          result_row[s][p] = '0;
          result_known[s][p] = '0;
        end
      end
      header = '0;
      data_low = '0;
      data_high = '0;
      beat_start = 0;
      beat_last = 0;
      beat_data = '0;
      held_last = 0;
      held_data = '0;
      command_opcode = '0;
      command_group = '0;
      command_port = '0;
      command_header = '0;
      pending_group = '0;
      pending_row = '0;
      pending_known = '0;
      for (int k = 0; k < 3; k++) begin
        response_data[k] = '0;
        response_mask[k] = '0;
      end
      clear_control();
    endfunction

    // control registers to reset values
    function void clear_control();
      for (int p = 0; p < LANES; p++) begin
        lane_read[p] = 0;
        lane_count[p] = 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        pointer[b] = 0;
      end
      for (int s = 0; s < RING; s++) begin
        for (int p = 0; p < LANES; p++) begin
          result_valid[s][p] = 0;
        end
      end
      pending_on = 0;
      collecting = 0;
      beat_count = 0;
      beat_valid = 0;
      beat_from_hold = 0;
      held = 0;
      command_on = 0;
      access_on = 0;
      access_writeback = 0;
      access_from = 0;
      access_wait_from = 0;
      write_on = 0;
      write_cycle = 0;
      response_on = 0;
      response_count = 0;
      response_index = 0;
      response_due = 0;
      lookup_credit = '0;
      egress_valid = '0;
      config_in_ready = 0;
      config_out_valid = 0;
      config_out_start = 0;
      config_out_last = 0;
    endfunction

    function bit [127:0] view_row(bit [11:0] group);
      if (pending_on && pending_group == group) begin
        return pending_row;
      end
      return table_row[group];
    endfunction

    function bit [127:0] view_known(bit [11:0] group);
      if (pending_on && pending_group == group) begin
        return pending_known;
      end
      return table_known[group];
    endfunction

    function bit group_valid(bit [11:0] group);
      return int'(group[3:0]) < BANKS;
    endfunction

    function bit idle();
      return !command_on && !collecting && !held && !beat_valid && !response_on;
    endfunction

    function bit lanes_empty();
      for (int p = 0; p < LANES; p++) begin
        if (lane_count[p] != 0) begin
          return 0;
        end
      end
      for (int s = 0; s < RING; s++) begin
        for (int p = 0; p < LANES; p++) begin
          if (result_valid[s][p]) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // response header fields
    function bit [63:0] response_header(bit [3:0] status);
      bit [63:0] beat;
      beat = '0;
      beat[7:0] = command_header[7:0];
      beat[11:8] = command_header[11:8];
      beat[15:12] = status;
      beat[27:16] = command_header[27:16];
      beat[38:32] = command_header[38:32];
      return beat;
    endfunction

    function void start_response(int count, int due);
      response_on = 1;
      response_count = count;
      response_index = 0;
      response_due = due;
    endfunction

    // packet checked in the cycle it ends
    function void end_packet(bit cut);
      bit [3:0] status;
      int length;
      command_header = header;
      command_opcode = header[11:8];
      command_group = header[27:16];
      command_port = header[38:32];
      length = (command_opcode == OP_WRITE) ? 3 : 1;
      if (command_opcode < OP_JOIN || command_opcode > OP_READ) begin
        status = STATUS_OPCODE;
      end else if (cut || beat_count != length) begin
        status = STATUS_LENGTH;
      end else if (!group_valid(command_group)) begin
        status = STATUS_GROUP;
      end else begin
        status = STATUS_OK;
      end
      command_on = 1;
      event_packet_end = 1;
      event_status = status;
      event_opcode = command_opcode;
      event_command_group = command_group;
      if (status != STATUS_OK) begin
        response_data[0] = response_header(status);
        response_mask[0] = '1;
        start_response(1, cycle + 1);
      end else if (command_opcode == OP_WRITE) begin
        // point of change p
        pending_on = 1;
        pending_group = command_group;
        pending_row = {data_high, data_low};
        pending_known = '1;
        access_on = 1;
        access_writeback = 1;
        access_from = cycle + 2;
        access_wait_from = cycle + 2;
      end else begin
        access_on = 1;
        access_writeback = 0;
        access_from = cycle + 1;
        access_wait_from = cycle + 1;
      end
    endfunction

    // framing
    function void process_beat(bit start, bit last, bit [63:0] data);
      if (!collecting) begin
        if (start) begin
          header = data;
          beat_count = 1;
          data_low = '0;
          data_high = '0;
          if (last) begin
            end_packet(0);
          end else begin
            collecting = 1;
          end
        end
      end else if (start) begin
        collecting = 0;
        held = 1;
        held_last = last;
        held_data = data;
        end_packet(1);
      end else begin
        if (beat_count < 1000) begin
          beat_count++;
        end
        if (beat_count == 2) begin
          data_low = data;
        end
        if (beat_count == 3) begin
          data_high = data;
        end
        if (last) begin
          collecting = 0;
          end_packet(0);
        end
      end
    endfunction

    // update access granted
    function void grant_access();
      bit [127:0] row;
      bit [127:0] mask;
      bit [127:0] bit_mask;
      if (access_writeback) begin
        event_writeback_grant = 1;
        access_on = 0;
        write_on = 1;
        write_cycle = cycle + 1;
        response_data[0] = response_header(STATUS_OK);
        response_mask[0] = '1;
        start_response(1, cycle + 3);
      end else begin
        event_read_grant = 1;
        row = view_row(command_group);
        mask = view_known(command_group);
        if (command_opcode == OP_READ) begin
          access_on = 0;
          response_data[0] = response_header(STATUS_OK);
          response_mask[0] = '1;
          response_data[1] = row[63:0];
          response_mask[1] = mask[63:0];
          response_data[2] = row[127:64];
          response_mask[2] = mask[127:64];
          start_response(3, cycle + 3);
        end else begin
          // point of change r+1
          bit_mask = 128'd1 << command_port;
          if (command_opcode == OP_JOIN) begin
            row = row | bit_mask;
          end else begin
            row = row & ~bit_mask;
          end
          pending_on = 1;
          pending_group = command_group;
          pending_row = row;
          pending_known = mask | bit_mask;
          access_writeback = 1;
          access_from = cycle + 2;
          access_wait_from = cycle + 1;
        end
      end
    endfunction

    // bank arbitration and lane grants
    function void arbitrate();
      bit [7:0] asks [BANKS];
      bit [7:0] retire;
      bit access_ok;
      bit access_granted;
      bit aged;
      int access_bank;
      int slot;
      int lane;
      bit [11:0] group;
      for (int b = 0; b < BANKS; b++) begin
        asks[b] = '0;
      end
      retire = '0;
      for (int p = 0; p < LANES; p++) begin
        if (lane_count[p] > 0 && lane_eligible[p][lane_read[p]] <= cycle) begin
          group = lane_group[p][lane_read[p]];
          if (group_valid(group)) begin
            asks[group[3:0]][p] = 1;
          end else begin
            retire[p] = 1;
          end
        end
      end
      access_ok = access_on && cycle >= access_from;
      access_bank = int'(command_group[3:0]);
      access_granted = 0;
      for (int b = 0; b < BANKS; b++) begin
        aged = B0_AGING && access_ok && access_bank == b && cycle - access_wait_from >= AGING_LIMIT;
        if (aged) begin
          access_granted = 1;
        end else if (asks[b] != '0) begin
          for (int k = 0; k < LANES; k++) begin
            lane = (pointer[b] + k) % LANES;
            if (asks[b][lane]) begin
              event_grant[lane] = 1;
              pointer[b] = (lane + 1) % LANES;
              break;
            end
          end
        end else if (access_ok && access_bank == b) begin
          access_granted = 1;
        end
      end
      event_grant = event_grant | retire;

      // lane results
      slot = (cycle + 4) % RING;
      for (int p = 0; p < LANES; p++) begin
        if (event_grant[p]) begin
          group = lane_group[p][lane_read[p]];
          event_group[p] = group;
          result_valid[slot][p] = 1;
          result_tag[slot][p] = lane_tag[p][lane_read[p]];
          if (group_valid(group)) begin
            result_row[slot][p] = view_row(group);
            result_known[slot][p] = view_known(group);
          end else begin
            result_row[slot][p] = '0;
            result_known[slot][p] = '1;
          end
          lane_read[p] = (lane_read[p] + 1) % RING;
          lane_count[p]--;
        end
      end

      if (access_granted) begin
        grant_access();
      end
    endfunction

    // one clock cycle
    function void step(bit rst_n, bit [7:0] in_lookup_valid, bit [95:0] in_lookup_group,
                       bit [63:0] in_lookup_tag, bit in_valid, bit in_start, bit in_last,
                       bit [63:0] in_data, bit out_ready);
      bit in_reset;
      bit held_busy;
      bit busy;
      bit ready_next;
      bit out_valid_next;
      int slot;
      int index;
      in_reset = !reset_q;
      event_grant = '0;
      event_read_grant = 0;
      event_writeback_grant = 0;
      event_packet_end = 0;

      // beat taken last cycle
      // A held start beat keeps the engine busy through the cycle that processes it.
      held_busy = held;
      if (beat_valid) begin
        if (beat_from_hold) begin
          held = 0;
        end
        process_beat(beat_start, beat_last, beat_data);
      end
      beat_valid = 0;
      beat_from_hold = 0;
      busy = command_on || held_busy;

      arbitrate();

      // row written at the end of w+1
      if (write_on && write_cycle == cycle) begin
        table_row[pending_group] = pending_row;
        table_known[pending_group] = pending_known;
        pending_on = 0;
        write_on = 0;
      end

      // response register
      out_valid_next = 0;
      if (config_out_valid && out_ready) begin
        response_index++;
        if (response_index < response_count) begin
          response_due = cycle + 2;
        end else begin
          response_on = 0;
          command_on = 0;
          if (held) begin
            beat_valid = 1;
            beat_from_hold = 1;
            beat_start = 1;
            beat_last = held_last;
            beat_data = held_data;
          end
        end
      end else if (config_out_valid) begin
        out_valid_next = 1;
      end else if (response_on && response_due <= cycle + 1 && !in_reset) begin
        index = response_index;
        out_valid_next = 1;
        config_out_start = (index == 0);
        config_out_last = (index == response_count - 1);
        config_out_data = response_data[index];
        config_out_mask = response_mask[index];
        config_out_seen = 1;
      end
      config_out_valid = out_valid_next;

      // ready register
      ready_next = !config_in_ready && !busy && rst_n && !in_reset;
      if (in_valid && config_in_ready) begin
        if (beat_valid) begin
          errors++;
        end
        beat_valid = 1;
        beat_from_hold = 0;
        beat_start = in_start;
        beat_last = in_last;
        beat_data = in_data;
      end
      config_in_ready = ready_next;

      // lookups presented this cycle
      for (int p = 0; p < LANES; p++) begin
        if (in_lookup_valid[p] && lane_count[p] >= LANE_DEPTH) begin
          errors++;
        end else if (in_lookup_valid[p]) begin
          index = (lane_read[p] + lane_count[p]) % RING;
          lane_group[p][index] = in_lookup_group[12*p +: 12];
          lane_tag[p][index] = in_lookup_tag[8*p +: 8];
          lane_eligible[p][index] = cycle + 2;
          lane_count[p]++;
        end
      end

      // outputs of the next cycle
      // A result lost to reset never loads the held tag and ports.
      lookup_credit = event_grant;
      slot = (cycle + 1) % RING;
      for (int p = 0; p < LANES; p++) begin
        for (int e = 0; e < 8; e++) begin
          index = 8 * e + p;
          egress_valid[index] = result_valid[slot][p] && !in_reset;
          if (result_valid[slot][p] && !in_reset) begin
            egress_tag[8*index +: 8] = result_tag[slot][p];
            egress_ports[16*index +: 16] = result_row[slot][p][16*e +: 16];
            egress_mask[16*index +: 16] = result_known[slot][p][16*e +: 16];
            egress_seen[index] = 1;
          end
        end
        result_valid[slot][p] = 0;
      end

      // reset at the end of t+1 to u
      if (in_reset) begin
        clear_control();
        known = 1;
      end
      reset_q = rst_n;
      cycle++;
    endfunction

  endclass

endpackage
