module merino_mac_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import merino_pkg::*;

  localparam int CORE_RESET_CYCLES = 128;
  localparam int APB_RESET_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 1200;

  logic                          clk;
  logic                          rst_n;
  logic [SLICES-1:0]             op_valid;
  logic [SLICES*LANES*8-1:0]     op_data;
  logic [SLICES*8-1:0]           op_scale;
  logic [SLICES*WSEL_WIDTH-1:0]  op_wsel;
  logic [SLICES-1:0]             op_bank;
  logic [SLICES*2-1:0]           op_tag;
  logic [SLICES-1:0]             op_first;
  logic                          pl_valid;
  logic                          pl_ready;
  logic                          pl_first;
  logic [15:0]                   pl_data;
  logic                          pl_bank;
  logic                          res_valid;
  logic [1:0]                    res_tag;
  logic [31:0]                   res_data;
  logic                          casc_in_valid;
  logic                          casc_in_first;
  logic [1:0]                    casc_in_tag;
  logic [31:0]                   casc_in_data;
  logic                          casc_out_valid;
  logic                          casc_out_first;
  logic [1:0]                    casc_out_tag;
  logic [31:0]                   casc_out_data;
  logic                          apb_pclk;
  logic                          apb_presetn;
  logic                          apb_psel;
  logic                          apb_penable;
  logic                          apb_pwrite;
  logic [11:0]                   apb_paddr;
  logic [31:0]                   apb_pwdata;
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;
  logic                          scan_en;
  logic [SCAN_CHAINS-1:0]        scan_in;
  logic [SCAN_CHAINS-1:0]        scan_out;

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

  // clocks: 900 MHz core, 100 MHz APB, apart in phase
  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #0.3;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // checks of the control outputs, mid-cycle, once each reset has acted
  logic core_checked;
  logic apb_checked;
  int core_cycles;
  int apb_cycles;
  int unknowns;

  initial begin
    core_checked = 1'b0;
    apb_checked = 1'b0;
    core_cycles = 0;
    apb_cycles = 0;
    unknowns = 0;
  end

  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown({pl_ready, res_valid, casc_out_valid})) begin
        unknowns++;
        $error("at %t: pl_ready %b res_valid %b casc_out_valid %b", $time, pl_ready, res_valid, casc_out_valid);
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_checked) begin
      apb_cycles++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknowns++;
        $error("at %t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  // operands and cascade input: fields are X wherever their valid bit is low
  logic traffic;

  always @(negedge clk) begin
    if (!traffic) begin
      op_valid <= '0;
      op_data <= 'x;
      op_scale <= 'x;
      op_wsel <= 'x;
      op_bank <= 'x;
      op_tag <= 'x;
      op_first <= 'x;
      casc_in_valid <= 1'b0;
      casc_in_first <= 1'bx;
      casc_in_tag <= 2'bx;
      casc_in_data <= 32'bx;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        if ($urandom_range(3) != 0) begin
          op_valid[k] <= 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            op_data[(k * LANES + lane) * 8 +: 8] <= 8'($urandom);
          end
          op_scale[k * 8 +: 8] <= 8'($urandom_range(100, 154));
          op_wsel[k * WSEL_WIDTH +: WSEL_WIDTH] <= WSEL_WIDTH'($urandom);
          op_bank[k] <= 1'($urandom);
          op_tag[k * 2 +: 2] <= 2'($urandom);
          op_first[k] <= 1'($urandom);
        end else begin
          op_valid[k] <= 1'b0;
          op_data[k * LANES * 8 +: LANES * 8] <= 'x;
          op_scale[k * 8 +: 8] <= 8'bx;
          op_wsel[k * WSEL_WIDTH +: WSEL_WIDTH] <= 'x;
          op_bank[k] <= 1'bx;
          op_tag[k * 2 +: 2] <= 2'bx;
          op_first[k] <= 1'bx;
        end
      end
      if ($urandom_range(1) == 0) begin
        casc_in_valid <= 1'b1;
        casc_in_first <= 1'($urandom);
        casc_in_tag <= 2'($urandom);
        casc_in_data <= {1'($urandom), 8'($urandom_range(100, 154)), 23'($urandom)};
      end else begin
        casc_in_valid <= 1'b0;
        casc_in_first <= 1'bx;
        casc_in_tag <= 2'bx;
        casc_in_data <= 32'bx;
      end
    end
  end

  // preload: beats at random, fields X without pl_valid, one restart
  int beats;

  always @(negedge clk) begin
    if (!traffic) begin
      pl_valid <= 1'b0;
      pl_first <= 1'bx;
      pl_bank <= 1'bx;
      pl_data <= 16'bx;
    end else if ($urandom_range(2) != 0) begin
      pl_valid <= 1'b1;
      pl_first <= (beats == 0) || (beats == 300);
      pl_bank <= 1'b1;
      pl_data <= 16'($urandom);
      if (pl_ready) begin
        beats++;
      end
    end else begin
      pl_valid <= 1'b0;
      pl_first <= 1'bx;
      pl_bank <= 1'bx;
      pl_data <= 16'bx;
    end
  end

  // APB: address, direction and data X while idle, write data X on reads
  task automatic apb_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'bx;
    apb_paddr <= 12'bx;
    apb_pwdata <= 32'bx;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'bx;
    @(negedge apb_pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_pclk);
    end while (apb_pready !== 1'b1);
    @(negedge apb_pclk);
    apb_idle();
  endtask

  // resets, then traffic with a core reset and an APB reset in its midst
  initial begin
    $timeformat(-9, 3, " ns", 0);
    traffic = 1'b0;
    beats = 0;
    scan_en = 1'b0;
    scan_in = 'x;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_idle();

    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    apb_checked = 1'b1;
    repeat (4) @(posedge apb_pclk);
    apb_presetn = 1'b1;

    repeat (CORE_RESET_CYCLES) @(posedge clk);
    core_checked = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    apb_access(1'b1, 12'h000, 32'h0000_0003);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b0, 12'h00C, 32'h0);
    apb_access(1'b0, 12'h010, 32'h0);
    apb_access(1'b1, 12'h7FC, 32'hFFFF_FFFF);
    traffic = 1'b1;

    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);
    apb_access(1'b1, 12'h008, 32'h0000_0007);
    apb_access(1'b0, 12'h008, 32'h0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_access(1'b1, 12'h000, 32'h0000_0013);
    apb_access(1'b0, 12'h000, 32'h0);

    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);
    traffic = 1'b0;
    repeat (100) @(posedge clk);

    if (core_cycles == 0 || apb_cycles == 0) begin
      $error("no cycle was checked");
    end else if (unknowns > 0) begin
      $error("%0d cycles with an unknown control output", unknowns);
    end else begin
      $display("four-state check passed: %0d core and %0d APB cycles, %0d preload beats, no unknown control output",
               core_cycles, apb_cycles, beats);
    end
    $finish;
  end

endmodule
