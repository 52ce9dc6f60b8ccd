module ec_history
  import ec_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic clk,
  input  logic check_clk,
  input  logic rst_n,
  input  logic scan_en,

  // symbol writes
  input  logic symbol_write,
  input  logic [2:0] symbol_port,
  input  logic [4:0] symbol_word,
  input  logic [3:0] symbol_field,
  input  logic [SYMBOL_BITS-1:0] symbol_code,

  // pass reads, newest window symbol in start_word at field 11 - start_offset
  input  logic start,
  input  logic [2:0] start_port,
  input  logic [4:0] start_word,
  input  logic [3:0] start_offset,

  output logic window_valid,
  output logic [(LANES+2)*SYMBOL_BITS-1:0] window,

  // bist broadcast
  input  logic bist_enable,
  input  logic bist_a_access,
  input  logic bist_a_write,
  input  logic bist_b_access,
  input  logic bist_b_write,
  input  logic [MEM_ADDR_BITS-1:0] bist_address,
  input  logic bist_data,
  input  logic [1:0] bist_background,
  input  logic bist_clear,
  output logic [1:0] bist_fail
);

  localparam int GROUPS = taps_per_lane(LANES);
  localparam int SPAN = LANES + 2;
  localparam int WORDS = (LANES * GROUPS + SYMBOLS_PER_WORD) / SYMBOLS_PER_WORD + 1;
  localparam int A_WORDS = WORDS - GROUPS - 1;
  localparam int LEAD = (A_WORDS > 2) ? 4 : 3;
  localparam int A_DEPTH = (A_WORDS < LEAD - 1) ? A_WORDS : LEAD - 1;
  localparam int B_DEPTH = b_depth();
  localparam int QUEUE = A_WORDS + 3;
  localparam int SYMBOL_FIELDS = SYMBOLS_PER_WORD * SYMBOL_BITS;
  localparam int STEP = LANES - SYMBOLS_PER_WORD;

  // oldest port b word still in use, counted back from the newest
  function automatic int b_depth();
    int depth;
    int base;
    depth = 0;
    for (int j = 0; j < GROUPS; j++) begin
      base = (LANES * j) / SYMBOLS_PER_WORD;
      if (base < A_WORDS)
        base = A_WORDS;
      if (j + LEAD - 2 + A_WORDS - base + 1 > depth)
        depth = j + LEAD - 2 + A_WORDS - base + 1;
    end
    return depth;
  endfunction

  // group clocks
  logic control_clk;
  logic queue_clk;
  logic a_data_clk;
  logic b_data_clk;
  logic window_clk;

  logic reading;
  logic aligning;
  logic a_read;
  logic a_enable_low;
  logic a_enable_high;
  logic b_enable;
  logic a_capture;
  logic b_capture;
  logic [QUEUE-1:0] queue_valid;

  ec_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start | reading | aligning | window_valid | a_capture | b_capture | a_enable_low | a_enable_high | b_enable | queue_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  ec_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (symbol_write | queue_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  ec_clock_gate u_a_data_gate (
    .clk         (clk),
    .enable      (a_capture),
    .test_enable (scan_en),
    .gated_clk   (a_data_clk)
  );

  ec_clock_gate u_b_data_gate (
    .clk         (clk),
    .enable      (b_capture | aligning),
    .test_enable (scan_en),
    .gated_clk   (b_data_clk)
  );

  ec_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (aligning),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // pass reads, one port a word at the start and one port b word a cycle
  logic [4:0] read_step;
  logic [2:0] read_port;
  logic [4:0] read_newest;
  logic [3:0] pass_offset;
  logic [4:0] next_step;
  logic next_reading;
  logic next_a_read;
  logic [MEM_ADDR_BITS-1:0] next_a_address;
  logic [MEM_ADDR_BITS-1:0] next_b_address;

  always_comb begin
    next_step = read_step + 5'd1;
    next_reading = reading & (read_step != 5'(GROUPS));
    next_a_read = next_reading & (next_step < 5'(A_WORDS));
    next_a_address = {read_port, read_newest - next_step};
    next_b_address = {read_port, read_newest - 5'(A_WORDS) - next_step};
    if (start) begin
      next_step = '0;
      next_reading = 1'b1;
      next_a_read = 1'b1;
      next_a_address = {start_port, start_word};
      next_b_address = {start_port, start_word - 5'(A_WORDS)};
    end
  end

  // symbol write queue, head first
  logic [QUEUE-1:0][MEM_ADDR_BITS-1:0] queue_address;
  logic [QUEUE-1:0][3:0] queue_field;
  logic [QUEUE-1:0][SYMBOL_BITS-1:0] queue_code;
  logic write_head;

  // port a is free, and port b is not on the same word
  assign write_head = queue_valid[0] & ~next_a_read & ~(next_reading & (next_b_address == queue_address[0]));

  logic [QUEUE-1:0] kept_valid;
  logic [QUEUE-1:0][MEM_ADDR_BITS-1:0] kept_address;
  logic [QUEUE-1:0][3:0] kept_field;
  logic [QUEUE-1:0][SYMBOL_BITS-1:0] kept_code;
  logic [QUEUE-1:0] push_here;

  always_comb begin
    kept_valid = queue_valid;
    kept_address = queue_address;
    kept_field = queue_field;
    kept_code = queue_code;
    if (write_head) begin
      kept_valid = queue_valid >> 1;
      for (int i = 0; i < QUEUE - 1; i++) begin
        kept_address[i] = queue_address[i+1];
        kept_field[i] = queue_field[i+1];
        kept_code[i] = queue_code[i+1];
      end
    end
    for (int i = 0; i < QUEUE; i++)
      push_here[i] = symbol_write & ~kept_valid[i] & ((i == 0) | kept_valid[(i + QUEUE - 1) % QUEUE]);
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_address <= '0;
      queue_field <= '0;
      queue_code <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_valid[i] <= kept_valid[i] | push_here[i];
        queue_address[i] <= push_here[i] ? {symbol_port, symbol_word} : kept_address[i];
        queue_field[i] <= push_here[i] ? symbol_field : kept_field[i];
        queue_code[i] <= push_here[i] ? symbol_code : kept_code[i];
      end
    end
  end

  // macro pin registers
  logic a_write;
  logic [MEM_ADDR_BITS-1:0] a_address;
  logic [SYMBOL_BITS-1:0] write_code;
  logic [SYMBOLS_PER_WORD-1:0] write_fields;
  logic [MEM_ADDR_BITS-1:0] b_address;
  logic [SYMBOLS_PER_WORD-1:0] head_fields;

  always_comb begin
    head_fields = '0;
    head_fields[queue_field[0]] = 1'b1;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_step <= '0;
      read_port <= '0;
      read_newest <= '0;
      pass_offset <= '0;
      a_read <= 1'b0;
      a_enable_low <= 1'b0;
      a_enable_high <= 1'b0;
      a_write <= 1'b0;
      a_address <= '0;
      write_code <= '0;
      write_fields <= '0;
      b_enable <= 1'b0;
      b_address <= '0;
      a_capture <= 1'b0;
      b_capture <= 1'b0;
    end else begin
      reading <= next_reading;
      read_step <= next_step;
      if (start) begin
        read_port <= start_port;
        read_newest <= start_word;
        pass_offset <= start_offset;
      end
      a_read <= next_a_read;
      a_enable_low <= next_a_read | (write_head & (|head_fields[6:0]));
      a_enable_high <= next_a_read | (write_head & (|head_fields[11:6]));
      a_write <= ~next_a_read;
      a_address <= next_a_read ? next_a_address : queue_address[0];
      if (write_head) begin
        write_code <= queue_code[0];
        write_fields <= head_fields;
      end
      b_enable <= next_reading;
      b_address <= next_b_address;
      a_capture <= a_read;
      b_capture <= b_enable;
    end
  end

  // symbol in every field, the mask picks one
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_data = {4'b0, {SYMBOLS_PER_WORD{write_code}}};

  always_comb begin
    write_mask = '0;
    for (int f = 0; f < SYMBOLS_PER_WORD; f++)
      write_mask[f*SYMBOL_BITS +: SYMBOL_BITS] = {SYMBOL_BITS{write_fields[f]}};
  end

  logic [63:0] a_read_data;
  logic [63:0] b_read_data;

  ec_sram u_sram_low (
    .clk             (clk),
    .check_clk       (check_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .a_enable        (a_enable_low),
    .a_write         (a_write),
    .a_address       (a_address),
    .a_write_data    (write_data[31:0]),
    .a_write_mask    (write_mask[31:0]),
    .a_read_data     (a_read_data[31:0]),
    .b_enable        (b_enable),
    .b_address       (b_address),
    .b_read_data     (b_read_data[31:0]),
    .bist_enable     (bist_enable),
    .bist_a_access   (bist_a_access),
    .bist_a_write    (bist_a_write),
    .bist_b_access   (bist_b_access),
    .bist_b_write    (bist_b_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[0])
  );

  ec_sram u_sram_high (
    .clk             (clk),
    .check_clk       (check_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .a_enable        (a_enable_high),
    .a_write         (a_write),
    .a_address       (a_address),
    .a_write_data    (write_data[63:32]),
    .a_write_mask    (write_mask[63:32]),
    .a_read_data     (a_read_data[63:32]),
    .b_enable        (b_enable),
    .b_address       (b_address),
    .b_read_data     (b_read_data[63:32]),
    .bist_enable     (bist_enable),
    .bist_a_access   (bist_a_access),
    .bist_a_write    (bist_a_write),
    .bist_b_access   (bist_b_access),
    .bist_b_write    (bist_b_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[1])
  );

  // read data registered at the pins, then kept for the aligner
  logic [A_DEPTH-1:0][SYMBOL_FIELDS-1:0] a_words;
  logic [B_DEPTH-1:0][SYMBOL_FIELDS-1:0] b_words;

  always_ff @(posedge a_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_words <= '0;
    end else begin
      a_words[0] <= a_read_data[SYMBOL_FIELDS-1:0];
      for (int k = 1; k < A_DEPTH; k++)
        a_words[k] <= a_words[k-1];
    end
  end

  // port b words move one place a cycle, so their place follows from the time
  always_ff @(posedge b_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_words <= '0;
    end else begin
      b_words[0] <= b_read_data[SYMBOL_FIELDS-1:0];
      for (int k = 1; k < B_DEPTH; k++)
        b_words[k] <= b_words[k-1];
    end
  end

  // aligner
  logic [4:0] align_group;
  logic [3:0] align_offset;
  logic [4:0] align_base;
  logic [2:0] align_lag;
  logic align_start;

  assign align_start = reading & (read_step == 5'(LEAD - 1));

  logic [2:0] a_newest;

  always_comb begin
    if (align_group + 5'(LEAD) >= 5'(A_WORDS + 1))
      a_newest = 3'(A_WORDS - 1);
    else
      a_newest = 3'(align_group + 5'(LEAD) - 5'd2);
  end

  logic [2:0][SYMBOL_FIELDS-1:0] window_words;
  logic [3*SYMBOLS_PER_WORD-1:0][SYMBOL_BITS-1:0] stream;
  logic [SPAN-1:0][SYMBOL_BITS-1:0] aligned;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      window_words[i] = '0;
      if (align_base + 5'(i) < 5'(A_WORDS)) begin
        for (int k = 0; k < A_DEPTH; k++)
          if (int'(a_newest) - int'(align_base) - i == k)
            window_words[i] = a_words[k];
      end else begin
        for (int k = 0; k < B_DEPTH; k++)
          if (int'(align_lag) - i == k)
            window_words[i] = b_words[k];
      end
    end
    for (int v = 0; v < 3 * SYMBOLS_PER_WORD; v++)
      stream[v] = window_words[v / SYMBOLS_PER_WORD][(SYMBOLS_PER_WORD - 1 - v % SYMBOLS_PER_WORD) * SYMBOL_BITS +: SYMBOL_BITS];
    for (int t = 0; t < SPAN; t++)
      aligned[t] = stream[6'(align_offset) + 6'(t)];
  end

  logic [4:0] offset_sum;
  logic offset_carry;

  assign offset_sum = 5'(align_offset) + 5'(STEP);
  assign offset_carry = offset_sum >= 5'(SYMBOLS_PER_WORD);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligning <= 1'b0;
      align_group <= '0;
      align_offset <= '0;
      align_base <= '0;
      align_lag <= '0;
      window_valid <= 1'b0;
    end else begin
      window_valid <= aligning;
      if (align_start) begin
        aligning <= 1'b1;
        align_group <= '0;
        align_offset <= pass_offset;
        align_base <= '0;
        align_lag <= 3'(LEAD + A_WORDS - 2);
      end else if (aligning) begin
        aligning <= align_group != 5'(GROUPS - 1);
        align_group <= align_group + 5'd1;
        align_offset <= offset_carry ? 4'(offset_sum - 5'(SYMBOLS_PER_WORD)) : offset_sum[3:0];
        align_base <= align_base + 5'd1 + 5'(offset_carry);
        align_lag <= align_lag - 3'(offset_carry);
      end
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n)
      window <= '0;
    else
      window <= aligned;
  end

  // a queued symbol is never inside the window of a word being read
  function automatic logic in_window(input logic [4:0] word_index, input logic [3:0] field, input logic [3:0] offset);
    int position;
    position = int'(word_index) * SYMBOLS_PER_WORD + SYMBOLS_PER_WORD - 1 - int'(field);
    return position >= int'(offset) && position < int'(offset) + WINDOW;
  endfunction

  logic [QUEUE-1:0] b_hazard;
  logic [QUEUE-1:0] a_hazard;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      b_hazard[i] = queue_valid[i] & b_enable & (queue_address[i] == b_address) & in_window(5'(A_WORDS) + read_step, queue_field[i], pass_offset);
      a_hazard[i] = queue_valid[i] & a_read & (queue_address[i] == a_address) & in_window(read_step, queue_field[i], pass_offset);
    end
  end

  unwritten_symbol_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(|b_hazard) && !(|a_hazard));

  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(symbol_write && (&queue_valid) && !write_head));

endmodule
