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

  // operand capture
  logic                  accept;
  logic                  operand_clk;
  logic                  s0_valid;
  logic [LANES*8-1:0]    s0_data;
  logic [7:0]            s0_scale;
  logic [LANES*8-1:0]    s0_weight;
  logic [1:0]            s0_tag;
  logic                  s0_first;
  logic [1:0]            s0_format;

  assign accept = op_valid & up_in_enable & ~up_in_rst;

  // the selected weight vector is read at the port and captured with the operands,
  // so that the 16-way bank multiplexer stays out of the multiplier's stage
  logic [LANES*8-1:0] weight_read;

  merino_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    s0_valid <= accept;
  end

  always_ff @(posedge operand_clk) begin
    s0_data <= op_data;
    s0_scale <= op_scale;
    s0_weight <= weight_read;
    s0_tag <= op_tag;
    s0_first <= op_first;
    s0_format <= up_in_format;
  end

  // first and tag beside the product path, s1 to s6
  logic [2:0] side [6];

  always_ff @(posedge clk) begin
    side[0] <= {s0_first, s0_tag};
    for (int i = 1; i < 6; i++) begin
      side[i] <= side[i-1];
    end
  end

  // down chain
  logic                  down_clk;
  logic                  write_here;
  logic                  down_rst;
  logic                  down_enable;
  logic                  down_casc_en;
  logic [1:0]            down_format;
  logic                  down_wr_valid;
  logic [HOP_WIDTH-1:0]  down_wr_hop;
  logic                  down_wr_bank;
  logic [WSEL_WIDTH-1:0] down_wr_vector;
  logic [PAIR_WIDTH-1:0] down_wr_pair;
  logic [15:0]           down_wr_data;

  merino_clock_gate u_down_gate (
    .clk         (clk),
    .enable      (down_in_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (down_clk)
  );

  // a write at hop zero goes into the bank at the edge that the chain register takes it, so that
  // operands sampled by slice k from edge p + 17 - k on read it at the port
  assign write_here = down_in_wr_valid & (down_in_wr_hop == '0);

  // the hop count is tested before the register, so that the south edge is driven by registers alone
  always_ff @(posedge clk) begin
    down_rst <= down_in_rst;
    down_enable <= down_in_enable;
    down_casc_en <= down_in_casc_en;
    down_format <= down_in_format;
    down_wr_valid <= down_in_wr_valid & (down_in_wr_hop != '0);
  end

  always_ff @(posedge down_clk) begin
    down_wr_hop <= down_in_wr_hop - 1'b1;
    down_wr_bank <= down_in_wr_bank;
    down_wr_vector <= down_in_wr_vector;
    down_wr_pair <= down_in_wr_pair;
    down_wr_data <= down_in_wr_data;
  end

  assign down_out_rst = down_rst;
  assign down_out_enable = down_enable;
  assign down_out_casc_en = down_casc_en;
  assign down_out_format = down_format;
  assign down_out_wr_valid = down_wr_valid;
  assign down_out_wr_hop = down_wr_hop;
  assign down_out_wr_bank = down_wr_bank;
  assign down_out_wr_vector = down_wr_vector;
  assign down_out_wr_pair = down_wr_pair;
  assign down_out_wr_data = down_wr_data;

  // weight banks
  logic [LANES*8-1:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    merino_weight_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (write_here & (down_in_wr_bank == 1'(b))),
      .write_vector (down_in_wr_vector),
      .write_pair   (down_in_wr_pair),
      .write_data   (down_in_wr_data),
      .read_vector  (op_wsel),
      .read_data    (bank_data[b])
    );
  end

  assign weight_read = bank_data[op_bank];

  // up chain
  logic       up_rst [3];
  logic       up_enable [3];
  logic [1:0] up_format [3];

  always_ff @(posedge clk) begin
    up_rst[0] <= up_in_rst;
    up_enable[0] <= up_in_enable;
    up_format[0] <= up_in_format;
    for (int i = 1; i < 3; i++) begin
      up_rst[i] <= up_rst[i-1];
      up_enable[i] <= up_enable[i-1];
      up_format[i] <= up_format[i-1];
    end
  end

  assign up_out_rst = up_rst[2];
  assign up_out_enable = up_enable[2];
  assign up_out_format = up_format[2];

  // product path
  logic        s6_valid;
  logic [31:0] s6_value;

  merino_product_path u_product_path (
    .clk       (clk),
    .rst       (up_in_rst),
    .scan_en   (scan_en),
    .s0_valid  (s0_valid),
    .s0_format (s0_format),
    .s0_data   (s0_data),
    .s0_scale  (s0_scale),
    .weight    (s0_weight),
    .s6_valid  (s6_valid),
    .s6_value  (s6_value)
  );

  // cascade adder, where an input that is not valid is +0
  logic [31:0] own_value;
  logic [31:0] cascade_value;
  logic [2:0]  add_side;

  assign own_value = s6_valid ? s6_value : 32'd0;
  assign cascade_value = casc_in_valid ? casc_in_data : 32'd0;
  assign add_side = s6_valid ? side[5] : {casc_in_first, casc_in_tag};

  merino_fp32_add #(
    .SIDE_WIDTH (3)
  ) u_cascade_add (
    .clk       (clk),
    .rst       (up_in_rst),
    .scan_en   (scan_en),
    .in_valid  (s6_valid | casc_in_valid),
    .in_a      (own_value),
    .in_b      (cascade_value),
    .in_side   (add_side),
    .out_valid (casc_out_valid),
    .out_sum   (casc_out_data),
    .out_side  ({casc_out_first, casc_out_tag})
  );

  assign scan_out = '0;

endmodule
