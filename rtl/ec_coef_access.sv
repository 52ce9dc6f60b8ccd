module ec_coef_access
  import ec_pkg::*;
#(
  parameter int LANES = 12,
  parameter int CHANNELS = 3,
  parameter int LANE_BITS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // request from the configuration handler, held until done
  input  logic coef_valid,
  input  logic coef_write,
  input  logic [2:0] coef_port,
  input  logic [7:0] coef_tap,
  input  logic [WORD_BITS-1:0] coef_write_data,
  output logic coef_done,
  output logic [WORD_BITS-1:0] coef_read_data,

  // slot access
  output logic pending,
  output logic busy,
  output logic request_write,
  output logic [LANE_BITS-1:0] request_lane,
  output logic [MEM_ADDR_BITS-1:0] request_address,
  output logic [WORD_BITS-1:0] request_data,
  input  logic issue,

  input  logic [CHANNELS-1:0][WORD_BITS-1:0] channel_words
);

  localparam int GROUPS = taps_per_lane(LANES);

  // cycles from the issue to the read word at the channel output
  localparam logic [2:0] READ_DELAY = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    WAITING,
    ACCESS,
    DONE,
    RELEASE
  } access_state_t;

  access_state_t state;
  logic [2:0] delay;
  logic accept;
  logic capture;

  assign accept = (state == IDLE) & coef_valid;
  assign capture = (state == ACCESS) & (delay == READ_DELAY);
  assign pending = state == WAITING;
  assign busy = (state != IDLE) | coef_valid;

  // channel of the requested lane
  logic [WORD_BITS-1:0] selected_word;

  always_comb begin
    selected_word = '0;
    for (int c = 0; c < CHANNELS; c++)
      if (request_lane / LANE_BITS'(4) == LANE_BITS'(c))
        selected_word = channel_words[c];
  end

  logic access_clk;

  ec_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      delay <= '0;
      request_write <= 1'b0;
      request_lane <= '0;
      request_address <= '0;
      request_data <= '0;
      coef_done <= 1'b0;
      coef_read_data <= '0;
    end else begin
      coef_done <= capture;
      if (capture)
        coef_read_data <= selected_word;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WAITING;
            request_write <= coef_write;
            request_lane <= LANE_BITS'(coef_tap % 8'(LANES));
            request_address <= MEM_ADDR_BITS'(coef_port) * MEM_ADDR_BITS'(GROUPS) + MEM_ADDR_BITS'(coef_tap / 8'(LANES));
            request_data <= coef_write_data;
          end
        end
        WAITING: begin
          if (issue) begin
            state <= ACCESS;
            delay <= '0;
          end
        end
        ACCESS: begin
          delay <= delay + 3'd1;
          if (capture)
            state <= DONE;
        end
        DONE: begin
          state <= RELEASE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
