module ec_tdr
#(
  parameter int MACROS = 14
) (
  input  logic tck,
  input  logic trst_n,

  // access from the chip's tap
  input  logic tdr_tdi,
  input  logic tdr_sel,
  input  logic tdr_capture,
  input  logic tdr_shift,
  input  logic tdr_update,
  output logic tdr_tdo,

  // handshake with the bist controller
  output logic request,
  output logic [1:0] algorithm,
  input  logic acknowledge,
  input  logic result_aborted,
  input  logic result_refused,
  input  logic [MACROS-1:0] result_fail
);

  localparam int LENGTH = 10 + MACROS;
  localparam logic [2:0] MARKER = 3'b010;

  // answer from clk
  logic acknowledge_seen;

  ec_sync u_acknowledge_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  logic pending;
  logic start;
  logic answered;

  // status
  logic done;
  logic aborted;
  logic refused;
  logic [MACROS-1:0] fail_map;
  logic passed;

  logic [LENGTH-1:0] shift_register;

  assign pending = request | acknowledge_seen;
  assign start = tdr_sel & tdr_update & shift_register[0] & ~pending;
  assign answered = request & acknowledge_seen;
  assign passed = done & ~aborted & ~refused & ~(|fail_map);

  // command and handshake
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request <= 1'b0;
      algorithm <= '0;
    end else if (start) begin
      request <= 1'b1;
      algorithm <= shift_register[6:5];
    end else if (answered) begin
      request <= 1'b0;
    end
  end

  // results are stable while the acknowledge is up
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done <= 1'b0;
      aborted <= 1'b0;
      refused <= 1'b0;
      fail_map <= '0;
    end else if (start) begin
      done <= 1'b0;
      aborted <= 1'b0;
      refused <= 1'b0;
      fail_map <= '0;
    end else if (answered) begin
      done <= 1'b1;
      aborted <= result_aborted;
      refused <= result_refused;
      fail_map <= result_fail;
    end
  end

  // capture and shift
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      shift_register <= '0;
    else if (tdr_sel & tdr_capture)
      shift_register <= {MARKER, fail_map, algorithm, refused, aborted, done, passed, pending};
    else if (tdr_sel & tdr_shift)
      shift_register <= {tdr_tdi, shift_register[LENGTH-1:1]};
  end

  assign tdr_tdo = shift_register[0];

  // checks
  request_raised_idle: assert property (@(posedge tck) disable iff (!trst_n)
    $rose(request) |-> !$past(acknowledge_seen));

  request_dropped_answered: assert property (@(posedge tck) disable iff (!trst_n)
    $fell(request) |-> $past(acknowledge_seen));

  algorithm_held: assert property (@(posedge tck) disable iff (!trst_n)
    $past(request) |-> $stable(algorithm));

endmodule
