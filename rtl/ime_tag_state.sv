module ime_tag_state #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   mc_rsp_valid,
  output logic                   mc_rsp_ready,
  input  logic [255:0]           mc_rsp_data,
  input  logic [7:0]             mc_rsp_tag,
  input  logic                   mc_rsp_last,
  input  logic                   mc_rsp_err,
  input  logic                   req_valid_e1,
  input  logic [7:0]             req_tag_e1,
  input  logic                   dk_valid_e3,
  input  logic [7:0]             dk_tag_e3,
  input  logic [127:0]           dk_e3,
  input  logic                   mask_valid_e9,
  input  logic [7:0]             mask_tag_e9,
  input  logic                   mask_slot_valid_e9,
  input  logic [63:0]            mask_e9,
  output logic [3:1]             load,
  output logic [LANES-1:0][63:0] lane_block,
  output logic                   rd_valid_e3,
  output logic [7:0]             rd_tag_e3,
  output logic                   rd_last_e3,
  output logic                   rd_half_e3,
  output logic                   rd_err_e3,
  output logic [63:0]            rd_k0_e3,
  output logic [63:0]            rd_k1_e3,
  output logic [63:0]            rd_mask_e3
);

  // beat acceptance and lane blocks. With two lanes a beat is taken every
  // other cycle, and its upper half follows as a second item one cycle later.
  logic       accept;
  logic       valid_e1;
  logic       upper_e1;
  logic       upper_e2;
  logic       upper_next;
  logic [7:0] tag_e1;
  logic       last_e1;
  logic       err_e1;
  logic       e1_clk;

  assign accept = mc_rsp_valid & mc_rsp_ready;

  if (LANES == 4) begin : g_four
    assign mc_rsp_ready = ~rst;
    assign upper_next = 1'b0;
    assign upper_e1 = 1'b0;
    assign upper_e2 = 1'b0;
    assign rd_half_e3 = 1'b0;
    assign lane_block = mc_rsp_data;
  end else begin : g_two
    logic         ready_q;
    logic         upper_e1_q;
    logic         upper_e2_q;
    logic         upper_e3_q;
    logic [127:0] upper_block;

    always_ff @(posedge clk) begin
      if (rst) begin
        ready_q <= 1'b1;
        upper_e1_q <= 1'b0;
        upper_e2_q <= 1'b0;
        upper_e3_q <= 1'b0;
      end else begin
        ready_q <= ~ready_q;
        upper_e1_q <= upper_next;
        upper_e2_q <= upper_e1_q;
        upper_e3_q <= upper_e2_q;
      end
    end

    always_ff @(posedge e1_clk) begin
      upper_block <= mc_rsp_data[255:128];
    end

    assign mc_rsp_ready = ready_q & ~rst;
    assign upper_next = valid_e1 & ~upper_e1_q;
    assign upper_e1 = upper_e1_q;
    assign upper_e2 = upper_e2_q;
    assign rd_half_e3 = upper_e3_q;
    assign lane_block = upper_next ? upper_block : mc_rsp_data[127:0];
  end

  // south input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e1 <= 1'b0;
    end else begin
      valid_e1 <= accept | upper_next;
    end
  end

  ime_clock_gate u_e1_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .clk_gated  (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    tag_e1 <= mc_rsp_tag;
    last_e1 <= mc_rsp_last;
    err_e1 <= mc_rsp_err;
  end

  assign load[1] = accept | upper_next;

  // tag valid flags
  logic [255:0] tag_valid;
  logic         read_e1;
  logic         line_done;

  assign read_e1 = valid_e1 & ~upper_e1;
  assign line_done = read_e1 & last_e1;

  // requests between key read (E2) and mask write (E10). A last beat of a
  // request's tag in that window means the line has already left early, so
  // the mask write must not set the flag.
  logic [7:2] shadow_valid;
  logic [7:0] shadow_tag [2:8];
  logic       shadow_closed [2:8];
  logic       shadow_hit [2:8];
  logic       closed_e9;
  logic       mask_set;
  logic [7:0] compare_tag_e1;

  // the compares take a copy of the beat's tag, so that its load stays off
  // the flag decode and read
  always_ff @(posedge e1_clk) begin
    compare_tag_e1 <= mc_rsp_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_valid <= '0;
      closed_e9 <= 1'b0;
    end else begin
      shadow_valid <= {shadow_valid[6:2], req_valid_e1};
      closed_e9 <= shadow_closed[8] | shadow_hit[8];
    end
  end

  for (genvar stage = 2; stage <= 8; stage++) begin : g_shadow
    logic       shadow_load;
    logic       shadow_clk;
    logic [7:0] tag_q;
    logic       closed_q;

    ime_clock_gate u_gate (
      .clk        (clk),
      .enable     (shadow_load),
      .test_enable(scan_en),
      .clk_gated  (shadow_clk)
    );

    if (stage == 2) begin : g_first
      assign shadow_load = req_valid_e1;

      always_ff @(posedge shadow_clk) begin
        tag_q <= req_tag_e1;
        closed_q <= line_done & (compare_tag_e1 == req_tag_e1);
      end
    end else begin : g_next
      assign shadow_load = shadow_valid[stage - 1];

      always_ff @(posedge shadow_clk) begin
        tag_q <= shadow_tag[stage - 1];
        closed_q <= shadow_closed[stage - 1] | shadow_hit[stage - 1];
      end
    end

    assign shadow_tag[stage] = tag_q;
    assign shadow_closed[stage] = closed_q;
    assign shadow_hit[stage] = line_done & (compare_tag_e1 == tag_q);
  end

  assign mask_set = mask_valid_e9 & mask_slot_valid_e9 & ~closed_e9;

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 256; tag++) begin
      if (rst) begin
        tag_valid[tag] <= 1'b0;
      end else if ((req_valid_e1 && req_tag_e1 == 8'(tag)) || (line_done && tag_e1 == 8'(tag))) begin
        tag_valid[tag] <= 1'b0;
      end else if (mask_set && mask_tag_e9 == 8'(tag)) begin
        tag_valid[tag] <= 1'b1;
      end
    end
  end

  // mask, k0 and k1 macros for each tag bank
  logic [63:0] mask_read [2];
  logic [63:0] k0_read [2];
  logic [63:0] k1_read [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic read_enable;
    logic key_write;
    logic mask_write;

    assign read_enable = read_e1 & (tag_e1[7] == 1'(bank));
    assign key_write = dk_valid_e3 & (dk_tag_e3[7] == 1'(bank));
    assign mask_write = mask_valid_e9 & (mask_tag_e9[7] == 1'(bank));

    ime_sram_tag u_mask (
      .clk         (clk),
      .read_enable (read_enable),
      .read_addr   (tag_e1[6:0]),
      .read_data   (mask_read[bank]),
      .write_enable(mask_write),
      .write_addr  (mask_tag_e9[6:0]),
      .write_data  (mask_e9)
    );

    ime_sram_tag u_k0 (
      .clk         (clk),
      .read_enable (read_enable),
      .read_addr   (tag_e1[6:0]),
      .read_data   (k0_read[bank]),
      .write_enable(key_write),
      .write_addr  (dk_tag_e3[6:0]),
      .write_data  (dk_e3[127:64])
    );

    ime_sram_tag u_k1 (
      .clk         (clk),
      .read_enable (read_enable),
      .read_addr   (tag_e1[6:0]),
      .read_data   (k1_read[bank]),
      .write_enable(key_write),
      .write_addr  (dk_tag_e3[6:0]),
      .write_data  (dk_e3[63:0])
    );
  end

  // beat at the macro read
  logic       valid_e2;
  logic [7:0] tag_e2;
  logic       last_e2;
  logic       err_e2;
  logic       flag_e2;
  logic       e2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e2 <= 1'b0;
    end else begin
      valid_e2 <= valid_e1;
    end
  end

  ime_clock_gate u_e2_gate (
    .clk        (clk),
    .enable     (read_e1),
    .test_enable(scan_en),
    .clk_gated  (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    tag_e2 <= tag_e1;
    last_e2 <= last_e1;
    err_e2 <= err_e1;
    flag_e2 <= tag_valid[tag_e1];
  end

  assign load[2] = valid_e1;

  // read data after the bank select, the only logic behind the macros
  logic e3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_e3 <= 1'b0;
    end else begin
      rd_valid_e3 <= valid_e2;
    end
  end

  ime_clock_gate u_e3_gate (
    .clk        (clk),
    .enable     (valid_e2 & ~upper_e2),
    .test_enable(scan_en),
    .clk_gated  (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    rd_tag_e3 <= tag_e2;
    rd_last_e3 <= last_e2;
    rd_err_e3 <= err_e2 | ~flag_e2;
    rd_mask_e3 <= mask_read[tag_e2[7]];
    rd_k0_e3 <= k0_read[tag_e2[7]];
    rd_k1_e3 <= k1_read[tag_e2[7]];
  end

  assign load[3] = valid_e2;

endmodule
