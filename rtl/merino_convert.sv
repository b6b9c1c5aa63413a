module merino_convert
  import merino_pkg::*;
#(
  parameter int OFFSET_WIDTH = 10,
  parameter int MAGNITUDE_WIDTH = 46
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       s3_valid,
  input  logic [MAGNITUDE_WIDTH-1:0] s3_magnitude,
  input  logic                       s3_negative,
  input  logic [OFFSET_WIDTH-1:0]    s3_exponent_offset,
  input  logic                       s3_nan,
  output logic                       s6_valid,
  output logic [31:0]                s6_value
);

  localparam int LEAD_WIDTH = $clog2(MAGNITUDE_WIDTH);

  // leading one and normalization
  logic [LEAD_WIDTH-1:0]      lead;
  logic [MAGNITUDE_WIDTH-1:0] normalized;

  always_comb begin
    lead = '0;
    for (int position = 0; position < MAGNITUDE_WIDTH; position++) begin
      if (s3_magnitude[position])
        lead = LEAD_WIDTH'(position);
    end
  end

  assign normalized = s3_magnitude << (LEAD_WIDTH'(MAGNITUDE_WIDTH - 1) - lead);

  // stage 4
  logic                    s4_clk;
  logic                    s4_valid;
  logic [22:0]             s4_fraction;
  logic                    s4_guard;
  logic                    s4_sticky;
  logic [OFFSET_WIDTH-1:0] s4_exponent;
  logic                    s4_negative;
  logic                    s4_zero;
  logic                    s4_nan;

  merino_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge s4_clk) begin
    s4_fraction <= normalized[MAGNITUDE_WIDTH-2 -: 23];
    s4_guard <= normalized[MAGNITUDE_WIDTH-25];
    s4_sticky <= normalized[MAGNITUDE_WIDTH-26:0] != '0;
    s4_exponent <= s3_exponent_offset + OFFSET_WIDTH'(lead);
    s4_negative <= s3_negative;
    s4_zero <= s3_magnitude == '0;
    s4_nan <= s3_nan;
  end

  // round to nearest even
  logic        round_up;
  logic [23:0] rounded;

  assign round_up = s4_guard && (s4_sticky || s4_fraction[0]);
  assign rounded = {1'b0, s4_fraction} + 24'(round_up);

  // stage 5
  logic                    s5_clk;
  logic                    s5_valid;
  logic                    s5_sign;
  logic [OFFSET_WIDTH-1:0] s5_exponent;
  logic [22:0]             s5_fraction;
  logic                    s5_nan;
  logic                    s5_zero;

  merino_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge s5_clk) begin
    s5_sign <= s4_negative;
    s5_exponent <= s4_exponent + OFFSET_WIDTH'(rounded[23]);
    s5_fraction <= rounded[22:0];
    s5_nan <= s4_nan;
    s5_zero <= s4_zero;
  end

  // range of the biased exponent
  logic overflow;
  logic flush;

  assign overflow = !s5_exponent[OFFSET_WIDTH-1] && s5_exponent >= OFFSET_WIDTH'(255);
  assign flush = s5_exponent[OFFSET_WIDTH-1] || s5_exponent == '0;

  // stage 6
  logic s6_clk;

  merino_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge s6_clk) begin
    if (s5_nan || (!s5_zero && overflow))
      s6_value <= FP32_NAN;
    else if (s5_zero || flush)
      s6_value <= '0;
    else
      s6_value <= {s5_sign, s5_exponent[7:0], s5_fraction};
  end

endmodule
