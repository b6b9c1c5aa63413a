module merino_accumulator (
  input  logic        clk,
  input  logic        scan_en,

  // reset from the up chain out of tile 15
  input  logic        up_rst,

  // cascade out of the top tile
  input  logic        top_valid,
  input  logic        top_first,
  input  logic [1:0]  top_tag,
  input  logic [31:0] top_data,

  // result port
  output logic        res_valid,
  output logic [1:0]  res_tag,
  output logic [31:0] res_data,

  // error event
  output logic        collision
);

  logic [3:0]  rst_delay;
  logic        add_rst;
  logic        entry_rst;
  logic        sum_valid;
  logic [1:0]  sum_tag;
  logic [31:0] sum_data;
  logic [1:0]  stage_valid;
  logic [1:0]  stage_tag [2];
  logic        update;
  logic [31:0] entry_read;
  logic [31:0] addend;
  logic [31:0] entry [4];
  logic [3:0]  entry_load;
  logic [3:0]  entry_clk;

  // the top tile's returned reset arrives with the sums that its cascade adder took or dropped,
  // so it gates the sampled sum at once; the adder and the entries are cleared four cycles later,
  // once the last sum from before the reset has been written
  always_ff @(posedge clk) begin
    rst_delay <= {rst_delay[2:0], up_rst};
  end

  assign add_rst = up_rst & rst_delay[3];
  assign entry_rst = rst_delay[3];

  // A1, with the entry read a cycle early so that the adder starts from registers
  always_ff @(posedge clk) begin
    sum_valid <= top_valid & ~up_rst;
    sum_tag <= top_tag;
    sum_data <= top_data;
    addend <= top_first ? 32'd0 : entry_read;
  end

  // an entry written at this edge is read from the adder output
  assign entry_read = (res_valid & (res_tag == top_tag)) ? res_data : entry[top_tag];

  // tags of the updates in the adder's C1 and C2, C3 being its output
  always_ff @(posedge clk) begin
    if (add_rst) begin
      stage_valid <= 2'd0;
    end else begin
      stage_valid <= {stage_valid[0], update};
    end
    stage_tag[0] <= sum_tag;
    stage_tag[1] <= stage_tag[0];
  end

  // a sum whose entry is still in the adder is dropped
  assign collision = sum_valid
                   & ((stage_valid[0] & (stage_tag[0] == sum_tag))
                    | (stage_valid[1] & (stage_tag[1] == sum_tag))
                    | (res_valid & (res_tag == sum_tag)));
  assign update = sum_valid & ~collision;

  merino_fp32_add #(
    .SIDE_WIDTH (2)
  ) u_add (
    .clk       (clk),
    .rst       (add_rst),
    .scan_en   (scan_en),
    .in_valid  (update),
    .in_a      (addend),
    .in_b      (sum_data),
    .in_side   (sum_tag),
    .out_valid (res_valid),
    .out_sum   (res_data),
    .out_side  (res_tag)
  );

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [31:0] value;

    assign entry_load[i] = entry_rst | (res_valid & (res_tag == 2'(i)));

    merino_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= entry_rst ? 32'd0 : res_data;
    end

    assign entry[i] = value;
  end

endmodule
