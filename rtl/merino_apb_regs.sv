module merino_apb_regs
  import merino_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // APB3
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CTRL
  output logic        ctrl_enable,
  output logic        ctrl_casc_en,
  output logic [1:0]  ctrl_format,

  // ERROR bits written with 1
  output logic [2:0]  error_clear,

  // core domain levels
  input  logic        core_rst,
  input  logic        loading,
  input  logic [2:0]  error_flags,
  input  logic        copy_enable
);

  localparam logic [9:0] INDEX_CTRL = 10'd0;
  localparam logic [9:0] INDEX_STATUS = 10'd1;
  localparam logic [9:0] INDEX_ERROR = 10'd2;
  localparam logic [9:0] INDEX_ID = 10'd3;
  localparam logic [31:0] ID = {16'h4D41, 8'(SLICES), 8'(WEIGHT_DEPTH)};
  localparam logic [3:0] REVISION = 4'd1;

  logic [5:0]  core_levels;
  logic [5:0]  core_levels_sync;
  logic [9:0]  index;
  logic        complete;
  logic        write;
  logic        respond;
  logic [31:0] read_value;

  // core domain levels through synchronizers
  assign core_levels = {copy_enable, error_flags, loading, core_rst};

  for (genvar i = 0; i < 6; i++) begin : g_sync
    merino_sync u_sync (
      .clk (clk),
      .d   (core_levels[i]),
      .q   (core_levels_sync[i])
    );
  end

  // access
  assign index = paddr[11:2];
  assign complete = psel & penable & pready;
  assign write = complete & pwrite;

  always_ff @(posedge clk) begin
    pready <= ~rst;
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_casc_en <= 1'b0;
      ctrl_format <= FORMAT_E4M3;
    end else if (write & (index == INDEX_CTRL)) begin
      ctrl_enable <= pwdata[0];
      ctrl_casc_en <= pwdata[1];
      ctrl_format <= pwdata[5:4];
    end
  end

  assign error_clear = (write & (index == INDEX_ERROR)) ? pwdata[2:0] : 3'd0;

  // read data
  always_comb begin
    case (index)
      INDEX_CTRL: read_value = {26'd0, ctrl_format, 2'd0, ctrl_casc_en, ctrl_enable};
      INDEX_STATUS: read_value = {24'd0, REVISION, 1'b0, core_levels_sync[5], core_levels_sync[1:0]};
      INDEX_ERROR: read_value = {29'd0, core_levels_sync[4:2]};
      INDEX_ID: read_value = ID;
      default: read_value = 32'd0;
    endcase
  end

  // response registered while the transfer waits for its last edge
  assign respond = psel & ~complete;

  always_ff @(posedge clk) begin
    prdata <= respond ? read_value : 32'd0;
    pslverr <= respond & (paddr[11:4] != 8'd0);
  end

endmodule
