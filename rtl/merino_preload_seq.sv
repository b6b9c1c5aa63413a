module merino_preload_seq
  import merino_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  scan_en,

  // preload port
  input  logic                  pl_valid,
  output logic                  pl_ready,
  input  logic                  pl_first,
  input  logic [15:0]           pl_data,
  input  logic                  pl_bank,

  // write launched into the down chain
  output logic                  wr_valid,
  output logic [HOP_WIDTH-1:0]  wr_hop,
  output logic                  wr_bank,
  output logic [WSEL_WIDTH-1:0] wr_vector,
  output logic [PAIR_WIDTH-1:0] wr_pair,
  output logic [15:0]           wr_data,

  // status and error events
  output logic                  loading,
  output logic                  load_restart,
  output logic                  load_bank
);

  logic                  beat;
  logic                  start;
  logic [HOP_WIDTH-1:0]  slice;
  logic [WSEL_WIDTH-1:0] vector;
  logic [PAIR_WIDTH-1:0] pair;
  logic                  bank;
  logic [HOP_WIDTH-1:0]  beat_slice;
  logic [WSEL_WIDTH-1:0] beat_vector;
  logic [PAIR_WIDTH-1:0] beat_pair;
  logic                  beat_bank;
  logic                  last_pair;
  logic                  last_vector;
  logic                  last_slice;
  logic                  write_clk;

  always_ff @(posedge clk) begin
    pl_ready <= ~core_rst;
  end

  assign beat = pl_valid & pl_ready;
  assign start = pl_first | ~loading;

  // position of the beat
  assign beat_slice = pl_first ? '0 : slice;
  assign beat_vector = pl_first ? '0 : vector;
  assign beat_pair = pl_first ? '0 : pair;
  assign beat_bank = start ? pl_bank : bank;

  assign last_pair = beat_pair == PAIR_WIDTH'(PAIRS - 1);
  assign last_vector = beat_vector == WSEL_WIDTH'(WEIGHT_DEPTH - 1);
  assign last_slice = beat_slice == HOP_WIDTH'(SLICES - 1);

  // beat count: slice, vector, pair
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slice <= '0;
      vector <= '0;
      pair <= '0;
      loading <= 1'b0;
    end else if (beat) begin
      pair <= last_pair ? '0 : beat_pair + 1'b1;
      if (last_pair) begin
        vector <= last_vector ? '0 : beat_vector + 1'b1;
      end else begin
        vector <= beat_vector;
      end
      if (last_pair & last_vector) begin
        slice <= last_slice ? '0 : beat_slice + 1'b1;
      end else begin
        slice <= beat_slice;
      end
      loading <= ~(last_pair & last_vector & last_slice);
    end
  end

  // bank of the load, taken from its beat 0
  always_ff @(posedge clk) begin
    if (beat & start) begin
      bank <= pl_bank;
    end
  end

  assign load_restart = beat & pl_first & loading;
  assign load_bank = beat & ~start & (pl_bank != bank);

  // launch
  always_ff @(posedge clk) begin
    wr_valid <= beat;
  end

  merino_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_hop <= HOP_WIDTH'(SLICES - 1) - beat_slice;
    wr_bank <= beat_bank;
    wr_vector <= beat_vector;
    wr_pair <= beat_pair;
    wr_data <= pl_data;
  end

endmodule
