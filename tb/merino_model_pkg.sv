package merino_model_pkg;

  localparam logic [1:0] MODEL_E4M3 = 2'd0;
  localparam logic [1:0] MODEL_E5M2 = 2'd1;
  localparam logic [1:0] MODEL_E2M1 = 2'd2;
  localparam logic [1:0] MODEL_INT8 = 2'd3;

  localparam int MODEL_LANES = 10;
  localparam int WINDOW_BITS = 43;
  localparam logic [31:0] MODEL_NAN = 32'h7FC0_0000;

  // wide enough for any exact sum of two FP32 numbers counted in units of 2^-149
  localparam int WIDE = 280;

  // element decode

  function automatic logic element_sign(input logic [1:0] format, input logic [7:0] element);
    if (format == MODEL_E2M1)
      return element[3];
    return element[7];
  endfunction

  function automatic int element_significand(input logic [1:0] format, input logic [7:0] element);
    int integer_value;

    case (format)
      MODEL_E4M3: return int'({element[6:3] != 4'd0, element[2:0]});
      MODEL_E5M2: return int'({element[6:2] != 5'd0, element[1:0]});
      MODEL_E2M1: return int'({element[2:1] != 2'd0, element[0]});
      MODEL_INT8: begin
        integer_value = int'($signed(element));
        return integer_value < 0 ? -integer_value : integer_value;
      end
      default: return 0;
    endcase
  endfunction

  function automatic int element_exponent(input logic [1:0] format, input logic [7:0] element);
    case (format)
      MODEL_E4M3: return element[6:3] == 4'd0 ? 1 : int'(element[6:3]);
      MODEL_E5M2: return element[6:2] == 5'd0 ? 1 : int'(element[6:2]);
      MODEL_E2M1: return element[2:1] == 2'd0 ? 1 : int'(element[2:1]);
      default: return 0;
    endcase
  endfunction

  function automatic int format_bias(input logic [1:0] format);
    case (format)
      MODEL_E4M3: return 10;
      MODEL_E5M2: return 17;
      MODEL_E2M1: return 2;
      MODEL_INT8: return 6;
      default: return 0;
    endcase
  endfunction

  function automatic logic element_special(input logic [1:0] format, input logic [7:0] element);
    case (format)
      MODEL_E4M3: return element[6:0] == 7'h7F;
      MODEL_E5M2: return element[6:2] == 5'h1F;
      default: return 1'b0;
    endcase
  endfunction

  // rounding to FP32

  function automatic int leading_one(input logic [WIDE-1:0] magnitude);
    int position;

    position = -1;
    for (int bit_index = 0; bit_index < WIDE; bit_index++) begin
      if (magnitude[bit_index])
        position = bit_index;
    end
    return position;
  endfunction

  // the exponent field is the leading one position of a nonzero magnitude plus exponent_offset
  function automatic logic [31:0] round_to_fp32(input logic sign, input logic [WIDE-1:0] magnitude,
                                                input int exponent_offset);
    int position;
    int shift;
    logic [WIDE-1:0] significand;
    logic [WIDE-1:0] remainder;
    logic [WIDE-1:0] half;
    int exponent;

    position = leading_one(magnitude);

    // 24 significant bits, nearest even
    if (position <= 23) begin
      significand = magnitude << (23 - position);
    end else begin
      shift = position - 23;
      significand = magnitude >> shift;
      remainder = magnitude & ((WIDE'(1) << shift) - WIDE'(1));
      half = WIDE'(1) << (shift - 1);
      if (remainder > half || (remainder == half && significand[0]))
        significand = significand + WIDE'(1);
    end

    // carry out of the rounding
    if (significand[24]) begin
      significand = significand >> 1;
      position = position + 1;
    end

    // exponent, overflow and flush
    exponent = position + exponent_offset;
    if (exponent >= 255)
      return MODEL_NAN;
    if (exponent <= 0)
      return 32'h0000_0000;
    return {sign, exponent[7:0], significand[22:0]};
  endfunction

  // conversion and scale

  function automatic logic [31:0] model_convert(input longint sum, input int emax, input int bias,
                                                input logic [7:0] scale);
    logic sign;
    longint magnitude;

    if (sum == 0)
      return 32'h0000_0000;

    sign = sum < 0;
    magnitude = sign ? -sum : sum;
    return round_to_fp32(sign, WIDE'(magnitude), emax - 2 * bias - 28 + int'(scale));
  endfunction

  // vector value

  function automatic logic [31:0] model_vector(input logic [1:0] format, input logic [79:0] operand,
                                               input logic [79:0] weight, input logic [7:0] scale);
    logic [7:0] operand_element;
    logic [7:0] weight_element;
    longint product [MODEL_LANES];
    int product_exponent [MODEL_LANES];
    logic product_sign [MODEL_LANES];
    logic any_product;
    int emax;
    int shift;
    longint aligned;
    longint sum;

    // special values
    if (scale == 8'hFF)
      return MODEL_NAN;

    for (int lane = 0; lane < MODEL_LANES; lane++) begin
      operand_element = operand[8 * lane +: 8];
      weight_element = weight[8 * lane +: 8];
      if (element_special(format, operand_element) || element_special(format, weight_element))
        return MODEL_NAN;
    end

    // products
    for (int lane = 0; lane < MODEL_LANES; lane++) begin
      operand_element = operand[8 * lane +: 8];
      weight_element = weight[8 * lane +: 8];
      product[lane] = longint'(element_significand(format, operand_element))
                    * longint'(element_significand(format, weight_element));
      product_exponent[lane] = element_exponent(format, operand_element) + element_exponent(format, weight_element);
      product_sign[lane] = element_sign(format, operand_element) ^ element_sign(format, weight_element);
    end

    // maximum exponent of the nonzero products
    any_product = 1'b0;
    emax = 0;
    for (int lane = 0; lane < MODEL_LANES; lane++) begin
      if (product[lane] != 0 && (!any_product || product_exponent[lane] > emax)) begin
        emax = product_exponent[lane];
        any_product = 1'b1;
      end
    end

    // alignment and sum
    sum = 0;
    for (int lane = 0; lane < MODEL_LANES; lane++) begin
      shift = emax - product_exponent[lane];
      if (product[lane] == 0 || shift >= WINDOW_BITS)
        aligned = 0;
      else
        aligned = (product[lane] << 28) >> shift;
      if (product_sign[lane])
        sum = sum - aligned;
      else
        sum = sum + aligned;
    end

    return model_convert(sum, emax, format_bias(format), scale);
  endfunction

  // FP32 addition

  function automatic logic [WIDE-1:0] fp32_units(input logic [31:0] value);
    return WIDE'({1'b1, value[22:0]}) << (int'(value[30:23]) - 1);
  endfunction

  function automatic logic [31:0] model_add(input logic [31:0] x, input logic [31:0] y);
    logic x_sign;
    logic y_sign;
    logic [WIDE-1:0] x_magnitude;
    logic [WIDE-1:0] y_magnitude;
    logic sign;
    logic [WIDE-1:0] magnitude;

    // flushed and special inputs
    x_sign = x[31];
    y_sign = y[31];
    x_magnitude = '0;
    y_magnitude = '0;
    if (x[30:23] == 8'h00)
      x_sign = 1'b0;
    else
      x_magnitude = fp32_units(x);
    if (y[30:23] == 8'h00)
      y_sign = 1'b0;
    else
      y_magnitude = fp32_units(y);
    if (x[30:23] == 8'hFF || y[30:23] == 8'hFF)
      return MODEL_NAN;

    // exact sum
    if (x_sign == y_sign) begin
      sign = x_sign;
      magnitude = x_magnitude + y_magnitude;
    end else if (x_magnitude >= y_magnitude) begin
      sign = x_sign;
      magnitude = x_magnitude - y_magnitude;
    end else begin
      sign = y_sign;
      magnitude = y_magnitude - x_magnitude;
    end

    if (magnitude == '0)
      return 32'h0000_0000;

    // the unit 2^-149 puts a leading one at position 23 on exponent field 1
    return round_to_fp32(sign, magnitude, -22);
  endfunction

endpackage
