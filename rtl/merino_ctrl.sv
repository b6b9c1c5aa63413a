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

  logic       core_run;
  logic       core_rst;
  logic       apb_run;
  logic       apb_rst;
  logic       ctrl_enable;
  logic       ctrl_casc_en;
  logic [1:0] ctrl_format;
  logic [2:0] error_clear;
  logic       req;
  logic       ack;
  logic       hold_enable;
  logic       hold_casc_en;
  logic [1:0] hold_format;
  logic [2:0] hold_clear;
  logic       copy_valid;
  logic       copy_enable;
  logic       copy_casc_en;
  logic [1:0] copy_format;
  logic       loading;
  logic       load_restart;
  logic       load_bank;
  logic       collision;
  logic [2:0] error_flags;

  // reset synchronizers
  merino_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_run)
  );

  assign core_rst = ~core_run;

  merino_sync u_apb_reset_sync (
    .clk (apb_pclk),
    .d   (apb_presetn),
    .q   (apb_run)
  );

  assign apb_rst = ~apb_run;

  // APB domain
  merino_apb_regs u_apb_regs (
    .clk          (apb_pclk),
    .rst          (apb_rst),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .ctrl_enable  (ctrl_enable),
    .ctrl_casc_en (ctrl_casc_en),
    .ctrl_format  (ctrl_format),
    .error_clear  (error_clear),
    .core_rst     (core_rst),
    .loading      (loading),
    .error_flags  (error_flags),
    .copy_enable  (copy_enable)
  );

  merino_ctrl_send u_send (
    .clk          (apb_pclk),
    .rst          (apb_rst),
    .ctrl_enable  (ctrl_enable),
    .ctrl_casc_en (ctrl_casc_en),
    .ctrl_format  (ctrl_format),
    .error_clear  (error_clear),
    .req          (req),
    .ack          (ack),
    .hold_enable  (hold_enable),
    .hold_casc_en (hold_casc_en),
    .hold_format  (hold_format),
    .hold_clear   (hold_clear)
  );

  // core domain
  merino_ctrl_receive u_receive (
    .clk          (clk),
    .rst          (core_rst),
    .req          (req),
    .ack          (ack),
    .hold_enable  (hold_enable),
    .hold_casc_en (hold_casc_en),
    .hold_format  (hold_format),
    .hold_clear   (hold_clear),
    .copy_valid   (copy_valid),
    .copy_enable  (copy_enable),
    .copy_casc_en (copy_casc_en),
    .copy_format  (copy_format),
    .error_events ({load_bank, load_restart, collision}),
    .error_flags  (error_flags)
  );

  merino_preload_seq u_preload (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .pl_valid     (pl_valid),
    .pl_ready     (pl_ready),
    .pl_first     (pl_first),
    .pl_data      (pl_data),
    .pl_bank      (pl_bank),
    .wr_valid     (down_out_wr_valid),
    .wr_hop       (down_out_wr_hop),
    .wr_bank      (down_out_wr_bank),
    .wr_vector    (down_out_wr_vector),
    .wr_pair      (down_out_wr_pair),
    .wr_data      (down_out_wr_data),
    .loading      (loading),
    .load_restart (load_restart),
    .load_bank    (load_bank)
  );

  // control launched beside the preload write
  always_ff @(posedge clk) begin
    down_out_rst <= core_rst | ~copy_valid;
    down_out_enable <= copy_enable;
    down_out_casc_en <= copy_casc_en;
    down_out_format <= copy_format;
  end

  // the top tile's enable and format are not needed here, only its reset
  merino_accumulator u_accumulator (
    .clk       (clk),
    .scan_en   (scan_en),
    .up_rst    (up_in_rst),
    .top_valid (top_valid),
    .top_first (top_first),
    .top_tag   (top_tag),
    .top_data  (top_data),
    .res_valid (res_valid),
    .res_tag   (res_tag),
    .res_data  (res_data),
    .collision (collision)
  );

  // scan chains are stitched in the layout
  assign scan_out = 2'd0;

endmodule
