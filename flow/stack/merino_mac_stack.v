module merino_mac_stack (clk);
  input clk;

  wire casc_valid;
  wire casc_first;
  wire [1:0] casc_tag;
  wire [31:0] casc_data;

  merino_mac u_lower (
    .clk(clk),
    .casc_out_valid(casc_valid),
    .casc_out_first(casc_first),
    .casc_out_tag(casc_tag),
    .casc_out_data(casc_data)
  );

  merino_mac u_upper (
    .clk(clk),
    .casc_in_valid(casc_valid),
    .casc_in_first(casc_first),
    .casc_in_tag(casc_tag),
    .casc_in_data(casc_data)
  );
endmodule
