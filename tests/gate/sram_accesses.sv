`timescale 1ns / 1ps

// bound into every macro: the edges at each clock pin and the toggles at the other inputs
// over the power window, by the levels of the port's enables; tracing is off to keep the
// counters out of the SAIF file

/* verilator tracing_off */

module sram_port_accesses #(
  parameter string PORT = "A"
) (
  input logic        CLK,
  input logic        MEN,
  input logic        WEN,
  input logic        REN,
  input logic [7:0]  ADDR,
  input logic [31:0] DIN,
  input logic [31:0] BM,
  input logic        DLY,
  input logic        BIST_CLK,
  input logic        BIST_EN,
  input logic        BIST_MEN,
  input logic        BIST_WEN,
  input logic        BIST_REN,
  input logic [7:0]  BIST_ADDR,
  input logic [31:0] BIST_DIN,
  input logic [31:0] BIST_BM
);

  // the window
  real from_ns;
  real to_ns;
  bit  counting;

  initial counting = $value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns);

  function automatic bit in_window();
    return counting && $realtime >= from_ns && $realtime < to_ns;
  endfunction

  // clock edges, by the enables of their own port
  localparam int FUNCTIONAL = 0;
  localparam int BIST = 1;
  localparam int RISE = 0;
  localparam int FALL = 1;

  int unsigned edges [2][2][8];
  logic [2:0] functional_state;
  logic [2:0] bist_state;

  assign functional_state = {MEN, WEN, REN};
  assign bist_state = {BIST_MEN, BIST_WEN, BIST_REN};

  always @(posedge CLK) if (in_window()) edges[FUNCTIONAL][RISE][functional_state]++;
  always @(negedge CLK) if (in_window()) edges[FUNCTIONAL][FALL][functional_state]++;
  always @(posedge BIST_CLK) if (in_window()) edges[BIST][RISE][bist_state]++;
  always @(negedge BIST_CLK) if (in_window()) edges[BIST][FALL][bist_state]++;

  // toggles of the other inputs, by the enables after the change
  localparam int GROUPS = 14;
  localparam int FIRST_BIST = 7;
  localparam string NAMES [GROUPS] = '{"ADDR", "DIN", "BM", "MEN", "WEN", "REN", "DLY",
                                       "BIST_EN", "BIST_ADDR", "BIST_DIN", "BIST_BM", "BIST_MEN",
                                       "BIST_WEN", "BIST_REN"};

  int unsigned toggles [GROUPS][2][8];
  logic [31:0] previous [GROUPS];
  logic [31:0] present [GROUPS];

  assign present = '{32'(ADDR), DIN, BM, 32'(MEN), 32'(WEN), 32'(REN), 32'(DLY),
                     32'(BIST_EN), 32'(BIST_ADDR), BIST_DIN, BIST_BM, 32'(BIST_MEN),
                     32'(BIST_WEN), 32'(BIST_REN)};

  always @(ADDR or DIN or BM or MEN or WEN or REN or DLY or BIST_EN or BIST_ADDR or BIST_DIN or
           BIST_BM or BIST_MEN or BIST_WEN or BIST_REN) begin
    if (in_window())
      for (int group = 0; group < GROUPS; group++) begin
        automatic logic [2:0] state = group < FIRST_BIST ? functional_state : bist_state;
        toggles[group][RISE][state] += $countones(present[group] & ~previous[group]);
        toggles[group][FALL][state] += $countones(~present[group] & previous[group]);
      end
    previous = present;
  end

  // one line a pin and edge: path, pin, edge, the enables that index the counts, 8 counts
  function automatic string counts(int unsigned values [8]);
    string text = "";
    foreach (values[state]) text = {text, $sformatf(" %0d", values[state])};
    return text;
  endfunction

  string path;
  string functional_pins;
  string bist_pins;
  string state_pins;

  initial begin
    $sformat(path, "%m");
    functional_pins = $sformatf("%s_MEN,%s_WEN,%s_REN", PORT, PORT, PORT);
    bist_pins = $sformatf("%s_BIST_MEN,%s_BIST_WEN,%s_BIST_REN", PORT, PORT, PORT);
  end

  final if (counting) begin
    $display("SRAM COUNT %s %s_CLK rise %s%s", path, PORT, functional_pins, counts(edges[FUNCTIONAL][RISE]));
    $display("SRAM COUNT %s %s_CLK fall %s%s", path, PORT, functional_pins, counts(edges[FUNCTIONAL][FALL]));
    $display("SRAM COUNT %s %s_BIST_CLK rise %s%s", path, PORT, bist_pins, counts(edges[BIST][RISE]));
    $display("SRAM COUNT %s %s_BIST_CLK fall %s%s", path, PORT, bist_pins, counts(edges[BIST][FALL]));
    for (int group = 0; group < GROUPS; group++) begin
      state_pins = group < FIRST_BIST ? functional_pins : bist_pins;
      $display("SRAM COUNT %s %s_%s rise %s%s", path, PORT, NAMES[group], state_pins, counts(toggles[group][RISE]));
      $display("SRAM COUNT %s %s_%s fall %s%s", path, PORT, NAMES[group], state_pins, counts(toggles[group][FALL]));
    end
  end

endmodule

module sram_accesses (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [7:0]  A_ADDR,
  input logic [31:0] A_DIN,
  input logic [31:0] A_BM,
  input logic        A_DLY,
  input logic        A_BIST_CLK,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic [7:0]  A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN,
  input logic [31:0] A_BIST_BM,
  input logic        B_CLK,
  input logic        B_MEN,
  input logic        B_WEN,
  input logic        B_REN,
  input logic [7:0]  B_ADDR,
  input logic [31:0] B_DIN,
  input logic [31:0] B_BM,
  input logic        B_DLY,
  input logic        B_BIST_CLK,
  input logic        B_BIST_EN,
  input logic        B_BIST_MEN,
  input logic        B_BIST_WEN,
  input logic        B_BIST_REN,
  input logic [7:0]  B_BIST_ADDR,
  input logic [31:0] B_BIST_DIN,
  input logic [31:0] B_BIST_BM
);

  sram_port_accesses #(.PORT("A")) u_port_a (
    .CLK (A_CLK), .MEN (A_MEN), .WEN (A_WEN), .REN (A_REN), .ADDR (A_ADDR), .DIN (A_DIN), .BM (A_BM),
    .DLY (A_DLY), .BIST_CLK (A_BIST_CLK), .BIST_EN (A_BIST_EN), .BIST_MEN (A_BIST_MEN),
    .BIST_WEN (A_BIST_WEN), .BIST_REN (A_BIST_REN), .BIST_ADDR (A_BIST_ADDR), .BIST_DIN (A_BIST_DIN),
    .BIST_BM (A_BIST_BM)
  );

  sram_port_accesses #(.PORT("B")) u_port_b (
    .CLK (B_CLK), .MEN (B_MEN), .WEN (B_WEN), .REN (B_REN), .ADDR (B_ADDR), .DIN (B_DIN), .BM (B_BM),
    .DLY (B_DLY), .BIST_CLK (B_BIST_CLK), .BIST_EN (B_BIST_EN), .BIST_MEN (B_BIST_MEN),
    .BIST_WEN (B_BIST_WEN), .BIST_REN (B_BIST_REN), .BIST_ADDR (B_BIST_ADDR), .BIST_DIN (B_BIST_DIN),
    .BIST_BM (B_BIST_BM)
  );

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_accesses u_accesses (.*);
