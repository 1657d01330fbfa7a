module velvetleaf_ime_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 64;
  localparam int RECORDS = 512;
  localparam int TAGS = 256;
  localparam int RETURN_LATENCY = 10;
  localparam int REQUEST_LATENCY = 2;
  localparam int RETURN_DELAY_MIN = 16;
  localparam int MASK_WRITE_OFFSET = 9;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_TIMEOUT_CYCLES = 64;
  localparam int APB_ACCESS_LIMIT = 12;
  localparam int ERROR_LIMIT = 12;

  localparam logic [11:0] KEY_OFFSET = 12'h000;
  localparam logic [11:0] SLOT_OFFSET = 12'h020;
  localparam logic [11:0] COMMIT_OFFSET = 12'h024;
  localparam logic [11:0] STATUS_OFFSET = 12'h028;
  localparam logic [11:0] VALID_LO_OFFSET = 12'h02c;
  localparam logic [11:0] VALID_HI_OFFSET = 12'h030;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_req_valid = 1'b0;
  logic fab_req_ready;
  logic [39:0] fab_req_addr = '0;
  logic [7:0] fab_req_tag = '0;
  logic [5:0] fab_req_kid = '0;
  logic fab_rsp_valid;
  logic [255:0] fab_rsp_data;
  logic [7:0] fab_rsp_tag;
  logic fab_rsp_last;
  logic fab_rsp_err;
  logic mc_req_valid;
  logic mc_req_ready = 1'b0;
  logic [39:0] mc_req_addr;
  logic [7:0] mc_req_tag;
  logic [5:0] mc_req_kid;
  logic mc_rsp_valid = 1'b0;
  logic mc_rsp_ready;
  logic [255:0] mc_rsp_data = '0;
  logic [7:0] mc_rsp_tag = '0;
  logic mc_rsp_last = 1'b0;
  logic mc_rsp_err = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  velvetleaf_ime dut (
    .clk(clk),
    .rst_n(rst_n),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_addr(fab_req_addr),
    .fab_req_tag(fab_req_tag),
    .fab_req_kid(fab_req_kid),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_data(fab_rsp_data),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_last(fab_rsp_last),
    .fab_rsp_err(fab_rsp_err),
    .mc_req_valid(mc_req_valid),
    .mc_req_ready(mc_req_ready),
    .mc_req_addr(mc_req_addr),
    .mc_req_tag(mc_req_tag),
    .mc_req_kid(mc_req_kid),
    .mc_rsp_valid(mc_rsp_valid),
    .mc_rsp_ready(mc_rsp_ready),
    .mc_rsp_data(mc_rsp_data),
    .mc_rsp_tag(mc_rsp_tag),
    .mc_rsp_last(mc_rsp_last),
    .mc_rsp_err(mc_rsp_err),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    int tag;
    int kid;
    logic [39:0] address;
    int record;
    int source;
    bit slot_valid;
    int accept_edge;
  } request_t;

  typedef struct {
    int tag;
    int kid;
    int record;
    bit reuse;
    int start_edge;
  } order_t;

  typedef struct {
    int tag;
    int record;
    int beat;
    int ready_edge;
    bit [1:0] error;
  } line_t;

  typedef struct {
    int tag;
    int record;
    int beat;
    bit error;
    bit stray;
    int send_edge;
  } beat_t;

  typedef struct {
    int tag;
    bit last;
    bit error;
    logic [255:0] data;
    int return_edge;
    bit frees_tag;
  } expect_t;

  // run settings
  string test_name = "vectors";
  int seed = 1;
  real period_ns = 0.941;
  int core_reset_cycles;
  int clock_high_ps;
  int clock_low_ps;
  int errors = 0;
  bit run_over = 1'b0;
  int watchdog_us = 400;

  // test cases
  logic [255:0] slot_word [SLOTS];
  logic [1151:0] line_record [RECORDS];
  int records_of_kid [SLOTS][$];

  // clocks and edge counts
  int cycle = 0;
  int apb_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_high_ps = $rtoi(period_ns * 500.0);
    clock_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clock_high_ps;
    forever begin
      #(clock_low_ps * 1ps);
      clk = 1'b1;
      #(clock_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // apb clock, own phase, slow drift
  initial begin
    int half_ps;
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(((phase_seed * 7919 + 4271) % 10000 + 1) * 1ps);
    forever begin
      half_ps = 5000 + ((apb_cycle / 61) % 3) - 1;
      apb_clk = 1'b1;
      #(half_ps * 1ps);
      apb_clk = 1'b0;
      #(half_ps * 1ps);
    end
  end

  // model state
  int slot_source [SLOTS];
  request_t tag_request [TAGS];
  int tag_accepts [TAGS];
  bit tag_busy [TAGS];
  int free_tags [$];
  int flag_requests [TAGS][$];
  bit flag_slot_valid [TAGS][$];
  int flag_last_reads [TAGS][$];
  bit controller_skip [TAGS];

  // fabric model
  bit fabric_enable = 1'b0;
  int fabric_rate = 100;
  int fabric_tag_limit = TAGS;
  int kid_choices [$];
  int blocked_kid = -1;
  order_t fabric_orders [$];
  bit fabric_offer = 1'b0;
  bit fabric_taken = 1'b0;
  order_t offer;
  request_t fabric_sent [$];

  // controller model
  int request_backpressure = 0;
  int backpressure_edge = -100;
  int return_gap = 0;
  int return_error_rate = 0;
  int return_extra_delay = 8;
  bit hold_across_reset = 1'b0;
  line_t controller_lines [$];
  beat_t injections [$];
  bit return_offer = 1'b0;
  bit return_taken = 1'b0;
  beat_t return_beat;
  bit request_waiting = 1'b0;
  int last_delivery_edge = 0;
  logic [53:0] request_waiting_value;

  // scoreboard
  expect_t expected [$];
  int return_latency = 0;
  int request_latency_worst = 0;
  int beats_checked = 0;
  int error_beats_checked = 0;
  int requests_checked = 0;
  int window_start_edge = 0;
  int window_end_edge = 0;
  int window_beats = 0;

  // commit tracking
  bit commit_pending = 1'b0;
  bit commit_exact = 1'b0;
  int commit_slot = 0;
  int commit_new_source = -1;
  int commit_bubbles = 0;
  int commit_write_edge [SLOTS];
  int commits_checked = 0;
  int boundary_requests = 0;

  // reset tracking
  int core_fall_edge = 1;
  int core_rise_edge = 0;
  int apb_fall_edge = 1;
  int apb_rise_edge = 0;
  realtime rst_n_change_time = 0;
  int first_accept_after_reset = -1;
  int first_return_after_reset = -1;

  // one generator seeded by +seed, so a run repeats in any simulator
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int maximum);
    return int'(random_word() % (maximum + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(99) < percent;
  endfunction

  function automatic logic [255:0] cipher_beat(int record, int beat);
    return line_record[record][512 + 256 * beat +: 256];
  endfunction

  function automatic logic [255:0] plain_beat(int record, int beat);
    return line_record[record][256 * beat +: 256];
  endfunction

  function automatic int record_kid(int record);
    return int'(line_record[record][1151:1144]);
  endfunction

  function automatic logic [39:0] record_address(int record);
    return line_record[record][1143:1104];
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  task automatic finish_run();
    if (run_over) return;
    run_over = 1'b1;
    $display("beats checked %0d (%0d with error), requests checked %0d, commits checked %0d", beats_checked,
             error_beats_checked, requests_checked, commits_checked);
    $display("requests to a slot within three edges of its commit write %0d", boundary_requests);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  // tag-valid flag seen by a read: the latest request's mask write has passed, its slot was valid, and no last
  // beat of the tag was read from that request's key read on
  function automatic bit tag_flag(int tag, int read_edge);
    int accept_edge = -1;
    bit slot_valid = 1'b0;
    for (int i = 0; i < flag_requests[tag].size(); i++)
      if (flag_requests[tag][i] + 1 < read_edge && flag_requests[tag][i] > accept_edge) begin
        accept_edge = flag_requests[tag][i];
        slot_valid = flag_slot_valid[tag][i];
      end
    if (accept_edge < 0 || !slot_valid || accept_edge + MASK_WRITE_OFFSET >= read_edge) return 1'b0;
    for (int i = 0; i < flag_last_reads[tag].size(); i++)
      if (flag_last_reads[tag][i] >= accept_edge + 1 && flag_last_reads[tag][i] < read_edge) return 1'b0;
    return 1'b1;
  endfunction

  task automatic add_flag_request(int tag, int accept_edge, bit slot_valid);
    flag_requests[tag].push_back(accept_edge);
    flag_slot_valid[tag].push_back(slot_valid);
    if (flag_requests[tag].size() > 8) begin
      void'(flag_requests[tag].pop_front());
      void'(flag_slot_valid[tag].pop_front());
    end
  endtask

  task automatic add_last_read(int tag, int read_edge);
    flag_last_reads[tag].push_back(read_edge);
    if (flag_last_reads[tag].size() > 8) void'(flag_last_reads[tag].pop_front());
  endtask

  function automatic int pick_record(int kid);
    int source = slot_source[kid];
    int pool;
    if (source < 0) source = kid;
    pool = records_of_kid[source].size();
    return records_of_kid[source][random_range(pool - 1)];
  endfunction

  task automatic take_tag(int tag);
    for (int i = 0; i < free_tags.size(); i++)
      if (free_tags[i] == tag) begin
        free_tags.delete(i);
        break;
      end
    tag_busy[tag] = 1'b1;
  endtask

  task automatic release_tag(int tag);
    if (!tag_busy[tag]) return;
    tag_busy[tag] = 1'b0;
    free_tags.push_back(tag);
  endtask

  function automatic int busy_tags();
    return TAGS - free_tags.size();
  endfunction

  // reset windows in edges from the rst_n change
  function automatic bit core_ready_blocked(int sample_edge);
    return core_fall_edge > 0 && sample_edge >= core_fall_edge + 2 &&
           (core_rise_edge == 0 || sample_edge <= core_rise_edge + 1);
  endfunction

  function automatic bit core_valid_blocked(int sample_edge);
    return core_fall_edge > 0 && sample_edge >= core_fall_edge + 3 &&
           (core_rise_edge == 0 || sample_edge <= core_rise_edge + 1);
  endfunction

  function automatic bit core_settling(int sample_edge);
    return core_fall_edge > 0 && (core_rise_edge == 0 || sample_edge <= core_rise_edge + 1);
  endfunction

  task automatic core_reset_purge();
    expected.delete();
    fabric_sent.delete();
    controller_lines.delete();
    injections.delete();
    fabric_orders.delete();
    for (int tag = 0; tag < TAGS; tag++) begin
      flag_requests[tag].delete();
      flag_slot_valid[tag].delete();
      flag_last_reads[tag].delete();
      if (!(fabric_offer && !fabric_taken && offer.tag == tag)) release_tag(tag);
    end
    for (int slot = 0; slot < SLOTS; slot++) slot_source[slot] = -1;
    if (fabric_offer && fabric_taken) fabric_offer = 1'b0;
    if (commit_pending) commit_exact = 1'b0;
  endtask

  // core domain models act at the falling edge; what they see is sampled at the next rising edge
  always @(negedge clk) if (!run_over) core_step();

  task automatic core_step();
    int sample_edge = cycle + 1;

    if (core_fall_edge > 0 && sample_edge == core_fall_edge + 3) core_reset_purge();
    if (core_rise_edge > 0 && sample_edge > core_rise_edge + 16) begin
      core_fall_edge = 0;
      core_rise_edge = 0;
    end

    check_reset_outputs(sample_edge);
    monitor_plaintext(sample_edge);
    watch_commit(sample_edge);
    controller_requests(sample_edge);
    fabric_requests(sample_edge);
    controller_returns(sample_edge);
  endtask

  task automatic check_reset_outputs(int sample_edge);
    if (core_ready_blocked(sample_edge)) begin
      if (fab_req_ready !== 1'b0) fail($sformatf("fab_req_ready = %b in core reset", fab_req_ready));
      if (mc_rsp_ready !== 1'b0) fail($sformatf("mc_rsp_ready = %b in core reset", mc_rsp_ready));
    end
    if (core_valid_blocked(sample_edge)) begin
      if (fab_rsp_valid !== 1'b0) fail($sformatf("fab_rsp_valid = %b in core reset", fab_rsp_valid));
      if (mc_req_valid !== 1'b0) fail($sformatf("mc_req_valid = %b in core reset", mc_req_valid));
    end
    if (core_rise_edge > 0 && sample_edge == core_rise_edge + 2 && fab_req_ready !== 1'b1)
      fail($sformatf("fab_req_ready = %b at the first edge out of core reset", fab_req_ready));
    if (!core_settling(sample_edge)) begin
      if (mc_rsp_ready !== 1'b1) fail($sformatf("mc_rsp_ready = %b out of reset", mc_rsp_ready));
      if (fab_req_ready !== 1'b1 && fab_req_ready !== 1'b0) fail("fab_req_ready unknown");
      if (!commit_pending && sample_edge > backpressure_edge + 8 && fab_req_ready !== 1'b1)
        fail("fab_req_ready low with no commit and no backpressure");
    end
  endtask

  // plaintext port, which the fabric ignores while rst_n is asserted
  function automatic bit rst_n_asserted(int sample_edge);
    return core_fall_edge > 0 && sample_edge >= core_fall_edge && (core_rise_edge == 0 || sample_edge < core_rise_edge);
  endfunction

  task automatic monitor_plaintext(int sample_edge);
    expect_t entry;
    int latency;
    if (rst_n_asserted(sample_edge)) begin
      expected.delete();
      return;
    end
    if (fab_rsp_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected plaintext beat tag %0d last %b err %b", fab_rsp_tag, fab_rsp_last, fab_rsp_err));
      end else begin
        entry = expected.pop_front();
        latency = sample_edge - entry.return_edge;
        if (latency > return_latency) return_latency = latency;
        if (latency != RETURN_LATENCY) fail($sformatf("beat returned at edge %0d left after %0d cycles", entry.return_edge,
                                                      latency));
        if (fab_rsp_tag !== entry.tag[7:0] || fab_rsp_last !== entry.last || fab_rsp_err !== entry.error ||
            fab_rsp_data !== entry.data)
          fail($sformatf("plaintext beat returned at edge %0d: got tag %0d last %b err %b data %h, expected tag %0d last %b err %b data %h",
                         entry.return_edge, fab_rsp_tag, fab_rsp_last, fab_rsp_err, fab_rsp_data,
                         entry.tag, entry.last, entry.error, entry.data));
        beats_checked++;
        if (entry.error) error_beats_checked++;
        if (sample_edge >= window_start_edge && sample_edge < window_end_edge) window_beats++;
        if (entry.last && entry.frees_tag) release_tag(entry.tag);
      end
    end else if (fab_rsp_valid !== 1'b0) begin
      fail("fab_rsp_valid unknown");
    end
    if (expected.size() > 0) begin
      if (expected[0].return_edge + RETURN_LATENCY < sample_edge) begin
        entry = expected.pop_front();
        fail($sformatf("no plaintext beat for tag %0d last %b returned at edge %0d", entry.tag, entry.last,
                       entry.return_edge));
      end
    end
  endtask

  // a commit is decided at edge n, fab_req_ready is low for edge n+1 and the slot is written at n+2
  task automatic watch_commit(int sample_edge);
    if (!commit_pending || core_ready_blocked(sample_edge) || fab_req_ready !== 1'b0) return;
    commit_bubbles++;
    if (commit_exact && commit_bubbles == 1) begin
      slot_source[commit_slot] = commit_new_source;
      commit_write_edge[commit_slot] = sample_edge + 1;
    end
  endtask

  // controller request side; each request is due two edges after acceptance or one after the request ahead
  task automatic controller_requests(int sample_edge);
    request_t request;
    int latency;
    int due_edge;
    logic [53:0] value;
    value = {mc_req_tag, mc_req_kid, mc_req_addr};
    if (request_waiting && core_fall_edge == 0)
      if (mc_req_valid !== 1'b1 || value !== request_waiting_value)
        fail($sformatf("mc_req changed while stalled: valid %b tag %0d kid %0d addr %h", mc_req_valid, mc_req_tag,
                       mc_req_kid, mc_req_addr));
    mc_req_ready = !chance(request_backpressure);
    if (!mc_req_ready) backpressure_edge = sample_edge;
    request_waiting = mc_req_valid === 1'b1 && !mc_req_ready;
    request_waiting_value = value;
    if (core_valid_blocked(sample_edge) || (core_fall_edge == 1 && core_rise_edge == 0)) return;
    if (mc_req_valid !== 1'b1 && mc_req_valid !== 1'b0 && !core_settling(sample_edge)) fail("mc_req_valid unknown");
    if (fabric_sent.size() > 0 && mc_req_valid !== 1'b1) begin
      due_edge = fabric_sent[0].accept_edge + REQUEST_LATENCY;
      if (last_delivery_edge + 1 > due_edge) due_edge = last_delivery_edge + 1;
      if (sample_edge >= due_edge)
        fail($sformatf("request of tag %0d accepted at edge %0d is not at the south pins at edge %0d",
                       fabric_sent[0].tag, fabric_sent[0].accept_edge, sample_edge));
    end
    if (mc_req_valid === 1'b1 && mc_req_ready) begin
      if (fabric_sent.size() == 0) begin
        fail($sformatf("request at the south pins with none issued: tag %0d kid %0d addr %h", mc_req_tag, mc_req_kid,
                       mc_req_addr));
        return;
      end
      request = fabric_sent.pop_front();
      latency = sample_edge - request.accept_edge;
      if (mc_req_tag !== request.tag[7:0] || mc_req_kid !== request.kid[5:0] || mc_req_addr !== request.address)
        fail($sformatf("request accepted at edge %0d: south pins tag %0d kid %0d addr %h, expected tag %0d kid %0d addr %h",
                       request.accept_edge, mc_req_tag, mc_req_kid, mc_req_addr, request.tag, request.kid,
                       request.address));
      if (latency < REQUEST_LATENCY) fail($sformatf("request accepted at edge %0d left after %0d cycles",
                                                    request.accept_edge, latency));
      if (backpressure_edge < request.accept_edge && latency > request_latency_worst) request_latency_worst = latency;
      last_delivery_edge = sample_edge;
      requests_checked++;
      if (!rst_n_asserted(sample_edge) && !controller_skip[request.tag])
        controller_lines.push_back('{request.tag, request.record, 0,
                                     sample_edge + RETURN_DELAY_MIN + random_range(return_extra_delay),
                                     {chance(return_error_rate), chance(return_error_rate)}});
    end
  endtask

  // fabric request side
  task automatic fabric_requests(int sample_edge);
    request_t request;
    int kid;
    if (fabric_taken) begin
      fabric_offer = 1'b0;
      fabric_taken = 1'b0;
    end
    if (!fabric_offer) choose_request(hold_across_reset && rst_n !== 1'b1);
    fab_req_valid = fabric_offer;
    if (fabric_offer) begin
      fab_req_tag = offer.tag[7:0];
      fab_req_kid = offer.kid[5:0];
      fab_req_addr = record_address(offer.record);
    end else begin
      fab_req_tag = 8'(random_word());
      fab_req_kid = 6'(random_word());
      fab_req_addr = {8'(random_word()), random_word()};
    end
    if (fabric_offer && fab_req_ready === 1'b1) begin
      kid = offer.kid;
      request = '{offer.tag, kid, record_address(offer.record), offer.record, slot_source[kid], slot_source[kid] >= 0,
                  sample_edge};
      tag_request[offer.tag] = request;
      if (sample_edge >= commit_write_edge[kid] - 3 && sample_edge <= commit_write_edge[kid] + 2) boundary_requests++;
      tag_accepts[offer.tag]++;
      fabric_sent.push_back(request);
      add_flag_request(offer.tag, sample_edge, request.slot_valid);
      if (first_accept_after_reset < 0) first_accept_after_reset = sample_edge;
      fabric_taken = 1'b1;
    end
  endtask

  task automatic choose_request(bit forced);
    int kid;
    if (fabric_orders.size() > 0 && fabric_orders[0].start_edge <= cycle + 1) begin
      offer = fabric_orders.pop_front();
      if (tag_busy[offer.tag] && !offer.reuse) fail($sformatf("bench reuses busy tag %0d", offer.tag));
      take_tag(offer.tag);
      fabric_offer = 1'b1;
      return;
    end
    if (!(fabric_enable || forced) || kid_choices.size() == 0 || free_tags.size() == 0) return;
    if (!forced && (busy_tags() >= fabric_tag_limit || !chance(fabric_rate))) return;
    kid = kid_choices[random_range(kid_choices.size() - 1)];
    if (kid == blocked_kid) return;
    offer.kid = kid;
    offer.record = pick_record(kid);
    offer.tag = free_tags[random_range(free_tags.size() - 1)];
    offer.reuse = 1'b0;
    take_tag(offer.tag);
    fabric_offer = 1'b1;
  endtask

  // controller return side
  task automatic controller_returns(int sample_edge);
    if (return_taken) begin
      return_offer = 1'b0;
      return_taken = 1'b0;
    end
    if (rst_n !== 1'b1) begin
      controller_lines.delete();
      if (!hold_across_reset) begin
        return_offer = 1'b0;
      end else if (!return_offer) begin
        return_beat = '{random_range(TAGS - 1), random_range(RECORDS - 1), random_range(1), 1'b0, 1'b1, 0};
        return_offer = 1'b1;
      end else begin
        return_beat.stray = 1'b1;
      end
    end
    if (!return_offer) choose_return(sample_edge);
    mc_rsp_valid = return_offer;
    if (return_offer) begin
      mc_rsp_tag = return_beat.tag[7:0];
      mc_rsp_last = return_beat.beat[0];
      mc_rsp_err = return_beat.error;
      mc_rsp_data = cipher_beat(return_beat.record, return_beat.beat);
    end else begin
      mc_rsp_tag = 8'(random_word());
      mc_rsp_last = 1'(random_word());
      mc_rsp_err = 1'(random_word());
      for (int word = 0; word < 8; word++) mc_rsp_data[32 * word +: 32] = random_word();
    end
    if (return_offer && mc_rsp_ready === 1'b1) begin
      expect_return(sample_edge);
      if (first_return_after_reset < 0) first_return_after_reset = sample_edge;
      return_taken = 1'b1;
    end
  endtask

  task automatic choose_return(int sample_edge);
    int candidates [$];
    int index;
    if (injections.size() > 0 && injections[0].send_edge <= sample_edge) begin
      return_beat = injections.pop_front();
      return_offer = 1'b1;
      return;
    end
    if (chance(return_gap)) return;
    for (int i = 0; i < controller_lines.size() && candidates.size() < 4; i++)
      if (controller_lines[i].ready_edge <= sample_edge) candidates.push_back(i);
    if (candidates.size() == 0) return;
    index = candidates[random_range(candidates.size() - 1)];
    return_beat = '{controller_lines[index].tag, controller_lines[index].record, controller_lines[index].beat,
                    controller_lines[index].error[controller_lines[index].beat], 1'b0, sample_edge};
    if (controller_lines[index].beat == 1) controller_lines.delete(index);
    else controller_lines[index].beat = 1;
    return_offer = 1'b1;
  endtask

  // expected plaintext of a returned beat
  task automatic expect_return(int sample_edge);
    expect_t entry;
    bit valid_flag;
    int tag = return_beat.tag;
    if (rst_n_asserted(sample_edge)) return;
    valid_flag = tag_flag(tag, sample_edge + 1);
    entry.tag = tag;
    entry.last = return_beat.beat[0];
    entry.error = return_beat.error || !valid_flag;
    entry.data = '0;
    entry.return_edge = sample_edge;
    entry.frees_tag = !return_beat.stray && return_beat.beat == 1;
    if (!entry.error) begin
      if (tag_request[tag].record != return_beat.record || tag_request[tag].source != record_kid(return_beat.record))
        fail($sformatf("bench cannot predict beat of tag %0d: record %0d under slot contents %0d", tag,
                       return_beat.record, tag_request[tag].source));
      entry.data = plain_beat(return_beat.record, return_beat.beat);
    end
    expected.push_back(entry);
    if (entry.last) add_last_read(tag, sample_edge + 1);
  endtask

  // apb domain checks
  always @(negedge apb_clk) begin
    automatic int sample_edge = apb_cycle + 1;
    if (!run_over && apb_fall_edge > 0 && sample_edge >= apb_fall_edge + 2 &&
        (apb_rise_edge == 0 || sample_edge <= apb_rise_edge + 1))
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready = %b in APB reset", apb_pready));
    if (!run_over && !(apb_fall_edge == 1 && apb_rise_edge == 0)) begin
      if (^{apb_pready, apb_pslverr} === 1'bx) fail("apb_pready or apb_pslverr unknown");
      if (apb_rst_n === 1'b1 && !(apb_psel && apb_penable) && apb_pready !== 1'b0)
        fail($sformatf("apb_pready high outside an access phase: psel %b penable %b apb_rst_n %b rst_n %b, APB edge %0d",
                       apb_psel, apb_penable, apb_rst_n, rst_n, sample_edge));
    end
    if (apb_rise_edge > 0 && sample_edge > apb_rise_edge + 8) begin
      apb_fall_edge = 0;
      apb_rise_edge = 0;
    end
  end

  // apb master
  event apb_setup;
  int apb_last_waits = 0;

  function automatic bit register_mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && address <= VALID_HI_OFFSET;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error, output bit abandoned);
    int waits = 0;
    bit apb_reset_seen = 1'b0;
    bit core_low;
    realtime setup_end;
    realtime core_since;
    read_data = '0;
    slave_error = 1'b0;
    abandoned = 1'b0;
    // first setup phase ends at the first edge out of APB reset
    while (apb_rst_n === 1'b1 && apb_rise_edge > 0 && apb_cycle < apb_rise_edge + 1) @(posedge apb_clk);
    @(negedge apb_clk);
    if (apb_rst_n !== 1'b1) begin
      abandoned = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : random_word();
    -> apb_setup;
    @(posedge apb_clk);
    setup_end = $realtime;
    core_low = rst_n !== 1'b1;
    core_since = setup_end - rst_n_change_time;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      if (apb_rst_n !== 1'b1) begin
        apb_reset_seen = 1'b1;
        abandoned = 1'b1;
        break;
      end else if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        slave_error = apb_pslverr;
        if (slave_error !== 1'b0 && slave_error !== 1'b1) fail($sformatf("apb_pslverr unknown at %h", address));
        @(negedge apb_clk);
        break;
      end else if (apb_pready !== 1'b0) begin
        fail("apb_pready unknown");
      end
      waits++;
      if (waits > APB_TIMEOUT_CYCLES) begin
        fail($sformatf("APB access to %h does not complete, rst_n %b", address, rst_n));
        break;
      end
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_word());
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
    apb_last_waits = waits;
    if (abandoned || apb_reset_seen) return;
    if (slave_error && !write && read_data !== 32'h0)
      fail($sformatf("failed read of %h returned %h", address, read_data));
    if (core_low && core_since >= 40.1) begin
      if (!slave_error || waits != 0)
        fail($sformatf("access to %h with the core in reset for %0.1f ns: pslverr %b after %0d wait cycles", address,
                       core_since, slave_error, waits));
    end else if (!core_low && core_since >= 40.1 && rst_n_change_time < setup_end) begin
      if (slave_error == register_mapped(address))
        fail($sformatf("%s %h: pslverr %b", write ? "write" : "read", address, slave_error));
      if (waits + 1 > APB_ACCESS_LIMIT) fail($sformatf("access to %h took %0d cycles after its setup phase", address,
                                                       waits + 1));
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit slave_error;
    bit abandoned;
    apb_access(1'b1, address, data, read_data, slave_error, abandoned);
    if (slave_error || abandoned) fail($sformatf("write %h to %h: pslverr %b abandoned %b", data, address, slave_error,
                                                 abandoned));
  endtask

  task automatic apb_read_check(logic [11:0] address, logic [31:0] expected_data);
    logic [31:0] read_data;
    bit slave_error;
    bit abandoned;
    apb_access(1'b0, address, 32'h0, read_data, slave_error, abandoned);
    if (slave_error || abandoned || read_data !== expected_data)
      fail($sformatf("read %h: got %h pslverr %b, expected %h", address, read_data, slave_error, expected_data));
  endtask

  task automatic apb_error_check(bit write, logic [11:0] address);
    logic [31:0] read_data;
    bit slave_error;
    bit abandoned;
    apb_access(write, address, random_word(), read_data, slave_error, abandoned);
    if (!slave_error || read_data !== 32'h0)
      fail($sformatf("%s %h outside the map: pslverr %b prdata %h", write ? "write" : "read", address, slave_error,
                     read_data));
  endtask

  function automatic logic [63:0] valid_flags();
    logic [63:0] flags;
    for (int slot = 0; slot < SLOTS; slot++) flags[slot] = slot_source[slot] >= 0;
    return flags;
  endfunction

  task automatic check_valid_flags();
    logic [63:0] flags = valid_flags();
    apb_read_check(VALID_LO_OFFSET, flags[31:0]);
    apb_read_check(VALID_HI_OFFSET, flags[63:32]);
  endtask

  task automatic stage_key(logic [255:0] key);
    for (int word = 0; word < 8; word++) apb_write(KEY_OFFSET + 12'(4 * word), key[32 * word +: 32]);
  endtask

  // a commit or invalidate changes the model at the request bubble (exact, no backpressure allowed), at its
  // completion while requests to the slot are held back (blocking), or not at all (same contents)
  typedef enum {COMMIT_EXACT, COMMIT_BLOCKING, COMMIT_SAME} commit_mode_t;

  task automatic commit_slot_write(int slot, int source, logic [31:0] command, commit_mode_t mode);
    int start_cycle;
    logic [31:0] read_data;
    bit slave_error;
    bit abandoned;
    apb_write(SLOT_OFFSET, 32'(slot));
    if (mode == COMMIT_BLOCKING) begin
      blocked_kid = slot;
      while (fabric_offer && offer.kid == slot) @(negedge clk);
    end
    if (mode == COMMIT_EXACT && backpressure_edge + 8 >= cycle) fail("bench: exact commit under backpressure");
    start_cycle = cycle;
    commit_slot = slot;
    commit_new_source = source;
    commit_bubbles = 0;
    commit_exact = mode == COMMIT_EXACT;
    commit_pending = 1'b1;
    apb_access(1'b1, COMMIT_OFFSET, command, read_data, slave_error, abandoned);
    if (slave_error || abandoned) fail($sformatf("commit to slot %0d: pslverr %b abandoned %b", slot, slave_error,
                                                 abandoned));
    @(negedge clk);
    if (backpressure_edge + 8 < start_cycle && core_fall_edge == 0 && commit_bubbles != int'(command[1:0] != 2'b00))
      fail($sformatf("COMMIT %h to slot %0d gave %0d cycles of fab_req_ready low", command, slot, commit_bubbles));
    if (mode == COMMIT_BLOCKING && !slave_error && !abandoned && core_fall_edge == 0) begin
      slot_source[slot] = source;
    end
    commit_pending = 1'b0;
    blocked_kid = -1;
    commits_checked++;
  endtask

  task automatic program_slot(int slot, int source, commit_mode_t mode);
    stage_key(slot_word[source]);
    commit_slot_write(slot, source, 32'h1, mode);
  endtask

  task automatic recommit_slot(int slot, commit_mode_t mode);
    if (slot_source[slot] < 0) fail("bench: recommit of an invalid slot");
    else program_slot(slot, slot_source[slot], mode);
  endtask

  task automatic invalidate_slot(int slot, commit_mode_t mode);
    commit_slot_write(slot, -1, 32'h2, mode);
  endtask

  task automatic quiet_requests();
    request_backpressure = 0;
    while (backpressure_edge + 8 >= cycle) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int timeout);
    int waited = 0;
    while (fabric_offer || fabric_orders.size() > 0 || fabric_sent.size() > 0 || controller_lines.size() > 0 ||
           injections.size() > 0 || return_offer || expected.size() > 0 || busy_tags() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("traffic does not drain: %0d lines at the controller, %0d beats expected, %0d tags busy",
                       controller_lines.size(), expected.size(), busy_tags()));
        break;
      end
    end
  endtask

  task automatic order(int tag, int kid, int record, bit reuse);
    fabric_orders.push_back('{tag, kid, record, reuse, 0});
  endtask

  task automatic wait_accepted(int tag, int count);
    int waited = 0;
    while (tag_accepts[tag] < count) begin
      @(negedge clk);
      if (++waited > 2000) begin
        fail($sformatf("request of tag %0d never accepted", tag));
        break;
      end
    end
  endtask

  task automatic inject(int tag, int record, int beat, bit error, bit stray, int send_edge);
    int place = injections.size();
    while (place > 0 && injections[place - 1].send_edge > send_edge) place--;
    injections.insert(place, '{tag, record, beat, error, stray, send_edge});
  endtask

  // rst_n minimum at the running period: the least length whose L - 1 edges in reset cover the 40 ns that
  // the APB side takes to drop its request and three clk edges for the core to see it, plus one spare cycle
  function automatic int core_reset_minimum(real period);
    int period_ps = $rtoi(period * 1000.0 + 0.5);
    return (40000 + period_ps - 1) / period_ps + 5;
  endfunction

  // reset drivers at minimum length
  function automatic int inside_cycle_ps();
    int period_ps = clock_high_ps + clock_low_ps;
    int offset;
    do offset = random_range(period_ps - 2) + 1; while (offset == clock_high_ps);
    return offset;
  endfunction

  task automatic set_core_reset(bit asserted);
    rst_n = !asserted;
    rst_n_change_time = $realtime;
    if (asserted) begin
      core_fall_edge = cycle + 1;
      core_rise_edge = 0;
    end else begin
      core_rise_edge = cycle + 1;
      first_accept_after_reset = -1;
      first_return_after_reset = -1;
    end
  endtask

  task automatic set_apb_reset(bit asserted);
    apb_rst_n = !asserted;
    if (asserted) begin
      apb_fall_edge = apb_cycle + 1;
      apb_rise_edge = 0;
    end else begin
      apb_rise_edge = apb_cycle + 1;
    end
  endtask

  task automatic core_reset_pulse();
    @(posedge clk);
    #(inside_cycle_ps() * 1ps);
    set_core_reset(1'b1);
    repeat (core_reset_cycles) @(posedge clk);
    #(inside_cycle_ps() * 1ps);
    set_core_reset(1'b0);
  endtask

  // asserted now, released inside the cycle after the fourth rising edge
  task automatic apb_reset_now();
    set_apb_reset(1'b1);
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #((random_range(3000) + 1000) * 1ps);
    set_apb_reset(1'b0);
  endtask

  task automatic start_up();
    for (int slot = 0; slot < SLOTS; slot++) slot_source[slot] = -1;
    fork
      begin
        repeat (core_reset_cycles + random_range(8)) @(posedge clk);
        #(inside_cycle_ps() * 1ps);
        set_core_reset(1'b0);
      end
      begin
        repeat (APB_RESET_CYCLES + random_range(2)) @(posedge apb_clk);
        #((random_range(3000) + 1000) * 1ps);
        set_apb_reset(1'b0);
      end
    join
    #50ns;
  endtask

  task automatic program_kids(int kids [$], commit_mode_t mode);
    foreach (kids[i]) program_slot(kids[i], kids[i], mode);
  endtask

  task automatic start_traffic(int kids [$], int rate);
    kid_choices = kids;
    fabric_rate = rate;
    fabric_enable = 1'b1;
  endtask

  task automatic stop_traffic();
    fabric_enable = 1'b0;
  endtask

  function automatic int random_slot();
    return random_range(SLOTS - 1);
  endfunction

  task automatic print_figures();
    $display("worst return latency %0d cycles, worst request latency %0d cycles", return_latency,
             request_latency_worst);
  endtask

  task automatic random_kids(int count, output int kids [$]);
    int pool [$];
    int index;
    kids.delete();
    for (int kid = 0; kid < SLOTS; kid++) pool.push_back(kid);
    repeat (count) begin
      index = random_range(pool.size() - 1);
      kids.push_back(pool[index]);
      pool.delete(index);
    end
  endtask

  task automatic run_test();
    case (test_name)
      "vectors": test_vectors();
      "registers": test_registers();
      "traffic": test_traffic();
      "workload": test_workload();
      "errors": test_errors();
      "resets": test_resets();
      "stale": test_stale();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    print_figures();
  endtask

  // published key, then a few records
  task automatic test_vectors();
    int kids [$];
    int tags [$] = '{0, 255, 127, 128};
    start_up();
    kids.push_back(0);
    for (int record = 1; record < 8; record++)
      if (!(record_kid(record) inside {kids})) kids.push_back(record_kid(record));
    program_kids(kids, COMMIT_EXACT);
    check_valid_flags();
    foreach (tags[i]) begin
      order(tags[i], 0, 0, 1'b0);
      wait_idle(200);
    end
    for (int record = 1; record < 8; record++) begin
      order(record, record_kid(record), record, 1'b0);
      wait_idle(200);
    end
    return_extra_delay = 0;
    for (int record = 0; record < 8; record++) order(8 + record, record_kid(record), record, 1'b0);
    wait_idle(400);
    return_extra_delay = 8;
    for (int record = 0; record < 8; record++) order(16 + record, record_kid(record), record, 1'b0);
    wait_idle(400);
  endtask

  // register map and slot-valid flags
  task automatic test_registers();
    logic [11:0] outside [$] = '{12'h034, 12'h038, 12'h03c, 12'h040, 12'h0fc, 12'h100, 12'h400, 12'h7fc, 12'h800,
                                  12'hffc, 12'h001, 12'h002, 12'h003, 12'h021, 12'h026, 12'h02f};
    logic [11:0] read_only [$] = '{STATUS_OFFSET, VALID_LO_OFFSET, VALID_HI_OFFSET};
    int decrypting [$] = '{5, 63, 40, 0, 32};
    start_up();
    for (int word = 0; word < 8; word++) apb_read_check(KEY_OFFSET + 12'(4 * word), 32'h0);
    apb_read_check(SLOT_OFFSET, 32'h0);
    apb_read_check(COMMIT_OFFSET, 32'h0);
    apb_read_check(STATUS_OFFSET, 32'h0);
    check_valid_flags();

    for (int word = 0; word < 8; word++) apb_write(KEY_OFFSET + 12'(4 * word), random_word());
    for (int word = 0; word < 8; word++) apb_read_check(KEY_OFFSET + 12'(4 * word), 32'h0);
    apb_write(SLOT_OFFSET, 32'hffff_ffff);
    apb_read_check(SLOT_OFFSET, 32'h0000_003f);
    apb_write(SLOT_OFFSET, 32'h0000_0105);
    apb_read_check(SLOT_OFFSET, 32'h0000_0005);

    foreach (outside[i]) begin
      apb_error_check(1'b0, outside[i]);
      apb_error_check(1'b1, outside[i]);
    end
    apb_read_check(SLOT_OFFSET, 32'h0000_0005);
    check_valid_flags();

    invalidate_slot(5, COMMIT_EXACT);
    check_valid_flags();
    program_slot(5, 5, COMMIT_EXACT);
    program_slot(0, 0, COMMIT_EXACT);
    program_slot(31, 31, COMMIT_EXACT);
    program_slot(32, 32, COMMIT_EXACT);
    program_slot(63, 63, COMMIT_EXACT);
    check_valid_flags();
    stage_key(slot_word[40]);
    commit_slot_write(40, 40, 32'h3, COMMIT_EXACT);
    commit_slot_write(41, -1, 32'h0, COMMIT_SAME);
    commit_slot_write(41, -1, 32'hffff_fffc, COMMIT_SAME);
    invalidate_slot(31, COMMIT_EXACT);
    check_valid_flags();
    foreach (read_only[i]) apb_write(read_only[i], 32'hffff_ffff);
    check_valid_flags();
    apb_read_check(STATUS_OFFSET, 32'h0);
    apb_read_check(COMMIT_OFFSET, 32'h0);

    // staging kept, slot 31 takes slot 5's keys
    program_slot(5, 5, COMMIT_EXACT);
    commit_slot_write(31, 5, 32'h1, COMMIT_EXACT);
    check_valid_flags();
    apb_read_check(STATUS_OFFSET, 32'h0);
    foreach (decrypting[i]) order(i, decrypting[i], pick_record(decrypting[i]), 1'b0);
    order(10, 31, pick_record(31), 1'b0);
    order(11, 41, pick_record(41), 1'b0);
    order(12, 1, pick_record(1), 1'b0);
    wait_idle(400);
  endtask

  // random traffic with commits
  task automatic test_traffic();
    int order_of_slots [$];
    int hot [$];
    int slot;
    int other;
    start_up();
    random_kids(SLOTS, order_of_slots);
    return_gap = 10;
    return_error_rate = 2;
    start_traffic(order_of_slots, 100);

    // all slots programmed under traffic
    foreach (order_of_slots[i]) begin
      kid_choices = order_of_slots[0:(i + 2 < SLOTS ? i + 2 : SLOTS - 1)];
      program_slot(order_of_slots[i], order_of_slots[i], COMMIT_EXACT);
    end
    kid_choices = order_of_slots;
    check_valid_flags();

    // same contents under backpressure
    random_kids(4, hot);
    kid_choices = hot;
    request_backpressure = 30;
    return_gap = 20;
    return_extra_delay = 40;
    for (int round = 0; round < 8; round++) begin
      slot = round % 2 == 0 ? hot[random_range(hot.size() - 1)] : random_slot();
      recommit_slot(slot, COMMIT_SAME);
      wait_cycles(random_range(40));
    end
    slot = hot[0];
    invalidate_slot(slot, COMMIT_BLOCKING);
    wait_cycles(100);
    program_slot(slot, slot, COMMIT_BLOCKING);
    wait_cycles(100);

    // new contents and invalidation
    quiet_requests();
    return_gap = 0;
    for (int round = 0; round < 6; round++) begin
      slot = hot[round % hot.size()];
      case (round % 3)
        0: begin
          other = random_slot();
          program_slot(slot, other, COMMIT_EXACT);
        end
        1: invalidate_slot(slot, COMMIT_EXACT);
        default: recommit_slot(hot[(round + 1) % hot.size()], COMMIT_EXACT);
      endcase
      wait_cycles(60 + random_range(60));
    end
    foreach (hot[i]) program_slot(hot[i], hot[i], COMMIT_EXACT);
    check_valid_flags();
    wait_cycles(200);
    stop_traffic();
    wait_idle(4000);
  endtask

  // sustained full-rate traffic
  task automatic test_workload();
    int kids [$];
    real throughput;
    start_up();
    random_kids(8, kids);
    program_kids(kids, COMMIT_EXACT);
    return_gap = 0;
    return_error_rate = 0;
    request_backpressure = 0;
    return_extra_delay = 8;
    start_traffic(kids, 100);
    wait_cycles(600);
    window_start_edge = cycle + 1;
    window_end_edge = window_start_edge + 4000;
    window_beats = 0;
    while (cycle < window_end_edge) @(negedge clk);
    stop_traffic();
    wait_idle(4000);
    throughput = 32.0 * window_beats / ((window_end_edge - window_start_edge) * period_ns);
    $display("steady window edges %0d to %0d, %0d beats", window_start_edge, window_end_edge, window_beats);
    $display("FIGURE throughput_gbps %0.3f", throughput);
    $display("FIGURE return_latency_cycles %0d", return_latency);
    $display("FIGURE request_latency_cycles %0d", request_latency_worst);
    $display("FIGURE workload_window_start_ns %0.1f", window_start_edge * period_ns);
    $display("FIGURE workload_window_end_ns %0.1f", window_end_edge * period_ns);
  endtask

  // a request accepted at a planned edge with its beats returned at offsets from it; no beat for a negative offset
  task automatic directed_line(int tag, int kid, int record, int first_offset, int last_offset, bit first_error,
                               bit last_error);
    int accept_edge;
    int count = tag_accepts[tag] + 1;
    @(posedge clk);
    #1ps;
    accept_edge = cycle + 8;
    controller_skip[tag] = 1'b1;
    fabric_orders.push_back('{tag, kid, record, 1'b0, accept_edge});
    if (first_offset > -100) inject(tag, record, 0, first_error, 1'b0, accept_edge + first_offset);
    if (last_offset > -100) inject(tag, record, 1, last_error, 1'b0, accept_edge + last_offset);
    wait_accepted(tag, count);
    if (tag_request[tag].accept_edge != accept_edge)
      fail($sformatf("bench: request of tag %0d accepted at edge %0d, planned %0d", tag, tag_request[tag].accept_edge,
                     accept_edge));
  endtask

  task automatic stray_beats(int tag, int record, int delay);
    inject(tag, record, 0, 1'b0, 1'b1, cycle + delay);
    inject(tag, record, 1, 1'b0, 1'b1, cycle + delay + 1);
  endtask

  // a line back by a planned offset, then stray beats at the first reads that see its mask write
  task automatic early_line(int tag, int kid, int last_offset);
    int record = pick_record(kid);
    int accept_edge;
    directed_line(tag, kid, record, last_offset - 1, last_offset, 1'b0, 1'b0);
    accept_edge = tag_request[tag].accept_edge;
    inject(tag, record, 0, 1'b0, 1'b1, accept_edge + MASK_WRITE_OFFSET);
    inject(tag, record, 1, 1'b0, 1'b1, accept_edge + MASK_WRITE_OFFSET + 1);
    wait_idle(200);
  endtask

  // error beats
  task automatic test_errors();
    int kids [$] = '{0, 1, 2};
    int record;
    start_up();
    program_kids(kids, COMMIT_EXACT);
    return_extra_delay = 0;

    // first beat across the mask write
    for (int offset = 3; offset <= 12; offset++) begin
      directed_line(offset, 0, pick_record(0), offset, 24, 1'b0, 1'b0);
      wait_idle(200);
    end

    // last beat across the mask write
    for (int offset = 8; offset <= 10; offset++) begin
      record = pick_record(1);
      directed_line(20 + offset, 1, record, offset - 2, offset, 1'b0, 1'b0);
      wait_idle(200);
      stray_beats(20 + offset, record, 4);
      wait_idle(200);
    end

    // last beat from before the key read to the mask write, odd offsets in tag bank 1
    for (int offset = -1; offset <= 8; offset++) early_line(64 + offset + (offset % 2 != 0 ? 128 : 0), 2, offset);
    record = pick_record(0);
    directed_line(38, 0, record, 1, 3, 1'b0, 1'b0);
    wait_idle(200);
    stray_beats(38, record, 4);
    wait_idle(200);

    // stray beats
    record = pick_record(2);
    order(40, 2, record, 1'b0);
    wait_idle(200);
    stray_beats(40, record, 2);
    wait_idle(200);
    stray_beats(200, pick_record(2), 2);
    wait_idle(200);

    // beats in the wrong order
    directed_line(42, 2, pick_record(2), 21, 20, 1'b0, 1'b0);
    wait_idle(200);

    // reissued tags with early beats
    directed_line(41, 0, pick_record(0), 3, 5, 1'b0, 1'b0);
    wait_idle(200);
    directed_line(41, 2, pick_record(2), 4, 22, 1'b0, 1'b0);
    wait_idle(200);
    directed_line(41, 1, pick_record(1), 8, 9, 1'b0, 1'b0);
    wait_idle(200);

    // unprogrammed and invalidated slots
    order(50, 63, pick_record(63), 1'b0);
    order(51, 40, pick_record(40), 1'b0);
    wait_idle(200);
    invalidate_slot(1, COMMIT_EXACT);
    order(52, 1, pick_record(1), 1'b0);
    wait_idle(200);
    program_slot(1, 1, COMMIT_EXACT);
    order(53, 1, pick_record(1), 1'b0);
    wait_idle(200);

    // controller errors
    record = pick_record(2);
    directed_line(60, 2, pick_record(2), 20, 21, 1'b1, 1'b0);
    directed_line(61, 2, record, 22, 24, 1'b0, 1'b1);
    wait_idle(200);
    stray_beats(61, record, 2);
    wait_idle(200);

    for (int tag = 0; tag < TAGS; tag++) controller_skip[tag] = 1'b0;
    return_extra_delay = 8;
    return_error_rate = 10;
    start_traffic(kids, 60);
    wait_cycles(600);
    stop_traffic();
    wait_idle(2000);
  endtask

  task automatic wait_core_ready();
    while (core_fall_edge > 0 && (core_rise_edge == 0 || cycle < core_rise_edge + 4)) @(negedge clk);
  endtask

  task automatic check_first_after_core_reset(int rise_edge);
    if (first_accept_after_reset != rise_edge + 2)
      fail($sformatf("request held across the core reset accepted at edge %0d, reset released before edge %0d",
                     first_accept_after_reset, rise_edge));
    if (first_return_after_reset != rise_edge + 2)
      fail($sformatf("return held across the core reset accepted at edge %0d, reset released before edge %0d",
                     first_return_after_reset, rise_edge));
    $display("core reset released before edge %0d: first request accepted at %0d, first return at %0d", rise_edge,
             first_accept_after_reset, first_return_after_reset);
  endtask

  // the APB side may still see the core in reset for a few cycles
  task automatic read_after_core_reset(logic [11:0] address, logic [31:0] expected_data);
    logic [31:0] read_data;
    bit slave_error;
    bit abandoned;
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_access(1'b0, address, 32'h0, read_data, slave_error, abandoned);
      if (!slave_error) break;
      if (read_data !== 32'h0) fail($sformatf("read %h with pslverr gave prdata %h", address, read_data));
    end
    if (slave_error || read_data !== expected_data)
      fail($sformatf("read %h after core reset: got %h pslverr %b, expected %h", address, read_data, slave_error,
                     expected_data));
  endtask

  task automatic core_reset_in_traffic(int kids [$]);
    int rise_edge;
    int waited = 0;
    int backpressure = request_backpressure;

    // requests queued inside the block
    request_backpressure = 100;
    wait_cycles(4 + random_range(4));
    while (!(fab_req_valid === 1'b1 && mc_rsp_valid === 1'b1 && mc_req_valid === 1'b1)) begin
      @(negedge clk);
      if (++waited > 400) fail("bench: no cycle with both valids high before the core reset");
    end
    #((random_range(clock_low_ps - 2) + 1) * 1ps);
    set_core_reset(1'b1);
    request_backpressure = backpressure;
    repeat (core_reset_cycles) @(posedge clk);
    #(inside_cycle_ps() * 1ps);
    set_core_reset(1'b0);
    rise_edge = core_rise_edge;
    wait_core_ready();
    check_first_after_core_reset(rise_edge);
    read_after_core_reset(VALID_LO_OFFSET, 32'h0);
    read_after_core_reset(VALID_HI_OFFSET, 32'h0);
    read_after_core_reset(SLOT_OFFSET, 32'h0);
    wait_cycles(200);
    quiet_requests();
    program_kids(kids, COMMIT_EXACT);
    request_backpressure = 20;
    wait_cycles(300);
  endtask

  // rst_n asserted at a core cycle offset of an access, with apb_rst_n at the same time if asked
  task automatic core_reset_in_access(int offset, bit commit, bit with_apb_reset);
    logic [31:0] read_data;
    logic [31:0] value;
    bit slave_error;
    bit abandoned;
    int start_cycle;
    int end_cycle;
    value = 32'(random_range(62) + 1);
    apb_write(SLOT_OFFSET, value);
    if (commit) stage_key(slot_word[value]);
    commit_pending = commit;
    commit_exact = 1'b0;
    fork
      begin
        apb_access(1'b1 & commit, commit ? COMMIT_OFFSET : SLOT_OFFSET, 32'h1, read_data, slave_error, abandoned);
        end_cycle = cycle;
      end
      begin
        @(apb_setup);
        start_cycle = cycle;
        repeat (offset) @(posedge clk);
        #(inside_cycle_ps() * 1ps);
        set_core_reset(1'b1);
        fork
          if (with_apb_reset) apb_reset_now();
          begin
            repeat (core_reset_cycles) @(posedge clk);
            #(inside_cycle_ps() * 1ps);
            set_core_reset(1'b0);
          end
        join
      end
    join
    commit_pending = 1'b0;
    if (abandoned && !with_apb_reset) fail("bench: access abandoned without an APB reset");
    if (!commit && !slave_error && !abandoned && read_data !== value)
      fail($sformatf("read across a core reset at offset %0d: got %h, expected %h", offset, read_data, value));
    if (slave_error && read_data !== 32'h0)
      fail($sformatf("access across a core reset at offset %0d: pslverr with prdata %h", offset, read_data));
    if (end_cycle - start_cycle > core_reset_cycles + 80)
      fail($sformatf("access across a core reset at offset %0d took %0d cycles", offset, end_cycle - start_cycle));
    wait_core_ready();
    read_after_core_reset(SLOT_OFFSET, 32'h0);
    read_after_core_reset(VALID_LO_OFFSET, 32'h0);
    read_after_core_reset(VALID_HI_OFFSET, 32'h0);
  endtask

  // access deep in a core reset, which is longer than the minimum here
  task automatic access_in_core_reset();
    logic [31:0] read_data;
    bit slave_error;
    bit abandoned;
    apb_write(SLOT_OFFSET, 32'h2a);
    @(posedge clk);
    #(inside_cycle_ps() * 1ps);
    set_core_reset(1'b1);
    #45ns;
    apb_access(1'b0, SLOT_OFFSET, 32'h0, read_data, slave_error, abandoned);
    if (!slave_error || read_data !== 32'h0 || apb_last_waits != 0)
      fail($sformatf("read with the core in reset: got %h pslverr %b after %0d wait cycles", read_data, slave_error,
                     apb_last_waits));
    apb_access(1'b1, COMMIT_OFFSET, 32'h1, read_data, slave_error, abandoned);
    if (!slave_error || apb_last_waits != 0) fail("commit with the core in reset did not fail at once");
    @(posedge clk);
    #(inside_cycle_ps() * 1ps);
    set_core_reset(1'b0);
    wait_core_ready();
    read_after_core_reset(SLOT_OFFSET, 32'h0);
    read_after_core_reset(VALID_LO_OFFSET, 32'h0);
  endtask

  task automatic measure_access(output int cycles);
    int start_cycle;
    apb_write(SLOT_OFFSET, 32'h1);
    start_cycle = cycle;
    apb_read_check(SLOT_OFFSET, 32'h1);
    cycles = cycle - start_cycle;
  endtask

  task automatic test_resets();
    int kids [$];
    int span;
    start_up();
    random_kids(6, kids);
    program_kids(kids, COMMIT_EXACT);
    hold_across_reset = 1'b1;
    fabric_tag_limit = 200;
    request_backpressure = 20;
    return_gap = 10;
    start_traffic(kids, 90);
    wait_cycles(300 + random_range(500));

    // each reset alone, then both
    core_reset_in_traffic(kids);
    apb_reset_in_access_at(random_range(60));
    wait_cycles(random_range(200));
    fork
      core_reset_in_traffic(kids);
      begin
        wait_cycles(random_range(40));
        apb_reset_now();
      end
    join
    apb_write(SLOT_OFFSET, 32'h11);
    apb_read_check(SLOT_OFFSET, 32'h11);
    stop_traffic();
    wait_idle(4000);
    hold_across_reset = 1'b0;

    // crossing hit at every cycle
    measure_access(span);
    $display("an APB read takes %0d core cycles", span);
    for (int offset = 0; offset <= span + 24; offset++) core_reset_in_access(offset, (offset + seed) % 2 == 1, 1'b0);
    access_in_core_reset();
    for (int offset = 0; offset <= span + 24; offset++) apb_reset_in_access_at(offset);
    quiet_requests();
    program_kids(kids, COMMIT_EXACT);
    start_traffic(kids, 100);
    wait_cycles(300);
    stop_traffic();
    wait_idle(4000);

    // both resets with a commit waiting
    for (int offset = 0; offset <= span + 24; offset++) core_reset_in_access(offset, 1'b1, 1'b1);
  endtask

  // apb_rst_n asserted at a core cycle offset of a write
  task automatic apb_reset_in_access_at(int offset);
    logic [31:0] read_data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit slave_error;
    bit abandoned;
    bit completed;
    old_value = 32'(random_range(63));
    new_value = old_value ^ 32'(random_range(62) + 1);
    apb_write(SLOT_OFFSET, old_value);
    fork
      begin
        apb_access(1'b1, SLOT_OFFSET, new_value, read_data, slave_error, abandoned);
        completed = !abandoned && !slave_error;
      end
      begin
        @(apb_setup);
        repeat (offset) @(posedge clk);
        #(inside_cycle_ps() * 1ps);
        apb_reset_now();
      end
    join
    apb_access(1'b0, SLOT_OFFSET, 32'h0, read_data, slave_error, abandoned);
    if (slave_error || abandoned || !(read_data === new_value || (!completed && read_data === old_value)))
      fail($sformatf("first read after an APB reset at offset %0d: got %h pslverr %b, write of %h over %h completed %b",
                     offset, read_data, slave_error, new_value, old_value, completed));
    new_value = 32'(random_range(63));
    apb_write(SLOT_OFFSET, new_value);
    apb_read_check(SLOT_OFFSET, new_value);
  endtask

  // core reset with returns pending
  task automatic test_stale();
    int kids [$];
    int pending [$];
    start_up();
    random_kids(4, kids);
    program_kids(kids, COMMIT_EXACT);
    return_extra_delay = 60;
    start_traffic(kids, 100);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(200 + random_range(100));
      pending.delete();
      for (int tag = 0; tag < TAGS; tag++) if (tag_busy[tag]) pending.push_back(tag);
      stop_traffic();
      while (mc_rsp_valid !== 1'b1) @(negedge clk);
      core_reset_pulse();
      foreach (pending[i]) if (!tag_busy[pending[i]]) order(pending[i], kids[i % kids.size()],
                                                            pick_record(kids[i % kids.size()]), 1'b0);
      wait_core_ready();
      wait_idle(4000);
      quiet_requests();
      program_kids(kids, COMMIT_EXACT);
      foreach (pending[i]) if (!tag_busy[pending[i]]) order(pending[i], kids[i % kids.size()],
                                                            pick_record(kids[i % kids.size()]), 1'b0);
      wait_idle(4000);
      start_traffic(kids, 100);
    end
    stop_traffic();
    wait_idle(4000);
  endtask

  // watchdog in simulated time
  initial begin
    forever begin
      #1us;
      if ($realtime > watchdog_us * 1000.0 && !run_over) begin
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_run();
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_reset_cycles = core_reset_minimum(period_ns);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    $readmemh("tests/cases/slots.mem", slot_word);
    $readmemh("tests/cases/lines.mem", line_record);
    if (slot_word[0][255:128] !== 128'h92f09952c625e3e9_d7a060f714c0292b ||
        line_record[0][63:0] !== 64'h60e43457311936fd || ^line_record[RECORDS - 1] === 1'bx) begin
      $display("ERROR: test cases in tests/cases are missing or not the expected ones");
      errors++;
      finish_run();
    end
    for (int record = 0; record < RECORDS; record++) records_of_kid[record_kid(record)].push_back(record);
    for (int tag = 0; tag < TAGS; tag++) begin
      free_tags.push_back(tag);
      tag_busy[tag] = 1'b0;
      tag_accepts[tag] = 0;
      controller_skip[tag] = 1'b0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_source[slot] = -1;
      commit_write_edge[slot] = -100;
    end
    $display("test %s seed %0d clock period %0.3f ns core reset %0d cycles", test_name, seed, period_ns,
             core_reset_cycles);
    run_test();
    finish_run();
  end

endmodule
