package ec_pkg;

  // ports and taps
  localparam int PORTS = 8;
  localparam int TAPS = 240;
  localparam int WINDOW = TAPS + 2;

  // number formats
  localparam int SAMPLE_BITS = 14;
  localparam int RESIDUAL_BITS = 16;
  localparam int SYMBOL_BITS = 5;
  localparam int LEVEL_BITS = 6;
  localparam int COEF_BITS = 20;
  localparam int GRAD_BITS = 12;
  localparam int WORD_BITS = 32;
  localparam int COEF_FRACTION = 10;
  localparam int GRAD_SHIFT = 6;
  localparam int ACC_BITS = 34;

  // history layout
  localparam int SYMBOLS_PER_WORD = 12;
  localparam int HISTORY_WORDS = 32;
  localparam int HISTORY_SYMBOLS = SYMBOLS_PER_WORD * HISTORY_WORDS;

  // memory geometry
  localparam int MEM_ADDR_BITS = 8;
  localparam int MEM_DATA_BITS = 32;

  // port states as read from the state register
  localparam logic [1:0] STATE_DOWN = 2'd0;
  localparam logic [1:0] STATE_ACTIVATING = 2'd1;
  localparam logic [1:0] STATE_TRACKING = 2'd2;
  localparam logic [1:0] STATE_STOPPING = 2'd3;

  // state commands
  localparam logic [1:0] COMMAND_DOWN = 2'd0;
  localparam logic [1:0] COMMAND_ACTIVATE = 2'd1;
  localparam logic [1:0] COMMAND_RESUME = 2'd2;

  // bist data backgrounds
  localparam logic [1:0] BACKGROUND_SOLID = 2'd0;
  localparam logic [1:0] BACKGROUND_CHECKER = 2'd2;

  function automatic int taps_per_lane(input int lanes);
    return (TAPS + lanes - 1) / lanes;
  endfunction

endpackage
