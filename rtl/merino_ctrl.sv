module merino_ctrl
  import merino_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // preload port
  input  logic                  pl_valid,
  output logic                  pl_ready,
  input  logic                  pl_first,
  input  logic [15:0]           pl_data,
  input  logic                  pl_bank,

  // result port
  output logic                  res_valid,
  output logic [1:0]            res_tag,
  output logic [31:0]           res_data,

  // cascade out of the top tile
  input  logic                  top_valid,
  input  logic                  top_first,
  input  logic [1:0]            top_tag,
  input  logic [31:0]           top_data,

  // down chain into tile 15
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

  // up chain out of tile 15
  input  logic                  up_in_rst,
  input  logic                  up_in_enable,
  input  logic [1:0]            up_in_format,

  // APB3
  input  logic                  apb_pclk,
  input  logic                  apb_presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // scan: chain 0 on clk, chain 1 on apb_pclk, stitched in the layout
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  // TO BE WRITTEN

endmodule
