module ec_scheduler
  import ec_pkg::*;
#(
  parameter int LANES = 12,
  parameter int LANE_BITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [4:0] slot_cycle,

  // a residual joins the pass queue
  input  logic join_valid,
  input  logic [2:0] join_port,
  input  logic [RESIDUAL_BITS-1:0] join_error,
  input  logic join_freeze,
  input  logic [7:0] join_tag,
  input  logic [1:0] join_phase,
  input  logic [4:0] join_word,
  input  logic [3:0] join_offset,

  // port control
  input  logic [PORTS-1:0] counting,
  input  logic [PORTS-1:0] cancel,
  input  logic [PORTS-1:0] resumed,
  input  logic [PORTS-1:0] correlated,
  input  logic [PORTS-1:0] loaded,
  input  logic [PORTS-1:0] block_last,
  input  logic [PORTS-1:0][3:0] activation_length,
  input  logic [PORTS-1:0][2:0] step_size,
  output logic start_valid,
  output logic [2:0] start_port,
  output logic start_correlate,
  output logic start_load,
  output logic start_track,
  output logic start_freeze,
  output logic retire_valid,
  output logic [2:0] retire_port,
  output logic retire_load,
  output logic [PORTS-1:0] in_flight,

  // coefficient access in cycle 0
  input  logic coefficient_pending,
  input  logic coefficient_write_request,
  input  logic [LANE_BITS-1:0] coefficient_lane_request,
  input  logic [MEM_ADDR_BITS-1:0] coefficient_address,
  output logic coefficient_issue,

  // history reads
  output logic history_start,
  output logic [2:0] history_port,
  output logic [4:0] history_word,
  output logic [3:0] history_offset,

  // lane commands, three cycles ahead of the macro pins
  output logic group_valid,
  output logic group_first,
  output logic group_last,
  output logic lane_read,
  output logic lane_write,
  output logic lane_clear,
  output logic lane_spare,
  output logic lane_write_last,
  output logic [MEM_ADDR_BITS-1:0] lane_read_address,
  output logic [MEM_ADDR_BITS-1:0] lane_write_address,
  output logic coefficient_read,
  output logic coefficient_write,
  output logic [LANE_BITS-1:0] coefficient_lane,

  // constants of the pass being read
  output logic [RESIDUAL_BITS-1:0] pass_error,
  output logic pass_estimate,
  output logic pass_update,
  output logic pass_correlate,
  output logic pass_load,
  output logic [3:0] pass_activation_length,
  output logic [2:0] pass_step_size,
  output logic pass_block_end,
  output logic [2:0] pass_port,
  output logic [7:0] pass_tag
);

  localparam int GROUPS = taps_per_lane(LANES);
  localparam int WORDS = (LANES * GROUPS + SYMBOLS_PER_WORD) / SYMBOLS_PER_WORD + 1;
  localparam int A_WORDS = WORDS - GROUPS - 1;
  localparam int LEAD = (A_WORDS > 2) ? 4 : 3;

  // a word is ready to write back five cycles after its read: read register, products, update, block end
  localparam int WRITE_DELAY = 5;

  // the next pass is picked where its history reads can still start in time
  localparam logic [4:0] DECIDE = 5'(GROUPS - LEAD);
  localparam logic [4:0] BOUNDARY = 5'(GROUPS - 2);
  localparam logic [4:0] LAST = 5'(GROUPS);

  localparam logic [1:0] PHASE_FIRST = 2'd0;
  localparam logic [1:0] PHASE_WAIT = 2'd1;

  typedef struct packed {
    logic valid;
    logic [2:0] port;
    logic clear;
    logic correlate;
    logic load;
    logic track;
    logic lane_read;
    logic lane_write;
    logic [RESIDUAL_BITS-1:0] error;
    logic [7:0] tag;
    logic [3:0] activation_length;
    logic [2:0] step_size;
    logic block_end;
  } pass_t;

  logic is_decide;
  logic is_boundary;
  logic is_last;

  assign is_decide = slot_cycle == DECIDE;
  assign is_boundary = slot_cycle == BOUNDARY;
  assign is_last = slot_cycle == LAST;

  // queue, one entry a port
  logic [PORTS-1:0] entry_valid;
  logic [PORTS-1:0][RESIDUAL_BITS-1:0] entry_error;
  logic [PORTS-1:0] entry_freeze;
  logic [PORTS-1:0][7:0] entry_tag;
  logic [PORTS-1:0][1:0] entry_phase;
  logic [PORTS-1:0][4:0] entry_word;
  logic [PORTS-1:0][3:0] entry_offset;
  logic [PORTS-1:0][PORTS-1:0] older;

  pass_t decided;
  logic [4:0] decided_word;
  logic [3:0] decided_offset;
  pass_t read_pass;
  logic write_valid;
  logic [2:0] write_port;
  logic write_clear;
  logic write_update;
  logic write_load;
  logic retiring;
  logic [2:0] retiring_port;
  logic retiring_load;

  // oldest waiting port that did not run in the previous slot, so a port has one pass in flight at most
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] oldest;
  logic pick;
  logic [2:0] pick_port;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      eligible[p] = entry_valid[p] & ~cancel[p] & ~(read_pass.valid & (read_pass.port == 3'(p)));
    for (int p = 0; p < PORTS; p++) begin
      oldest[p] = eligible[p];
      for (int q = 0; q < PORTS; q++)
        if (q != p && eligible[q] && older[q][p])
          oldest[p] = 1'b0;
    end
    pick_port = '0;
    for (int p = 0; p < PORTS; p++)
      if (oldest[p])
        pick_port = 3'(p);
  end

  assign pick = is_decide & (|eligible);

  // pass kind
  pass_t picked;
  logic active_phase;
  logic picked_freeze;
  logic picked_history;

  always_comb begin
    active_phase = (entry_phase[pick_port] != PHASE_FIRST) & (entry_phase[pick_port] != PHASE_WAIT);
    picked = '0;
    picked.valid = pick;
    picked.port = pick_port;
    picked_freeze = entry_freeze[pick_port];
    picked.error = entry_error[pick_port];
    picked.tag = entry_tag[pick_port] + 8'd2;
    picked.activation_length = activation_length[pick_port];
    picked.step_size = step_size[pick_port];
    picked.clear = (entry_phase[pick_port] == PHASE_FIRST) & ~resumed[pick_port];
    picked.track = active_phase & (resumed[pick_port] | (correlated[pick_port] & loaded[pick_port]));
    picked.correlate = active_phase & ~resumed[pick_port] & ~correlated[pick_port];
    picked.load = active_phase & ~resumed[pick_port] & correlated[pick_port] & ~loaded[pick_port];
    picked.lane_read = (picked.correlate & ~picked_freeze) | picked.load | picked.track;
    picked.lane_write = picked.clear | (picked.correlate & ~picked_freeze) | picked.load | (picked.track & ~picked_freeze);
    picked.block_end = picked.track & ~picked_freeze & block_last[pick_port];
    picked_history = (picked.correlate & ~picked_freeze) | picked.track;
  end

  assign start_valid = pick;
  assign start_port = pick_port;
  assign start_correlate = picked.correlate;
  assign start_load = picked.load;
  assign start_track = picked.track;
  assign start_freeze = picked_freeze;

  // group clocks
  logic queue_clk;
  logic pass_clk;
  logic stream_clk;
  logic [PORTS-1:0] joining;
  logic stream_busy;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      joining[p] = join_valid & (join_port == 3'(p)) & counting[p] & ~cancel[p] & (~entry_valid[p] | (pick & (pick_port == 3'(p))));
  end

  assign stream_busy = read_pass.valid | write_valid | coefficient_pending
                     | group_valid | lane_write | coefficient_read | coefficient_write;

  ec_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      ((|joining) | pick | (|cancel)),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  ec_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (is_decide | is_boundary | is_last | history_start),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  ec_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_busy),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_error <= '0;
      entry_freeze <= '0;
      entry_tag <= '0;
      entry_phase <= '0;
      entry_word <= '0;
      entry_offset <= '0;
      older <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (cancel[p]) begin
          entry_valid[p] <= 1'b0;
        end else if (joining[p]) begin
          entry_valid[p] <= 1'b1;
          entry_error[p] <= join_error;
          entry_freeze[p] <= join_freeze;
          entry_tag[p] <= join_tag;
          entry_phase[p] <= join_phase;
          entry_word[p] <= join_word;
          entry_offset[p] <= join_offset;
        end else if (pick & (pick_port == 3'(p))) begin
          entry_valid[p] <= 1'b0;
        end
        for (int q = 0; q < PORTS; q++) begin
          if (joining[p] && q != p) begin
            older[q][p] <= 1'b1;
            older[p][q] <= 1'b0;
          end
        end
      end
    end
  end

  // passes in flight: picked, reading and writing back, last writes, retiring
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= '0;
      decided_word <= '0;
      decided_offset <= '0;
      read_pass <= '0;
      write_valid <= 1'b0;
      write_port <= '0;
      write_clear <= 1'b0;
      write_update <= 1'b0;
      write_load <= 1'b0;
      retiring <= 1'b0;
      retiring_port <= '0;
      retiring_load <= 1'b0;
      history_start <= 1'b0;
    end else begin
      history_start <= pick & picked_history;
      if (is_decide) begin
        decided <= picked;
        decided_word <= entry_word[pick_port];
        decided_offset <= entry_offset[pick_port];
      end
      if (is_boundary) begin
        decided.valid <= 1'b0;
        read_pass <= decided;
        write_valid <= read_pass.valid;
        write_port <= read_pass.port;
        write_clear <= read_pass.clear;
        write_update <= read_pass.lane_write;
        write_load <= read_pass.load;
        retiring <= write_valid;
        retiring_port <= write_port;
        retiring_load <= write_load;
      end
      if (is_last)
        retiring <= 1'b0;
    end
  end

  assign retire_valid = is_last & retiring;
  assign retire_port = retiring_port;
  assign retire_load = retiring_load;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      in_flight[p] = (decided.valid & (decided.port == 3'(p)))
                   | (read_pass.valid & (read_pass.port == 3'(p)))
                   | (write_valid & (write_port == 3'(p)))
                   | (retiring & (retiring_port == 3'(p)));
  end

  assign history_port = decided.port;
  assign history_word = decided_word;
  assign history_offset = decided_offset;

  // lane commands for the pin cycle three cycles on
  logic [4:0] pin_cycle;
  logic [4:0] group;
  logic coefficient_slot;

  always_comb begin
    if (slot_cycle + 5'd3 > LAST)
      pin_cycle = slot_cycle + 5'd3 - (LAST + 5'd1);
    else
      pin_cycle = slot_cycle + 5'd3;
    group = pin_cycle - 5'd1;
    coefficient_slot = pin_cycle == '0;
  end

  // write-back WRITE_DELAY cycles after the read. The last WRITE_DELAY groups step over
  // cycle 0 into cycles 1 to WRITE_DELAY of the next slot, through the lanes' spare register.
  logic spare_cycle;
  logic [4:0] write_group;
  logic write_enable;
  logic write_zero;
  logic [2:0] write_owner;

  always_comb begin
    spare_cycle = pin_cycle <= 5'(WRITE_DELAY);
    if (spare_cycle) begin
      write_group = pin_cycle + 5'(GROUPS - WRITE_DELAY - 1);
      write_enable = ~coefficient_slot & write_valid & write_update;
      write_zero = write_clear;
      write_owner = write_port;
    end else begin
      write_group = pin_cycle - 5'(WRITE_DELAY + 1);
      write_enable = read_pass.valid & read_pass.lane_write;
      write_zero = read_pass.clear;
      write_owner = read_pass.port;
    end
  end

  assign coefficient_issue = coefficient_slot & coefficient_pending;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      lane_read <= 1'b0;
      lane_write <= 1'b0;
      lane_clear <= 1'b0;
      lane_spare <= 1'b0;
      lane_write_last <= 1'b0;
      lane_read_address <= '0;
      lane_write_address <= '0;
      coefficient_read <= 1'b0;
      coefficient_write <= 1'b0;
      coefficient_lane <= '0;
    end else begin
      group_valid <= ~coefficient_slot & read_pass.valid;
      group_first <= ~coefficient_slot & read_pass.valid & (group == '0);
      group_last <= ~coefficient_slot & read_pass.valid & (group == 5'(GROUPS - 1));
      lane_read <= ~coefficient_slot & read_pass.valid & read_pass.lane_read;
      lane_write <= write_enable;
      lane_clear <= write_enable & write_zero;
      lane_spare <= write_enable & ~write_zero & spare_cycle;
      lane_write_last <= write_enable & (write_group == 5'(GROUPS - 1));
      coefficient_read <= coefficient_issue & ~coefficient_write_request;
      coefficient_write <= coefficient_issue & coefficient_write_request;
      if (coefficient_slot) begin
        coefficient_lane <= coefficient_lane_request;
        lane_read_address <= coefficient_address;
        lane_write_address <= coefficient_address;
      end else begin
        lane_read_address <= MEM_ADDR_BITS'(read_pass.port) * MEM_ADDR_BITS'(GROUPS) + MEM_ADDR_BITS'(group);
        lane_write_address <= MEM_ADDR_BITS'(write_owner) * MEM_ADDR_BITS'(GROUPS) + MEM_ADDR_BITS'(write_group);
      end
    end
  end

  assign pass_error = read_pass.error;
  assign pass_estimate = read_pass.track;
  assign pass_update = read_pass.lane_write;
  assign pass_correlate = read_pass.correlate;
  assign pass_load = read_pass.load;
  assign pass_activation_length = read_pass.activation_length;
  assign pass_step_size = read_pass.step_size;
  assign pass_block_end = read_pass.block_end;
  assign pass_port = read_pass.port;
  assign pass_tag = read_pass.tag;

  // a port never reads in two adjacent slots
  adjacent_slots: assert property (@(posedge clk) disable iff (!rst_n)
    is_boundary && decided.valid && read_pass.valid |-> decided.port != read_pass.port);

  // only a counting port starts a pass
  counting_start: assert property (@(posedge clk) disable iff (!rst_n)
    pick |-> counting[pick_port]);

  // a coefficient write never meets a pass of its port that could still write back over it
  coefficient_write_idle: assert property (@(posedge clk) disable iff (!rst_n)
    coefficient_issue && coefficient_write_request |-> !in_flight[coefficient_address / MEM_ADDR_BITS'(GROUPS)]);

endmodule
