module merino_product_path
  import merino_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               s0_valid,
  input  logic [1:0]         s0_format,
  input  logic [LANES*8-1:0] s0_data,
  input  logic [7:0]         s0_scale,
  input  logic [LANES*8-1:0] weight,
  output logic               s6_valid,
  output logic [31:0]        s6_value
);

  localparam int PRODUCT_WIDTH = 15;
  localparam int EXPONENT_WIDTH = 6;
  localparam int OFFSET_WIDTH = 10;

  // ten products of at most 2^42 in the window keep abs(S) below 2^46
  localparam int MAGNITUDE_WIDTH = 46;

  // decode and multiply
  logic [LANES-1:0][PRODUCT_WIDTH-1:0]  product;
  logic [LANES-1:0][EXPONENT_WIDTH-1:0] exponent;
  logic [LANES-1:0]                     product_sign;
  logic [LANES-1:0]                     lane_special;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       operand_sign;
    logic [6:0] operand_magnitude;
    logic       operand_increment;
    logic [4:0] operand_exponent;
    logic       operand_nonzero;
    logic       operand_special;
    logic       weight_sign;
    logic [6:0] weight_magnitude;
    logic       weight_increment;
    logic [4:0] weight_exponent;
    logic       weight_nonzero;
    logic       weight_special;

    merino_element_decode u_operand_decode (
      .format    (s0_format),
      .element   (s0_data[lane*8 +: 8]),
      .sign      (operand_sign),
      .magnitude (operand_magnitude),
      .increment (operand_increment),
      .exponent  (operand_exponent),
      .nonzero   (operand_nonzero),
      .special   (operand_special)
    );

    merino_element_decode u_weight_decode (
      .format    (s0_format),
      .element   (weight[lane*8 +: 8]),
      .sign      (weight_sign),
      .magnitude (weight_magnitude),
      .increment (weight_increment),
      .exponent  (weight_exponent),
      .nonzero   (weight_nonzero),
      .special   (weight_special)
    );

    // (a + i) * (w + j) in one adder tree, so an int8 magnitude needs no incrementer of its own
    assign product[lane] = PRODUCT_WIDTH'(operand_magnitude) * PRODUCT_WIDTH'(weight_magnitude)
                         + (operand_increment ? PRODUCT_WIDTH'(weight_magnitude) : '0)
                         + (weight_increment ? PRODUCT_WIDTH'(operand_magnitude) : '0)
                         + PRODUCT_WIDTH'(operand_increment & weight_increment);

    // zero products left out of the maximum
    assign exponent[lane] = (operand_nonzero && weight_nonzero)
                          ? EXPONENT_WIDTH'(operand_exponent) + EXPONENT_WIDTH'(weight_exponent)
                          : '0;

    assign product_sign[lane] = operand_sign ^ weight_sign;
    assign lane_special[lane] = operand_special | weight_special;
  end

  // maximum exponent, as a tree of pairwise maxima four compares deep: ten
  // lanes, then five pairs, two groups of four and the fifth pair. A chain of
  // ten compares was the tile's latest path at the 1,066.7 MHz grade.
  function automatic logic [EXPONENT_WIDTH-1:0] larger(input logic [EXPONENT_WIDTH-1:0] a,
                                                       input logic [EXPONENT_WIDTH-1:0] b);
    return (a > b) ? a : b;
  endfunction

  if (LANES != 10) begin : g_lanes_unexpected
    $error("the exponent maximum is written for ten lanes");
  end

  logic [4:0][EXPONENT_WIDTH-1:0] pair_max;
  logic [1:0][EXPONENT_WIDTH-1:0] group_max;
  logic [EXPONENT_WIDTH-1:0]      exponent_max;

  for (genvar pair = 0; pair < 5; pair++) begin : g_pair_max
    assign pair_max[pair] = larger(exponent[2*pair], exponent[2*pair+1]);
  end
  assign group_max[0] = larger(pair_max[0], pair_max[1]);
  assign group_max[1] = larger(pair_max[2], pair_max[3]);
  assign exponent_max = larger(larger(group_max[0], group_max[1]), pair_max[4]);

  // scale less 2B and 28, which lies in -62 to 223 and takes one bit less than the exponent
  logic [OFFSET_WIDTH-2:0] scale_offset;

  always_comb begin
    case (s0_format)
      FORMAT_E4M3: scale_offset = {1'b0, s0_scale} - (OFFSET_WIDTH-1)'(48);
      FORMAT_E5M2: scale_offset = {1'b0, s0_scale} - (OFFSET_WIDTH-1)'(62);
      FORMAT_E2M1: scale_offset = {1'b0, s0_scale} - (OFFSET_WIDTH-1)'(32);
      FORMAT_INT8: scale_offset = {1'b0, s0_scale} - (OFFSET_WIDTH-1)'(40);
    endcase
  end

  // stage 1
  logic                                 s1_clk;
  logic                                 s1_valid;
  logic [LANES-1:0][PRODUCT_WIDTH-1:0]  s1_product;
  logic [LANES-1:0][EXPONENT_WIDTH-1:0] s1_exponent;
  logic [LANES-1:0]                     s1_sign;
  logic [EXPONENT_WIDTH-1:0]            s1_exponent_max;
  logic [OFFSET_WIDTH-2:0]              s1_scale_offset;
  logic                                 s1_nan;

  merino_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge s1_clk) begin
    s1_product <= product;
    s1_exponent <= exponent;
    s1_sign <= product_sign;
    s1_exponent_max <= exponent_max;
    s1_scale_offset <= scale_offset;
    s1_nan <= s0_scale == 8'hFF || lane_special != '0;
  end

  // stages 2 to 6
  logic                       s3_valid;
  logic [MAGNITUDE_WIDTH-1:0] s3_magnitude;
  logic                       s3_negative;
  logic [OFFSET_WIDTH-1:0]    s3_exponent_offset;
  logic                       s3_nan;

  merino_align_reduce #(
    .PRODUCT_WIDTH   (PRODUCT_WIDTH),
    .EXPONENT_WIDTH  (EXPONENT_WIDTH),
    .OFFSET_WIDTH    (OFFSET_WIDTH),
    .MAGNITUDE_WIDTH (MAGNITUDE_WIDTH)
  ) u_align_reduce (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .s1_valid           (s1_valid),
    .s1_product         (s1_product),
    .s1_exponent        (s1_exponent),
    .s1_sign            (s1_sign),
    .s1_exponent_max    (s1_exponent_max),
    .s1_scale_offset    (s1_scale_offset),
    .s1_nan             (s1_nan),
    .s3_valid           (s3_valid),
    .s3_magnitude       (s3_magnitude),
    .s3_negative        (s3_negative),
    .s3_exponent_offset (s3_exponent_offset),
    .s3_nan             (s3_nan)
  );

  merino_convert #(
    .OFFSET_WIDTH    (OFFSET_WIDTH),
    .MAGNITUDE_WIDTH (MAGNITUDE_WIDTH)
  ) u_convert (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .s3_valid           (s3_valid),
    .s3_magnitude       (s3_magnitude),
    .s3_negative        (s3_negative),
    .s3_exponent_offset (s3_exponent_offset),
    .s3_nan             (s3_nan),
    .s6_valid           (s6_valid),
    .s6_value           (s6_value)
  );

endmodule
