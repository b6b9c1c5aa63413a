module merino_ctrl_send (
  input  logic       clk,
  input  logic       rst,

  // CTRL and the error bits written with 1 in this cycle
  input  logic       ctrl_enable,
  input  logic       ctrl_casc_en,
  input  logic [1:0] ctrl_format,
  input  logic [2:0] error_clear,

  // handshake
  output logic       req,
  input  logic       ack,
  output logic       hold_enable,
  output logic       hold_casc_en,
  output logic [1:0] hold_format,
  output logic [2:0] hold_clear
);

  logic       ack_sync;
  logic       load;
  logic [2:0] pending;

  merino_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign load = ack_sync == req;

  // a clear written in the cycle of a load waits for the next load
  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      hold_enable <= 1'b0;
      hold_casc_en <= 1'b0;
      hold_format <= 2'd0;
      hold_clear <= 3'd0;
      pending <= 3'd0;
    end else if (load) begin
      req <= ~req;
      hold_enable <= ctrl_enable;
      hold_casc_en <= ctrl_casc_en;
      hold_format <= ctrl_format;
      hold_clear <= pending;
      pending <= error_clear;
    end else begin
      pending <= pending | error_clear;
    end
  end

endmodule
