module ec_bist_collar
  import ec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // broadcast from the bist controller
  input  logic bist_enable,
  input  logic bist_a_access,
  input  logic bist_a_write,
  input  logic bist_b_access,
  input  logic bist_b_write,
  input  logic [MEM_ADDR_BITS-1:0] bist_address,
  input  logic bist_data,
  input  logic [1:0] bist_background,
  input  logic bist_clear,

  // macro side
  output logic [MEM_DATA_BITS-1:0] pattern,
  input  logic [MEM_DATA_BITS-1:0] a_read_data,
  input  logic [MEM_DATA_BITS-1:0] b_read_data,

  output logic fail
);

  localparam logic [MEM_DATA_BITS-1:0] ALTERNATE = {(MEM_DATA_BITS/2){2'b10}};

  // data background
  logic polarity;
  logic [MEM_DATA_BITS-1:0] stripes;

  always_comb begin
    polarity = bist_data;
    stripes = '0;
    case (bist_background)
      BACKGROUND_CHECKER: begin
        stripes = ALTERNATE;
        polarity = bist_data ^ bist_address[0];
      end
      default: stripes = '0;
    endcase
    pattern = stripes ^ {MEM_DATA_BITS{polarity}};
  end

  // read data is compared one cycle after the read is issued
  logic compare_a;
  logic compare_b;
  logic [MEM_DATA_BITS-1:0] expected;

  // the collar runs only in a BIST run, and for the cycle that clears its compare flags
  logic collar_clk;

  ec_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (bist_enable | bist_clear | compare_a | compare_b),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_a <= 1'b0;
      compare_b <= 1'b0;
      expected <= '0;
    end else begin
      compare_a <= bist_enable & bist_a_access & ~bist_a_write;
      compare_b <= bist_enable & bist_b_access & ~bist_b_write;
      if (bist_enable)
        expected <= pattern;
    end
  end

  logic mismatch;

  assign mismatch = (compare_a & (a_read_data != expected)) | (compare_b & (b_read_data != expected));

  // sticky fail flag
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (bist_clear)
      fail <= 1'b0;
    else if (mismatch)
      fail <= 1'b1;
  end

endmodule
