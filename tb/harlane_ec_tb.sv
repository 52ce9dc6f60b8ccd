`timescale 1ns / 1ps

module harlane_ec_tb;

  localparam int STIMULUS_DEPTH = 1 << 19;
  localparam int RESIDUAL_DEPTH = 1 << 18;
  localparam int RESPONSE_DEPTH = 1 << 16;
  localparam int EVENT_DEPTH = 1 << 10;
  localparam logic [95:0] STIMULUS_END = '1;
  localparam logic [31:0] RESIDUAL_END = '1;
  localparam logic [15:0] RESPONSE_END = '1;
  localparam logic [15:0] EVENT_END = '1;

  localparam int LATENCY = 4;
  localparam int LATENCY_SLACK = 8;
  localparam int DRAIN_CYCLES = 2000;
  localparam int SLIP_CYCLES = 8;
  localparam int SYMBOL_CYCLES = 172;
  localparam int SETTLE_CYCLES = 2 * SYMBOL_CYCLES;
  localparam int RESPONSE_TIMEOUT = 20000;
  localparam int MAX_ERRORS = 20;
  localparam real TCK_HALF_NS = 25.0;

  localparam logic [23:0] TDR_MARKER = 24'h400000;
  localparam logic [23:0] TDR_IDLE = TDR_MARKER;

  // opcodes
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_COEF_READ = 3;
  localparam int OP_COEF_WRITE = 4;
  localparam int OP_ACK = 8;
  localparam int OP_ERROR = 9;
  localparam int OP_DATA = 10;
  localparam int OP_COEF_DATA = 11;
  localparam int OP_EVENT = 12;

  // registers
  localparam int REG_STATE = 0;
  localparam int REG_BULK_DELAY = 1;
  localparam int REG_STEP = 2;
  localparam int REG_BLOCK_LENGTH = 3;
  localparam int REG_ACTIVATION_LENGTH = 4;
  localparam int REG_STATUS = 5;

  // events
  localparam int EVENT_ACTIVATION_DONE = 1;
  localparam int EVENT_OVERRUN = 2;
  localparam int EVENT_RESET_DONE = 3;

  typedef logic [7:0] bytes_t[$];

  typedef struct {
    logic [7:0] data;
    longint at;
    bit timed;
  } cfg_byte_t;

  typedef struct {
    longint at;
    logic [2:0] port;
    logic [13:0] value;
  } sample_t;

  typedef struct {
    longint at;
    int port;
  } residual_time_t;

  typedef struct {
    int opcode;
    int port;
    int address;
  } request_t;

  typedef struct {
    longint at;
    int kind;
    int port;
    int value;
  } input_event_t;

  typedef struct {
    longint at;
    bit check;
    logic [23:0] value;
    logic [23:0] mask;
  } tdr_operation_t;

  typedef enum int {
    READY_LEVEL,
    READY_TOGGLE,
    READY_LATE,
    READY_RANDOM
  } ready_mode_t;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [13:0] fe_rx_sample = '0;
  logic [2:0] fe_rx_port = '0;
  logic fe_rx_valid = 1'b0;
  logic [4:0] fe_tx_symbol = '0;
  logic [2:0] fe_tx_port = '0;
  logic fe_tx_valid = 1'b0;
  logic [15:0] eq_res_data;
  logic [2:0] eq_res_port;
  logic eq_res_valid;
  logic [7:0] eq_freeze = '0;
  logic [7:0] cfg_in_data = 8'hff;
  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [7:0] cfg_out_data;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tdr_tdi = 1'b0;
  logic tdr_sel = 1'b0;
  logic tdr_capture = 1'b0;
  logic tdr_shift = 1'b0;
  logic tdr_update = 1'b0;
  logic tdr_tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  harlane_ec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_rx_sample  (fe_rx_sample),
    .fe_rx_port    (fe_rx_port),
    .fe_rx_valid   (fe_rx_valid),
    .fe_tx_symbol  (fe_tx_symbol),
    .fe_tx_port    (fe_tx_port),
    .fe_tx_valid   (fe_tx_valid),
    .eq_res_data   (eq_res_data),
    .eq_res_port   (eq_res_port),
    .eq_res_valid  (eq_res_valid),
    .eq_freeze     (eq_freeze),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .tck           (tck),
    .trst_n        (trst_n),
    .tdr_tdi       (tdr_tdi),
    .tdr_sel       (tdr_sel),
    .tdr_capture   (tdr_capture),
    .tdr_shift     (tdr_shift),
    .tdr_update    (tdr_update),
    .tdr_tdo       (tdr_tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // loop bounds kept variable so that the simulator does not unroll the loops
  int ports = 8;
  int codes = 16;
  int ready_modes = 3;
  int macros = 14;
  int polls = 4;

  // run state
  string test_name = "workload";
  real period_ns = 7.5;
  int error_count = 0;
  string first_error = "";
  bit finishing = 1'b0;

  // edge bookkeeping
  longint edges = 0;
  longint reset_edges = 0;
  longint since_release = 0;
  bit watching = 1'b0;
  bit released = 1'b0;
  longint cycle_zero = -1;
  longint ready_edge = -1;
  bit ready_pending = 1'b0;

  // stimulus player
  logic [95:0] stimulus [STIMULUS_DEPTH];
  logic [31:0] residuals [RESIDUAL_DEPTH];
  logic [15:0] responses [RESPONSE_DEPTH];
  logic [15:0] events [EVENT_DEPTH];
  int stimulus_count = 0;
  int residual_count = 0;
  int response_count = 0;
  int event_count = 0;
  int stimulus_index = 0;
  int residual_index = 0;
  int response_index = 0;
  bit case_mode = 1'b0;
  bit steps_enabled = 1'b0;
  bit player_active = 1'b0;
  bit end_reached = 1'b0;
  longint end_edge = -1;
  longint last_sample_cycle = -1;
  longint last_symbol_cycle = -1;

  // scheduled inputs of directed runs
  input_event_t scheduled[$];
  logic [7:0] background_ports = '0;

  // one port at a fixed period, for long activations: two-level symbols and small samples,
  // or full-scale levels and samples of alternating sign
  int stream_port = 0;
  bit stream_full_scale = 1'b0;
  longint stream_left = 0;
  longint stream_period = SYMBOL_CYCLES;
  longint stream_next = 0;
  longint background_next [8];
  logic [15:0] lfsr = 16'hace1;

  // cfg_in
  cfg_byte_t cfg_queue[$];
  longint bytes_taken = 0;
  bit request_open = 1'b0;
  int request_opcode = 0;
  int request_port = 0;
  int request_needed = 0;
  int request_count = 0;
  logic [7:0] request_payload [8];
  request_t request_log[$];

  // cfg_out
  ready_mode_t ready_mode = READY_LEVEL;
  bit ready_level = 1'b1;
  bit cfg_out_holding = 1'b0;
  bit out_valid_seen = 1'b0;
  bit out_ready_seen = 1'b0;
  logic [7:0] cfg_out_held = '0;
  bit packet_open = 1'b0;
  int packet_needed = 0;
  int packet_length = 0;
  logic [7:0] packet [8];
  bit awaiting_reset_done = 1'b1;
  longint responses_received = 0;
  longint responses_pushed = 0;
  int free_responses = 0;
  longint transfers_out = 0;
  logic [7:0] expected_bytes[$];
  logic [7:0] expected_masks[$];
  logic [7:0] last_packet [8];
  int last_packet_length = 0;
  logic [7:0] earlier_packet [8];
  int events_seen [8][16];
  int events_min [8][16];
  int events_max [8][16];
  longint state_change_edge = -1;

  // residuals
  sample_t pending[$];
  residual_time_t residual_times[$];
  longint tracking_from [8];
  longint residuals_seen = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;

  // test data register
  tdr_operation_t tdr_operations[$];
  bit tdr_busy = 1'b0;
  bit tck_running = 1'b1;

  // clocks
  function automatic void read_period();
    real value;
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
  endfunction

  // the edge count moves before the edge, so every process woken by the edge reads the same count
  initial begin
    read_period();
    forever begin
      #(period_ns / 2.0);
      edges = edges + 1;
      clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // tck keeps its own phase and stops low
  initial begin
    #17.3;
    forever begin
      wait (tck_running);
      #(TCK_HALF_NS) tck = 1'b1;
      #(TCK_HALF_NS) tck = 1'b0;
    end
  end

  // errors and the verdict
  function automatic longint cycle_now();
    return (cycle_zero < 0) ? edges : edges - cycle_zero;
  endfunction

  function automatic void fail(input string message);
    if (finishing)
      return;
    if (error_count == 0)
      first_error = message;
    error_count++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle_now(), message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void print_figures();
    $display("FIGURE cycles %0d", edges);
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
  endfunction

  function automatic void finish_run();
    print_figures();
    finishing = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $error("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

  task automatic watchdog(input longint cycles);
    #(cycles * period_ns);
    fail($sformatf("watchdog: run still going after %0d cycles", cycles));
    finish_run();
  endtask

  // packet helpers
  function automatic logic [7:0] header(input int opcode, input int port);
    return 8'h80 | 8'(opcode << 3) | 8'(port & 7);
  endfunction

  function automatic int payload_length(input int opcode, input bit request);
    if (request)
      case (opcode)
        OP_READ: return 1;
        OP_WRITE: return 4;
        OP_COEF_READ: return 2;
        OP_COEF_WRITE: return 7;
        default: return -1;
      endcase
    case (opcode)
      OP_ACK: return 0;
      OP_ERROR: return 1;
      OP_DATA: return 3;
      OP_COEF_DATA: return 5;
      OP_EVENT: return 1;
      default: return -1;
    endcase
  endfunction

  function automatic logic [7:0] group(input logic [34:0] value, input int index);
    return {1'b0, value[7 * index +: 7]};
  endfunction

  function automatic logic [15:0] extend(input logic [13:0] sample);
    return {{2{sample[13]}}, sample};
  endfunction

  function automatic logic [15:0] next_random();
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr;
  endfunction

  // reset bookkeeping
  function automatic void reset_asserted();
    pending.delete();
    request_open = 1'b0;
    request_log.delete();
    packet_open = 1'b0;
    cfg_out_holding = 1'b0;
    awaiting_reset_done = 1'b1;
    expected_bytes.delete();
    expected_masks.delete();
    responses_pushed = responses_received;
    free_responses = 0;
    ready_edge = -1;
  endfunction

  task automatic assert_reset();
    rst_n = 1'b0;
    reset_asserted();
  endtask

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    ready_pending = 1'b1;
  endtask

  task automatic wait_ready_after_reset();
    longint start = edges;
    while (ready_pending) begin
      @(posedge clk);
      if (edges - start > 16) begin
        fail("cfg_in_ready did not rise within 16 cycles of the reset release");
        return;
      end
    end
  endtask

  // At power-up test_mode bypasses the reset synchronizers for a moment, so that the
  // resets fall at every register as an edge, also behind a clock gate that starts
  // closed, and no clock edge passes before the resets are asserted.
  task automatic power_up();
    test_mode = 1'b1;
    rst_n = 1'b1;
    trst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    fork
      begin
        repeat (4) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        repeat (3) @(posedge tck);
      end
      begin
        repeat (16) @(posedge clk);
      end
    join
    release_reset();
    wait_ready_after_reset();
  endtask

  // case files
  function automatic bit file_present(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("missing case file %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    string path;

    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < RESIDUAL_DEPTH; i++)
      residuals[i] = '0;
    for (int i = 0; i < RESPONSE_DEPTH; i++)
      responses[i] = '0;
    for (int i = 0; i < EVENT_DEPTH; i++)
      events[i] = '0;

    path = {folder, "stimulus.hex"};
    if (file_present(path))
      $readmemh(path, stimulus);
    path = {folder, "residuals.hex"};
    if (file_present(path))
      $readmemh(path, residuals);
    path = {folder, "responses.hex"};
    if (file_present(path))
      $readmemh(path, responses);
    path = {folder, "events.hex"};
    if (file_present(path))
      $readmemh(path, events);
    if (error_count != 0)
      return;

    stimulus_count = -1;
    for (int i = 0; i < STIMULUS_DEPTH && stimulus_count < 0; i++)
      if (stimulus[i] == STIMULUS_END)
        stimulus_count = i;
    residual_count = -1;
    for (int i = 0; i < RESIDUAL_DEPTH && residual_count < 0; i++)
      if (residuals[i] == RESIDUAL_END)
        residual_count = i;
    response_count = -1;
    for (int i = 0; i < RESPONSE_DEPTH && response_count < 0; i++)
      if (responses[i] == RESPONSE_END)
        response_count = i;
    event_count = -1;
    for (int i = 0; i < EVENT_DEPTH && event_count < 0; i++)
      if (events[i] == EVENT_END)
        event_count = i;

    if (stimulus_count < 0)
      fail({folder, "stimulus.hex has no terminator line"});
    if (residual_count < 0)
      fail({folder, "residuals.hex has no terminator line"});
    if (response_count < 0)
      fail({folder, "responses.hex has no terminator line"});
    if (event_count < 0)
      fail({folder, "events.hex has no terminator line"});
    if (error_count != 0)
      return;
    if (stimulus_count == 0 || stimulus[stimulus_count - 1][63:56] != 8'h06)
      fail({folder, "stimulus.hex does not close with an end line"});

    for (int i = 0; i < event_count; i++)
      if (events[i][15:8] > 7 || events[i][7:0] > 15 || events[i][7:0] == 8'(EVENT_RESET_DONE))
        fail($sformatf("events.hex line %0d names no valid event: %h", i + 1, events[i]));

    $display("case %s: %0d stimulus lines, %0d residuals, %0d response bytes, %0d events, end at cycle %0d",
             name, stimulus_count, residual_count, response_count, event_count,
             (stimulus_count > 0) ? stimulus[stimulus_count - 1][95:64] : 0);
  endfunction

  // inputs for the next edge
  function automatic void apply_input(input int kind, input int port, input logic [47:0] value, input longint cycle);
    case (kind)
      1: begin
        if (fe_tx_valid)
          fail($sformatf("stimulus has two symbols for cycle %0d", cycle));
        fe_tx_valid = 1'b1;
        fe_tx_port = 3'(port);
        fe_tx_symbol = value[4:0];
      end
      2: begin
        if (fe_rx_valid)
          fail($sformatf("stimulus has two samples for cycle %0d", cycle));
        fe_rx_valid = 1'b1;
        fe_rx_port = 3'(port);
        fe_rx_sample = value[13:0];
      end
      3: eq_freeze = value[7:0];
      4, 7: begin
        cfg_byte_t entry;
        entry.data = value[7:0];
        entry.at = cycle_zero + cycle;
        entry.timed = (kind == 7);
        cfg_queue.push_back(entry);
      end
      5: ready_level = value[0];
      6: begin
        end_reached = 1'b1;
        end_edge = cycle_zero + cycle;
      end
      8, 9: begin
        tdr_operation_t operation;
        operation.at = cycle_zero + cycle;
        operation.check = (kind == 9);
        operation.value = value[23:0];
        operation.mask = value[47:24];
        tdr_operations.push_back(operation);
      end
      default: fail($sformatf("stimulus kind %0h is unknown", kind));
    endcase
  endfunction

  function automatic void player_step(input longint next_edge);
    longint cycle = next_edge - cycle_zero;
    while (stimulus_index < stimulus_count && longint'(stimulus[stimulus_index][95:64]) <= cycle) begin
      logic [95:0] line = stimulus[stimulus_index];
      if (longint'(line[95:64]) < cycle)
        fail($sformatf("stimulus line %0d is out of cycle order", stimulus_index + 1));
      apply_input(int'(line[63:56]), int'(line[55:48]), line[47:0], cycle);
      stimulus_index++;
    end
    if (stimulus_index >= stimulus_count)
      player_active = 1'b0;
  endfunction

  function automatic void apply_scheduled(input longint next_edge);
    for (int i = scheduled.size() - 1; i >= 0; i--)
      if (scheduled[i].at < next_edge) begin
        fail($sformatf("input of kind %0d for port %0d scheduled in the past", scheduled[i].kind, scheduled[i].port));
        scheduled.delete(i);
      end
    for (int i = 0; i < scheduled.size(); )
      if (scheduled[i].at == next_edge) begin
        apply_input(scheduled[i].kind, scheduled[i].port, 48'(scheduled[i].value), next_edge);
        scheduled.delete(i);
      end else begin
        i++;
      end
  endfunction

  // down ports get a symbol and a sample in one cycle every 172 to 235 cycles
  function automatic void stream_step(input longint next_edge);
    logic [15:0] value;
    if (stream_left == 0 || next_edge < stream_next || fe_rx_valid || fe_tx_valid)
      return;
    value = next_random();
    if (stream_full_scale) begin
      apply_input(1, stream_port, stream_left[0] ? 48'h10 : 48'h0f, next_edge);
      apply_input(2, stream_port, stream_left[0] ? 48'h1fff : 48'h2000, next_edge);
    end else begin
      apply_input(1, stream_port, value[0] ? 48'h1f : 48'h00, next_edge);
      apply_input(2, stream_port, 48'(14'(signed'(value[15:13]))), next_edge);
    end
    stream_left--;
    stream_next = next_edge + stream_period;
  endfunction

  function automatic void background_step(input longint next_edge);
    for (int port = 0; port < ports; port++) begin
      if (!background_ports[port]) begin
        background_next[port] = next_edge + port * 21 + 3;
        continue;
      end
      if (next_edge >= background_next[port] && !fe_rx_valid && !fe_tx_valid) begin
        logic [15:0] value = next_random();
        apply_input(1, port, 48'(value[4:0]), next_edge);
        apply_input(2, port, 48'(value[15:2]), next_edge);
        background_next[port] = next_edge + SYMBOL_CYCLES + (next_random() & 63);
      end
    end
  endfunction

  function automatic void drive_cfg_in(input longint next_edge);
    if (cfg_queue.size() > 0 && cfg_queue[0].at <= next_edge) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = cfg_queue[0].data;
    end else begin
      cfg_in_valid = 1'b0;
      cfg_in_data = 8'hff;
    end
  endfunction

  function automatic void drive_cfg_out_ready();
    case (ready_mode)
      READY_LEVEL: cfg_out_ready = ready_level;
      READY_TOGGLE: cfg_out_ready = !cfg_out_ready;
      READY_LATE: cfg_out_ready = out_valid_seen && !out_ready_seen;
      READY_RANDOM: cfg_out_ready = next_random() % 3 != 0;
      default: cfg_out_ready = 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    longint next_edge;
    next_edge = edges + 1;
    fe_tx_valid = 1'b0;
    fe_rx_valid = 1'b0;
    if (ready_pending && rst_n && cfg_in_ready === 1'b1) begin
      ready_pending = 1'b0;
      ready_edge = next_edge;
      if (cycle_zero < 0)
        cycle_zero = next_edge;
    end
    if (player_active && cycle_zero >= 0)
      player_step(next_edge);
    apply_scheduled(next_edge);
    stream_step(next_edge);
    background_step(next_edge);
    drive_cfg_in(next_edge);
    drive_cfg_out_ready();
  end

  // cfg_in: the block's view of requests
  function automatic void request_complete();
    request_t request;
    request.opcode = request_opcode;
    request.port = request_port;
    request.address = (request_opcode == OP_READ || request_opcode == OP_WRITE) ? int'(request_payload[0]) : -1;
    request_log.push_back(request);
  endfunction

  function automatic void on_cfg_in_byte(input logic [7:0] data);
    if (data[7]) begin
      request_opcode = int'(data[6:3]);
      request_port = int'(data[2:0]);
      request_needed = payload_length(request_opcode, 1'b1);
      request_count = 0;
      request_open = (request_needed > 0);
      if (request_needed < 0)
        request_complete();
    end else if (request_open) begin
      request_payload[request_count] = data;
      request_count++;
      if (request_count == request_needed) begin
        request_open = 1'b0;
        request_complete();
      end
    end
  endfunction

  function automatic void monitor_cfg_in();
    if (!(cfg_in_valid && cfg_in_ready === 1'b1))
      return;
    if (!rst_n || since_release < 3) begin
      fail("cfg_in took a byte while the block was in reset");
      return;
    end
    if (cfg_queue.size() == 0) begin
      fail("cfg_in took a byte that the bench did not offer");
      return;
    end
    if (cfg_queue[0].timed && edges - cfg_queue[0].at > SLIP_CYCLES)
      fail($sformatf("schedule slipped: timed byte %h offered from cycle %0d was taken at cycle %0d",
                     cfg_queue[0].data, cfg_queue[0].at - cycle_zero, cycle_now()));
    void'(cfg_queue.pop_front());
    bytes_taken++;
    on_cfg_in_byte(cfg_in_data);
  endfunction

  // cfg_out: framing, responses and events
  function automatic string packet_text(input int length);
    string text = "";
    for (int i = 0; i < length; i++)
      text = {text, $sformatf(" %h", packet[i])};
    return text;
  endfunction

  function automatic void on_event(input int port, input int code);
    if (code == EVENT_RESET_DONE) begin
      if (!awaiting_reset_done)
        fail("reset-done event without a reset");
      if (port != 0)
        fail($sformatf("reset-done event carries port %0d", port));
      awaiting_reset_done = 1'b0;
      return;
    end
    if (code > 15 || port > 7) begin
      fail($sformatf("event code %0d port %0d is unknown", code, port));
      return;
    end
    events_seen[port][code]++;
    $display("event %0d port %0d at cycle %0d", code, port, cycle_now());
    if (events_seen[port][code] > events_max[port][code])
      fail($sformatf("unexpected event %0d of port %0d (seen %0d times)", code, port, events_seen[port][code]));
    if (code == EVENT_ACTIVATION_DONE)
      state_change_edge = edges;
  endfunction

  function automatic void on_response(input int opcode, input int port, input int length);
    request_t request;
    int expected_opcode;

    responses_received++;
    earlier_packet = last_packet;
    for (int i = 0; i < length; i++)
      last_packet[i] = packet[i];
    last_packet_length = length;

    // order and kind against the requests taken
    if (request_log.size() == 0)
      fail($sformatf("response%s without a request", packet_text(length)));
    else begin
      request = request_log.pop_front();
      case (request.opcode)
        OP_READ: expected_opcode = OP_DATA;
        OP_COEF_READ: expected_opcode = OP_COEF_DATA;
        OP_WRITE, OP_COEF_WRITE: expected_opcode = OP_ACK;
        default: expected_opcode = OP_ERROR;
      endcase
      if (opcode != expected_opcode && opcode != OP_ERROR)
        fail($sformatf("response%s does not fit request opcode %0d", packet_text(length), request.opcode));
      if (expected_opcode == OP_ERROR && !(opcode == OP_ERROR && packet[1] == 8'h01))
        fail($sformatf("unknown opcode %0d answered with%s, not error 1", request.opcode, packet_text(length)));
      if (port != request.port)
        fail($sformatf("response%s carries port %0d for a request of port %0d", packet_text(length), port, request.port));
      if (request.opcode == OP_WRITE && request.address == REG_STATE && opcode == OP_ACK)
        state_change_edge = edges;
    end

    // bytes against the expected stream
    if (!case_mode && free_responses > 0) begin
      free_responses--;
      return;
    end
    for (int i = 0; i < length; i++) begin
      if (case_mode) begin
        if (response_index >= response_count) begin
          fail($sformatf("response%s beyond the %0d expected bytes", packet_text(length), response_count));
          return;
        end
        if (((packet[i] ^ responses[response_index][7:0]) & responses[response_index][15:8]) != 0)
          fail($sformatf("response byte %0d is %h, expected %h under mask %h (packet%s)", response_index,
                         packet[i], responses[response_index][7:0], responses[response_index][15:8],
                         packet_text(length)));
        response_index++;
      end else begin
        logic [7:0] expected;
        logic [7:0] mask;
        if (expected_bytes.size() == 0) begin
          fail($sformatf("unexpected response%s", packet_text(length)));
          return;
        end
        expected = expected_bytes.pop_front();
        mask = expected_masks.pop_front();
        if (((packet[i] ^ expected) & mask) != 0)
          fail($sformatf("response byte %0d is %h, expected %h under mask %h (packet%s)", i, packet[i],
                         expected, mask, packet_text(length)));
      end
    end
  endfunction

  function automatic void on_packet(input int length);
    int opcode = int'(packet[0][6:3]);
    int port = int'(packet[0][2:0]);
    if (awaiting_reset_done && !(opcode == OP_EVENT && packet[1] == 8'(EVENT_RESET_DONE)))
      fail($sformatf("first packet after reset is%s, not reset done", packet_text(length)));
    if (opcode == OP_EVENT)
      on_event(port, int'(packet[1]));
    else
      on_response(opcode, port, length);
  endfunction

  function automatic void on_cfg_out_byte(input logic [7:0] data);
    transfers_out++;
    if (data[7]) begin
      if (packet_open)
        fail($sformatf("header %h inside a packet after%s", data, packet_text(packet_length)));
      packet[0] = data;
      packet_length = 1;
      packet_needed = payload_length(int'(data[6:3]), 1'b0);
      packet_open = 1'b0;
      if (packet_needed < 0)
        fail($sformatf("header %h has no response opcode", data));
      else if (packet_needed == 0)
        on_packet(1);
      else
        packet_open = 1'b1;
    end else if (!packet_open) begin
      fail($sformatf("payload byte %h outside a packet", data));
    end else begin
      packet[packet_length] = data;
      packet_length++;
      if (packet_length == packet_needed + 1) begin
        packet_open = 1'b0;
        on_packet(packet_length);
      end
    end
  endfunction

  function automatic void monitor_cfg_out();
    if (cfg_out_holding && !(cfg_out_valid === 1'b1 && cfg_out_data === cfg_out_held))
      fail($sformatf("cfg_out withdrew or changed byte %h before it was taken (valid %b, data %h)",
                     cfg_out_held, cfg_out_valid, cfg_out_data));
    cfg_out_holding = (cfg_out_valid === 1'b1) && !cfg_out_ready;
    out_valid_seen = (cfg_out_valid === 1'b1);
    out_ready_seen = cfg_out_ready;
    cfg_out_held = cfg_out_data;
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      if ($isunknown(cfg_out_data))
        fail("cfg_out_data is unknown in a transfer");
      else
        on_cfg_out_byte(cfg_out_data);
    end else if (cfg_out_valid !== 1'b0 && cfg_out_valid !== 1'b1) begin
      fail("cfg_out_valid is unknown");
    end
  endfunction

  // residuals
  function automatic void monitor_residuals();
    if (eq_res_valid !== 1'b0 && eq_res_valid !== 1'b1) begin
      fail("eq_res_valid is unknown");
      return;
    end
    if (eq_res_valid) begin
      sample_t sample;
      int latency;
      logic [15:0] expected;
      bit matched;

      if (pending.size() == 0) begin
        fail($sformatf("residual %h on port %0d with no sample waiting", eq_res_data, eq_res_port));
        return;
      end
      sample = pending.pop_front();
      latency = int'(edges - sample.at);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      residuals_seen++;
      if (latency != LATENCY)
        fail($sformatf("residual of port %0d sample from cycle %0d left after %0d cycles",
                       sample.port, sample.at - cycle_zero, latency));
      if (eq_res_port !== sample.port)
        fail($sformatf("residual on port %0d for a sample of port %0d from cycle %0d",
                       eq_res_port, sample.port, sample.at - cycle_zero));
      if (case_mode) begin
        if (residual_index >= residual_count) begin
          fail($sformatf("residual %h of port %0d beyond the %0d expected", eq_res_data, eq_res_port, residual_count));
          return;
        end
        expected = residuals[residual_index][15:0];
        matched = (eq_res_data === expected) ||
                  (residuals[residual_index][16] && eq_res_data === extend(sample.value));
        if (int'(residuals[residual_index][31:24]) != int'(sample.port))
          fail($sformatf("residual %0d: stimulus sample is of port %0d, residuals.hex says port %0d",
                         residual_index, sample.port, residuals[residual_index][31:24]));
        if (!matched)
          fail($sformatf("residual %0d of port %0d (sample %h at cycle %0d) is %h, expected %h%s",
                         residual_index, sample.port, sample.value, sample.at - cycle_zero, eq_res_data, expected,
                         residuals[residual_index][16] ? " or the sample" : ""));
        if (eq_res_data !== extend(sample.value) && tracking_from[sample.port] < 0)
          tracking_from[sample.port] = edges;
        residual_index++;
      end else begin
        expected = extend(sample.value);
        if (eq_res_data !== expected)
          fail($sformatf("residual of port %0d (sample %h at cycle %0d) is %h, expected the sample",
                         sample.port, sample.value, sample.at - cycle_zero, eq_res_data));
      end
      residual_times.push_back('{at: edges, port: int'(sample.port)});
    end
    while (pending.size() > 0 && edges - pending[0].at >= LATENCY + LATENCY_SLACK) begin
      fail($sformatf("no residual for the port %0d sample %h from cycle %0d",
                     pending[0].port, pending[0].value, pending[0].at - cycle_zero));
      void'(pending.pop_front());
    end
  endfunction

  function automatic void capture_sample();
    sample_t sample;
    if (!(fe_rx_valid && rst_n && since_release >= 3))
      return;
    sample.at = edges;
    sample.port = fe_rx_port;
    sample.value = fe_rx_sample;
    pending.push_back(sample);
  endfunction

  // nothing may pass while the logic behind a port is in reset
  function automatic void monitor_reset();
    if (rst_n && since_release > 2)
      return;
    if (cfg_in_ready !== 1'b0)
      fail($sformatf("cfg_in_ready is %b in reset", cfg_in_ready));
    if (!rst_n && eq_res_valid !== 1'b0)
      fail($sformatf("eq_res_valid is %b in reset", eq_res_valid));
    if (!rst_n && cfg_out_valid !== 1'b0)
      fail($sformatf("cfg_out_valid is %b in reset", cfg_out_valid));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      since_release = 0;
    end else begin
      reset_edges = 0;
      since_release++;
    end

    // judge nothing before the first reset has acted
    if (!watching && !rst_n && reset_edges >= 3)
      watching = 1'b1;

    if (watching && !finishing) begin
      monitor_reset();
      monitor_cfg_in();
      monitor_cfg_out();
      monitor_residuals();
      capture_sample();
    end
  end

  // directed requests
  function automatic void push_request(input bytes_t request);
    foreach (request[i]) begin
      cfg_byte_t entry;
      entry.data = request[i];
      entry.at = edges + 1;
      entry.timed = 1'b0;
      cfg_queue.push_back(entry);
    end
  endfunction

  function automatic void expect_packet(input bytes_t bytes, input bytes_t masks);
    foreach (bytes[i]) begin
      expected_bytes.push_back(bytes[i]);
      expected_masks.push_back(masks[i]);
    end
    responses_pushed++;
  endfunction

  function automatic void expect_any_packet();
    free_responses++;
    responses_pushed++;
  endfunction

  task automatic wait_responses();
    longint start = edges;
    while (responses_received < responses_pushed || cfg_queue.size() > 0) begin
      @(posedge clk);
      if (edges - start > RESPONSE_TIMEOUT) begin
        fail($sformatf("%0d responses missing after %0d cycles, %0d request bytes not taken",
                       responses_pushed - responses_received, RESPONSE_TIMEOUT, cfg_queue.size()));
        responses_pushed = responses_received;
        free_responses = 0;
        expected_bytes.delete();
        expected_masks.delete();
        cfg_queue.delete();
        return;
      end
    end
  endtask

  function automatic bytes_t outcome(input int port, input int code);
    if (code == 0)
      return '{header(OP_ACK, port)};
    return '{header(OP_ERROR, port), 8'(code)};
  endfunction

  function automatic bytes_t full_mask(input int length);
    bytes_t masks;
    repeat (length) masks.push_back(8'hff);
    return masks;
  endfunction

  function automatic bytes_t value_bytes(input logic [34:0] value, input int groups);
    bytes_t bytes;
    for (int i = 0; i < groups; i++)
      bytes.push_back(group(value, i));
    return bytes;
  endfunction

  function automatic bytes_t coefficient_write_request(input int port, input int tap, input logic [34:0] value);
    return {header(OP_COEF_WRITE, port), value_bytes(35'(tap), 2), value_bytes(value, 5)};
  endfunction

  // test data register
  task automatic tdr_scan(input logic [23:0] shift_in, input bit update, output logic [23:0] captured);
    tdr_busy = 1'b1;
    @(negedge tck);
    tdr_sel = 1'b1;
    tdr_capture = 1'b1;
    @(negedge tck);
    tdr_capture = 1'b0;
    for (int i = 0; i < 24; i++) begin
      captured[i] = tdr_tdo;
      tdr_tdi = shift_in[i];
      tdr_shift = 1'b1;
      @(negedge tck);
    end
    tdr_shift = 1'b0;
    tdr_tdi = 1'b0;
    @(negedge tck);
    if (update) begin
      tdr_update = 1'b1;
      @(negedge tck);
      tdr_update = 1'b0;
    end
    tdr_sel = 1'b0;
    tdr_busy = 1'b0;
  endtask

  function automatic string status_text(input logic [23:0] status);
    return $sformatf("%h (busy %b passed %b done %b aborted %b refused %b algorithm %0d fail map %h marker %b)",
                     status, status[0], status[1], status[2], status[3], status[4], status[6:5], status[20:7],
                     status[23:21]);
  endfunction

  task automatic tdr_player();
    forever begin
      tdr_operation_t operation;
      logic [23:0] captured;
      wait (tdr_operations.size() > 0);
      operation = tdr_operations.pop_front();
      while (edges < operation.at)
        @(posedge clk);
      tdr_scan(operation.check ? 24'h0 : operation.value, !operation.check, captured);
      if (operation.check && ((captured ^ operation.value) & operation.mask) != 0)
        fail($sformatf("test data register reads %s, expected %h under mask %h", status_text(captured),
                       operation.value, operation.mask));
    end
  endtask

  function automatic void clear_event_limits();
    for (int port = 0; port < ports; port++)
      for (int code = 0; code < codes; code++) begin
        events_min[port][code] = 0;
        events_max[port][code] = 0;
        events_seen[port][code] = 0;
      end
  endfunction

  task automatic wait_reset_done();
    longint start = edges;
    while (awaiting_reset_done) begin
      @(posedge clk);
      if (edges - start > RESPONSE_TIMEOUT) begin
        fail("no reset-done event after reset");
        return;
      end
    end
  endtask

  function automatic void schedule(input longint at, input int kind, input int port, input int value);
    input_event_t entry;
    entry.at = at;
    entry.kind = kind;
    entry.port = port;
    entry.value = value;
    scheduled.push_back(entry);
  endfunction

  // end of every run
  function automatic void final_checks();
    if (pending.size() != 0)
      fail($sformatf("%0d samples never left as residuals", pending.size()));
    if (cfg_queue.size() != 0)
      fail($sformatf("%0d cfg_in bytes never taken", cfg_queue.size()));
    if (request_log.size() != 0)
      fail($sformatf("%0d requests never answered", request_log.size()));
    if (packet_open)
      fail($sformatf("cfg_out packet left incomplete after%s", packet_text(packet_length)));
    if (awaiting_reset_done)
      fail("no reset-done event after the last reset");
    if (!case_mode && expected_bytes.size() != 0)
      fail($sformatf("%0d expected response bytes never came", expected_bytes.size()));
    for (int port = 0; port < ports; port++)
      for (int code = 0; code < codes; code++)
        if (events_seen[port][code] < events_min[port][code])
          fail($sformatf("event %0d of port %0d seen %0d times, expected at least %0d", code, port,
                         events_seen[port][code], events_min[port][code]));
  endfunction

  // case runs
  task automatic run_case(input string name, input bit steady, input bit rate);
    longint window_start;
    longint window_end;
    longint all_tracking = -1;
    int tracking = 0;
    longint first [8];
    longint last [8];
    longint count [8];
    real lowest_kbaud;

    load_case(name);
    if (error_count != 0)
      finish_run();
    case_mode = 1'b1;
    clear_event_limits();
    for (int i = 0; i < event_count; i++) begin
      events_min[int'(events[i][15:8])][int'(events[i][7:0])] = 1;
      events_max[int'(events[i][15:8])][int'(events[i][7:0])] = 1 << 30;
    end
    fork
      watchdog(longint'(stimulus[stimulus_count - 1][95:64]) + DRAIN_CYCLES + 20000);
      tdr_player();
    join_none

    power_up();
    player_active = 1'b1;
    wait (end_reached);
    while (edges < end_edge + DRAIN_CYCLES)
      @(posedge clk);
    while (tdr_busy || tdr_operations.size() > 0)
      @(posedge clk);

    final_checks();
    if (residual_index != residual_count)
      fail($sformatf("%0d of %0d expected residuals seen", residual_index, residual_count));
    if (response_index != response_count)
      fail($sformatf("%0d of %0d expected response bytes seen", response_index, response_count));

    // the window opens once every port that tracks shows its first estimate
    if (steady) begin
      for (int port = 0; port < ports; port++)
        if (tracking_from[port] >= 0) begin
          tracking++;
          if (tracking_from[port] > all_tracking)
            all_tracking = tracking_from[port];
        end
      if (rate && tracking != ports)
        fail($sformatf("%0d of %0d ports tracked", tracking, ports));
      window_start = ((state_change_edge > cycle_zero) ? state_change_edge : cycle_zero) + SETTLE_CYCLES;
      if (all_tracking > window_start)
        window_start = all_tracking;
      window_end = end_edge;
      $display("%0d ports tracking from cycle %0d", tracking, window_start - cycle_zero);
      if (window_end - window_start < 10 * SYMBOL_CYCLES) begin
        fail($sformatf("steady window from cycle %0d to %0d is too short", window_start - cycle_zero,
                       window_end - cycle_zero));
      end else begin
        for (int port = 0; port < ports; port++) begin
          count[port] = 0;
          first[port] = -1;
          last[port] = -1;
        end
        foreach (residual_times[i])
          if (residual_times[i].at >= window_start && residual_times[i].at <= window_end) begin
            int port = residual_times[i].port;
            if (count[port] == 0)
              first[port] = residual_times[i].at;
            last[port] = residual_times[i].at;
            count[port]++;
          end
        lowest_kbaud = 1.0e9;
        for (int port = 0; port < ports; port++) begin
          real kbaud = 0.0;
          if (count[port] > 1)
            kbaud = real'(count[port] - 1) * 1.0e6 / (real'(last[port] - first[port]) * period_ns);
          $display("port %0d: %0d residuals from cycle %0d to %0d, %0.2f kBd", port, count[port],
                   first[port] - cycle_zero, last[port] - cycle_zero, kbaud);
          if (kbaud < lowest_kbaud)
            lowest_kbaud = kbaud;
        end
        if (rate)
          $display("FIGURE port_kbaud %0.2f", lowest_kbaud);
        $display("FIGURE power_from_ns %0d", longint'((real'(window_start) - 0.5) * period_ns));
        $display("FIGURE power_to_ns %0d", longint'((real'(window_end) - 0.5) * period_ns));
      end
    end
  endtask

  // steps of the directed runs, listed at time 0 and performed in order by one process
  localparam int STEP_READ = 0;
  localparam int STEP_READ_ERROR = 1;
  localparam int STEP_WRITE = 2;
  localparam int STEP_COEF_READ = 3;
  localparam int STEP_COEF_WRITE = 4;
  localparam int STEP_COEF_PART = 5;
  localparam int STEP_UNKNOWN = 6;
  localparam int STEP_REQUEST = 7;
  localparam int STEP_EXPECT = 8;
  localparam int STEP_EXPECT_DATA = 9;
  localparam int STEP_RESPONSES = 10;
  localparam int STEP_WAIT = 11;
  localparam int STEP_WAIT_STATE = 12;
  localparam int STEP_EVENT_COUNT = 13;
  localparam int STEP_ALLOW = 14;
  localparam int STEP_BACKGROUND = 15;
  localparam int STEP_READY = 16;
  localparam int STEP_TRAFFIC = 17;
  localparam int STEP_TDR_START = 18;
  localparam int STEP_TDR_CHECK = 19;
  localparam int STEP_BIST_WAIT = 20;
  localparam int STEP_MARK = 21;
  localparam int STEP_LASTED = 22;
  localparam int STEP_UNTIL_NO_BIST = 23;
  localparam int STEP_WAIT_QUEUE = 24;
  localparam int STEP_ASSERT_RESET = 25;
  localparam int STEP_RELEASE = 26;
  localparam int STEP_FIRST_BYTE = 27;
  localparam int STEP_WAIT_RESET_DONE = 28;
  localparam int STEP_WAIT_OUT_VALID = 29;
  localparam int STEP_WAIT_PACKET = 30;
  localparam int STEP_MID_CYCLE = 31;
  localparam int STEP_TCK = 32;
  localparam int STEP_TRST = 33;
  localparam int STEP_TCK_CYCLES = 34;
  localparam int STEP_PASS_THROUGH = 35;
  localparam int STEP_FROZEN = 37;
  localparam int STEP_STREAM = 38;
  localparam int STEP_COEF_KEEP = 39;
  localparam int STEP_COEF_LOADED = 40;
  localparam int STEP_START_CUT = 41;
  localparam int STEP_STOPPING_WRITE = 42;
  localparam int STEP_STOPPING_CHECK = 43;
  localparam int STEP_STOPPING_COUNT = 44;

  typedef struct {
    int kind;
    int port;
    int address;
    longint value;
    longint masks;
    int code;
    int count;
    longint limit;
    logic [23:0] status;
    logic [23:0] status_mask;
    string label;
  } step_t;

  step_t steps[$];
  logic [31:0] kept_words [256];
  int stopping_taps[3] = '{0, 120, 239};
  bit stopping_refused = 1'b0;
  int stopping_refusals = 0;
  int stopping_acknowledged = 0;
  bit step_running = 1'b0;
  int step_number = 0;
  longint mark_edge = 0;
  longint taken_before = 0;

  function automatic void add(input int kind, input int port = 0, input int address = 0, input longint value = 0,
                              input int code = 0, input int count = 0, input longint limit = 0);
    step_t step;
    step.kind = kind;
    step.port = port;
    step.address = address;
    step.value = value;
    step.masks = 0;
    step.code = code;
    step.count = count;
    step.limit = limit;
    step.status = '0;
    step.status_mask = '0;
    step.label = "";
    steps.push_back(step);
  endfunction

  function automatic void add_status(input int kind, input logic [23:0] status, input logic [23:0] mask,
                                     input longint limit, input string label);
    add(kind, 0, 0, 0, 0, 0, limit);
    steps[steps.size() - 1].status = status;
    steps[steps.size() - 1].status_mask = mask;
    steps[steps.size() - 1].label = label;
  endfunction

  function automatic longint packed_bytes(input logic [7:0] b0, input logic [7:0] b1 = 0, input logic [7:0] b2 = 0,
                                          input logic [7:0] b3 = 0, input logic [7:0] b4 = 0,
                                          input logic [7:0] b5 = 0, input logic [7:0] b6 = 0);
    return longint'({b6, b5, b4, b3, b2, b1, b0});
  endfunction

  function automatic bytes_t unpacked_bytes(input longint value, input int length);
    bytes_t bytes;
    for (int i = 0; i < length; i++)
      bytes.push_back(value[8 * i +: 8]);
    return bytes;
  endfunction

  function automatic void check_register(input int port, input int address, input int value,
                                         input int mask = 21'h1fffff);
    add(STEP_READ, port, address, value, 0, mask);
  endfunction

  function automatic void read_error(input int port, input int address, input int code);
    add(STEP_READ_ERROR, port, address, 0, code);
  endfunction

  function automatic void write_register(input int port, input int address, input int value, input int code);
    add(STEP_WRITE, port, address, value, code);
  endfunction

  function automatic void read_coefficient(input int port, input int tap, input int code, input logic [31:0] word,
                                           input bit exact);
    add(STEP_COEF_READ, port, tap, longint'(word), code, int'(exact));
  endfunction

  function automatic void write_coefficient(input int port, input int tap, input logic [34:0] value, input int code);
    add(STEP_COEF_WRITE, port, tap, longint'(value), code);
  endfunction

  function automatic void request(input int length, input longint bytes);
    add(STEP_REQUEST, 0, 0, bytes, length);
  endfunction

  function automatic void expect_ack(input int port);
    add(STEP_EXPECT, 0, 0, longint'(header(OP_ACK, port)), 1);
    steps[steps.size() - 1].masks = 64'hff;
  endfunction

  function automatic void expect_data(input int port, input int value);
    add(STEP_EXPECT_DATA, port, 0, value);
  endfunction

  function automatic void tdr_check(input logic [23:0] status, input logic [23:0] mask, input string label);
    add_status(STEP_TDR_CHECK, status, mask, 0, label);
  endfunction

  function automatic void bist_result(input logic [23:0] status, input logic [23:0] mask, input longint limit,
                                      input string label);
    add_status(STEP_BIST_WAIT, status, mask, limit, label);
  endfunction

  function automatic void tdr_start(input int algorithm, input bit ones);
    logic [23:0] command = ones ? 24'hffff9e : 24'h0;
    command[0] = 1'b1;
    command[6:5] = 2'(algorithm);
    add_status(STEP_TDR_START, command, '0, 0, "");
  endfunction

  // trst_n withdraws the start once the clk side has seen the request at the given number of edges
  function automatic void tdr_start_cut(input int algorithm, input int seen);
    tdr_start(algorithm, 1'b0);
    steps[steps.size() - 1].kind = STEP_START_CUT;
    steps[steps.size() - 1].count = seen;
  endfunction

  function automatic void bist_pass(input int algorithm, input bit ones);
    tdr_start(algorithm, ones);
    bist_result(TDR_MARKER | 24'(algorithm << 5) | 24'h6, 24'hffffff, 40000, $sformatf("algorithm %0d", algorithm));
  endfunction

  task automatic sync();
    wait (steps.size() == 0 && !step_running);
  endtask

  task automatic cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  function automatic string step_text(input step_t step);
    return $sformatf("step %0d (kind %0d%s%s)", step_number, step.kind, step.label == "" ? "" : ", ", step.label);
  endfunction

  task automatic check_first_byte();
    while (edges < ready_edge)
      @(posedge clk);
    @(negedge clk);
    if (bytes_taken != taken_before + 1)
      fail("the header offered across the reset was not taken in the first cycle with cfg_in_ready");
  endtask

  task automatic samples_on_every_port(input longint at);
    for (int port = 0; port < ports; port++) begin
      logic [15:0] value = next_random();
      schedule(at + port, 1, port, int'(value[4:0]));
      schedule(at + port, 2, port, int'(value[15:2]));
    end
  endtask

  // a sample at every edge from the release on, so the first two are seen dropped
  task automatic reset_and_release(input longint hold);
    longint at;
    // keep the assertion off the edge that the monitors sample
    if (clk === 1'b1)
      #1;
    assert_reset();
    cycles(hold);
    #1;
    at = edges + 1;
    samples_on_every_port(at);
    @(negedge clk);
    taken_before = bytes_taken;
    rst_n = 1'b1;
    released = 1'b1;
    ready_pending = 1'b1;
    wait_ready_after_reset();
    $display("rst_n released at %0.1f ns, cfg_in_ready high at edge %0d after the release", $realtime,
             ready_edge - at + 1);
  endtask

  task automatic check_bist_status(input step_t step, input logic [23:0] status);
    if (((status ^ step.status) & step.status_mask) != 0)
      fail($sformatf("%s: status %s, expected %h under mask %h", step_text(step), status_text(status), step.status,
                     step.status_mask));
    for (int macro = 0; macro < macros; macro++)
      if (status[7 + macro] && step.status_mask[7 + macro])
        fail($sformatf("%s: BIST reports macro %0d failing", step_text(step), macro));
  endtask

  // load pass: h = sat_20(c * 2^(10 - A)) up to A = 10, sat_20(round_(A - 10)(c)) above, and g = 0
  function automatic logic [31:0] loaded_word(input logic [31:0] correlation, input int activation_length);
    longint value = longint'($signed(correlation));
    if (activation_length <= 10)
      value = value <<< (10 - activation_length);
    else
      value = (value + (longint'(1) <<< (activation_length - 11))) >>> (activation_length - 10);
    if (value > 524287)
      value = 524287;
    if (value < -524288)
      value = -524288;
    return {value[19:0], 12'h000};
  endfunction

  function automatic logic [31:0] stopping_word(input int tap);
    return 32'h5a5a_0000 | 32'(tap);
  endfunction

  task automatic perform(input step_t step);
    longint start = edges;
    logic [23:0] status;
    int port = step.port;
    case (step.kind)
      STEP_READ: begin
        logic [34:0] mask = 35'(step.count);
        expect_packet({header(OP_DATA, port), value_bytes(35'(step.value), 3)},
                      {8'hff, 8'h80 | group(mask, 0), 8'h80 | group(mask, 1), 8'h80 | group(mask, 2)});
        push_request('{header(OP_READ, port), 8'(step.address)});
        wait_responses();
      end
      STEP_READ_ERROR: begin
        expect_packet(outcome(port, step.code), full_mask(2));
        push_request('{header(OP_READ, port), 8'(step.address)});
        wait_responses();
      end
      STEP_WRITE: begin
        bytes_t expected = outcome(port, step.code);
        expect_packet(expected, full_mask(expected.size()));
        push_request({header(OP_WRITE, port), 8'(step.address), value_bytes(35'(step.value), 3)});
        wait_responses();
      end
      STEP_COEF_READ: begin
        logic [7:0] mask = step.count[0] ? 8'hff : 8'h80;
        if (step.code != 0)
          expect_packet(outcome(port, step.code), full_mask(2));
        else
          expect_packet({header(OP_COEF_DATA, port), value_bytes({3'b000, step.value[31:0]}, 5)},
                        '{8'hff, mask, mask, mask, mask, step.count[0] ? 8'hff : 8'hf0});
        push_request({header(OP_COEF_READ, port), value_bytes(35'(step.address), 2)});
        wait_responses();
      end
      STEP_COEF_WRITE: begin
        bytes_t expected = outcome(port, step.code);
        expect_packet(expected, full_mask(expected.size()));
        push_request(coefficient_write_request(port, step.address, step.value[34:0]));
        wait_responses();
      end
      STEP_COEF_PART: begin
        bytes_t bytes = coefficient_write_request(port, step.address, step.value[34:0]);
        while (bytes.size() > step.code)
          void'(bytes.pop_back());
        push_request(bytes);
      end
      STEP_UNKNOWN: begin
        expect_packet(outcome(port, 1), full_mask(2));
        push_request('{header(step.code, port), 8'h01, 8'h05, 8'h00});
        wait_responses();
      end
      STEP_REQUEST: push_request(unpacked_bytes(step.value, step.code));
      STEP_EXPECT: expect_packet(unpacked_bytes(step.value, step.code), unpacked_bytes(step.masks, step.code));
      STEP_EXPECT_DATA: expect_packet({header(OP_DATA, port), value_bytes(35'(step.value), 3)}, full_mask(4));
      STEP_RESPONSES: wait_responses();
      STEP_WAIT: cycles(step.limit);
      STEP_WAIT_STATE: begin
        int state = -1;
        while (state != step.code) begin
          expect_packet('{header(OP_DATA, port), 8'h00, 8'h00, 8'h00}, '{8'hff, 8'h80, 8'h80, 8'h80});
          push_request('{header(OP_READ, port), 8'(REG_STATE)});
          wait_responses();
          state = int'(last_packet[1][1:0]);
          if (state != step.code && edges - start > step.limit) begin
            fail($sformatf("port %0d state is %0d, not %0d, %0d cycles on", port, state, step.code, step.limit));
            break;
          end
        end
      end
      STEP_EVENT_COUNT:
        if (events_seen[port][step.code] != step.count)
          fail($sformatf("%s: %0d events %0d of port %0d, expected %0d", step_text(step),
                         events_seen[port][step.code], step.code, port, step.count));
      STEP_ALLOW: begin
        events_min[port][step.code] = step.count;
        events_max[port][step.code] = int'(step.limit);
      end
      STEP_BACKGROUND: background_ports = 8'(step.code);
      STEP_READY: begin
        ready_mode = ready_mode_t'(step.code);
        ready_level = step.count[0];
      end
      STEP_TRAFFIC: begin
        longint at = edges + 4;
        for (int i = 0; i < step.count; i++) begin
          logic [15:0] value = next_random();
          schedule(at, 1, port, int'(value[4:0]));
          schedule(at, 2, port, int'(value[15:2]));
          at += step.limit;
        end
        while (edges < at + 2)
          @(posedge clk);
      end
      STEP_TDR_START: tdr_scan(step.status, 1'b1, status);
      STEP_TDR_CHECK: begin
        tdr_scan(24'h0, 1'b0, status);
        check_bist_status(step, status);
      end
      STEP_BIST_WAIT: begin
        status = 24'h1;
        while (status[0] || !status[2]) begin
          tdr_scan(24'h0, 1'b0, status);
          if (status[23:21] != 3'b010) begin
            fail($sformatf("%s: test data register marker broken, %s", step_text(step), status_text(status)));
            break;
          end
          if (edges - start > step.limit) begin
            fail($sformatf("%s: BIST still busy after %0d cycles, %s", step_text(step), step.limit,
                           status_text(status)));
            break;
          end
        end
        $display("BIST %s: %s, polled from cycle %0d to %0d", step.label, status_text(status), start - cycle_zero,
                 cycle_now());
        check_bist_status(step, status);
      end
      STEP_MARK: mark_edge = edges;
      STEP_LASTED: begin
        $display("%s lasted %0d cycles", step.label, edges - mark_edge);
        if (edges - mark_edge < step.limit)
          fail($sformatf("%s lasted %0d cycles, expected at least %0d", step.label, edges - mark_edge, step.limit));
      end
      STEP_UNTIL_NO_BIST: begin
        bit running = 1'b1;
        while (running) begin
          cycles(50);
          expect_any_packet();
          push_request('{header(OP_WRITE, port), 8'(REG_STATE), 8'h00, 8'h00, 8'h00});
          wait_responses();
          if (last_packet[0] == header(OP_ACK, port))
            running = 1'b0;
          else if (!(last_packet[0] == header(OP_ERROR, port) && last_packet[1] == 8'h04))
            fail($sformatf("down command during BIST answered with %h %h", last_packet[0], last_packet[1]));
          if (edges - start > step.limit) begin
            fail($sformatf("BIST still refusing state commands after %0d cycles", step.limit));
            running = 1'b0;
          end
        end
      end
      STEP_WAIT_QUEUE: begin
        wait (cfg_queue.size() <= step.count);
        @(negedge clk);
        #1;
      end
      STEP_ASSERT_RESET: assert_reset();
      STEP_RELEASE: reset_and_release(step.limit);
      STEP_FIRST_BYTE: check_first_byte();
      STEP_WAIT_RESET_DONE: wait_reset_done();
      STEP_WAIT_OUT_VALID:
        while (cfg_out_valid !== 1'b1 && edges - start < step.limit)
          @(posedge clk);
      STEP_WAIT_PACKET: wait (packet_open && packet_length == step.count);
      STEP_MID_CYCLE: begin
        @(negedge clk);
        #(step.count);
      end
      STEP_TCK:
        if (step.code == 0) begin
          @(negedge tck);
          tck_running = 1'b0;
        end else begin
          tck_running = 1'b1;
        end
      STEP_TRST: begin
        @(negedge tck);
        trst_n = step.code[0];
      end
      STEP_TCK_CYCLES: repeat (step.count) @(negedge tck);
      STEP_START_CUT: begin
        tdr_scan(step.status, 1'b0, status);
        @(negedge tck);
        tdr_sel = 1'b1;
        tdr_update = 1'b1;
        @(posedge tck);
        repeat (step.count) @(posedge clk);
        #1 trst_n = 1'b0;
        @(negedge tck);
        tdr_update = 1'b0;
        tdr_sel = 1'b0;
        repeat (3) @(negedge tck);
        trst_n = 1'b1;
        repeat (4) @(negedge tck);
      end
      STEP_PASS_THROUGH: begin
        longint at;
        @(negedge clk);
        at = edges + 2;
        samples_on_every_port(at);
        while (edges < at + 16)
          @(posedge clk);
      end
      STEP_STREAM: begin
        stream_port = port;
        stream_full_scale = step.code[0];
        stream_period = step.limit;
        stream_next = edges + 2;
        stream_left = step.count;
        wait (stream_left == 0);
        cycles(2);
      end
      STEP_COEF_KEEP: begin
        expect_packet('{header(OP_COEF_DATA, port), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, '{8'hff, 8'h80, 8'h80, 8'h80, 8'h80, 8'hf0});
        push_request({header(OP_COEF_READ, port), value_bytes(35'(step.address), 2)});
        wait_responses();
        kept_words[step.address] = {last_packet[5][3:0], last_packet[4][6:0], last_packet[3][6:0], last_packet[2][6:0],
                                    last_packet[1][6:0]};
      end
      STEP_COEF_LOADED: begin
        logic [31:0] word = loaded_word(kept_words[step.address], step.code);
        $display("tap %0d of port %0d: correlation %0d, loaded at A = %0d to %h", step.address, port,
                 $signed(kept_words[step.address]), step.code, word);
        expect_packet({header(OP_COEF_DATA, port), value_bytes({3'b000, word}, 5)}, full_mask(6));
        push_request({header(OP_COEF_READ, port), value_bytes(35'(step.address), 2)});
        wait_responses();
      end
      STEP_STOPPING_WRITE: begin
        longint at = edges + 4;
        logic [15:0] value = next_random();
        bytes_t command = '{header(OP_WRITE, port), 8'(REG_STATE), 8'h00, 8'h00, 8'h00};
        bytes_t write = coefficient_write_request(port, step.address, step.value[34:0]);

        // a sample that starts the clear pass, then the down command's last byte step.count edges on
        // and the coefficient write queued right behind it
        schedule(at, 1, port, int'(value[4:0]));
        schedule(at, 2, port, int'(value[15:2]));
        foreach (command[i]) begin
          cfg_byte_t entry;
          entry.data = command[i];
          entry.at = at + step.count - command.size() + 1 + i;
          entry.timed = (i == command.size() - 1);
          cfg_queue.push_back(entry);
        end
        foreach (write[i]) begin
          cfg_byte_t entry;
          entry.data = write[i];
          entry.at = at + step.count + 1;
          entry.timed = 1'b0;
          cfg_queue.push_back(entry);
        end
        expect_any_packet();
        expect_any_packet();
        wait_responses();

        if (earlier_packet[0] != header(OP_ACK, port))
          fail($sformatf("%s: down command answered with %h %h", step_text(step), earlier_packet[0],
                         earlier_packet[1]));
        stopping_refused = (last_packet[0] == header(OP_ERROR, port)) && (last_packet[1] == 8'h03);
        if (stopping_refused)
          stopping_refusals++;
        else if (last_packet[0] == header(OP_ACK, port))
          stopping_acknowledged++;
        else
          fail($sformatf("%s: coefficient write behind a down command answered with %h %h", step_text(step),
                         last_packet[0], last_packet[1]));
        $display("down command %0d cycles after the sample of port %0d: coefficient write %s", step.count, port,
                 stopping_refused ? "refused" : "acknowledged");
      end
      STEP_STOPPING_CHECK: begin
        bit cleared = 1'b1;
        bit kept = 1'b1;
        foreach (stopping_taps[i])
          if (stopping_taps[i] != step.address) begin
            cleared &= (kept_words[stopping_taps[i]] == '0);
            kept &= (kept_words[stopping_taps[i]] == stopping_word(stopping_taps[i]));
          end

        // refused: every word as the clear pass wrote it back; acknowledged: the written word,
        // the others cleared if the pass ran or untouched if the command cancelled it
        if (stopping_refused && !(cleared && kept_words[step.address] == '0))
          fail($sformatf("%s: after a refused write taps %0d, %0d and %0d read %h %h %h, not as the clear pass wrote them",
                         step_text(step), stopping_taps[0], stopping_taps[1], stopping_taps[2],
                         kept_words[stopping_taps[0]], kept_words[stopping_taps[1]], kept_words[stopping_taps[2]]));
        if (!stopping_refused && kept_words[step.address] != step.value[31:0])
          fail($sformatf("%s: tap %0d reads %h after its write of %h was acknowledged", step_text(step),
                         step.address, kept_words[step.address], step.value[31:0]));
        if (!stopping_refused && !cleared && !kept)
          fail($sformatf("%s: taps %0d and %0d read %h %h, neither cleared nor as written before", step_text(step),
                         stopping_taps[0], stopping_taps[1], kept_words[stopping_taps[0]],
                         kept_words[stopping_taps[1]]));
      end
      STEP_STOPPING_COUNT: begin
        $display("coefficient writes behind a down command: %0d refused, %0d acknowledged", stopping_refusals,
                 stopping_acknowledged);
        if (stopping_refusals == 0)
          fail("no coefficient write reached a port in its stopping state");
      end
      STEP_FROZEN: begin
        longint transfers = transfers_out;
        cycles(step.limit);
        if (transfers_out != transfers)
          fail("cfg_out transferred bytes while cfg_out_ready was low");
      end
      default: fail($sformatf("%s is unknown", step_text(step)));
    endcase
  endtask

  initial begin
    forever begin
      step_t step;
      wait (steps_enabled && steps.size() > 0);
      step_running = 1'b1;
      step = steps.pop_front();
      step_number++;
      perform(step);
      step_running = 1'b0;
    end
  end

  // registers run
  function automatic void register_defaults(input int port);
    check_register(port, REG_STATE, 0);
    check_register(port, REG_BULK_DELAY, 16);
    check_register(port, REG_STEP, 4);
    check_register(port, REG_BLOCK_LENGTH, 16);
    check_register(port, REG_ACTIVATION_LENGTH, 10);
    check_register(port, REG_STATUS, 0);
  endfunction

  function automatic void range_checks(input int port);
    // bulk delay 3 to 127
    write_register(port, REG_BULK_DELAY, 2, 2);
    write_register(port, REG_BULK_DELAY, 0, 2);
    write_register(port, REG_BULK_DELAY, 128, 2);
    write_register(port, REG_BULK_DELAY, 21'h1fffff, 2);
    check_register(port, REG_BULK_DELAY, 16);
    write_register(port, REG_BULK_DELAY, 3, 0);
    check_register(port, REG_BULK_DELAY, 3);
    write_register(port, REG_BULK_DELAY, 127, 0);
    check_register(port, REG_BULK_DELAY, 127);

    // step 0 to 7
    write_register(port, REG_STEP, 8, 2);
    write_register(port, REG_STEP, 21'h100007, 2);
    check_register(port, REG_STEP, 4);
    write_register(port, REG_STEP, 0, 0);
    check_register(port, REG_STEP, 0);
    write_register(port, REG_STEP, 7, 0);
    check_register(port, REG_STEP, 7);

    // block length 1 to 127
    write_register(port, REG_BLOCK_LENGTH, 0, 2);
    write_register(port, REG_BLOCK_LENGTH, 128, 2);
    check_register(port, REG_BLOCK_LENGTH, 16);
    write_register(port, REG_BLOCK_LENGTH, 1, 0);
    check_register(port, REG_BLOCK_LENGTH, 1);
    write_register(port, REG_BLOCK_LENGTH, 127, 0);
    check_register(port, REG_BLOCK_LENGTH, 127);

    // activation length 6 to 15
    write_register(port, REG_ACTIVATION_LENGTH, 5, 2);
    write_register(port, REG_ACTIVATION_LENGTH, 16, 2);
    check_register(port, REG_ACTIVATION_LENGTH, 10);
    write_register(port, REG_ACTIVATION_LENGTH, 6, 0);
    check_register(port, REG_ACTIVATION_LENGTH, 6);
    write_register(port, REG_ACTIVATION_LENGTH, 15, 0);
    check_register(port, REG_ACTIVATION_LENGTH, 15);

    // state codes and status
    write_register(port, REG_STATE, 3, 2);
    write_register(port, REG_STATE, 4, 2);
    write_register(port, REG_STATE, 0, 0);
    check_register(port, REG_STATE, 0);
    write_register(port, REG_STATUS, 3, 0);
    check_register(port, REG_STATUS, 0);

    // unknown addresses
    read_error(port, 6, 2);
    read_error(port, 127, 2);
    write_register(port, 6, 0, 2);
    write_register(port, 64, 1, 2);
  endfunction

  function automatic void registers_script();
    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);

    // reset values, ranges, then distinct values to show that each port has its own set
    for (int port = 0; port < ports; port++)
      register_defaults(port);
    for (int port = 0; port < ports; port++)
      range_checks(port);
    for (int port = 0; port < ports; port++) begin
      write_register(port, REG_BULK_DELAY, 3 + 11 * port, 0);
      write_register(port, REG_STEP, port, 0);
      write_register(port, REG_BLOCK_LENGTH, 100 - 9 * port, 0);
      write_register(port, REG_ACTIVATION_LENGTH, 6 + port, 0);
    end
    for (int port = 0; port < ports; port++) begin
      check_register(port, REG_BULK_DELAY, 3 + 11 * port);
      check_register(port, REG_STEP, port);
      check_register(port, REG_BLOCK_LENGTH, 100 - 9 * port);
      check_register(port, REG_ACTIVATION_LENGTH, 6 + port);
    end

    // unknown opcodes, with payload bytes that must be dropped
    for (int opcode = 0; opcode < codes; opcode++)
      if (opcode < OP_READ || opcode > OP_COEF_WRITE)
        add(STEP_UNKNOWN, opcode & 7, 0, 0, opcode);
    check_register(2, REG_STEP, 2);

    // coefficient taps; bits 34 to 32 of a written word are ignored
    write_coefficient(1, 239, 35'h0, 0);
    read_coefficient(1, 239, 0, 32'h0, 1'b1);
    read_coefficient(1, 240, 2, 32'h0, 1'b0);
    read_coefficient(1, 16383, 2, 32'h0, 1'b0);
    write_coefficient(1, 240, 35'h0, 2);
    write_coefficient(1, 17, 35'h7_8765_4321, 0);
    read_coefficient(1, 17, 0, 32'h8765_4321, 1'b1);
    write_coefficient(1, 239, 35'h0_0000_0001, 0);
    read_coefficient(1, 239, 0, 32'h0000_0001, 1'b1);
    read_coefficient(1, 17, 0, 32'h8765_4321, 1'b1);

    // a header in mid-packet drops the open packet
    expect_data(4, 4);
    request(3, packed_bytes(header(OP_WRITE, 4), 8'(REG_STEP), 8'h05));
    request(2, packed_bytes(header(OP_READ, 4), 8'(REG_STEP)));
    add(STEP_RESPONSES);
    expect_data(1, 7);
    add(STEP_COEF_PART, 1, 17, 35'h1234, 7);
    request(2, packed_bytes(header(OP_READ, 1), 8'(REG_ACTIVATION_LENGTH)));
    add(STEP_RESPONSES);
    expect_ack(1);
    add(STEP_COEF_PART, 1, 17, 35'h4321, 7);
    add(STEP_COEF_PART, 1, 18, 35'h5_6789_abcd, 8);
    add(STEP_RESPONSES);
    read_coefficient(1, 17, 0, 32'h8765_4321, 1'b1);
    read_coefficient(1, 18, 0, 32'h6789_abcd, 1'b1);

    // stray payload bytes
    request(3, packed_bytes(8'h00, 8'h7f, 8'h35));
    check_register(5, REG_STEP, 5);
    request(1, packed_bytes(8'h12));
    expect_ack(6);
    request(7, packed_bytes(header(OP_WRITE, 6), 8'(REG_STEP), 8'h03, 8'h00, 8'h00, 8'h44, 8'h45));
    add(STEP_RESPONSES);
    check_register(6, REG_STEP, 3);

    // back to the defaults
    for (int port = 0; port < ports; port++) begin
      write_register(port, REG_BULK_DELAY, 16, 0);
      write_register(port, REG_STEP, 4, 0);
      write_register(port, REG_BLOCK_LENGTH, 16, 0);
      write_register(port, REG_ACTIVATION_LENGTH, 10, 0);
    end

    // write-while-down rules on an activating port
    write_coefficient(5, 3, 35'h0, 0);
    add(STEP_BACKGROUND, 0, 0, 0, 8'hdf);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 300);
    write_register(5, REG_STATE, 1, 0);
    check_register(5, REG_STATE, 1);
    write_register(5, REG_BULK_DELAY, 20, 3);
    write_register(5, REG_BLOCK_LENGTH, 20, 3);
    write_register(5, REG_ACTIVATION_LENGTH, 8, 3);
    write_register(5, REG_BULK_DELAY, 2, 2);
    write_register(5, REG_ACTIVATION_LENGTH, 3, 2);
    write_register(5, REG_STATE, 3, 2);
    write_register(5, REG_STATE, 1, 3);
    write_register(5, REG_STATE, 2, 3);
    write_register(5, REG_STEP, 6, 0);
    check_register(5, REG_STEP, 6);
    write_coefficient(5, 3, 35'h5, 3);
    write_coefficient(5, 240, 35'h5, 2);
    read_coefficient(5, 3, 0, 32'h0, 1'b1);
    read_coefficient(5, 240, 2, 32'h0, 1'b0);
    check_register(5, REG_BULK_DELAY, 16);
    write_register(5, REG_STATE, 0, 0);
    add(STEP_WAIT_STATE, 5, 0, 0, 0, 0, 2000);
    write_register(5, REG_BULK_DELAY, 20, 0);
    check_register(5, REG_BULK_DELAY, 20);
    write_register(5, REG_BULK_DELAY, 16, 0);
    write_register(5, REG_STEP, 4, 0);

    // a coefficient write queued right behind a down command, swept over the slot grid, meets
    // the clear pass in flight: refused while the port is stopping, and never overwritten once
    // acknowledged
    add(STEP_BACKGROUND, 0, 0, 0, 8'hfb);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 300);
    for (int delay = 1; delay <= 42; delay++) begin
      foreach (stopping_taps[i])
        write_coefficient(2, stopping_taps[i], 35'(stopping_word(stopping_taps[i])), 0);
      write_register(2, REG_STATE, 1, 0);
      add(STEP_WAIT, 0, 0, 0, 0, 0, 20);
      add(STEP_STOPPING_WRITE, 2, 239, longint'(32'hc3c3_0000 | 32'(delay)), 0, delay);
      add(STEP_WAIT_STATE, 2, 0, 0, 0, 0, 2000);
      foreach (stopping_taps[i])
        add(STEP_COEF_KEEP, 2, stopping_taps[i]);
      add(STEP_STOPPING_CHECK, 2, 239, longint'(32'hc3c3_0000 | 32'(delay)));
    end
    add(STEP_STOPPING_COUNT);
    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);

    // resume also enters the activating state
    write_register(5, REG_STATE, 2, 0);
    check_register(5, REG_STATE, 1);
    write_register(5, REG_STATE, 0, 0);
    add(STEP_WAIT_STATE, 5, 0, 0, 0, 0, 2000);

    // overrun, its event and write 1 to clear
    add(STEP_BACKGROUND, 0, 0, 0, 8'hf7);
    add(STEP_ALLOW, 3, 0, 0, EVENT_OVERRUN, 2, 2);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 300);
    write_register(3, REG_STATE, 1, 0);
    add(STEP_TRAFFIC, 3, 0, 0, 0, 12, 20);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 600);
    check_register(3, REG_STATUS, 1, 1);
    add(STEP_EVENT_COUNT, 3, 0, 0, EVENT_OVERRUN, 1);
    write_register(3, REG_STATUS, 2, 0);
    check_register(3, REG_STATUS, 1, 1);
    write_register(3, REG_STATUS, 0, 0);
    check_register(3, REG_STATUS, 1, 1);
    write_register(3, REG_STATUS, 1, 0);
    check_register(3, REG_STATUS, 0);
    add(STEP_TRAFFIC, 3, 0, 0, 0, 8, 24);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 600);
    check_register(3, REG_STATUS, 1, 1);
    add(STEP_EVENT_COUNT, 3, 0, 0, EVENT_OVERRUN, 2);
    write_register(3, REG_STATE, 0, 0);
    add(STEP_WAIT_STATE, 3, 0, 0, 0, 0, 4000);
    write_register(3, REG_STATUS, 3, 0);
    check_register(3, REG_STATUS, 0);

    // every port's overrun flag, cleared only by a status write to its own port
    for (int port = 0; port < ports; port++) begin
      add(STEP_BACKGROUND, 0, 0, 0, 8'hff & ~(8'h01 << port));
      add(STEP_ALLOW, port, 0, 0, EVENT_OVERRUN, (port == 3) ? 3 : 1, (port == 3) ? 3 : 1);
      add(STEP_WAIT, 0, 0, 0, 0, 0, 300);
      write_register(port, REG_STATE, 1, 0);
      add(STEP_TRAFFIC, port, 0, 0, 0, 12, 20);
      add(STEP_WAIT, 0, 0, 0, 0, 0, 600);
      write_register(port, REG_STATE, 0, 0);
      add(STEP_WAIT_STATE, port, 0, 0, 0, 0, 4000);
    end
    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);
    for (int port = 0; port < ports; port++) begin
      write_register(port, REG_STEP, 5, 0);
      write_register(port, REG_BULK_DELAY, 17, 0);
      write_register(port, REG_STATUS, 2, 0);
    end
    for (int port = 0; port < ports; port++)
      check_register(port, REG_STATUS, 1);
    for (int port = 0; port < ports; port++) begin
      write_register(port, REG_STATUS, 1, 0);
      check_register(port, REG_STATUS, 0);
      check_register((port + 1) % ports, REG_STATUS, (port + 1 < ports) ? 1 : 0);
    end
    for (int port = 0; port < ports; port++) begin
      add(STEP_EVENT_COUNT, port, 0, 0, EVENT_OVERRUN, (port == 3) ? 3 : 1);
      write_register(port, REG_STEP, 4, 0);
      write_register(port, REG_BULK_DELAY, 16, 0);
    end

    // the activation's clear pass zeroed port 1, whose tap 17 the later steps read
    read_coefficient(1, 17, 0, 32'h0, 1'b1);
    write_coefficient(1, 17, 35'h7_8765_4321, 0);

    // activation length above 10: the load pass rounds the correlation sums, one tap a lane
    add(STEP_BACKGROUND, 0, 0, 0, 8'hbf);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 300);
    write_register(6, REG_BULK_DELAY, 3, 0);
    write_register(6, REG_ACTIVATION_LENGTH, 11, 0);
    add(STEP_ALLOW, 6, 0, 0, EVENT_ACTIVATION_DONE, 1, 1);
    write_register(6, REG_STATE, 1, 0);
    add(STEP_STREAM, 6, 0, 0, 0, 1 + 3 + 240 + 2048, SYMBOL_CYCLES);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 2 * SYMBOL_CYCLES);
    check_register(6, REG_STATE, 1);
    for (int lane = 0; lane < 12; lane++)
      add(STEP_COEF_KEEP, 6, 13 * lane);
    add(STEP_STREAM, 6, 0, 0, 0, 1, SYMBOL_CYCLES);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 2 * SYMBOL_CYCLES);
    check_register(6, REG_STATE, 2);
    check_register(6, REG_STATUS, 2);
    add(STEP_EVENT_COUNT, 6, 0, 0, EVENT_ACTIVATION_DONE, 1);
    for (int lane = 0; lane < 12; lane++)
      add(STEP_COEF_LOADED, 6, 13 * lane, 0, 11);
    write_register(6, REG_STATE, 0, 0);
    add(STEP_WAIT_STATE, 6, 0, 0, 0, 0, 2000);
    write_register(6, REG_STATUS, 3, 0);
    write_register(6, REG_BULK_DELAY, 16, 0);
    write_register(6, REG_ACTIVATION_LENGTH, 10, 0);
    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);

    // correlation sums past both 32-bit limits. Levels of +-31 against full-scale samples of the
    // other sign add about 253,900 a pass, so the sums clamp after 8,457 correlate passes, below
    // on taps with B + k even and above on the others. The port sends a symbol every 44 cycles to
    // keep the run short, which still leaves every pass on time.
    add(STEP_BACKGROUND, 0, 0, 0, 8'hfe);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 300);
    write_register(0, REG_BULK_DELAY, 3, 0);
    write_register(0, REG_ACTIVATION_LENGTH, 14, 0);
    write_register(0, REG_STATE, 1, 0);
    add(STEP_STREAM, 0, 0, 0, 1, 1 + 3 + 240 + 8600, 44);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 200);
    check_register(0, REG_STATE, 1);
    for (int tap = 0; tap < 240; tap += (tap == 11) ? 217 : 1)
      read_coefficient(0, tap, 0, tap[0] ? 32'h8000_0000 : 32'h7fff_ffff, 1'b1);
    write_register(0, REG_STATE, 0, 0);
    add(STEP_WAIT_STATE, 0, 0, 0, 0, 0, 2000);
    write_register(0, REG_BULK_DELAY, 16, 0);
    write_register(0, REG_ACTIVATION_LENGTH, 10, 0);
    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);

    // cfg_out_ready held low: responses wait and nothing is lost
    add(STEP_READY, 0, 0, 0, READY_LEVEL, 0);
    for (int port = 0; port < ports; port++) begin
      expect_data(port, 16);
      request(2, packed_bytes(header(OP_READ, port), 8'(REG_BULK_DELAY)));
    end
    add(STEP_FROZEN, 0, 0, 0, 0, 0, 400);
    add(STEP_READY, 0, 0, 0, READY_LEVEL, 1);
    add(STEP_RESPONSES);

    // ready toggled, random, and raised one cycle after valid
    for (int mode = 0; mode < ready_modes; mode++) begin
      add(STEP_READY, 0, 0, 0, (mode == 0) ? READY_TOGGLE : (mode == 1) ? READY_RANDOM : READY_LATE, 1);
      for (int port = 0; port < ports; port++) begin
        check_register(port, REG_ACTIVATION_LENGTH, 10);
        read_coefficient(1, 17, 0, 32'h8765_4321, 1'b1);
        write_register(port, REG_STEP, 4, 0);
        read_error(port, 9, 2);
      end
      for (int port = 0; port < ports; port++) begin
        expect_ack(port);
        request(5, packed_bytes(header(OP_WRITE, port), 8'(REG_STATUS), 8'h00, 8'h00, 8'h00));
      end
      add(STEP_RESPONSES);
    end
    add(STEP_READY, 0, 0, 0, READY_LEVEL, 1);
  endfunction

  // memory bist run
  function automatic void background_words(input int port, input bit checkerboard);
    for (int tap = 0; tap < 24; tap++)
      read_coefficient(port, tap, 0, !checkerboard ? 32'h0 : (tap < 12) ? 32'haaaa_aaaa : 32'h5555_5555, 1'b1);
  endfunction

  function automatic void mbist_script();
    tdr_check(TDR_IDLE, 24'hffffff, "after trst_n");
    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);

    // march c- with writes on port a, and the requests that meet it
    add(STEP_MARK);
    tdr_start(0, 1'b0);
    tdr_check(TDR_MARKER | 24'h1, 24'hffffff, "while algorithm 0 runs");
    write_register(0, REG_STATE, 1, 4);
    write_register(1, REG_STATE, 0, 4);
    write_register(2, REG_STATE, 2, 4);
    write_register(2, REG_STATE, 3, 2);
    read_coefficient(3, 5, 4, 32'h0, 1'b0);
    write_coefficient(4, 6, 35'h1234_5678, 4);
    read_coefficient(5, 240, 2, 32'h0, 1'b0);
    check_register(6, REG_STATE, 0);
    write_register(7, REG_BULK_DELAY, 40, 0);
    check_register(7, REG_BULK_DELAY, 40);
    write_register(7, REG_BULK_DELAY, 16, 0);
    tdr_start(2, 1'b0);
    tdr_check(TDR_MARKER | 24'h1, 24'hffffff, "after a second start while algorithm 0 runs");
    bist_result(TDR_MARKER | 24'h6, 24'hffffff, 40000, "algorithm 0");
    add_status(STEP_LASTED, '0, '0, 3000, "algorithm 0");

    // the march leaves every lane word in its background: solid zeros, or the
    // checkerboard with 10 in the bit pairs of even addresses and 01 of odd ones
    background_words(0, 1'b1);

    // functional access is back
    write_register(1, REG_STATE, 0, 0);
    write_coefficient(4, 6, 35'h1234_5678, 0);
    read_coefficient(4, 6, 0, 32'h1234_5678, 1'b1);

    bist_pass(1, 1'b1);
    background_words(3, 1'b1);
    bist_pass(2, 1'b0);
    background_words(2, 1'b0);

    // algorithm 3, and a port that is not down, are refused
    tdr_start(3, 1'b0);
    bist_result(TDR_MARKER | 24'h74, 24'hffffff, 2000, "algorithm 3");
    add(STEP_BACKGROUND, 0, 0, 0, 8'hbf);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 300);
    write_register(6, REG_STATE, 1, 0);
    tdr_start(0, 1'b0);
    bist_result(TDR_MARKER | 24'h14, 24'hffffff, 2000, "start with port 6 activating");

    // starts withdrawn by trst_n while the controller decides leave it free for the next start:
    // one it refuses, withdrawn two and three edges on, then one it may run or drop
    tdr_start_cut(0, 2);
    tdr_check(TDR_IDLE, 24'hffffff, "after trst_n withdrew a start refused for port 6");
    tdr_start_cut(0, 3);
    tdr_check(TDR_IDLE, 24'hffffff, "after trst_n withdrew a start refused for port 6, three edges on");
    write_register(6, REG_STATE, 0, 0);
    add(STEP_WAIT_STATE, 6, 0, 0, 0, 0, 2000);
    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);
    bist_pass(2, 1'b0);
    tdr_start_cut(0, 1);
    tdr_check(TDR_IDLE, 24'hffffff, "after trst_n withdrew algorithm 0");
    add(STEP_UNTIL_NO_BIST, 1, 0, 0, 0, 0, 40000);

    // trst_n clears the algorithm with the request, so a reserved start withdrawn just
    // after the clk side saw it must start no run: a state command right after is served
    tdr_start_cut(3, 2);
    tdr_check(TDR_IDLE, 24'hffffff, "after trst_n withdrew algorithm 3");
    write_register(6, REG_STATE, 0, 0);

    bist_pass(0, 1'b1);
    background_words(7, 1'b1);
  endfunction

  // resets run
  function automatic void resets_script();
    add(STEP_PASS_THROUGH);
    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);

    // words that the steps below read, so that no read returns an unwritten word
    write_coefficient(1, 9, 35'h0_1357_2468, 0);
    write_coefficient(0, 5, 35'h0_0246_8ace, 0);

    // rst_n three bytes into a coefficient write; the controller then sends the rest
    write_register(2, REG_BULK_DELAY, 33, 0);
    write_register(1, REG_STEP, 6, 0);
    add(STEP_COEF_PART, 1, 9, 35'h2_aaaa_5555, 8);
    add(STEP_WAIT_QUEUE, 0, 0, 0, 0, 5);
    request(2, packed_bytes(header(OP_READ, 2), 8'(REG_BULK_DELAY)));
    add(STEP_RELEASE, 0, 0, 0, 0, 0, 12);
    expect_data(2, 16);
    add(STEP_RESPONSES);
    for (int port = 0; port < ports; port++)
      register_defaults(port);
    read_coefficient(1, 9, 0, 32'h1357_2468, 1'b1);

    // rst_n in mid-packet, then a fresh request offered in the first cycle after reset
    request(3, packed_bytes(header(OP_WRITE, 3), 8'(REG_STEP), 8'h01));
    add(STEP_WAIT_QUEUE, 0, 0, 0, 0, 0);
    add(STEP_ASSERT_RESET);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 7);
    request(2, packed_bytes(header(OP_READ, 3), 8'(REG_STEP)));
    add(STEP_RELEASE, 0, 0, 0, 0, 0, 1);
    expect_data(3, 4);
    add(STEP_FIRST_BYTE);
    add(STEP_RESPONSES);

    // rst_n while a response is in mid-packet on cfg_out
    add(STEP_READY, 0, 0, 0, READY_LEVEL, 0);
    add(STEP_EXPECT, 0, 0, packed_bytes(header(OP_COEF_DATA, 0)), 6);
    steps[steps.size() - 1].masks = longint'(packed_bytes(8'hff, 8'h80, 8'h80, 8'h80, 8'h80, 8'hf0));
    request(3, packed_bytes(header(OP_COEF_READ, 0), 8'h05, 8'h00));
    add(STEP_WAIT_OUT_VALID, 0, 0, 0, 0, 0, 2000);
    add(STEP_READY, 0, 0, 0, READY_LEVEL, 1);
    add(STEP_WAIT_PACKET, 0, 0, 0, 0, 3);
    add(STEP_READY, 0, 0, 0, READY_LEVEL, 0);
    add(STEP_MID_CYCLE, 0, 0, 0, 0, 1);
    request(2, packed_bytes(header(OP_READ, 0), 8'(REG_BLOCK_LENGTH)));
    add(STEP_RELEASE, 0, 0, 0, 0, 0, 5);
    add(STEP_READY, 0, 0, 0, READY_LEVEL, 1);
    expect_data(0, 16);
    add(STEP_FIRST_BYTE);
    add(STEP_RESPONSES);

    // rst_n with an activating port in mid-traffic
    add(STEP_BACKGROUND, 0, 0, 0, 8'hef);
    write_register(4, REG_BULK_DELAY, 24, 0);
    add(STEP_WAIT, 0, 0, 0, 0, 0, SYMBOL_CYCLES);
    write_register(4, REG_STATE, 1, 0);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 10);
    add(STEP_BACKGROUND, 0, 0, 0, 8'hff);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 3 * SYMBOL_CYCLES);
    check_register(4, REG_STATE, 1);
    add(STEP_MID_CYCLE, 0, 0, 0, 0, 3);
    add(STEP_RELEASE, 0, 0, 0, 0, 0, 4);
    add(STEP_WAIT_RESET_DONE);
    check_register(4, REG_STATE, 0);
    check_register(4, REG_BULK_DELAY, 16);

    // rst_n during a BIST run with tck stopped across the reset
    tdr_start(0, 1'b0);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 1500);
    tdr_check(TDR_MARKER | 24'h1, 24'hffffff, "before rst_n cuts algorithm 0");
    add(STEP_TCK, 0, 0, 0, 0);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 20);
    add(STEP_RELEASE, 0, 0, 0, 0, 0, 30);
    add(STEP_WAIT_RESET_DONE);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 200);
    add(STEP_TCK, 0, 0, 0, 1);
    add(STEP_TCK_CYCLES, 0, 0, 0, 0, 4);
    for (int poll = 0; poll < polls; poll++) begin
      tdr_check(TDR_MARKER | 24'h0c, 24'he0007f, "after rst_n with tck stopped");
      add(STEP_WAIT, 0, 0, 0, 0, 0, 2000);
    end
    write_register(0, REG_STATE, 0, 0);
    bist_pass(2, 1'b0);

    // rst_n during a BIST run with tck running
    tdr_start(1, 1'b0);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 2000);
    add(STEP_RELEASE, 0, 0, 0, 0, 0, 25);
    add(STEP_WAIT_RESET_DONE);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 70);
    for (int poll = 0; poll < polls; poll++) begin
      tdr_check(TDR_MARKER | 24'h2c, 24'he0007f, "after rst_n with tck running");
      add(STEP_WAIT, 0, 0, 0, 0, 0, 2000);
    end

    // rst_n just after a start, while the request may still be pending
    tdr_start(0, 1'b0);
    add(STEP_MID_CYCLE, 0, 0, 0, 0, 1);
    add(STEP_RELEASE, 0, 0, 0, 0, 0, 10);
    add(STEP_WAIT_RESET_DONE);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 100);
    for (int poll = 0; poll < polls - 1; poll++) begin
      tdr_check(TDR_MARKER | 24'h0c, 24'he0007f, "after rst_n on a fresh start");
      add(STEP_WAIT, 0, 0, 0, 0, 0, 3000);
    end
    bist_pass(2, 1'b0);

    // trst_n alone during a BIST run: the run goes on and is not reported
    add(STEP_MARK);
    tdr_start(0, 1'b0);
    add(STEP_WAIT, 0, 0, 0, 0, 0, 800);
    add(STEP_TRST, 0, 0, 0, 0);
    add(STEP_TCK_CYCLES, 0, 0, 0, 0, 3);
    add(STEP_TRST, 0, 0, 0, 1);
    add(STEP_TCK_CYCLES, 0, 0, 0, 0, 4);
    tdr_check(TDR_IDLE, 24'hffffff, "after trst_n during algorithm 0");
    write_register(1, REG_STATE, 0, 4);
    add(STEP_UNTIL_NO_BIST, 1, 0, 0, 0, 0, 40000);
    add_status(STEP_LASTED, '0, '0, 3000, "algorithm 0 with trst_n in its course");
    tdr_check(TDR_IDLE, 24'hffffff, "after the run whose register trst_n reset");
    bist_pass(2, 1'b0);

    // trst_n alone leaves traffic and configuration alone
    add(STEP_TRST, 0, 0, 0, 0);
    check_register(2, REG_BULK_DELAY, 16);
    add(STEP_PASS_THROUGH);
    add(STEP_TRST, 0, 0, 0, 1);
  endfunction

  // the list is built before any clock edge
  initial begin
    string name;
    name = "";
    void'($value$plusargs("test=%s", name));
    case (name)
      "registers": registers_script();
      "mbist": mbist_script();
      "resets": resets_script();
      default: ;
    endcase
  end

  task automatic run_directed(input longint limit);
    clear_event_limits();
    fork
      watchdog(limit);
    join_none
    power_up();
    wait_reset_done();
    steps_enabled = 1'b1;
    sync();
    $display("%0d steps done", step_number);
    background_ports = '0;
    cycles(LATENCY + LATENCY_SLACK + 2);
    final_checks();
  endtask

  initial begin
    for (int port = 0; port < ports; port++) begin
      background_next[port] = 0;
      tracking_from[port] = -1;
    end
    read_period();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload": run_case(test_name, 1'b1, 1'b1);
      "idle", "two_ports": run_case(test_name, 1'b1, 1'b0);
      "activation", "burst", "coef_access", "overrun", "bist_traffic", "saturation": run_case(test_name, 1'b0, 1'b0);
      "registers": run_directed(1500000);
      "mbist": run_directed(200000);
      "resets": run_directed(400000);
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
