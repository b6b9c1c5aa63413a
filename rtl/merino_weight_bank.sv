module merino_weight_bank
  import merino_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic [WSEL_WIDTH-1:0] write_vector,
  input  logic [PAIR_WIDTH-1:0] write_pair,
  input  logic [15:0]           write_data,
  input  logic [WSEL_WIDTH-1:0] read_vector,
  output logic [LANES*8-1:0]    read_data
);

  logic [LANES*8-1:0] vectors [WEIGHT_DEPTH];

  // one clock gate an element pair, opened once a reload
  for (genvar v = 0; v < WEIGHT_DEPTH; v++) begin : g_vector
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      logic        pair_write;
      logic        pair_clk;
      logic [15:0] pair_data;

      assign pair_write = write_enable & (write_vector == WSEL_WIDTH'(v)) & (write_pair == PAIR_WIDTH'(p));

      merino_clock_gate u_gate (
        .clk         (clk),
        .enable      (pair_write),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pair_data <= write_data;
      end

      assign vectors[v][p*16 +: 16] = pair_data;
    end
  end

  assign read_data = vectors[read_vector];

endmodule
