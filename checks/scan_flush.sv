module scan_flush;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;
  localparam int CHECKED_BITS = 64;
  localparam int MAX_SHIFTS = 8192;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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

  // every other input held at a known value
  velvetleaf_ime dut (
    .clk           (clk),
    .rst_n         (1'b1),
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
    .mc_req_ready  (1'b0),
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
    .apb_rst_n     (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // a fixed pseudo-random bit for each chain and shift
  function automatic logic pattern_bit(int chain, int shift);
    logic [31:0] mixed;
    mixed = (chain + 1) * 32'h9e3779b9 ^ shift * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  int length [CHAINS];
  int first_data [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    string lengths_file;
    int file;
    int chain;
    int flops;
    int longest;
    int shifts;
    int failed;

    // chain lengths as the stitch reported them, one "chain flops" pair a line
    foreach (length[index]) length[index] = -1;
    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "scan flush: no +lengths file given");
    file = $fopen(lengths_file, "r");
    if (file == 0) $fatal(1, "scan flush: cannot read %s", lengths_file);
    while ($fscanf(file, "%d %d\n", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "scan flush: the stitch reports chain %0d, the block has %0d", chain, CHAINS);
      length[chain] = flops;
    end
    $fclose(file);
    longest = 0;
    foreach (length[index]) begin
      if (length[index] < 1) $fatal(1, "scan flush: the stitch reports no length for chain %0d", index);
      if (length[index] > longest) longest = length[index];
    end
    shifts = longest + CHECKED_BITS;
    if (shifts > MAX_SHIFTS) $fatal(1, "scan flush: chains of %0d flops are beyond this bench", longest);

    // every flop starts unknown, so a chain's output turns known exactly at the shift that
    // brings the first pattern bit out; each flop inverts, so odd chains return it inverted
    #(PERIOD);
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int index = 0; index < CHAINS; index++) scan_in[index] = pattern_bit(index, shift);
      #(PERIOD / 2);
      clk = 1'b1;
      apb_clk = 1'b1;
      #(PERIOD / 4);
      for (int index = 0; index < CHAINS; index++) begin
        if (first_data[index] == 0 && !$isunknown(scan_out[index])) first_data[index] = shift;
        if (shift >= length[index]) begin
          if (scan_out[index] !== (pattern_bit(index, shift - length[index] + 1) ^ length[index][0])) begin
            if (mismatches[index] == 0) first_mismatch[index] = shift;
            mismatches[index]++;
          end
        end
      end
      #(PERIOD / 4);
      clk = 1'b0;
      apb_clk = 1'b0;
    end

    // one line a chain
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      automatic bit pass = first_data[index] == length[index] && mismatches[index] == 0;
      $display("scan flush: chain %2d  stitched %4d  first data after %4d shifts  %s  %3d of %0d bits wrong  %s",
               index, length[index], first_data[index], length[index][0] ? "inverted" : "true    ",
               mismatches[index], shifts - length[index] + 1, pass ? "pass" : "FAIL");
      if (!pass) begin
        failed++;
        if (mismatches[index] != 0) $display("scan flush: chain %0d first wrong bit after shift %0d", index, first_mismatch[index]);
      end
    end
    $display("scan flush: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("scan flush: %0d chains failed", failed);
    $finish;
  end

endmodule
