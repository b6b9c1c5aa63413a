module merino_align_reduce
  import merino_pkg::*;
#(
  parameter int PRODUCT_WIDTH = 15,
  parameter int EXPONENT_WIDTH = 6,
  parameter int OFFSET_WIDTH = 10,
  parameter int MAGNITUDE_WIDTH = 46
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 s1_valid,
  input  logic [LANES-1:0][PRODUCT_WIDTH-1:0]  s1_product,
  input  logic [LANES-1:0][EXPONENT_WIDTH-1:0] s1_exponent,
  input  logic [LANES-1:0]                     s1_sign,
  input  logic [EXPONENT_WIDTH-1:0]            s1_exponent_max,
  input  logic [OFFSET_WIDTH-2:0]              s1_scale_offset,
  input  logic                                 s1_nan,
  output logic                                 s3_valid,
  output logic [MAGNITUDE_WIDTH-1:0]           s3_magnitude,
  output logic                                 s3_negative,
  output logic [OFFSET_WIDTH-1:0]              s3_exponent_offset,
  output logic                                 s3_nan
);

  localparam int SUM_WIDTH = MAGNITUDE_WIDTH + 1;
  localparam int ROWS = LANES + 1;
  localparam int STEPS = ROWS - 2;

  function automatic logic [2*SUM_WIDTH-1:0] compress(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c,
    input logic                 low
  );
    logic [SUM_WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {(majority << 1) | SUM_WIDTH'(low), a ^ b ^ c};
  endfunction

  // alignment and truncation
  logic [ROWS+2*STEPS-1:0][SUM_WIDTH-1:0] row;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [EXPONENT_WIDTH-1:0]   distance;
    logic signed [SUM_WIDTH-1:0] complemented;

    // the ones' complement goes before the shift, which then fills with the sign
    assign distance = s1_exponent_max - s1_exponent[lane];
    assign complemented = SUM_WIDTH'({s1_product[lane], 28'd0}) ^ {SUM_WIDTH{s1_sign[lane]}};
    assign row[lane] = complemented >>> distance;
  end

  // carry-save tree, eleven rows to two
  // the ten increments of the ones' complements take one more row and the free low bit of each carry row
  assign row[LANES] = SUM_WIDTH'(s1_sign[0]);

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    assign row[ROWS+2*step +: 2] = compress(row[3*step], row[3*step+1], row[3*step+2], s1_sign[step+1]);
  end

  // stage 2
  logic                      s2_clk;
  logic                      s2_valid;
  logic [SUM_WIDTH-1:0]      s2_sum;
  logic [SUM_WIDTH-1:0]      s2_carry;
  logic [OFFSET_WIDTH-1:0]   s2_exponent_offset;
  logic                      s2_nan;

  merino_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge s2_clk) begin
    s2_sum <= row[ROWS+2*STEPS-2];
    s2_carry <= row[ROWS+2*STEPS-1];
    s2_exponent_offset <= {s1_scale_offset[OFFSET_WIDTH-2], s1_scale_offset} + OFFSET_WIDTH'(s1_exponent_max);
    s2_nan <= s1_nan;
  end

  // final adder and magnitude
  // the negated sum gets its own adder, so the magnitude needs no second carry chain after the sum
  logic [SUM_WIDTH-1:0] sum;
  logic [SUM_WIDTH-1:0] negated;
  logic                 negative;

  assign sum = s2_sum + s2_carry;
  assign negated = '0 - s2_sum - s2_carry;
  assign negative = sum[SUM_WIDTH-1];

  // stage 3
  logic s3_clk;

  merino_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge s3_clk) begin
    s3_magnitude <= MAGNITUDE_WIDTH'(negative ? negated : sum);
    s3_negative <= negative;
    s3_exponent_offset <= s2_exponent_offset;
    s3_nan <= s2_nan;
  end

endmodule
