module ec_lane
  import ec_pkg::*;
#(
  parameter int PRODUCT_BITS = 25
) (
  input  logic clk,
  input  logic check_clk,
  input  logic rst_n,
  input  logic scan_en,

  // group clocks from the channel
  input  logic pin_clk,
  input  logic read_clk,
  input  logic product_clk,
  input  logic update_clk,
  input  logic spare_clk,
  input  logic write_clk,

  // macro pins, one cycle ahead
  input  logic read_enable,
  input  logic write_enable,
  input  logic [MEM_ADDR_BITS-1:0] read_address,
  input  logic [MEM_ADDR_BITS-1:0] write_address,
  input  logic write_clear,
  input  logic write_spare,
  input  logic write_coefficient,
  input  logic [WORD_BITS-1:0] coefficient_data,

  // products, with the read word
  input  logic product_enable,
  input  logic [SYMBOL_BITS-1:0] estimate_symbol,
  input  logic [SYMBOL_BITS-1:0] update_symbol,
  input  logic [RESIDUAL_BITS-1:0] error,

  // word update
  input  logic correlate,
  input  logic load,
  input  logic [3:0] activation_length,
  input  logic block_end,
  input  logic [2:0] step_size,

  output logic [WORD_BITS-1:0] read_word,
  output logic signed [PRODUCT_BITS-1:0] product,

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
  output logic bist_fail
);

  localparam int UPDATE_BITS = 21;

  // macro pin registers
  logic b_enable;
  logic [MEM_ADDR_BITS-1:0] b_address;
  logic a_enable;
  logic [MEM_ADDR_BITS-1:0] a_address;

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_enable <= 1'b0;
      b_address <= '0;
      a_enable <= 1'b0;
      a_address <= '0;
    end else begin
      b_enable <= read_enable;
      b_address <= read_address;
      a_enable <= write_enable;
      a_address <= write_address;
    end
  end

  logic [WORD_BITS-1:0] word_write;
  logic [WORD_BITS-1:0] macro_read_data;

  ec_sram u_sram (
    .clk             (clk),
    .check_clk       (check_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .a_enable        (a_enable),
    .a_write         (1'b1),
    .a_address       (a_address),
    .a_write_data    (word_write),
    .a_write_mask    ({MEM_DATA_BITS{1'b1}}),
    .a_read_data     (),
    .b_enable        (b_enable),
    .b_address       (b_address),
    .b_read_data     (macro_read_data),
    .bist_enable     (bist_enable),
    .bist_a_access   (bist_a_access),
    .bist_a_write    (bist_a_write),
    .bist_b_access   (bist_b_access),
    .bist_b_write    (bist_b_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // read data straight from the macro pins
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      read_word <= '0;
    else
      read_word <= macro_read_data;
  end

  // products
  logic signed [COEF_BITS-1:0] coefficient;
  logic signed [LEVEL_BITS-1:0] estimate_level;
  logic signed [LEVEL_BITS-1:0] update_level;
  logic signed [RESIDUAL_BITS-1:0] error_value;
  logic signed [PRODUCT_BITS-1:0] product_next;
  logic signed [UPDATE_BITS-1:0] update_next;

  assign coefficient = signed'(read_word[WORD_BITS-1:GRAD_BITS]);
  assign estimate_level = signed'({estimate_symbol, 1'b1});
  assign update_level = signed'({update_symbol, 1'b1});
  assign error_value = signed'(error);
  assign product_next = product_enable ? PRODUCT_BITS'(coefficient) * PRODUCT_BITS'(estimate_level) : '0;
  assign update_next = UPDATE_BITS'(error_value) * UPDATE_BITS'(update_level);

  logic [WORD_BITS-1:0] word_read;
  logic signed [UPDATE_BITS-1:0] update_product;

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      update_product <= '0;
      word_read <= '0;
    end else begin
      product <= product_next;
      update_product <= update_next;
      word_read <= read_word;
    end
  end

  // correlation sum
  logic signed [WORD_BITS:0] correlation_sum;
  logic signed [WORD_BITS-1:0] correlation;

  assign correlation_sum = (WORD_BITS+1)'(signed'(word_read)) + (WORD_BITS+1)'(update_product);

  always_comb begin
    if (correlation_sum > 33'sh0_7fff_ffff)
      correlation = 32'sh7fff_ffff;
    else if (correlation_sum < 33'sh1_8000_0000)
      correlation = 32'sh8000_0000;
    else
      correlation = correlation_sum[WORD_BITS-1:0];
  end

  // load of the scaled correlation
  logic signed [36:0] scaled;
  logic signed [COEF_BITS-1:0] loaded;

  always_comb begin
    if (activation_length <= 4'd10)
      scaled = 37'(signed'(word_read)) <<< (4'd10 - activation_length);
    else
      scaled = (37'(signed'(word_read)) + (37'sd1 <<< (activation_length - 4'd11))) >>> (activation_length - 4'd10);
    if (scaled > 37'sd524287)
      loaded = 20'sd524287;
    else if (scaled < -37'sd524288)
      loaded = -20'sd524288;
    else
      loaded = scaled[COEF_BITS-1:0];
  end

  // gradient step, round_6 then saturate to 12 bits
  logic signed [UPDATE_BITS-GRAD_SHIFT:0] rounded_update;
  logic signed [UPDATE_BITS-GRAD_SHIFT+1:0] gradient_sum;
  logic signed [GRAD_BITS-1:0] gradient;

  assign rounded_update = (UPDATE_BITS-GRAD_SHIFT+1)'(((UPDATE_BITS+1)'(update_product) + (UPDATE_BITS+1)'(32)) >>> GRAD_SHIFT);
  assign gradient_sum = (UPDATE_BITS-GRAD_SHIFT+2)'(signed'(word_read[GRAD_BITS-1:0])) + (UPDATE_BITS-GRAD_SHIFT+2)'(rounded_update);

  always_comb begin
    if (gradient_sum > (UPDATE_BITS-GRAD_SHIFT+2)'(2047))
      gradient = 12'sd2047;
    else if (gradient_sum < -(UPDATE_BITS-GRAD_SHIFT+2)'(2048))
      gradient = -12'sd2048;
    else
      gradient = gradient_sum[GRAD_BITS-1:0];
  end

  logic [WORD_BITS-1:0] word_updated;

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n)
      word_updated <= '0;
    else if (correlate)
      word_updated <= correlation;
    else if (load)
      word_updated <= {loaded, {GRAD_BITS{1'b0}}};
    else
      word_updated <= {word_read[WORD_BITS-1:GRAD_BITS], gradient};
  end

  // block end, round_S of the gradient into the coefficient
  logic signed [GRAD_BITS-1:0] block_gradient;
  logic signed [GRAD_BITS:0] gradient_half;
  logic signed [GRAD_BITS:0] gradient_step;
  logic signed [COEF_BITS:0] coefficient_sum;
  logic signed [COEF_BITS-1:0] coefficient_next;

  assign block_gradient = signed'(word_updated[GRAD_BITS-1:0]);
  assign gradient_half = (step_size == 3'd0) ? '0 : (GRAD_BITS+1)'(13'sd1 <<< (step_size - 3'd1));
  assign gradient_step = ((GRAD_BITS+1)'(block_gradient) + gradient_half) >>> step_size;
  assign coefficient_sum = (COEF_BITS+1)'(signed'(word_updated[WORD_BITS-1:GRAD_BITS])) + (COEF_BITS+1)'(gradient_step);

  always_comb begin
    if (coefficient_sum > 21'sd524287)
      coefficient_next = 20'sd524287;
    else if (coefficient_sum < -21'sd524288)
      coefficient_next = -20'sd524288;
    else
      coefficient_next = coefficient_sum[COEF_BITS-1:0];
  end

  logic [WORD_BITS-1:0] word_final;

  assign word_final = block_end ? {coefficient_next, {GRAD_BITS{1'b0}}} : word_updated;

  // a word due in cycle 0 waits here for cycle 1
  logic [WORD_BITS-1:0] word_spare;

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n)
      word_spare <= '0;
    else
      word_spare <= word_final;
  end

  // write data at the macro pins
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n)
      word_write <= '0;
    else if (write_coefficient)
      word_write <= coefficient_data;
    else if (write_clear)
      word_write <= '0;
    else if (write_spare)
      word_write <= word_spare;
    else
      word_write <= word_final;
  end

endmodule
