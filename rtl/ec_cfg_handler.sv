module ec_cfg_handler
  import ec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // configuration packets
  input  logic [7:0] cfg_in_data,
  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  output logic [7:0] cfg_out_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,

  // port settings
  output logic [PORTS-1:0][6:0] bulk_delay,
  output logic [PORTS-1:0][2:0] step_size,
  output logic [PORTS-1:0][6:0] block_length,
  output logic [PORTS-1:0][3:0] activation_length,

  // state commands and port status
  output logic command_valid,
  output logic [2:0] command_port,
  output logic [1:0] command_code,
  input  logic [PORTS-1:0][1:0] port_state,
  input  logic [PORTS-1:0] activation_done,
  input  logic [PORTS-1:0] overrun,

  // coefficient access
  output logic coef_valid,
  output logic coef_write,
  output logic [2:0] coef_port,
  output logic [7:0] coef_tap,
  output logic [31:0] coef_write_data,
  input  logic coef_done,
  input  logic [31:0] coef_read_data,

  // memory bist
  input  logic bist_busy,
  output logic handler_idle
);

  // opcodes
  localparam logic [3:0] OPCODE_REGISTER_READ = 4'd1;
  localparam logic [3:0] OPCODE_REGISTER_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_COEF_READ = 4'd3;
  localparam logic [3:0] OPCODE_COEF_WRITE = 4'd4;
  localparam logic [3:0] OPCODE_EVENT = 4'd12;

  // replies, as an offset from opcode 8
  localparam logic [1:0] REPLY_ACKNOWLEDGE = 2'd0;
  localparam logic [1:0] REPLY_ERROR = 2'd1;
  localparam logic [1:0] REPLY_REGISTER = 2'd2;
  localparam logic [1:0] REPLY_COEF = 2'd3;

  // error codes
  localparam logic [2:0] ERROR_NONE = 3'd0;
  localparam logic [2:0] ERROR_OPCODE = 3'd1;
  localparam logic [2:0] ERROR_RANGE = 3'd2;
  localparam logic [2:0] ERROR_NOT_DOWN = 3'd3;
  localparam logic [2:0] ERROR_BIST = 3'd4;

  // event codes
  localparam logic [1:0] EVENT_ACTIVATION_DONE = 2'd1;
  localparam logic [1:0] EVENT_OVERRUN = 2'd2;
  localparam logic [1:0] EVENT_RESET_DONE = 2'd3;

  // register addresses
  localparam logic [6:0] ADDRESS_STATE = 7'd0;
  localparam logic [6:0] ADDRESS_BULK_DELAY = 7'd1;
  localparam logic [6:0] ADDRESS_STEP = 7'd2;
  localparam logic [6:0] ADDRESS_BLOCK_LENGTH = 7'd3;
  localparam logic [6:0] ADDRESS_ACTIVATION_LENGTH = 7'd4;
  localparam logic [6:0] ADDRESS_STATUS = 7'd5;

  // register reset values
  localparam logic [6:0] BULK_DELAY_RESET = 7'd16;
  localparam logic [2:0] STEP_RESET = 3'd4;
  localparam logic [6:0] BLOCK_LENGTH_RESET = 7'd16;
  localparam logic [3:0] ACTIVATION_LENGTH_RESET = 4'd10;

  // The acknowledge of a state command waits this many cycles after
  // command_valid, so the command has reached port_state before the reply
  // leaves and before the handler reports idle again.
  localparam logic [2:0] COMMAND_WAIT = 3'd5;

  typedef enum logic [2:0] {
    REQUEST_IDLE,
    REQUEST_CHECK,
    REQUEST_COMMAND,
    REQUEST_ACCESS,
    REQUEST_REPLY,
    REQUEST_SEND
  } request_state_t;

  request_state_t request_state;

  // pin registers
  logic [7:0] in_data;
  logic in_valid;
  logic in_offered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
      in_offered <= 1'b0;
    end else begin
      in_data <= cfg_in_data;
      in_valid <= cfg_in_valid;
      in_offered <= cfg_in_ready;
    end
  end

  logic in_received;

  assign in_received = in_valid & in_offered;

  // ready is registered, so one byte can arrive after the packet that
  // stops intake and is held here until the request has been answered
  logic [7:0] held_data;
  logic held_valid;
  logic byte_valid;
  logic [7:0] byte_data;
  logic byte_taken;

  assign byte_valid = held_valid | in_received;
  assign byte_data = held_valid ? held_data : in_data;
  assign byte_taken = byte_valid & (request_state == REQUEST_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
      held_valid <= 1'b0;
    end else begin
      if (in_received & ~byte_taken)
        held_data <= in_data;
      if (byte_valid)
        held_valid <= ~byte_taken;
    end
  end

  // packet framing
  logic packet_open;
  logic [3:0] opcode;
  logic [2:0] port;
  logic [2:0] payload_count;
  logic [45:0] payload;
  logic is_header;
  logic header_known;
  logic [2:0] payload_length;
  logic payload_last;
  logic payload_taken;
  logic packet_complete;

  assign is_header = byte_data[7];
  assign header_known = (byte_data[6:3] >= OPCODE_REGISTER_READ) && (byte_data[6:3] <= OPCODE_COEF_WRITE);

  always_comb begin
    case (opcode)
      OPCODE_REGISTER_READ: payload_length = 3'd1;
      OPCODE_REGISTER_WRITE: payload_length = 3'd4;
      OPCODE_COEF_READ: payload_length = 3'd2;
      OPCODE_COEF_WRITE: payload_length = 3'd7;
      default: payload_length = 3'd1;
    endcase
  end

  assign payload_last = (payload_count == payload_length - 3'd1);
  assign payload_taken = byte_taken & ~is_header & packet_open;
  assign packet_complete = byte_taken & (is_header ? ~header_known : packet_open & payload_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      opcode <= '0;
      port <= '0;
      payload_count <= '0;
    end else if (byte_taken & is_header) begin
      packet_open <= header_known;
      opcode <= byte_data[6:3];
      port <= byte_data[2:0];
      payload_count <= '0;
    end else if (payload_taken) begin
      packet_open <= ~payload_last;
      payload_count <= payload_count + 3'd1;
    end
  end

  // payload bytes carry 7 bits each, least significant group first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
    end else if (payload_taken) begin
      case (payload_count)
        3'd0: payload[6:0] <= byte_data[6:0];
        3'd1: payload[13:7] <= byte_data[6:0];
        3'd2: payload[20:14] <= byte_data[6:0];
        3'd3: payload[27:21] <= byte_data[6:0];
        3'd4: payload[34:28] <= byte_data[6:0];
        3'd5: payload[41:35] <= byte_data[6:0];
        default: payload[45:42] <= byte_data[3:0];
      endcase
    end
  end

  // request fields
  logic [6:0] register_address;
  logic [20:0] register_value;
  logic [13:0] tap;
  logic register_request;
  logic write_request;
  logic coef_request;
  logic state_command;
  logic port_down;

  assign register_address = payload[6:0];
  assign register_value = payload[27:7];
  assign tap = payload[13:0];
  assign register_request = (opcode == OPCODE_REGISTER_READ) | (opcode == OPCODE_REGISTER_WRITE);
  assign write_request = (opcode == OPCODE_REGISTER_WRITE);
  assign coef_request = (opcode == OPCODE_COEF_READ) | (opcode == OPCODE_COEF_WRITE);
  assign state_command = write_request & (register_address == ADDRESS_STATE);
  assign port_down = (port_state[port] == STATE_DOWN);

  // request checks
  logic value_fits;
  logic needs_down;
  logic needs_quiet;
  logic [2:0] error_code;

  always_comb begin
    case (register_address)
      ADDRESS_STATE: value_fits = (register_value <= 21'd2);
      ADDRESS_BULK_DELAY: value_fits = (register_value >= 21'd3) && (register_value <= 21'd127);
      ADDRESS_STEP: value_fits = (register_value <= 21'd7);
      ADDRESS_BLOCK_LENGTH: value_fits = (register_value >= 21'd1) && (register_value <= 21'd127);
      ADDRESS_ACTIVATION_LENGTH: value_fits = (register_value >= 21'd6) && (register_value <= 21'd15);
      ADDRESS_STATUS: value_fits = (register_value <= 21'd3);
      default: value_fits = 1'b0;
    endcase
  end

  assign needs_down = (write_request & ((register_address == ADDRESS_BULK_DELAY) | (register_address == ADDRESS_BLOCK_LENGTH) | (register_address == ADDRESS_ACTIVATION_LENGTH)))
                    | (state_command & (register_value[1:0] != COMMAND_DOWN))
                    | (opcode == OPCODE_COEF_WRITE);
  assign needs_quiet = state_command | coef_request;

  // the lowest code wins
  always_comb begin
    if (~register_request & ~coef_request)
      error_code = ERROR_OPCODE;
    else if (register_request & (register_address > ADDRESS_STATUS))
      error_code = ERROR_RANGE;
    else if (write_request & ~value_fits)
      error_code = ERROR_RANGE;
    else if (coef_request & (tap >= 14'(TAPS)))
      error_code = ERROR_RANGE;
    else if (needs_down & ~port_down)
      error_code = ERROR_NOT_DOWN;
    else if (needs_quiet & bist_busy)
      error_code = ERROR_BIST;
    else
      error_code = ERROR_NONE;
  end

  logic checking;
  logic accepted;
  logic send_command;
  logic setting_write;

  assign checking = (request_state == REQUEST_CHECK);
  assign accepted = checking & (error_code == ERROR_NONE);
  assign send_command = state_command & ((register_value[1:0] != COMMAND_DOWN) | ~port_down);
  assign setting_write = accepted & write_request & ~state_command;

  // register read
  logic [20:0] read_value;
  logic [PORTS-1:0] overrun_flag;
  logic [PORTS-1:0] activation_flag;

  always_comb begin
    read_value = '0;
    case (register_address)
      ADDRESS_STATE: read_value[1:0] = port_state[port];
      ADDRESS_BULK_DELAY: read_value[6:0] = bulk_delay[port];
      ADDRESS_STEP: read_value[2:0] = step_size[port];
      ADDRESS_BLOCK_LENGTH: read_value[6:0] = block_length[port];
      ADDRESS_ACTIVATION_LENGTH: read_value[3:0] = activation_length[port];
      ADDRESS_STATUS: read_value[1:0] = {activation_flag[port], overrun_flag[port]};
      default: read_value = '0;
    endcase
  end

  // request sequence
  logic [2:0] command_wait;
  logic sender_active;
  logic grant_reply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_state <= REQUEST_IDLE;
    end else begin
      case (request_state)
        REQUEST_IDLE:
          if (packet_complete)
            request_state <= REQUEST_CHECK;
        REQUEST_CHECK:
          if (~accepted)
            request_state <= REQUEST_REPLY;
          else if (send_command)
            request_state <= REQUEST_COMMAND;
          else if (coef_request)
            request_state <= REQUEST_ACCESS;
          else
            request_state <= REQUEST_REPLY;
        REQUEST_COMMAND:
          if (command_wait == '0)
            request_state <= REQUEST_REPLY;
        REQUEST_ACCESS:
          if (coef_done)
            request_state <= REQUEST_REPLY;
        REQUEST_REPLY:
          if (grant_reply)
            request_state <= REQUEST_SEND;
        default:
          if (~sender_active)
            request_state <= REQUEST_IDLE;
      endcase
    end
  end

  // state commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_wait <= '0;
    end else begin
      if (command_valid | (accepted & send_command))
        command_valid <= accepted & send_command;
      if (accepted & send_command)
        command_wait <= COMMAND_WAIT - 3'd1;
      else if (request_state == REQUEST_COMMAND)
        command_wait <= command_wait - 3'd1;
    end
  end

  assign command_port = port;
  assign command_code = register_value[1:0];

  // coefficient access, held until the core answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_valid <= 1'b0;
    else if (coef_valid | accepted)
      coef_valid <= coef_valid ? ~coef_done : coef_request;
  end

  assign coef_write = (opcode == OPCODE_COEF_WRITE);
  assign coef_port = port;
  assign coef_tap = tap[7:0];
  assign coef_write_data = payload[45:14];

  // reply
  logic [1:0] reply_kind;
  logic [31:0] reply_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_kind <= REPLY_ACKNOWLEDGE;
      reply_data <= '0;
    end else begin
      if (checking) begin
        if (error_code != ERROR_NONE)
          reply_kind <= REPLY_ERROR;
        else if (opcode == OPCODE_REGISTER_READ)
          reply_kind <= REPLY_REGISTER;
        else if (opcode == OPCODE_COEF_READ)
          reply_kind <= REPLY_COEF;
        else
          reply_kind <= REPLY_ACKNOWLEDGE;
      end
      if (checking & (error_code != ERROR_NONE))
        reply_data <= 32'(error_code);
      else if (checking & (opcode == OPCODE_REGISTER_READ))
        reply_data <= 32'(read_value);
      else if ((request_state == REQUEST_ACCESS) & coef_done & ~coef_write)
        reply_data <= coef_read_data;
    end
  end

  // port settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        bulk_delay[p] <= BULK_DELAY_RESET;
        step_size[p] <= STEP_RESET;
        block_length[p] <= BLOCK_LENGTH_RESET;
        activation_length[p] <= ACTIVATION_LENGTH_RESET;
      end
    end else if (setting_write) begin
      case (register_address)
        ADDRESS_BULK_DELAY: bulk_delay[port] <= register_value[6:0];
        ADDRESS_STEP: step_size[port] <= register_value[2:0];
        ADDRESS_BLOCK_LENGTH: block_length[port] <= register_value[6:0];
        ADDRESS_ACTIVATION_LENGTH: activation_length[port] <= register_value[3:0];
        default: ;
      endcase
    end
  end

  // status flags and events
  logic [PORTS-1:0] overrun_clear;
  logic [PORTS-1:0] activation_clear;
  logic [PORTS-1:0] overrun_event;
  logic [PORTS-1:0] overrun_pending;
  logic [PORTS-1:0] activation_pending;
  logic [PORTS-1:0] overrun_sent;
  logic [PORTS-1:0] activation_sent;
  logic reset_pending;

  // a status write fails only on its value, so the clear skips the port
  // state and bist checks and stays short enough for a gate enable
  logic status_write;

  assign status_write = checking & write_request & (register_address == ADDRESS_STATUS) & value_fits;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      overrun_clear[p] = status_write & (port == 3'(p)) & register_value[0];
      activation_clear[p] = status_write & (port == 3'(p)) & register_value[1];
    end
  end

  // a flag cleared in the cycle of a new overrun counts as set from clear
  always_comb begin
    for (int p = 0; p < PORTS; p++)
      overrun_event[p] = overrun[p] & (~overrun_flag[p] | overrun_clear[p]);
  end

  // One enable for all flags lets them share a clock gate. A new pulse
  // wins over a clear in the same cycle.
  logic status_update;

  assign status_update = |{overrun, activation_done, overrun_clear, activation_clear, overrun_sent, activation_sent};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= '0;
      activation_flag <= '0;
      overrun_pending <= '0;
      activation_pending <= '0;
    end else if (status_update) begin
      overrun_flag <= (overrun_flag & ~overrun_clear) | overrun;
      activation_flag <= (activation_flag & ~activation_clear) | activation_done;
      overrun_pending <= (overrun_pending & ~overrun_sent) | overrun_event;
      activation_pending <= (activation_pending & ~activation_sent) | activation_done;
    end
  end

  // packet selection
  logic [2*PORTS-1:0] event_pending;
  logic events_waiting;
  logic [3:0] event_select;
  logic grant_reset;
  logic grant_event;
  logic reply_last;

  assign event_pending = {overrun_pending, activation_pending};
  assign events_waiting = |event_pending;

  always_comb begin
    event_select = '0;
    for (int i = 2 * PORTS - 1; i >= 0; i--)
      if (event_pending[i])
        event_select = 4'(i);
  end

  // a reply and a waiting event take turns
  assign grant_reset = ~sender_active & reset_pending;
  assign grant_reply = ~sender_active & ~reset_pending & (request_state == REQUEST_REPLY) & ~(events_waiting & reply_last);
  assign grant_event = ~sender_active & ~reset_pending & ~grant_reply & events_waiting;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      activation_sent[p] = grant_event & (event_select == {1'b0, 3'(p)});
      overrun_sent[p] = grant_event & (event_select == {1'b1, 3'(p)});
    end
  end

  // sender
  logic sender_event;
  logic [2:0] sender_index;
  logic [2:0] sender_last;
  logic [2:0] event_port;
  logic [1:0] event_code;
  logic [2:0] reply_length;

  always_comb begin
    case (reply_kind)
      REPLY_ERROR: reply_length = 3'd1;
      REPLY_REGISTER: reply_length = 3'd3;
      REPLY_COEF: reply_length = 3'd5;
      default: reply_length = 3'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
      reply_last <= 1'b0;
      sender_event <= 1'b0;
      event_port <= '0;
      event_code <= '0;
      sender_last <= '0;
    end else begin
      if (grant_reset)
        reset_pending <= 1'b0;
      if (grant_reply | grant_event)
        reply_last <= grant_reply;
      if (grant_reset | grant_reply | grant_event) begin
        sender_event <= ~grant_reply;
        sender_last <= grant_reply ? reply_length : 3'd1;
      end
      if (grant_reset) begin
        event_port <= '0;
        event_code <= EVENT_RESET_DONE;
      end else if (grant_event) begin
        event_port <= event_select[2:0];
        event_code <= event_select[3] ? EVENT_OVERRUN : EVENT_ACTIVATION_DONE;
      end
    end
  end

  logic [7:0] packet_header;
  logic [34:0] packet_payload;
  logic [7:0] sender_byte;

  assign packet_header = sender_event ? {1'b1, OPCODE_EVENT, event_port} : {3'b110, reply_kind, port};
  assign packet_payload = sender_event ? 35'(event_code) : 35'(reply_data);

  always_comb begin
    case (sender_index)
      3'd0: sender_byte = packet_header;
      3'd1: sender_byte = {1'b0, packet_payload[6:0]};
      3'd2: sender_byte = {1'b0, packet_payload[13:7]};
      3'd3: sender_byte = {1'b0, packet_payload[20:14]};
      3'd4: sender_byte = {1'b0, packet_payload[27:21]};
      default: sender_byte = {1'b0, packet_payload[34:28]};
    endcase
  end

  // cfg_out_ready goes straight to these enables, so a byte stays on the
  // pins until the edge that takes it and the next one is loaded there
  logic out_take;
  logic out_offer;

  assign out_take = cfg_out_ready & cfg_out_valid;
  assign out_offer = sender_active & (out_take | ~cfg_out_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= '0;
      sender_active <= 1'b0;
      sender_index <= '0;
    end else begin
      if (out_take | out_offer)
        cfg_out_valid <= sender_active;
      if (out_offer)
        cfg_out_data <= sender_byte;
      if (out_offer) begin
        sender_index <= sender_index + 3'd1;
        sender_active <= (sender_index != sender_last);
      end else if (grant_reset | grant_reply | grant_event) begin
        sender_index <= '0;
        sender_active <= 1'b1;
      end
    end
  end

  // intake stops from a complete packet until its reply has been offered
  logic request_free_next;
  logic held_next;

  assign request_free_next = ((request_state == REQUEST_IDLE) & ~packet_complete) | ((request_state == REQUEST_SEND) & ~sender_active);
  assign held_next = byte_valid & ~byte_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_in_ready <= 1'b0;
    else
      cfg_in_ready <= request_free_next & ~held_next;
  end

  assign handler_idle = (request_state == REQUEST_IDLE) & ~packet_open & ~byte_valid;

  // checks
  single_held_byte: assert property (@(posedge clk) disable iff (!rst_n)
    !(held_valid && in_received));

  out_byte_held: assert property (@(posedge clk) disable iff (!rst_n)
    cfg_out_valid && !cfg_out_ready |=> cfg_out_valid && $stable(cfg_out_data));

  command_outside_bist: assert property (@(posedge clk) disable iff (!rst_n)
    command_valid |-> !bist_busy);

  access_outside_bist: assert property (@(posedge clk) disable iff (!rst_n)
    coef_valid |-> !bist_busy);

  access_answered: assert property (@(posedge clk) disable iff (!rst_n)
    coef_done |-> coef_valid);

endmodule
