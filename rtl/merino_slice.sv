module merino_slice
  import merino_pkg::*;
(
  input  logic                  clk,

  // operands, west edge
  input  logic                  op_valid,
  input  logic [LANES*8-1:0]    op_data,
  input  logic [7:0]            op_scale,
  input  logic [WSEL_WIDTH-1:0] op_wsel,
  input  logic                  op_bank,
  input  logic [1:0]            op_tag,
  input  logic                  op_first,

  // cascade, south in and north out
  input  logic                  casc_in_valid,
  input  logic                  casc_in_first,
  input  logic [1:0]            casc_in_tag,
  input  logic [31:0]           casc_in_data,
  output logic                  casc_out_valid,
  output logic                  casc_out_first,
  output logic [1:0]            casc_out_tag,
  output logic [31:0]           casc_out_data,

  // down chain, north in and south out
  input  logic                  down_in_rst,
  input  logic                  down_in_enable,
  input  logic                  down_in_casc_en,
  input  logic [1:0]            down_in_format,
  input  logic                  down_in_wr_valid,
  input  logic [HOP_WIDTH-1:0]  down_in_wr_hop,
  input  logic                  down_in_wr_bank,
  input  logic [WSEL_WIDTH-1:0] down_in_wr_vector,
  input  logic [PAIR_WIDTH-1:0] down_in_wr_pair,
  input  logic [15:0]           down_in_wr_data,
  output logic                  down_out_rst,
  output logic                  down_out_enable,
  output logic                  down_out_casc_en,
  output logic [1:0]            down_out_format,
  output logic                  down_out_wr_valid,
  output logic [HOP_WIDTH-1:0]  down_out_wr_hop,
  output logic                  down_out_wr_bank,
  output logic [WSEL_WIDTH-1:0] down_out_wr_vector,
  output logic [PAIR_WIDTH-1:0] down_out_wr_pair,
  output logic [15:0]           down_out_wr_data,

  // up chain, south in and north out
  input  logic                  up_in_rst,
  input  logic                  up_in_enable,
  input  logic [1:0]            up_in_format,
  output logic                  up_out_rst,
  output logic                  up_out_enable,
  output logic [1:0]            up_out_format,

  // scan, stitched in the layout
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // TO BE WRITTEN

endmodule
