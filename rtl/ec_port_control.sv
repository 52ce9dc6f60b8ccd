module ec_port_control
  import ec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // state commands
  input  logic command_valid,
  input  logic [2:0] command_port,
  input  logic [1:0] command_code,

  // settings, constant while a port is not down
  input  logic [PORTS-1:0][6:0] bulk_delay,
  input  logic [PORTS-1:0][6:0] block_length,
  input  logic [PORTS-1:0][3:0] activation_length,

  // west edge registers
  input  logic symbol_valid,
  input  logic [2:0] symbol_port,
  input  logic sample_valid,
  input  logic [2:0] sample_port,

  // the sample in the west registers
  output logic sample_counted,
  output logic [7:0] sample_tag,
  output logic [1:0] sample_phase,
  output logic [4:0] sample_word,
  output logic [3:0] sample_field,

  // first counted symbol of a port
  output logic first_valid,
  output logic [2:0] first_port,

  // symbol to the history
  output logic symbol_write,
  output logic [4:0] symbol_word,
  output logic [3:0] symbol_field,

  // pass starts and ends
  input  logic start_valid,
  input  logic [2:0] start_port,
  input  logic start_correlate,
  input  logic start_load,
  input  logic start_track,
  input  logic start_freeze,
  input  logic retire_valid,
  input  logic [2:0] retire_port,
  input  logic retire_load,
  input  logic [PORTS-1:0] in_flight,

  output logic [PORTS-1:0] counting,
  output logic [PORTS-1:0] resumed,
  output logic [PORTS-1:0] correlated,
  output logic [PORTS-1:0] loaded,
  output logic [PORTS-1:0] block_last,
  output logic [PORTS-1:0] cancel,
  output logic [PORTS-1:0][1:0] port_state,
  output logic [PORTS-1:0] activation_done,
  output logic active
);

  localparam logic [1:0] PHASE_FIRST = 2'd0;
  localparam logic [1:0] PHASE_WAIT = 2'd1;
  localparam logic [1:0] PHASE_ACTIVE = 2'd2;

  logic [PORTS-1:0][4:0] symbol_words;
  logic [PORTS-1:0][3:0] symbol_fields;
  logic [PORTS-1:0][4:0] sample_words;
  logic [PORTS-1:0][3:0] sample_fields;
  logic [PORTS-1:0][8:0] sample_count;
  logic [PORTS-1:0] mature;
  logic [PORTS-1:0][15:0] correlate_count;
  logic [PORTS-1:0][6:0] block_count;

  // symbol and sample of the west registers
  logic symbol_first;
  logic symbol_counted;
  logic sample_first;
  logic [8:0] sample_number;
  logic [8:0] wait_limit;

  assign symbol_first = symbol_valid & (port_state[symbol_port] == STATE_ACTIVATING) & ~counting[symbol_port];
  assign symbol_counted = symbol_valid & counting[symbol_port];
  assign symbol_write = symbol_first | symbol_counted;
  assign symbol_word = symbol_first ? '0 : symbol_words[symbol_port];
  assign symbol_field = symbol_first ? '0 : symbol_fields[symbol_port];

  assign first_valid = symbol_first;
  assign first_port = symbol_port;

  assign sample_first = symbol_first & (symbol_port == sample_port);
  assign sample_counted = sample_valid & (counting[sample_port] | sample_first);
  assign sample_number = sample_first ? '0 : sample_count[sample_port];
  assign sample_tag = sample_number[7:0];
  assign sample_word = sample_first ? '0 : sample_words[sample_port];
  assign sample_field = sample_first ? '0 : sample_fields[sample_port];
  assign wait_limit = 9'(bulk_delay[sample_port]) + 9'd240;

  always_comb begin
    if (!sample_first & mature[sample_port])
      sample_phase = PHASE_ACTIVE;
    else if (sample_number == '0)
      sample_phase = PHASE_FIRST;
    else if (sample_number <= wait_limit)
      sample_phase = PHASE_WAIT;
    else
      sample_phase = PHASE_ACTIVE;
  end

  // the next place in the port's 384-symbol circle
  function automatic logic [8:0] advance(input logic [4:0] word, input logic [3:0] field);
    if (field == 4'(SYMBOLS_PER_WORD - 1))
      return {word + 5'd1, 4'd0};
    else
      return {word, field + 4'd1};
  endfunction

  always_comb begin
    active = 1'b0;
    for (int p = 0; p < PORTS; p++)
      active = active | (port_state[p] != STATE_DOWN);
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [1:0] state;
    logic resume_mode;
    logic counts;
    logic [4:0] symbol_next_word;
    logic [3:0] symbol_next_field;
    logic [4:0] sample_next_word;
    logic [3:0] sample_next_field;
    logic [8:0] samples;
    logic waited;
    logic [15:0] correlations;
    logic load_done;
    logic [6:0] blocks;
    logic activated;

    assign port_state[p] = state;
    assign resumed[p] = resume_mode;
    assign counting[p] = counts;
    assign symbol_words[p] = symbol_next_word;
    assign symbol_fields[p] = symbol_next_field;
    assign sample_words[p] = sample_next_word;
    assign sample_fields[p] = sample_next_field;
    assign sample_count[p] = samples;
    assign mature[p] = waited;
    assign correlate_count[p] = correlations;
    assign loaded[p] = load_done;
    assign block_count[p] = blocks;
    assign activation_done[p] = activated;

    logic command_hit;
    logic symbol_hit;
    logic first_hit;
    logic sample_hit;
    logic start_hit;
    logic retire_hit;
    logic enable;
    logic port_clk;

    assign command_hit = command_valid & (command_port == 3'(p));
    assign symbol_hit = symbol_write & (symbol_port == 3'(p));
    assign first_hit = symbol_first & (symbol_port == 3'(p));
    assign sample_hit = sample_counted & (sample_port == 3'(p));
    assign start_hit = start_valid & (start_port == 3'(p));
    assign retire_hit = retire_valid & (retire_port == 3'(p));
    assign cancel[p] = command_hit & (command_code == COMMAND_DOWN) & ((port_state[p] == STATE_ACTIVATING) | (port_state[p] == STATE_TRACKING));
    assign enable = command_hit | symbol_hit | sample_hit | start_hit | retire_hit | activation_done[p] | (port_state[p] == STATE_STOPPING);
    assign correlated[p] = (correlate_count[p] >> activation_length[p]) != '0;
    assign block_last[p] = block_count[p] == block_length[p] - 7'd1;

    ec_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= STATE_DOWN;
        resume_mode <= 1'b0;
        counts <= 1'b0;
        symbol_next_word <= '0;
        symbol_next_field <= '0;
        sample_next_word <= '0;
        sample_next_field <= '0;
        samples <= '0;
        waited <= 1'b0;
        correlations <= '0;
        load_done <= 1'b0;
        blocks <= '0;
        activated <= 1'b0;
      end else begin
        activated <= 1'b0;

        // state
        if (cancel[p]) begin
          state <= STATE_STOPPING;
          counts <= 1'b0;
        end else if (command_hit & (state == STATE_DOWN) & ((command_code == COMMAND_ACTIVATE) | (command_code == COMMAND_RESUME))) begin
          state <= STATE_ACTIVATING;
          resume_mode <= command_code == COMMAND_RESUME;
          correlations <= '0;
          load_done <= 1'b0;
          blocks <= '0;
        end else if ((state == STATE_STOPPING) & ~in_flight[p]) begin
          state <= STATE_DOWN;
        end else if (retire_hit & retire_load & (state == STATE_ACTIVATING)) begin
          state <= STATE_TRACKING;
          activated <= 1'b1;
        end else if (start_hit & start_track & resume_mode & (state == STATE_ACTIVATING)) begin
          state <= STATE_TRACKING;
        end

        // counting from the first symbol
        if (first_hit & ~cancel[p]) begin
          counts <= 1'b1;
          samples <= '0;
          waited <= 1'b0;
          sample_next_word <= '0;
          sample_next_field <= '0;
        end

        if (symbol_hit)
          {symbol_next_word, symbol_next_field} <= advance(symbol_word, symbol_field);

        if (sample_hit) begin
          samples <= sample_number + 9'd1;
          waited <= sample_phase == PHASE_ACTIVE;
          {sample_next_word, sample_next_field} <= advance(sample_word, sample_field);
        end

        // pass counts
        if (start_hit & start_correlate & ~start_freeze)
          correlations <= correlations + 16'd1;
        if (start_hit & start_load)
          load_done <= 1'b1;
        if (start_hit & start_track & ~start_freeze)
          blocks <= block_last[p] ? '0 : blocks + 7'd1;
      end
    end
  end

endmodule
