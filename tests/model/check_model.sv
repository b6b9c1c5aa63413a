module check_model;

  import merino_model_pkg::*;

  string vectors_path;
  int vectors_file;
  int fields;
  int count;
  byte kind;
  logic [1:0] format;
  logic [79:0] operand;
  logic [79:0] weight;
  logic [7:0] scale;
  logic [31:0] x;
  logic [31:0] y;

  // each line is "v FORMAT OPERAND WEIGHT SCALE" or "a X Y", in hex
  initial begin
    if (!$value$plusargs("vectors=%s", vectors_path))
      $fatal(1, "no vector file given (+vectors=FILE)");
    vectors_file = $fopen(vectors_path, "r");
    if (vectors_file == 0)
      $fatal(1, "cannot open %s", vectors_path);

    count = 0;
    while ($fscanf(vectors_file, " %c", kind) == 1) begin
      if (kind == "v") begin
        fields = $fscanf(vectors_file, "%h %h %h %h", format, operand, weight, scale);
        if (fields != 4)
          $fatal(1, "line %0d: bad vector", count + 1);
        $display("result %08h", model_vector(format, operand, weight, scale));
      end else if (kind == "a") begin
        fields = $fscanf(vectors_file, "%h %h", x, y);
        if (fields != 2)
          $fatal(1, "line %0d: bad addition", count + 1);
        $display("result %08h", model_add(x, y));
      end else begin
        $fatal(1, "line %0d: unknown kind %c", count + 1, kind);
      end
      count++;
    end

    $fclose(vectors_file);
    $display("checked %0d", count);
    $finish;
  end

endmodule
