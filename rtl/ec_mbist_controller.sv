module ec_mbist_controller
  import ec_pkg::*;
#(
  parameter int MACROS = 14
) (
  input  logic clk,
  input  logic rst_n,

  // handshake with the test data register
  input  logic request,
  input  logic [1:0] algorithm,
  output logic acknowledge,
  output logic result_aborted,
  output logic result_refused,
  output logic [MACROS-1:0] result_fail,

  // start conditions
  input  logic [PORTS-1:0][1:0] port_state,
  input  logic handler_idle,
  output logic busy,

  // broadcast to the collars
  output logic bist_enable,
  output logic bist_a_access,
  output logic bist_a_write,
  output logic bist_b_access,
  output logic bist_b_write,
  output logic [MEM_ADDR_BITS-1:0] bist_address,
  output logic bist_data,
  output logic [1:0] bist_background,
  output logic bist_clear,
  input  logic [MACROS-1:0] bist_fail
);

  localparam logic [1:0] ALGORITHM_MARCH_B = 2'd1;
  localparam logic [1:0] ALGORITHM_MATS = 2'd2;
  localparam logic [MEM_ADDR_BITS-1:0] ADDRESS_TOP = '1;

  typedef enum logic [3:0] {
    CONTROL_WAKE,
    CONTROL_SETTLE,
    CONTROL_UNARMED,
    CONTROL_IDLE,
    CONTROL_CONFIRM,
    CONTROL_DECIDE,
    CONTROL_REFUSE,
    CONTROL_CLEAR,
    CONTROL_ENABLE,
    CONTROL_MARCH,
    CONTROL_FLUSH,
    CONTROL_DISABLE,
    CONTROL_FINISH,
    CONTROL_ANSWER
  } control_state_t;

  control_state_t control_state;

  // request from tck
  logic request_seen;

  ec_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // The tck side holds the algorithm while its request is up, but trst_n clears both
  // at once. The decision waits until the synchronizer shows the request at the
  // capture edge, so an algorithm cleared by trst_n before that edge is never run.
  logic [1:0] run_algorithm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      run_algorithm <= '0;
    else if ((control_state == CONTROL_IDLE) & request_seen)
      run_algorithm <= algorithm;
  end

  logic accept;
  logic deciding;
  logic sequence_running;
  logic withdrawn;

  assign deciding = (control_state == CONTROL_DECIDE) & request_seen;
  assign accept = deciding & (port_state == '0) & handler_idle & (run_algorithm <= ALGORITHM_MATS);

  // The wake and settle states cover the two cycles in which the request
  // synchronizer still shows its reset value. A request seen high after
  // them was raised before the reset and is answered as aborted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_state <= CONTROL_WAKE;
    end else begin
      case (control_state)
        CONTROL_WAKE:
          control_state <= CONTROL_SETTLE;
        CONTROL_SETTLE:
          control_state <= CONTROL_UNARMED;
        CONTROL_UNARMED:
          control_state <= request_seen ? CONTROL_ANSWER : CONTROL_IDLE;
        CONTROL_IDLE:
          if (request_seen)
            control_state <= CONTROL_CONFIRM;
        CONTROL_CONFIRM:
          control_state <= request_seen ? CONTROL_DECIDE : CONTROL_IDLE;
        CONTROL_DECIDE:
          if (accept)
            control_state <= CONTROL_CLEAR;
          else if (deciding)
            control_state <= CONTROL_REFUSE;
          else
            control_state <= CONTROL_IDLE;
        CONTROL_REFUSE:
          control_state <= request_seen ? CONTROL_ANSWER : CONTROL_IDLE;
        CONTROL_CLEAR:
          control_state <= CONTROL_ENABLE;
        CONTROL_ENABLE:
          control_state <= CONTROL_MARCH;
        CONTROL_MARCH:
          if (~sequence_running)
            control_state <= CONTROL_FLUSH;
        CONTROL_FLUSH:
          control_state <= CONTROL_DISABLE;
        CONTROL_DISABLE:
          control_state <= CONTROL_FINISH;
        CONTROL_FINISH:
          control_state <= (request_seen & ~withdrawn) ? CONTROL_ANSWER : CONTROL_IDLE;
        default:
          if (~request_seen)
            control_state <= CONTROL_IDLE;
      endcase
    end
  end

  // a request that drops during a run (trst_n) gets no answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      withdrawn <= 1'b0;
    else if (accept)
      withdrawn <= 1'b0;
    else if (busy & ~request_seen)
      withdrawn <= 1'b1;
  end

  // handshake and results
  logic answer;

  assign answer = request_seen & (((control_state == CONTROL_UNARMED) | (control_state == CONTROL_REFUSE)) | ((control_state == CONTROL_FINISH) & ~withdrawn));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      result_aborted <= 1'b1;
      result_refused <= 1'b0;
      result_fail <= '0;
    end else begin
      if (answer)
        acknowledge <= 1'b1;
      else if ((control_state == CONTROL_ANSWER) & ~request_seen)
        acknowledge <= 1'b0;
      if (accept)
        result_aborted <= 1'b0;
      if (deciding)
        result_refused <= ~accept;
      if (accept)
        result_fail <= '0;
      else if (control_state == CONTROL_DISABLE)
        result_fail <= bist_fail;
    end
  end

  // run phases around the march
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bist_clear <= 1'b0;
      bist_enable <= 1'b0;
    end else begin
      if (accept)
        busy <= 1'b1;
      else if (control_state == CONTROL_DISABLE)
        busy <= 1'b0;
      if (accept | bist_clear)
        bist_clear <= accept;
      if (control_state == CONTROL_CLEAR)
        bist_enable <= 1'b1;
      else if (control_state == CONTROL_FLUSH)
        bist_enable <= 1'b0;
    end
  end

  // march elements
  //   0 any(w0)      3 down(r0,w1)
  //   1 up(r0,w1)    4 down(r1,w0)
  //   2 up(r1,w0)    5 any(r0)
  // MATS+ runs elements 0, 1 and 4.
  logic [2:0] element;
  logic phase;
  logic [MEM_ADDR_BITS-1:0] address;
  logic checkerboard;
  logic two_operations;
  logic descending;
  logic inverted;
  logic operation_read;
  logic operation_data;
  logic address_last;
  logic march_done;
  logic [2:0] next_element;
  logic next_descending;

  assign two_operations = (element >= 3'd1) && (element <= 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign inverted = (element == 3'd2) || (element == 3'd4);
  assign operation_read = two_operations ? ~phase : (element == 3'd5);
  assign operation_data = inverted ^ phase;
  assign address_last = descending ? (address == '0) : (address == ADDRESS_TOP);
  assign march_done = (run_algorithm == ALGORITHM_MATS) ? (element == 3'd4) : ((element == 3'd5) & checkerboard);

  always_comb begin
    if ((run_algorithm == ALGORITHM_MATS) && (element == 3'd1))
      next_element = 3'd4;
    else if (element == 3'd5)
      next_element = 3'd0;
    else
      next_element = element + 3'd1;
  end

  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_running <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      checkerboard <= 1'b0;
    end else if (accept) begin
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      checkerboard <= 1'b0;
    end else if (control_state == CONTROL_CLEAR) begin
      sequence_running <= 1'b1;
    end else if (sequence_running) begin
      phase <= two_operations & ~phase;
      if (~two_operations | phase) begin
        if (~address_last)
          address <= descending ? address - 1'b1 : address + 1'b1;
        else if (march_done)
          sequence_running <= 1'b0;
        else begin
          element <= next_element;
          address <= next_descending ? ADDRESS_TOP : '0;
          if (element == 3'd5)
            checkerboard <= 1'b1;
        end
      end
    end
  end

  // Reads go to both ports at once and writes to the port that the
  // algorithm selects.
  logic write_on_a;

  assign write_on_a = (run_algorithm != ALGORITHM_MARCH_B);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_a_access <= 1'b0;
      bist_a_write <= 1'b0;
      bist_b_access <= 1'b0;
      bist_b_write <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
      bist_background <= BACKGROUND_SOLID;
    end else begin
      if (sequence_running | bist_a_access | bist_b_access) begin
        bist_a_access <= sequence_running & (operation_read | write_on_a);
        bist_a_write <= sequence_running & ~operation_read & write_on_a;
        bist_b_access <= sequence_running & (operation_read | ~write_on_a);
        bist_b_write <= sequence_running & ~operation_read & ~write_on_a;
      end
      if (sequence_running) begin
        bist_address <= address;
        bist_data <= operation_data;
        bist_background <= checkerboard ? BACKGROUND_CHECKER : BACKGROUND_SOLID;
      end
    end
  end

  // checks
  answer_has_request: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(acknowledge) |-> $past(request_seen));

  results_held: assert property (@(posedge clk) disable iff (!rst_n)
    acknowledge || $past(acknowledge) |-> $stable(result_aborted) && $stable(result_refused) && $stable(result_fail));

  start_conditions: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(busy) |-> $past(handler_idle && (port_state == '0)));

  access_inside_enable: assert property (@(posedge clk) disable iff (!rst_n)
    (bist_a_access || bist_b_access) |-> bist_enable && $past(bist_enable) && busy);

  enable_change_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_enable) |-> !(bist_a_access || bist_b_access) && !$past(bist_a_access || bist_b_access) && busy);

  single_writer: assert property (@(posedge clk) disable iff (!rst_n)
    !(bist_a_write && bist_b_access) && !(bist_b_write && bist_a_access));

endmodule
