module scan_shift;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 66;
  localparam int CHECKED_BITS = 200;
  localparam int MAX_EDGES = 4096;

  logic         clk;
  logic         rst_n;
  logic [15:0]  op_valid;
  logic [1279:0] op_data;
  logic [127:0] op_scale;
  logic [47:0]  op_wsel;
  logic [15:0]  op_bank;
  logic [31:0]  op_tag;
  logic [15:0]  op_first;
  logic         pl_valid;
  logic         pl_ready;
  logic         pl_first;
  logic [15:0]  pl_data;
  logic         pl_bank;
  logic         res_valid;
  logic [1:0]   res_tag;
  logic [31:0]  res_data;
  logic         casc_in_valid;
  logic         casc_in_first;
  logic [1:0]   casc_in_tag;
  logic [31:0]  casc_in_data;
  logic         casc_out_valid;
  logic         casc_out_first;
  logic [1:0]   casc_out_tag;
  logic [31:0]  casc_out_data;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  merino_mac dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_scale       (op_scale),
    .op_wsel        (op_wsel),
    .op_bank        (op_bank),
    .op_tag         (op_tag),
    .op_first       (op_first),
    .pl_valid       (pl_valid),
    .pl_ready       (pl_ready),
    .pl_first       (pl_first),
    .pl_data        (pl_data),
    .pl_bank        (pl_bank),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .casc_in_valid  (casc_in_valid),
    .casc_in_first  (casc_in_first),
    .casc_in_tag    (casc_in_tag),
    .casc_in_data   (casc_in_data),
    .casc_out_valid (casc_out_valid),
    .casc_out_first (casc_out_first),
    .casc_out_tag   (casc_out_tag),
    .casc_out_data  (casc_out_data),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // each chain's length and whether it inverts, from the netlists
  logic [19:0] chain_table [CHAINS];
  int length [CHAINS];
  logic inverts [CHAINS];
  logic sent [CHAINS][MAX_EDGES];
  int wrong [CHAINS];
  int checked;
  int edges;
  string table_file;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table: give +chains=FILE");
    end
    $readmemh(table_file, chain_table);
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][19:1] == 0) begin
        $fatal(1, "chain %0d has no length in %s", chain, table_file);
      end
      length[chain] = chain_table[chain][19:1];
      inverts[chain] = chain_table[chain][0];
      wrong[chain] = 0;
      edges = (length[chain] + CHECKED_BITS > edges) ? length[chain] + CHECKED_BITS : edges;
    end
    if (edges > MAX_EDGES) begin
      $fatal(1, "a chain is longer than %0d flip-flops", MAX_EDGES - CHECKED_BITS);
    end
  end

  // shift at 100 MHz on both clocks with every functional input held low
  initial begin
    clk = 1'b0;
    apb_pclk = 1'b0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    {op_valid, op_data, op_scale, op_wsel, op_bank, op_tag, op_first} = '0;
    {pl_valid, pl_first, pl_data, pl_bank} = '0;
    {casc_in_valid, casc_in_first, casc_in_tag, casc_in_data} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    scan_en = 1'b1;
    checked = 0;
    #1;

    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_index] = 1'($urandom);
        scan_in[chain] = sent[chain][edge_index];
      end
      #4;
      clk = 1'b1;
      apb_pclk = 1'b1;
      #5;
      clk = 1'b0;
      apb_pclk = 1'b0;
      #1;

      // after edge e the chain's last flip-flop holds the bit sent before edge e - length + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = edge_index - length[chain] + 1;
        if (first >= 0) begin
          checked++;
          if (scan_out[chain] !== (sent[chain][first] ^ inverts[chain])) begin
            if (wrong[chain] < 3) begin
              $display("chain %0d after edge %0d: scan_out %b, %b expected", chain, edge_index, scan_out[chain], sent[chain][first] ^ inverts[chain]);
            end
            wrong[chain]++;
          end
        end
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (wrong[chain] > 0) begin
          $display("chain %0d of %0d flip-flops: %0d bits wrong", chain, length[chain], wrong[chain]);
          failed++;
        end
      end
      if (failed > 0) begin
        $error("scan shift failed in %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("scan shift passed: %0d chains, %0d edges, %0d bits checked", CHAINS, edges, checked);
      end
    end
    $finish;
  end

endmodule
