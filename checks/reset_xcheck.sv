module reset_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 64;
  localparam realtime APB_PERIOD = 10ns;

  // The grade's clk period comes from +period_ns. The core reset minimum follows it: the
  // least length whose edges in reset cover 40 ns and three clk edges, and one edge more.
  real period_ns = 0.0;
  int clock_high_ps;
  int clock_low_ps;
  int core_reset_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("reset xcheck: FAIL no clk period, +period_ns is needed");
      $fatal(1);
    end
    clock_high_ps = $rtoi(period_ns * 500.0);
    clock_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clock_high_ps;
    core_reset_cycles = $rtoi($ceil(40.0 / period_ns)) + 5;
  end

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic core_checked = 1'b0;
  logic apb_checked = 1'b0;

  wire fab_req_ready;
  wire fab_rsp_valid;
  wire [255:0] fab_rsp_data;
  wire [7:0] fab_rsp_tag;
  wire fab_rsp_last;
  wire fab_rsp_err;
  wire mc_req_valid;
  wire [39:0] mc_req_addr;
  wire [7:0] mc_req_tag;
  wire [5:0] mc_req_kid;
  wire mc_rsp_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [19:0] scan_out;

  // every input known: no request, no return beat, no APB access, scan off
  velvetleaf_ime dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_req_valid (1'b0),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (40'h0),
    .fab_req_tag   (8'h0),
    .fab_req_kid   (6'h0),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_tag   (fab_rsp_tag),
    .fab_rsp_last  (fab_rsp_last),
    .fab_rsp_err   (fab_rsp_err),
    .mc_req_valid  (mc_req_valid),
    .mc_req_ready  (1'b1),
    .mc_req_addr   (mc_req_addr),
    .mc_req_tag    (mc_req_tag),
    .mc_req_kid    (mc_req_kid),
    .mc_rsp_valid  (1'b0),
    .mc_rsp_ready  (mc_rsp_ready),
    .mc_rsp_data   (256'h0),
    .mc_rsp_tag    (8'h0),
    .mc_rsp_last   (1'b0),
    .mc_rsp_err    (1'b0),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    #0;
    forever begin
      #(clock_high_ps * 1ps) clk = 1'b1;
      #(clock_low_ps * 1ps) clk = 1'b0;
    end
  end

  always begin
    #(APB_PERIOD / 2) apb_clk = 1'b1;
    #(APB_PERIOD / 2) apb_clk = 1'b0;
  end

  // control outputs by domain
  wire [13:0] core_controls = {fab_req_ready, mc_req_valid, mc_rsp_ready, fab_rsp_valid, fab_rsp_last, fab_rsp_err, fab_rsp_tag};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};
  string core_names [14] = '{"fab_req_ready", "mc_req_valid", "mc_rsp_ready", "fab_rsp_valid", "fab_rsp_last", "fab_rsp_err",
                             "fab_rsp_tag[7]", "fab_rsp_tag[6]", "fab_rsp_tag[5]", "fab_rsp_tag[4]", "fab_rsp_tag[3]",
                             "fab_rsp_tag[2]", "fab_rsp_tag[1]", "fab_rsp_tag[0]"};
  string apb_names [2] = '{"apb_pready", "apb_pslverr"};
  int core_unknown [14];
  int apb_unknown [2];
  realtime core_first [14];
  realtime apb_first [2];

  // each domain's outputs are sampled at every falling clk edge from the release of its own reset
  always @(negedge clk) begin
    if (core_checked) begin
      foreach (core_names[index]) begin
        if ($isunknown(core_controls[13 - index])) begin
          if (core_unknown[index] == 0) core_first[index] = $realtime;
          core_unknown[index]++;
        end
      end
    end
    if (apb_checked) begin
      foreach (apb_names[index]) begin
        if ($isunknown(apb_controls[1 - index])) begin
          if (apb_unknown[index] == 0) apb_first[index] = $realtime;
          apb_unknown[index]++;
        end
      end
    end
  end

  // both resets from time zero, each held for exactly its minimum length
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(APB_RESET_CYCLES * APB_PERIOD);
    apb_rst_n = 1'b1;
    apb_checked = 1'b1;
    $display("reset xcheck: apb_rst_n released at %t after %0d apb_clk cycles", $realtime, APB_RESET_CYCLES);
  end

  initial begin
    int unknown_samples;
    #0;
    #(core_reset_cycles * (clock_high_ps + clock_low_ps) * 1ps);
    rst_n = 1'b1;
    core_checked = 1'b1;
    $display("reset xcheck: rst_n released at %t after %0d clk cycles of %0.3f ns", $realtime, core_reset_cycles, period_ns);
    repeat (CHECKED_CYCLES) @(posedge clk);
    @(negedge clk);
    #1ps;
    $display("reset xcheck: fab_req_ready %b mc_req_valid %b mc_rsp_ready %b fab_rsp_valid %b fab_rsp_last %b fab_rsp_err %b fab_rsp_tag %h apb_pready %b apb_pslverr %b",
             fab_req_ready, mc_req_valid, mc_rsp_ready, fab_rsp_valid, fab_rsp_last, fab_rsp_err, fab_rsp_tag, apb_pready, apb_pslverr);
    unknown_samples = core_unknown.sum() + apb_unknown.sum();
    foreach (core_names[index]) begin
      if (core_unknown[index] != 0) $display("reset xcheck: %s unknown in %0d samples from %t", core_names[index], core_unknown[index], core_first[index]);
    end
    foreach (apb_names[index]) begin
      if (apb_unknown[index] != 0) $display("reset xcheck: %s unknown in %0d samples from %t", apb_names[index], apb_unknown[index], apb_first[index]);
    end
    $display("reset xcheck: %0d unknown samples in %0d clk cycles after reset", unknown_samples, CHECKED_CYCLES);
    if (unknown_samples != 0) $error("reset xcheck: a control output is unknown after reset");
    $finish;
  end

endmodule
