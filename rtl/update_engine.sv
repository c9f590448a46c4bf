// Update engine. The parser frames config_in beats into packets and checks
// them, the sequencer runs one command at a time through its bank's switch and
// pending row, and the response builder drives config_out. A start beat that
// cuts a packet short is held in the beat register until its response is taken.
module update_engine #(
  parameter int BANKS = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_n,
  input  logic             config_in_valid,
  input  logic             config_in_start,
  input  logic             config_in_last,
  input  logic [63:0]      config_in_data,
  output logic             config_in_ready,
  output logic             config_out_valid,
  output logic             config_out_start,
  output logic             config_out_last,
  output logic [63:0]      config_out_data,
  input  logic             config_out_ready,
  output logic [BANKS-1:0] update_select,
  output logic             update_request,
  output logic             update_write,
  output logic [7:0]       update_row,
  output logic [6:0]       update_port,
  output logic             update_set,
  output logic             update_clear,
  output logic [63:0]      update_data,
  output logic             write_low,
  output logic             write_high,
  output logic             commit,
  output logic             pending_clear,
  output logic             readback_high,
  input  logic [BANKS-1:0] update_granted,
  input  logic [63:0]      readback
);

  localparam logic [3:0] JOIN = 4'd1;
  localparam logic [3:0] LEAVE = 4'd2;
  localparam logic [3:0] WRITE = 4'd3;
  localparam logic [3:0] READ = 4'd4;
  localparam logic [15:0] PRESENT = 16'((17'd1 << BANKS) - 17'd1);

  logic        ready;
  logic        beat_valid;
  logic        beat_start;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        collecting;
  logic [1:0]  beats_seen;
  logic        held;
  logic        in_progress;
  logic [7:0]  header_seq;
  logic [3:0]  header_opcode;
  logic [11:0] header_group;
  logic [6:0]  header_port;
  logic        processing;
  logic        hunt_start;
  logic        collect_beat;
  logic        collect_start;
  logic        packet_end;
  logic        busy;
  logic [7:0]  check_seq;
  logic [3:0]  check_opcode;
  logic [11:0] check_group;
  logic [6:0]  check_port;
  logic        length_good;
  logic [3:0]  status;
  logic        command_start;
  logic        asking_read;
  logic        asking_write;
  logic        granted;
  logic        header_due;
  logic        acknowledge_due;
  logic        out_valid;
  logic        out_start;
  logic        out_last;
  logic [63:0] out_data;
  logic        taken;
  logic        was_taken;
  logic [1:0]  read_step;
  logic        load_error;
  logic        load_header;
  logic        load_low;
  logic        load_high;
  logic        load_any;
  logic [63:0] readback_data;
  logic [63:0] response_data;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= config_in_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      beat_start <= config_in_start;
      beat_last <= config_in_last;
      beat_data <= config_in_data;
    end
  end

  // framing
  assign processing = beat_valid | (held & ~in_progress);
  assign hunt_start = processing & ~collecting & beat_start;
  assign collect_beat = processing & collecting & ~beat_start;
  assign collect_start = processing & collecting & beat_start;
  assign packet_end = (hunt_start & beat_last) | (collect_beat & beat_last) | collect_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      collecting <= 1'b0;
      held <= 1'b0;
    end else begin
      if (hunt_start & ~beat_last) begin
        collecting <= 1'b1;
      end else if (packet_end) begin
        collecting <= 1'b0;
      end
      if (collect_start) begin
        held <= 1'b1;
      end else if (~in_progress) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hunt_start) begin
      beats_seen <= 2'd1;
      header_seq <= beat_data[7:0];
      header_opcode <= beat_data[11:8];
      header_group <= beat_data[27:16];
      header_port <= beat_data[38:32];
    end else if (collect_beat & (beats_seen != 2'd3)) begin
      beats_seen <= beats_seen + 2'd1;
    end
  end

  // packet check
  assign check_seq = collecting ? header_seq : beat_data[7:0];
  assign check_opcode = collecting ? header_opcode : beat_data[11:8];
  assign check_group = collecting ? header_group : beat_data[27:16];
  assign check_port = collecting ? header_port : beat_data[38:32];
  assign length_good = (check_opcode == WRITE) ? (collecting & (beats_seen == 2'd2)) : ~collecting;

  // A packet cut short by a start beat has the wrong length, after the opcode check.
  always_comb begin
    if ((check_opcode < JOIN) | (check_opcode > READ)) begin
      status = 4'd1;
    end else if (collect_start | ~length_good) begin
      status = 4'd2;
    end else if (~PRESENT[check_group[3:0]]) begin
      status = 4'd3;
    end else begin
      status = 4'd0;
    end
  end

  assign command_start = packet_end & (status == 4'd0);
  assign load_error = packet_end & (status != 4'd0);

  // ready
  assign busy = packet_end | in_progress | held;

  // The raw pin keeps ready low in the first cycle of a reset.
  always_ff @(posedge clk) begin
    ready <= ~ready & ~busy & rst_n & ~reset;
  end

  // sequencer
  assign granted = update_granted != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      asking_read <= 1'b0;
      asking_write <= 1'b0;
      commit <= 1'b0;
      write_low <= 1'b0;
      write_high <= 1'b0;
      header_due <= 1'b0;
      acknowledge_due <= 1'b0;
    end else begin
      if (command_start & (check_opcode != WRITE)) begin
        asking_read <= 1'b1;
      end else if (granted) begin
        asking_read <= 1'b0;
      end
      if (commit | (asking_read & granted & (header_opcode != READ))) begin
        asking_write <= 1'b1;
      end else if (granted) begin
        asking_write <= 1'b0;
      end
      commit <= command_start & (check_opcode == WRITE);
      write_low <= collect_beat & (header_opcode == WRITE) & (beats_seen == 2'd1);
      write_high <= collect_beat & (header_opcode == WRITE) & (beats_seen == 2'd2);
      header_due <= asking_read & granted & (header_opcode == READ);
      acknowledge_due <= asking_write & granted;
    end
  end

  // broadcast to banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      update_select[b] = header_group[3:0] == 4'(b);
    end
  end

  assign update_request = asking_read | asking_write;
  assign update_write = asking_write;
  assign update_row = header_group[11:4];
  assign update_port = header_port;
  assign update_set = header_opcode == JOIN;
  assign update_clear = header_opcode == LEAVE;
  // A taken beat stays in the beat register for two cycles, so the banks load
  // a data beat one cycle after it has been processed.
  assign update_data = beat_data;

  // read-back stage
  always_ff @(posedge clk) begin
    readback_data <= readback;
  end

  // response builder
  assign taken = out_valid & config_out_ready;
  assign load_header = header_due | acknowledge_due;
  assign load_low = was_taken & (read_step == 2'd1);
  assign load_high = was_taken & (read_step == 2'd2);
  assign load_any = load_error | load_header | load_low | load_high;

  always_comb begin
    if (load_error) begin
      response_data = {25'd0, check_port, 4'd0, check_group, status, check_opcode, check_seq};
    end else if (load_header) begin
      response_data = {25'd0, header_port, 4'd0, header_group, 4'd0, header_opcode, header_seq};
    end else begin
      response_data = readback_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_last <= 1'b0;
      was_taken <= 1'b0;
      read_step <= 2'd0;
      in_progress <= 1'b0;
      readback_high <= 1'b0;
      pending_clear <= 1'b0;
    end else begin
      if (taken) begin
        out_valid <= 1'b0;
      end else if (load_any) begin
        out_valid <= 1'b1;
      end
      if (load_any) begin
        out_start <= load_error | load_header;
        out_last <= load_error | acknowledge_due | load_high;
      end
      was_taken <= taken;
      if (header_due) begin
        read_step <= 2'd1;
      end else if (load_low) begin
        read_step <= 2'd2;
      end else if (load_high) begin
        read_step <= 2'd0;
      end
      if (packet_end) begin
        in_progress <= 1'b1;
      end else if (taken & out_last) begin
        in_progress <= 1'b0;
      end
      if (load_low) begin
        readback_high <= 1'b1;
      end else if (load_high) begin
        readback_high <= 1'b0;
      end
      pending_clear <= load_high;
    end
  end

  // The data pins hold their last beat through a reset.
  always_ff @(posedge clk) begin
    if (load_any & ~reset) begin
      out_data <= response_data;
    end
  end

  assign config_in_ready = ready;
  assign config_out_valid = out_valid;
  assign config_out_start = out_start;
  assign config_out_last = out_last;
  assign config_out_data = out_data;

endmodule
