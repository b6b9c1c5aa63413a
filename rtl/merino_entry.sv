module merino_entry (
  input  logic        clk,

  // cascade from the block below, to tile 0
  input  logic        casc_in_valid,
  input  logic        casc_in_first,
  input  logic [1:0]  casc_in_tag,
  input  logic [31:0] casc_in_data,
  output logic        casc_out_valid,
  output logic        casc_out_first,
  output logic [1:0]  casc_out_tag,
  output logic [31:0] casc_out_data,

  // down chain out of tile 0
  input  logic        down_in_rst,
  input  logic        down_in_enable,
  input  logic        down_in_casc_en,
  input  logic [1:0]  down_in_format,

  // up chain into tile 0
  output logic        up_out_rst,
  output logic        up_out_enable,
  output logic [1:0]  up_out_format
);

  // the cascade input of a wavefront reaches tile 0 seven edges after its operands
  localparam int JOIN_DELAY = 7;

  logic casc_en;
  logic join_enable [JOIN_DELAY];

  // chain turn
  always_ff @(posedge clk) begin
    up_out_rst <= down_in_rst;
    up_out_enable <= down_in_enable;
    up_out_format <= down_in_format;
    casc_en <= down_in_casc_en;
  end

  // CASC_EN and the reset are delayed to the cascade input of the wavefront that tile 0
  // samples with them, so that a change or a reset release never joins a wavefront's
  // cascade sum to only part of its slices
  always_ff @(posedge clk) begin
    join_enable[0] <= casc_en & ~up_out_rst;
    for (int i = 1; i < JOIN_DELAY; i++) begin
      join_enable[i] <= join_enable[i-1];
    end
  end

  // cascade entry: the input is not registered here, tile 0 takes it in C1
  assign casc_out_valid = casc_in_valid & join_enable[JOIN_DELAY-1];
  assign casc_out_first = casc_in_first;
  assign casc_out_tag = casc_in_tag;
  assign casc_out_data = casc_in_data;

endmodule
