module merino_mac
  import merino_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // operands, one field group a slice
  input  logic [SLICES-1:0]             op_valid,
  input  logic [SLICES*LANES*8-1:0]     op_data,
  input  logic [SLICES*8-1:0]           op_scale,
  input  logic [SLICES*WSEL_WIDTH-1:0]  op_wsel,
  input  logic [SLICES-1:0]             op_bank,
  input  logic [SLICES*2-1:0]           op_tag,
  input  logic [SLICES-1:0]             op_first,

  // preload
  input  logic                          pl_valid,
  output logic                          pl_ready,
  input  logic                          pl_first,
  input  logic [15:0]                   pl_data,
  input  logic                          pl_bank,

  // result
  output logic                          res_valid,
  output logic [1:0]                    res_tag,
  output logic [31:0]                   res_data,

  // cascade
  input  logic                          casc_in_valid,
  input  logic                          casc_in_first,
  input  logic [1:0]                    casc_in_tag,
  input  logic [31:0]                   casc_in_data,
  output logic                          casc_out_valid,
  output logic                          casc_out_first,
  output logic [1:0]                    casc_out_tag,
  output logic [31:0]                   casc_out_data,

  // APB3
  input  logic                          apb_pclk,
  input  logic                          apb_presetn,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // scan
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // cascade between tiles: index k is the input of tile k
  logic                 casc_valid [SLICES+1];
  logic                 casc_first [SLICES+1];
  logic [1:0]           casc_tag   [SLICES+1];
  logic [31:0]          casc_data  [SLICES+1];

  // down chain: index k is the input of tile k, index SLICES comes from the control region
  logic                  down_rst       [SLICES+1];
  logic                  down_enable    [SLICES+1];
  logic                  down_casc_en   [SLICES+1];
  logic [1:0]            down_format    [SLICES+1];
  logic                  down_wr_valid  [SLICES+1];
  logic [HOP_WIDTH-1:0]  down_wr_hop    [SLICES+1];
  logic                  down_wr_bank   [SLICES+1];
  logic [WSEL_WIDTH-1:0] down_wr_vector [SLICES+1];
  logic [PAIR_WIDTH-1:0] down_wr_pair   [SLICES+1];
  logic [15:0]           down_wr_data   [SLICES+1];

  // up chain: index k is the input of tile k, index SLICES goes to the control region
  logic                  up_rst    [SLICES+1];
  logic                  up_enable [SLICES+1];
  logic [1:0]            up_format [SLICES+1];

  // control region
  merino_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .pl_valid           (pl_valid),
    .pl_ready           (pl_ready),
    .pl_first           (pl_first),
    .pl_data            (pl_data),
    .pl_bank            (pl_bank),
    .res_valid          (res_valid),
    .res_tag            (res_tag),
    .res_data           (res_data),
    .top_valid          (casc_valid[SLICES]),
    .top_first          (casc_first[SLICES]),
    .top_tag            (casc_tag[SLICES]),
    .top_data           (casc_data[SLICES]),
    .down_out_rst       (down_rst[SLICES]),
    .down_out_enable    (down_enable[SLICES]),
    .down_out_casc_en   (down_casc_en[SLICES]),
    .down_out_format    (down_format[SLICES]),
    .down_out_wr_valid  (down_wr_valid[SLICES]),
    .down_out_wr_hop    (down_wr_hop[SLICES]),
    .down_out_wr_bank   (down_wr_bank[SLICES]),
    .down_out_wr_vector (down_wr_vector[SLICES]),
    .down_out_wr_pair   (down_wr_pair[SLICES]),
    .down_out_wr_data   (down_wr_data[SLICES]),
    .up_in_rst          (up_rst[SLICES]),
    .up_in_enable       (up_enable[SLICES]),
    .up_in_format       (up_format[SLICES]),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .scan_in            (scan_in[SCAN_CHAINS-1 -: 2]),
    .scan_out           (scan_out[SCAN_CHAINS-1 -: 2])
  );

  // low channel: cascade entry and the turn of the control chain
  merino_entry u_entry (
    .clk              (clk),
    .casc_in_valid    (casc_in_valid),
    .casc_in_first    (casc_in_first),
    .casc_in_tag      (casc_in_tag),
    .casc_in_data     (casc_in_data),
    .casc_out_valid   (casc_valid[0]),
    .casc_out_first   (casc_first[0]),
    .casc_out_tag     (casc_tag[0]),
    .casc_out_data    (casc_data[0]),
    .down_in_rst      (down_rst[0]),
    .down_in_enable   (down_enable[0]),
    .down_in_casc_en  (down_casc_en[0]),
    .down_in_format   (down_format[0]),
    .up_out_rst       (up_rst[0]),
    .up_out_enable    (up_enable[0]),
    .up_out_format    (up_format[0])
  );

  // sixteen tiles, south to north
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    merino_slice u_slice (
      .clk                (clk),
      .op_valid           (op_valid[k]),
      .op_data            (op_data[k*LANES*8 +: LANES*8]),
      .op_scale           (op_scale[k*8 +: 8]),
      .op_wsel            (op_wsel[k*WSEL_WIDTH +: WSEL_WIDTH]),
      .op_bank            (op_bank[k]),
      .op_tag             (op_tag[k*2 +: 2]),
      .op_first           (op_first[k]),
      .casc_in_valid      (casc_valid[k]),
      .casc_in_first      (casc_first[k]),
      .casc_in_tag        (casc_tag[k]),
      .casc_in_data       (casc_data[k]),
      .casc_out_valid     (casc_valid[k+1]),
      .casc_out_first     (casc_first[k+1]),
      .casc_out_tag       (casc_tag[k+1]),
      .casc_out_data      (casc_data[k+1]),
      .down_in_rst        (down_rst[k+1]),
      .down_in_enable     (down_enable[k+1]),
      .down_in_casc_en    (down_casc_en[k+1]),
      .down_in_format     (down_format[k+1]),
      .down_in_wr_valid   (down_wr_valid[k+1]),
      .down_in_wr_hop     (down_wr_hop[k+1]),
      .down_in_wr_bank    (down_wr_bank[k+1]),
      .down_in_wr_vector  (down_wr_vector[k+1]),
      .down_in_wr_pair    (down_wr_pair[k+1]),
      .down_in_wr_data    (down_wr_data[k+1]),
      .down_out_rst       (down_rst[k]),
      .down_out_enable    (down_enable[k]),
      .down_out_casc_en   (down_casc_en[k]),
      .down_out_format    (down_format[k]),
      .down_out_wr_valid  (down_wr_valid[k]),
      .down_out_wr_hop    (down_wr_hop[k]),
      .down_out_wr_bank   (down_wr_bank[k]),
      .down_out_wr_vector (down_wr_vector[k]),
      .down_out_wr_pair   (down_wr_pair[k]),
      .down_out_wr_data   (down_wr_data[k]),
      .up_in_rst          (up_rst[k]),
      .up_in_enable       (up_enable[k]),
      .up_in_format       (up_format[k]),
      .up_out_rst         (up_rst[k+1]),
      .up_out_enable      (up_enable[k+1]),
      .up_out_format      (up_format[k+1]),
      .scan_en            (scan_en),
      .scan_in            (scan_in[k*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
      .scan_out           (scan_out[k*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
    );
  end

  assign casc_out_valid = casc_valid[SLICES];
  assign casc_out_first = casc_first[SLICES];
  assign casc_out_tag = casc_tag[SLICES];
  assign casc_out_data = casc_data[SLICES];

endmodule
