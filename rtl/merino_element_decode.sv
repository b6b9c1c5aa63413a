module merino_element_decode
  import merino_pkg::*;
(
  input  logic [1:0] format,
  input  logic [7:0] element,
  output logic       sign,
  output logic [6:0] magnitude,
  output logic       increment,
  output logic [4:0] exponent,
  output logic       nonzero,
  output logic       special
);

  always_comb begin
    sign = element[7];
    magnitude = '0;
    increment = 1'b0;
    exponent = 5'd1;
    nonzero = element[6:0] != 7'd0;
    special = 1'b0;

    case (format)
      FORMAT_E4M3: begin
        magnitude = {3'd0, element[6:3] != 4'd0, element[2:0]};
        if (element[6:3] != 4'd0)
          exponent = {1'b0, element[6:3]};
        special = element[6:0] == 7'h7F;
      end

      FORMAT_E5M2: begin
        magnitude = {4'd0, element[6:2] != 5'd0, element[1:0]};
        if (element[6:2] != 5'd0)
          exponent = element[6:2];
        special = element[6:2] == 5'h1F;
      end

      FORMAT_E2M1: begin
        sign = element[3];
        magnitude = {5'd0, element[2:1] != 2'd0, element[0]};
        if (element[2:1] != 2'd0)
          exponent = {3'd0, element[2:1]};
        nonzero = element[2:0] != 3'd0;
      end

      FORMAT_INT8: begin
        // a negative value leaves its ones' complement here and the increment to the product tree
        magnitude = element[6:0] ^ {7{element[7]}};
        increment = element[7];
        exponent = 5'd0;
        nonzero = element != 8'd0;
      end
    endcase
  end

endmodule
