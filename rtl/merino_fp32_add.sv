module merino_fp32_add
  import merino_pkg::*;
#(
  parameter int SIDE_WIDTH = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [31:0]           in_a,
  input  logic [31:0]           in_b,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [31:0]           out_sum,
  output logic [SIDE_WIDTH-1:0] out_side
);

  // c1: order by exponent
  logic        a_exponent_larger;
  logic        a_larger;
  logic        a_normal;
  logic        b_normal;
  logic        a_special;
  logic        b_special;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        c1_clk;

  logic                  c1_valid;
  logic                  c1_reverse;
  logic                  c1_nan;
  logic                  c1_subtract;
  logic                  c1_sign;
  logic [7:0]            c1_exponent;
  logic [7:0]            c1_difference;
  logic [23:0]           c1_large;
  logic [23:0]           c1_small;
  logic [SIDE_WIDTH-1:0] c1_side;

  assign a_exponent_larger = in_a[30:23] >= in_b[30:23];
  assign a_larger = in_a[30:0] >= in_b[30:0];
  assign a_normal = |in_a[30:23];
  assign b_normal = |in_b[30:23];
  assign a_special = &in_a[30:23];
  assign b_special = &in_b[30:23];
  assign a_minus_b = in_a[30:23] - in_b[30:23];
  assign b_minus_a = in_b[30:23] - in_a[30:23];

  // an exponent field of zero is taken as +0
  assign a_significand = a_normal ? {1'b1, in_a[22:0]} : 24'd0;
  assign b_significand = b_normal ? {1'b1, in_b[22:0]} : 24'd0;

  merino_clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge clk) begin
    c1_valid <= in_valid & ~rst;
  end

  always_ff @(posedge c1_clk) begin
    c1_reverse <= a_exponent_larger & ~a_larger;
    c1_nan <= a_special | b_special;
    c1_subtract <= in_a[31] ^ in_b[31];
    c1_sign <= a_larger ? in_a[31] : in_b[31];
    c1_exponent <= a_exponent_larger ? in_a[30:23] : in_b[30:23];
    c1_difference <= a_exponent_larger ? a_minus_b : b_minus_a;
    c1_large <= a_exponent_larger ? a_significand : b_significand;
    c1_small <= a_exponent_larger ? b_significand : a_significand;
    c1_side <= in_side;
  end

  // c2: align and add
  logic [23:0] first;
  logic [23:0] second;
  logic [26:0] large_aligned;
  logic [53:0] small_shifted;
  logic [26:0] small_aligned;
  logic [27:0] addend;
  logic [27:0] sum;
  logic        c2_clk;

  // c1 orders by exponent alone, because the full compare comes too late behind the cascade input.
  // equal exponents with the larger significand second are swapped here, where no shift is needed.
  assign first = c1_reverse ? c1_small : c1_large;
  assign second = c1_reverse ? c1_large : c1_small;
  assign large_aligned = {first, 3'b000};
  assign small_shifted = {second, 30'd0} >> c1_difference;
  assign small_aligned = {small_shifted[53:28], small_shifted[27] | (|small_shifted[26:0])};
  assign addend = {1'b0, small_aligned} ^ {28{c1_subtract}};
  assign sum = {1'b0, large_aligned} + addend + {27'd0, c1_subtract};

  // leading one of a difference that is never negative, exact or one place too high
  logic [26:0] differs;
  logic [25:0] borrows;
  logic [26:0] indicator;
  logic [4:0]  indicator_zeros;

  assign differs = large_aligned ^ small_aligned;
  assign borrows = ~large_aligned[25:0] & small_aligned[25:0];
  assign indicator = differs & ~{borrows, 1'b0};

  always_comb begin
    indicator_zeros = 5'd0;
    for (int i = 0; i < 27; i++) begin
      if (indicator[i]) begin
        indicator_zeros = 5'(26 - i);
      end
    end
  end

  logic                  c2_valid;
  logic                  c2_nan;
  logic                  c2_zero;
  logic                  c2_sign;
  logic [7:0]            c2_exponent;
  logic [27:0]           c2_sum;
  logic [4:0]            c2_shift;
  logic [SIDE_WIDTH-1:0] c2_side;

  merino_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge clk) begin
    c2_valid <= c1_valid & ~rst;
  end

  always_ff @(posedge c2_clk) begin
    c2_nan <= c1_nan;
    c2_zero <= ~first[23] | (c1_subtract & ~|indicator);
    c2_sign <= c1_sign;
    c2_exponent <= c1_exponent;
    c2_sum <= sum;
    c2_shift <= c1_subtract ? indicator_zeros + 5'd1 : 5'd0;
    c2_side <= c1_side;
  end

  // c3: normalize, round and check the range
  logic [27:0] shifted;
  logic [26:0] normalized;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] result;
  logic        c3_clk;

  assign shifted = c2_sum << c2_shift;
  assign normalized = shifted[27] ? shifted[26:0] : {shifted[25:0], 1'b0};
  assign round_up = normalized[3] & (normalized[4] | (|normalized[2:0]));
  assign rounded = {1'b0, normalized[26:4]} + {23'd0, round_up};
  assign exponent = {2'b00, c2_exponent} + 10'd1 - {5'd0, c2_shift} - {9'd0, ~shifted[27]} + {9'd0, rounded[23]};
  assign overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);
  assign underflow = exponent[9] | (exponent[8:0] == 9'd0);

  always_comb begin
    if (c2_nan | overflow) begin
      result = FP32_NAN;
    end else if (c2_zero | underflow) begin
      result = 32'd0;
    end else begin
      result = {c2_sign, exponent[7:0], rounded[22:0]};
    end
  end

  merino_clock_gate u_c3_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (c3_clk)
  );

  always_ff @(posedge clk) begin
    out_valid <= c2_valid & ~rst;
  end

  always_ff @(posedge c3_clk) begin
    out_sum <= result;
    out_side <= c2_side;
  end

endmodule
