module merino_ctrl_receive
  import merino_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // handshake
  input  logic       req,
  output logic       ack,
  input  logic       hold_enable,
  input  logic       hold_casc_en,
  input  logic [1:0] hold_format,
  input  logic [2:0] hold_clear,

  // core copy of CTRL
  output logic       copy_valid,
  output logic       copy_enable,
  output logic       copy_casc_en,
  output logic [1:0] copy_format,

  // sticky error flags
  input  logic [2:0] error_events,
  output logic [2:0] error_flags
);

  logic       req_sync;
  logic       capture;
  logic [2:0] clear;

  merino_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign capture = req_sync != ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      copy_valid <= 1'b0;
      copy_enable <= 1'b0;
      copy_casc_en <= 1'b0;
      copy_format <= FORMAT_E4M3;
    end else if (capture) begin
      ack <= req_sync;
      copy_valid <= 1'b1;
      copy_enable <= hold_enable;
      copy_casc_en <= hold_casc_en;
      copy_format <= hold_format;
    end
  end

  // an event in the cycle of its clear keeps the flag set
  assign clear = capture ? hold_clear : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= 3'd0;
    end else begin
      error_flags <= (error_flags & ~clear) | error_events;
    end
  end

endmodule
