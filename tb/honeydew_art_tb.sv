module honeydew_art_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import art_ref_model::*;
  import art_fabric_model::*;
  import art_host_model::*;

  localparam int DEPTH = TRACKER_DEPTH;
  localparam longint CYCLE_LIMIT = 400000;

  // reset windows: host_req_ready is 0 in cycles 1 and 2 after rst_n rises and free from cycle 4, a ring word
  // is ignored in ring cycle 1, may be lost in cycle 2 and is taken from cycle 3
  localparam int READY_LOW_CYCLES = 2;
  localparam int READY_FREE_CYCLE = 4;
  localparam int RING_FIRST_TAKEN = 3;

  // clocks and straps
  real period_ns = 1.111;
  real ring_period_ns = 5.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // host request
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [3:0]   host_req_opcode = '0;
  logic [51:0]  host_req_addr = '0;
  logic [1:0]   host_req_size = '0;
  logic [9:0]   host_req_tag = '0;
  logic [255:0] host_req_data = '0;
  logic [31:0]  host_req_be = '0;

  // host reply
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b0;
  logic [9:0]   host_rsp_tag;
  logic [1:0]   host_rsp_status;
  logic [255:0] host_rsp_data;

  // ring
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         ring_irq;
  logic [1:0]   ring_node_id = 2'd1;

  // scan
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // fabric
  logic         fab_req_valid;
  logic [3:0]   fab_req_opcode;
  logic         fab_req_retry;
  logic [7:0]   fab_req_tag;
  logic [11:0]  fab_req_dest;
  logic [51:0]  fab_req_addr;
  logic [1:0]   fab_req_size;
  logic [255:0] fab_req_data;
  logic [31:0]  fab_req_be;
  logic         fab_req_last;
  logic         fab_crd_return = 1'b0;
  logic         fab_rsp_valid = 1'b0;
  logic [7:0]   fab_rsp_tag = '0;
  logic [1:0]   fab_rsp_status = '0;
  logic [255:0] fab_rsp_data = '0;
  logic         lnk_err_valid = 1'b0;
  logic [1:0]   lnk_err_code = '0;

  honeydew_art dut (.*);

  // bench state
  art_reference reference;
  art_fabric_partner partner;
  art_host_stimulus stimulus;
  string test_name = "none";
  int seed = 1;
  bit revision_b0;
  longint cycle;
  longint ring_cycle;

  typedef struct {
    host_request_t request;
    longint not_before;
  } host_entry_t;

  typedef struct {
    logic [63:0] word;
    longint edge_index;
    longint core_cycle;
    bit at_once;
  } ring_response_t;

  // host side
  host_entry_t host_queue [$];
  int traffic_mode;
  int gap_percent;
  int ready_percent = 100;
  bit rsp_ready_hold;
  int change_percent;
  bit presented_from_queue;
  operation accepted_log [$];
  operation last_accepted;
  longint last_accept_edge = -100;
  int accept_count;
  int host_reply_count;
  longint last_reply_edge = -100;
  longint last_activity = 0;
  bit rsp_pending_check;
  logic [9:0] rsp_held_tag;
  logic [1:0] rsp_held_status;
  logic [255:0] rsp_held_data;

  // core reset bookkeeping
  int core_reset_edges;
  longint core_release_edge = -1;
  longint core_reset_edge = -1;
  int incomplete_history [$];

  // fabric side
  int flit_count;
  int retry_flit_count;
  longint last_flit_edge = -100;
  flit_t flit_log [$];
  bit trace_flits;
  flit_t traced_flits [$];
  longint traced_cycles [$];
  longint link_port_edge = -1000;
  int reply_taken_count;
  logic [367:0] fab_fields_previous;
  bit fab_fields_known;

  // reissue selects of each flit count (index flits - 1) since the last one of the other count, counted while
  // a reissue of the other count waits, and the first flit of the last one counted
  int reissue_turns [2];
  longint reissue_turn_edge [2];

  // latency watches
  operation issue_watch [$];
  longint issue_deadline [$];
  operation reply_watch;
  longint reply_deadline = -1;
  int issue_latency_checked;
  int reply_latency_checked;

  // ring side
  int ring_reset_edges;
  longint ring_release_edge = -1;
  bit ring_previous_taken;
  bit ring_previous_maybe;
  logic ring_previous_valid;
  logic [63:0] ring_previous_data;
  bit ring_send_pending;
  logic [63:0] ring_send_word;
  longint ring_send_edge = -1;
  ring_response_t ring_responses [$];
  int ring_background_percent = 30;
  int ring_own_response_percent = 5;
  bit ring_access_active;
  longint ring_idle_since;
  bit irq_expected;
  bit irq_certain;
  longint irq_stable_since;
  int irq_checks;


  // failure and progress output

  function automatic void fail(string message);
    $display("BENCH FAIL test %s cycle %0d time %0.3f ns: %s", test_name, cycle, $realtime, message);
    $finish;
  endfunction

  function automatic void progress(string message);
    $display("progress %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // core cycle monitor and drivers
  always @(posedge clk) begin
    cycle++;
    core_cycle();
  end

  function automatic void core_cycle();
    bit in_reset;
    bit accepted;
    flit_t group [$];
    bit credit;
    bit reply_valid;
    logic [7:0] reply_tag;
    logic [1:0] reply_status;
    logic [255:0] reply_data;
    bit link_valid;
    logic [1:0] link_code;
    bit reply_original;
    logic [367:0] fab_fields;

    if (cycle > CYCLE_LIMIT) fail("watchdog: cycle limit reached");
    if (partner.error != "") fail(partner.error);

    // reset bookkeeping
    in_reset = !rst_n;
    if (in_reset) begin
      if (core_reset_edges == 0) begin
        core_reset_edge = cycle;
        enter_core_reset();
      end
      core_reset_edges++;
    end else if (core_reset_edges != 0) begin
      core_reset_edges = 0;
      core_release_edge = cycle;
      partner.core_release(cycle);
    end

    // outputs held in reset
    if (core_reset_edges >= 2) begin
      if (host_req_ready !== 1'b0) fail("host_req_ready is not 0 in core reset");
      if (fab_req_valid !== 1'b0) fail("fab_req_valid is not 0 in core reset");
      if (host_rsp_valid !== 1'b0) fail("host_rsp_valid is not 0 in core reset");
    end
    if (!in_reset) check_ready();

    // fabric request fields hold while no flit is sent, and those with a reset are 0 in core reset. A flit
    // flushed by a link error still loads the fields two edges after the error is at the port, with
    // fab_req_valid at 0, so that edge is left out.
    fab_fields = {fab_req_opcode, fab_req_retry, fab_req_tag, fab_req_dest, fab_req_addr, fab_req_size, fab_req_data, fab_req_be, fab_req_last};
    if (core_reset_edges >= 2 && {fab_req_opcode, fab_req_retry, fab_req_tag, fab_req_size, fab_req_be, fab_req_last} !== '0)
      fail("fabric request fields with a reset are not 0 in core reset");
    if (!in_reset && fab_fields_known && fab_req_valid === 1'b0 && fab_fields !== fab_fields_previous && cycle != link_port_edge + 2)
      fail($sformatf("fabric request fields changed while fab_req_valid is 0 (bits %h)", fab_fields ^ fab_fields_previous));
    fab_fields_previous = fab_fields;
    fab_fields_known = !in_reset;

    // host request
    accepted = !in_reset && host_req_valid && host_req_ready;
    if (accepted) accept_request();

    // host reply
    if (!in_reset && core_reset_edges == 0 && cycle > core_release_edge) check_host_reply();

    // fabric request
    if (!in_reset && fab_req_valid === 1'b1) begin
      flit_t flit;
      flit.opcode = fab_req_opcode;
      flit.retry = fab_req_retry;
      flit.tag = fab_req_tag;
      flit.dest = fab_req_dest;
      flit.addr = fab_req_addr;
      flit.size = fab_req_size;
      flit.data = fab_req_data;
      flit.be = fab_req_be;
      flit.last = fab_req_last;
      if ($isunknown({fab_req_opcode, fab_req_retry, fab_req_tag, fab_req_dest, fab_req_addr, fab_req_size, fab_req_data, fab_req_be, fab_req_last}))
        fail("fabric flit has unknown bits");
      flit_count++;
      if (flit.retry) retry_flit_count++;
      last_flit_edge = cycle;
      last_activity = cycle;
      flit_log.push_back(flit);
      if (flit_log.size() > 64) void'(flit_log.pop_front());
      if (trace_flits) begin
        traced_flits.push_back(flit);
        traced_cycles.push_back(cycle);
      end
      partner.receive(flit, cycle, group);
      if (partner.error != "") fail(partner.error);
      if (group.size() != 0) begin
        string message;
        if (group[0].retry && !partner.pre_error(cycle - group.size() + 1)) check_reissue_turns(group);
        message = reference.check_request(group, cycle, partner.pre_error(cycle), 12);
        if (message != "") fail(message);
      end
    end else if (!in_reset) begin
      if (fab_req_valid !== 1'b0 && core_reset_edges == 0 && cycle > core_release_edge + 1) fail("fab_req_valid is unknown");
      partner.check_first(cycle);
      if (partner.error != "") fail(partner.error);
    end

    // event record and checks that run every cycle
    reference.events.commit(cycle);
    if (reference.incomplete < DEPTH - 4) reference.events.close_open(cycle + reference.events.latency[SOURCE_REQUEST] + 3);
    incomplete_history.push_back(reference.incomplete);
    if (incomplete_history.size() > 8) void'(incomplete_history.pop_front());
    reference.end_cycle(cycle);
    check_latency();
    check_progress();

    // fabric partner outputs
    // a reply in the cycle of a link error is taken first
    partner.drive(cycle, credit, reply_valid, reply_tag, reply_status, reply_data, link_valid, link_code, reply_original);
    if (reply_valid) begin
      issue_record record;
      bit taken;
      taken = reference.reply(reply_tag, reply_status, cycle + 1, record);
      if (taken) begin
        reply_taken_count++;
        watch_reply(record);
      end
      last_activity = cycle;
    end
    if (link_valid) begin
      reissue_turns = '{0, 0};
      reference.link_error(link_code, cycle + 1);
      link_port_edge = cycle + 1;
      last_activity = cycle;
    end
    if (credit) last_activity = cycle;
    fab_crd_return <= credit;
    fab_rsp_valid <= reply_valid;
    fab_rsp_tag <= reply_valid ? reply_tag : 8'($urandom);
    fab_rsp_status <= reply_valid ? reply_status : 2'($urandom);
    fab_rsp_data <= reply_valid ? reply_data : ((traffic_mode == 1 || traffic_mode == 2) ? '0 : stimulus.random_data());
    lnk_err_valid <= link_valid;
    lnk_err_code <= link_valid ? link_code : 2'($urandom);

    drive_host();
  endfunction

  function automatic void enter_core_reset();
    partner.core_reset(cycle);
    reference.reset();
    reference.memory = partner.memory;
    issue_watch.delete();
    issue_deadline.delete();
    reply_watch = null;
    rsp_pending_check = 0;
    incomplete_history.delete();
    reissue_turns = '{0, 0};
  endfunction

  // host_req_ready against the acceptance rules
  function automatic void check_ready();
    longint after_release;
    bit free;
    after_release = cycle - 1 - core_release_edge + 1;
    if (core_release_edge >= 0 && after_release >= 1 && after_release <= READY_LOW_CYCLES && host_req_ready !== 1'b0)
      fail($sformatf("host_req_ready is 1 in cycle %0d after reset", after_release));
    if (core_release_edge < 0 || after_release < READY_FREE_CYCLE || incomplete_history.size() < 5) return;
    free = 1;
    for (int i = incomplete_history.size() - 5; i < incomplete_history.size() - 1; i++)
      if (incomplete_history[i] > DEPTH - 8) free = 0;
    if (free && host_req_ready !== 1'b1)
      fail($sformatf("host_req_ready is 0 with at most %0d requests incomplete for four cycles", DEPTH - 8));
  endfunction

  function automatic void accept_request();
    host_request_t request;
    operation op;
    request.opcode = host_req_opcode;
    request.addr = host_req_addr;
    request.size = host_req_size;
    request.tag = host_req_tag;
    request.data = host_req_data;
    request.be = host_req_be;
    op = reference.accept(request, cycle);
    accepted_log.push_back(op);
    if (accepted_log.size() > 256) void'(accepted_log.pop_front());
    last_accepted = op;
    accept_count++;
    last_activity = cycle;
    if (presented_from_queue && host_queue.size() != 0) void'(host_queue.pop_front());
    watch_issue(op);
    last_accept_edge = cycle;
  endfunction

  function automatic void check_host_reply();
    if (rsp_pending_check) begin
      if (host_rsp_valid !== 1'b1 || host_rsp_tag !== rsp_held_tag || host_rsp_status !== rsp_held_status || host_rsp_data !== rsp_held_data)
        fail("host reply changed or was withdrawn flits_before it was taken");
      rsp_pending_check = 0;
    end
    if (host_rsp_valid === 1'b1) begin
      if ($isunknown({host_rsp_tag, host_rsp_status, host_rsp_data})) fail("host reply has unknown bits");
      if (host_rsp_ready) begin
        string message;
        message = reference.host_reply(host_rsp_tag, host_rsp_status, host_rsp_data, cycle);
        if (message != "") fail(message);
        host_reply_count++;
        last_reply_edge = cycle;
        last_activity = cycle;
      end else begin
        rsp_pending_check = 1;
        rsp_held_tag = host_rsp_tag;
        rsp_held_status = host_rsp_status;
        rsp_held_data = host_rsp_data;
      end
    end else if (host_rsp_valid !== 1'b0) begin
      fail("host_rsp_valid is unknown");
    end
  endfunction

  // latency without contention
  function automatic void watch_issue(operation op);
    if (op.format_status != STATUS_OK) return;
    if (reference.waiting_count() != 1 || op.waited || reference.pending_replays != 0) return;
    if (cycle - last_accept_edge <= 8 || cycle - link_port_edge < 40) return;
    if (partner.balance < (op.atomic ? 1 : 2) + (revision_b0 ? 2 : 0)) return;
    foreach (issue_watch[i]) if (!issue_watch[i].issued) return;
    issue_watch.push_back(op);
    issue_deadline.push_back(cycle + 8);
  endfunction

  function automatic void watch_reply(issue_record record);
    if (!record.atomic || reference.host_expected.size() == 0) return;
    if (reference.host_expected[0] != record.operations[0] || !host_rsp_ready || rsp_ready_hold) return;
    reply_watch = record.operations[0];
    reply_deadline = cycle + 1 + 8;
  endfunction

  function automatic void check_latency();
    for (int i = issue_watch.size() - 1; i >= 0; i--) begin
      operation op;
      op = issue_watch[i];
      if (op.issued) begin
        issue_latency_checked++;
        issue_watch.delete(i);
        issue_deadline.delete(i);
      end else if (cycle > op.accept_cycle + 1 && last_accept_edge > op.accept_cycle || link_port_edge > op.accept_cycle - 4) begin
        issue_watch.delete(i);
        issue_deadline.delete(i);
      end else if (cycle >= issue_deadline[i]) begin
        fail($sformatf("request tag %03h accepted at cycle %0d without contention is not sent within 8 cycles",
                       op.request.tag, op.accept_cycle));
      end
    end
    if (reply_watch != null) begin
      if (!host_rsp_ready || link_port_edge >= reply_deadline - 9 || reference.host_expected.size() == 0
          || reference.host_expected[0] != reply_watch) begin
        if (reference.host_expected.size() == 0 || reference.host_expected[0] != reply_watch) reply_latency_checked++;
        reply_watch = null;
      end else if (host_rsp_valid === 1'b1) begin
        reply_latency_checked++;
        reply_watch = null;
      end else if (cycle >= reply_deadline) begin
        fail($sformatf("host reply for tag %03h is not offered within 8 cycles of its fabric reply", reply_watch.request.tag));
      end
    end
  endfunction

  // starvation watchdogs
  function automatic void check_progress();
    longint oldest;
    oldest = reference.oldest_waiting();
    if (oldest >= 0 && cycle - oldest > 6000) fail($sformatf("a request accepted at cycle %0d is still not sent", oldest));
    if (reference.host_expected.size() != 0 && reference.host_expected[0].answered && host_rsp_ready
        && cycle - reference.host_expected[0].answer_cycle > 3000)
      fail($sformatf("host reply for tag %03h is overdue", reference.host_expected[0].request.tag));
  endfunction

  // while a reissue of one flit count waits, at most two reissues of the other count come between two of its
  // own, and two only back to back
  function automatic void check_reissue_turns(flit_t group [$]);
    int own;
    int other;
    longint first_edge;
    bit other_waits;
    string flit_names [2] = '{"one-flit", "two-flit"};
    own = group.size() - 1;
    other = 1 - own;
    first_edge = cycle - own;
    reissue_turns[other] = 0;
    other_waits = 0;
    foreach (reference.issued[tag])
      if (reference.issued[tag].replay_pending && reference.issued[tag].flits.size() == other + 1) other_waits = 1;
    if (!other_waits) begin
      reissue_turns[own] = 0;
      return;
    end
    reissue_turns[own]++;
    if (reissue_turns[own] > 2)
      fail($sformatf("%0d %s reissues in a row, the last from slot %0d, while a %s reissue waits", reissue_turns[own],
                     flit_names[own], group[0].tag[5:0], flit_names[other]));
    if (reissue_turns[own] == 2 && first_edge - reissue_turn_edge[own] > own + 1)
      fail($sformatf("2 %s reissues in a row and not back to back, the last from slot %0d, while a %s reissue waits",
                     flit_names[own], group[0].tag[5:0], flit_names[other]));
    reissue_turn_edge[own] = first_edge;
  endfunction

  // host request driver
  function automatic void drive_host();
    bit present;
    host_request_t request;
    if (host_queue.size() == 0 && traffic_mode != 0) begin
      host_entry_t entry;
      entry.request = stimulus.generate_request(traffic_mode);
      entry.not_before = 0;
      host_queue.push_back(entry);
    end
    present = host_queue.size() != 0 && cycle + 1 >= host_queue[0].not_before;
    if (present && gap_percent != 0 && $urandom_range(99, 0) < gap_percent) present = 0;
    presented_from_queue = present;
    if (present) request = host_queue[0].request;

    // a request that is not taken may be replaced by another
    if (present && change_percent != 0 && host_req_valid && $urandom_range(99, 0) < change_percent) begin
      request = stimulus.generate_request(traffic_mode);
      presented_from_queue = 0;
    end
    if (present) begin
      host_req_valid <= 1'b1;
      host_req_opcode <= request.opcode;
      host_req_addr <= request.addr;
      host_req_size <= request.size;
      host_req_tag <= request.tag;
      host_req_data <= request.data;
      host_req_be <= request.be;
    end else begin
      host_req_valid <= 1'b0;
      if (traffic_mode != 1 && traffic_mode != 2) begin
        host_req_opcode <= 4'($urandom);
        host_req_addr <= {$urandom, $urandom};
        host_req_size <= 2'($urandom);
        host_req_data <= stimulus.random_data();
        host_req_be <= $urandom;
      end
    end
    if (rsp_ready_hold) host_rsp_ready <= 1'b0;
    else host_rsp_ready <= (ready_percent >= 100) || ($urandom_range(99, 0) < ready_percent);
  endfunction

  // ring monitor and driver
  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_step();
  end

  function automatic void ring_step();
    bit claimed;
    bit taken;
    bit own_response;

    // reset bookkeeping
    if (!ring_rst_n) begin
      ring_reset_edges++;
    end else if (ring_reset_edges != 0) begin
      ring_reset_edges = 0;
      ring_release_edge = ring_cycle;
    end

    // output for the word taken at the previous edge
    claimed = ring_previous_valid && !ring_previous_data[63] && ring_previous_data[61:60] == ring_node_id;
    own_response = ring_out_valid === 1'b1 && ring_out_data[63] && ring_out_data[61:60] == ring_node_id;
    if (ring_reset_edges >= 2) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid is not 0 in ring reset");
      if (ring_irq !== 1'b0) fail("ring_irq is not 0 in ring reset");
    end
    if (ring_reset_edges == 0 && ring_cycle > ring_release_edge) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (!ring_previous_taken && !ring_previous_maybe) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid is 1 for a word that the node must ignore after reset");
      end else if (ring_previous_valid && !claimed && !(ring_previous_maybe && ring_out_valid === 1'b0)) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== ring_previous_data)
          fail($sformatf("ring word %016h not passed on, out valid %0d data %016h", ring_previous_data, ring_out_valid, ring_out_data));
      end else if (claimed) begin
        if (ring_out_valid === 1'b1) begin
          if (!own_response || ring_out_data[62] !== ring_previous_data[62] || ring_out_data[43:32] !== ring_previous_data[43:32]
              || !(ring_out_data[59:58] inside {RING_BUSY, RING_CORE_RESET}) || ring_out_data[57:44] !== '0 || ring_out_data[31:0] !== '0)
            fail($sformatf("claimed request %016h answered with %016h", ring_previous_data, ring_out_data));
          record_response(1);
        end
      end else if (ring_out_valid === 1'b1) begin
        if (!own_response || ring_out_data[57:44] !== '0) fail($sformatf("ring word %016h out of an empty slot", ring_out_data));
        record_response(0);
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) fail("ring_out_data is unknown");
    end
    check_irq();

    // next input word
    ring_previous_taken = ring_rst_n && ring_reset_edges == 0 && ring_release_edge >= 0 && ring_cycle >= ring_release_edge + RING_FIRST_TAKEN;
    ring_previous_maybe = ring_rst_n && ring_reset_edges == 0 && ring_release_edge >= 0 && ring_cycle == ring_release_edge + RING_FIRST_TAKEN - 1;
    ring_previous_valid = ring_in_valid;
    ring_previous_data = ring_in_data;
    if (ring_send_pending) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_send_word;
      ring_send_pending = 0;
      ring_send_edge = ring_cycle;
      ring_idle_since = ring_cycle;
    end else if (ring_background_percent != 0 && $urandom_range(99, 0) < ring_background_percent) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      if ($urandom_range(99, 0) < ring_own_response_percent) begin
        word[63] = 1'b1;
        word[61:60] = ring_node_id;
      end else if (word[61:60] == ring_node_id) begin
        word[61:60] = ring_node_id + 2'd1;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= word;
      ring_idle_since = ring_cycle + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {$urandom, $urandom};
    end
  endfunction

  function automatic void record_response(bit at_once);
    ring_response_t response;
    response.word = ring_out_data;
    response.edge_index = ring_cycle;
    response.core_cycle = cycle;
    response.at_once = at_once;
    ring_responses.push_back(response);
  endfunction

  // ring_irq follows its source within three ring cycles
  function automatic void check_irq();
    bit expected;
    bit certain;
    expected = reference.irq_enable && reference.events.irq_source();
    certain = reference.irq_known && reference.events.first_known && reference.events.drop_known && !ring_access_active
              && reference.events.empty_pending() && reference.events.open_count == 0 && cycle - reference.events.last_key > 4 && rst_n && core_reset_edges == 0
              && cycle > core_release_edge + 8 && ring_reset_edges == 0 && ring_cycle > ring_release_edge + 3;
    if (!certain || expected != irq_expected || !irq_certain) begin
      irq_expected = expected;
      irq_stable_since = ring_cycle;
      irq_certain = certain;
      return;
    end
    if (ring_cycle >= irq_stable_since + 4) begin
      if (ring_irq !== expected) fail($sformatf("ring_irq is %0d, expected %0d", ring_irq, expected));
      irq_checks++;
    end
  endfunction

  // ring master

  task automatic ring_send(logic [63:0] word, output longint edge_index);
    @(negedge ring_clk);
    ring_send_word = word;
    ring_send_pending = 1;
    while (ring_send_pending) @(negedge ring_clk);
    edge_index = ring_send_edge;
  endtask

  function automatic logic [63:0] ring_request_word(bit write, logic [11:0] address, logic [31:0] data);
    logic [63:0] word;
    word = '0;
    word[62] = write;
    word[61:60] = ring_node_id;
    word[57:44] = 14'($urandom);
    word[43:32] = address;
    word[31:0] = write ? data : $urandom;
    return word;
  endfunction

  // one access; status 2'bx means that no response came
  task automatic ring_access(bit write, logic [11:0] address, logic [31:0] data, output logic [1:0] status,
                             output logic [31:0] read_data, output longint low, output longint high,
                             input int timeout = 200);
    logic [63:0] word;
    longint edge_index;
    ring_response_t response;
    bit idle_ring;
    int waited;
    word = ring_request_word(write, address, data);
    ring_responses.delete();
    ring_access_active = 1;
    idle_ring = ring_background_percent == 0;
    ring_send(word, edge_index);
    low = cycle;
    waited = 0;
    while (ring_responses.size() == 0 && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    ring_access_active = 0;
    if (ring_responses.size() == 0) begin
      status = 2'bxx;
      read_data = 'x;
      high = cycle;
      return;
    end
    response = ring_responses.pop_front();
    high = response.core_cycle;
    status = response.word[59:58];
    read_data = response.word[31:0];
    if (response.word[62] !== write || response.word[43:32] !== address)
      fail($sformatf("ring response %016h does not repeat request %016h", response.word, word));
    if (!(status == RING_OK && !write) && read_data !== '0)
      fail($sformatf("ring response %016h carries data", response.word));
    if (idle_ring && status inside {RING_OK, RING_DECODE} && response.edge_index > edge_index + 11 && ring_background_percent == 0)
      fail($sformatf("ring response took %0d ring cycles on an idle ring", response.edge_index - edge_index - 1));
  endtask

  // the ring master serves accesses in order, one at a time
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int timeout;
    bit check;
  } ring_job_t;

  typedef struct {
    logic [1:0] status;
    logic [31:0] data;
    longint low;
    longint high;
  } ring_result_t;

  ring_job_t ring_jobs [$];
  ring_result_t ring_results [int];
  int ring_jobs_posted;
  int ring_jobs_finished;

  initial begin
    ring_job_t job;
    ring_result_t result;
    bit idle;
    string message;
    forever begin
      @(negedge ring_clk);
      while (ring_jobs.size() != 0) begin
        job = ring_jobs.pop_front();
        idle = core_idle();
        ring_access(job.write, job.address, job.data, result.status, result.data, result.low, result.high, job.timeout);
        // an access that meets a core reset may be answered either way, and the core registers are reset after it
        if (job.check && (core_reset_edges != 0 || core_reset_edge >= result.low - 8 || core_release_edge + 48 > result.low)) begin
          if (!(result.status inside {RING_OK, RING_CORE_RESET}))
            fail($sformatf("access of %03h around a core reset answered %0d", job.address, result.status));
          if (result.status == RING_OK && !job.write && job.address == ADDRESS_ID && result.data != ID_VALUE)
            fail($sformatf("ID read around a core reset answered OK with %08h", result.data));
        end else if (job.check) begin
          if ($isunknown(result.status)) fail($sformatf("no ring response to an access of %03h", job.address));
          if (job.write) message = reference.apply_write(job.address, job.data, result.status, result.low, result.high);
          else message = reference.check_read(job.address, result.status, result.data, result.low, result.high, partner.balance, idle && core_idle());
          if (message != "") fail(message);
        end
        ring_jobs_finished++;
        ring_results[ring_jobs_finished] = result;
      end
    end
  end

  task automatic ring_transfer(bit write, logic [11:0] address, logic [31:0] data, bit check, output logic [1:0] status,
                               output logic [31:0] read_data, output longint low, output longint high, input int timeout = 200);
    int ticket;
    ring_job_t job;
    job.write = write;
    job.address = address;
    job.data = data;
    job.timeout = timeout;
    job.check = check;
    ring_jobs.push_back(job);
    ticket = ++ring_jobs_posted;
    while (ring_jobs_finished < ticket) @(negedge ring_clk);
    status = ring_results[ticket].status;
    read_data = ring_results[ticket].data;
    low = ring_results[ticket].low;
    high = ring_results[ticket].high;
    ring_results.delete(ticket);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    longint low;
    longint high;
    ring_transfer(1, address, data, 1, status, read_data, low, high);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] status;
    longint low;
    longint high;
    ring_transfer(0, address, 0, 1, status, data, low, high);
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  function automatic bit core_idle();
    return reference.idle() && partner.idle() && host_queue.size() == 0 && traffic_mode == 0 && cycle - last_activity > 24
           && !host_req_valid && rst_n && core_reset_edges == 0;
  endfunction

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // returns at the negedge that follows the given core cycle
  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic start_trace();
    traced_flits.delete();
    traced_cycles.delete();
    trace_flits = 1;
  endtask

  task automatic wait_traced(int count, int limit = 200);
    longint start;
    start = cycle;
    while (traced_flits.size() < count) begin
      if (cycle - start > limit) fail($sformatf("%0d flits expected, %0d seen in %0d cycles", count, traced_flits.size(), limit));
      @(negedge clk);
    end
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    longint start;
    start = cycle;
    @(negedge clk);
    while (!(reference.idle() && partner.idle() && host_queue.size() == 0 && !host_req_valid && cycle - last_activity > 24)) begin
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d waiting, %0d host replies due, %0d issued, partner %0d outstanding, %0d replies, %0d credits due, balance %0d",
                       limit, reference.waiting_count(), reference.host_expected.size(), reference.issued.size(),
                       partner.outstanding.size(), partner.replies.size(), partner.credit_due.size(), partner.balance));
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_sent(operation op, int limit = 2000);
    longint start;
    start = cycle;
    while (!op.issued) begin
      if (cycle - start > limit) fail($sformatf("request tag %03h not sent", op.request.tag));
      @(negedge clk);
    end
  endtask

  task automatic wait_accepted(int count, int limit = 4000);
    longint start;
    start = cycle;
    while (host_queue.size() > count) begin
      if (cycle - start > limit) fail("host requests not accepted");
      @(negedge clk);
    end
  endtask

  // host stimulus

  task automatic host_send(host_request_t request, longint not_before = 0);
    host_entry_t entry;
    entry.request = request;
    entry.not_before = not_before;
    host_queue.push_back(entry);
  endtask

  task automatic send_and_wait(host_request_t request);
    host_send(request);
    wait_accepted(0);
  endtask

  // address map used by the tests
  typedef struct {
    int index;
    logic [39:0] base;
    logic [39:0] limit;
    logic [39:0] offset;
    logic [11:0] dest;
    bit enable;
  } range_setting_t;

  // fields are written with the range disabled, and high halves only where they change
  task automatic program_ranges(range_setting_t settings [$]);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] current;
    foreach (settings[i]) begin
      for (int step = 0; step < 8; step++) begin
        address = ADDRESS_RANGE_BASE + 12'(32 * settings[i].index + 4 * ((step == 0 || step == 7) ? 6 : step - 1));
        case (step)
          1: value = settings[i].base[31:0];
          2: value = {24'd0, settings[i].base[39:32]};
          3: value = settings[i].limit[31:0];
          4: value = {24'd0, settings[i].limit[39:32]};
          5: value = settings[i].offset[31:0];
          6: value = {24'd0, settings[i].offset[39:32]};
          7: value = {4'd0, settings[i].dest, 15'd0, settings[i].enable};
          default: value = 32'd0;
        endcase
        current = reference.ranges.read(address);
        if (step == 0 || step == 7 || current != value) reg_write(address, value);
      end
    end
  endtask

  function automatic range_setting_t range_setting(int index, logic [39:0] base, logic [39:0] limit, logic [39:0] offset,
                                                   logic [11:0] dest, bit enable);
    range_setting_t setting;
    setting.index = index;
    setting.base = base;
    setting.limit = limit;
    setting.offset = offset;
    setting.dest = dest;
    setting.enable = enable;
    return setting;
  endfunction

  task automatic setup_ranges(bit full);
    range_setting_t settings [$];
    settings.push_back(range_setting(0, 40'h00000, 40'h000FF, 40'h00_0000_1000, 12'h012, 1));
    settings.push_back(range_setting(3, 40'h00200, 40'h0020F, 40'h00_0000_0000, 12'h9E3, 1));
    if (full) begin
      settings.push_back(range_setting(1, 40'h00100, 40'h001FF, 40'hFF_FFFF_FF00, 12'h345, 1));
      settings.push_back(range_setting(2, 40'h12_3400_0000, 40'h12_3400_00FF, 40'h01_0000_0000, 12'h7A5, 1));
      settings.push_back(range_setting(4, 40'h00000, 40'h003FF, 40'h00_0004_0000, 12'h0F0, 1));
      settings.push_back(range_setting(5, 40'h00500, 40'h005FF, 40'h00_0000_0000, 12'h055, 0));
      settings.push_back(range_setting(6, 40'h00600, 40'h006FF, 40'h00_0000_0A00, 12'h012, 1));
      settings.push_back(range_setting(8, 40'h00220, 40'h0022F, 40'h00_0000_0000, 12'h802, 1));
    end
    program_ranges(settings);
  endtask

  task automatic setup_workload_ranges();
    range_setting_t settings [$];
    settings.push_back(range_setting(0, 40'h00000, 40'h000FF, 40'h00_0000_1000, 12'h012, 1));
    settings.push_back(range_setting(1, 40'h00100, 40'h001FF, 40'hFF_FFFF_FF00, 12'h345, 1));
    program_ranges(settings);
  endtask

  // resets

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring_cycles(length);
    ring_rst_n = 1'b1;
  endtask

  // both resets at their minimum length, released together; they fall after time 0 so that the
  // synchronizers clear at once from any start state
  task automatic power_on_reset();
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        wait_cycles(64);
        rst_n = 1'b1;
      end
      begin
        wait_ring_cycles(8);
        ring_rst_n = 1'b1;
      end
    join
    wait_cycles(8);
    wait_ring_cycles(4);
  endtask

  // checks at the end of a test

  task automatic check_memory();
    foreach (reference.memory[key]) begin
      if (partner.line_value(key) !== reference.memory[key])
        fail($sformatf("line %015h at the target %0128h, expected %0128h", key, partner.line_value(key), reference.memory[key]));
    end
  endtask

  task automatic drain_events();
    logic [31:0] data;
    int guard;
    guard = 0;
    do begin
      reg_read(ADDRESS_EVENT_QUEUE, data);
      guard++;
    end while (data != 0 && guard < 12);
  endtask

  task automatic check_event_registers();
    for (int i = 0; i < 8; i++) reg_check((i < 2) ? ADDRESS_EVENT_STATUS + 12'(4 * i) : ADDRESS_COUNT_BASE + 12'(4 * (i - 2)));
  endtask

  task automatic finish_test();
    final_checks();
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic final_checks();
    traffic_mode = 0;
    wait_idle();
    check_memory();
    reg_check(ADDRESS_STATUS);
    check_event_registers();
    progress($sformatf("%0d accepted, %0d flits, %0d replies taken, %0d host replies, latency checks %0d/%0d, irq checks %0d, combined stores %0d (%0d required)",
                       accept_count, flit_count, reply_taken_count, host_reply_count, issue_latency_checked,
                       reply_latency_checked, irq_checks, reference.combined_stores, reference.required_combines));
  endtask

  // traffic


  task automatic run_traffic(int requests, int limit = 100000);
    int target;
    longint start;
    target = accept_count + requests;
    start = cycle;
    traffic_mode = 3;
    while (accept_count < target) begin
      if (cycle - start > limit) fail("random traffic stalled");
      @(negedge clk);
    end
    traffic_mode = 0;
  endtask

  // fabric partner controls

  task automatic link_error_at(longint port_edge, logic [1:0] code);
    partner.link_code = code;
    partner.link_due = port_edge - 1;
  endtask

  // a link error on an idle block sets the credit count to an exact value
  task automatic credit_reset(int credits);
    wait_idle();
    partner.regrant_credits = credits;
    partner.retrain_cycles = 4;
    partner.owed = 0;
    link_error_at(cycle + 2, 2'($urandom));
    wait_cycles(credits * partner.credit_interval + 16);
    partner.regrant_credits = -1;
  endtask

  task automatic wait_host_reply(int count, int limit);
    longint start;
    start = cycle;
    while (host_reply_count < count) begin
      if (cycle - start > limit) fail($sformatf("%0d host replies expected, %0d seen in %0d cycles", count, host_reply_count, limit));
      @(negedge clk);
    end
  endtask

  task automatic send_and_wait_reply(host_request_t request);
    int count;
    count = host_reply_count + 1;
    send_and_wait(request);
    wait_host_reply(count, 20);
  endtask

  task automatic send_at(host_request_t request, longint edge_index);
    host_send(request, edge_index);
    wait_accepted(0);
    if (last_accepted.accept_cycle != edge_index) fail($sformatf("bench: request planned for cycle %0d taken at %0d", edge_index, last_accepted.accept_cycle));
  endtask

  function automatic logic [7:0] last_tag();
    return flit_log[flit_log.size() - 1].tag;
  endfunction

  // workload: throughput and power activity

  task automatic test_workload();
    int start;
    partner.total_credits = 40;
    partner.round_trip = 24;
    partner.credit_delay = 2;
    ring_background_percent = 10;
    ring_own_response_percent = 0;
    power_on_reset();
    setup_workload_ranges();
    progress("ranges set");

    traffic_mode = 1;
    wait_cycles(300);
    start = accept_count;
    wait_cycles(2000);
    $display("FIGURE accepts_per_100_cycles %0.2f", (accept_count - start) * 100.0 / 2000.0);

    traffic_mode = 2;
    partner.round_trip = 400;
    wait_cycles(800);
    start = host_reply_count;
    fork
      wait_cycles(4000);
      begin
        wait_cycles(1000);
        reg_check(ADDRESS_STATUS);
        reg_check(ADDRESS_ID);
      end
    join
    $display("FIGURE atomics_per_round_trip %0.2f", (host_reply_count - start) * 400.0 / 4000.0);
    finish_test();
  endtask

  // ordering on one line

  task automatic test_ordering();
    logic [51:0] line_addr;
    logic [51:0] alias_addr;
    operation first_op;
    operation second_op;
    logic [7:0] tag;
    longint reply_edge;
    logic [31:0] pattern;
    partner.total_credits = 16;
    partner.round_trip = 20;
    partner.jitter = 6;
    power_on_reset();
    setup_ranges(1);

    // back-to-back stores and atomics on one line, also through the alias range
    for (int round = 0; round < 16; round++) begin
      line_addr = stimulus.host_address(0, round, 5, 0);
      alias_addr = stimulus.host_address(6, round, 5, 0);
      for (int i = 0; i < 10; i++) begin
        case ($urandom_range(5, 0))
          0, 1: host_send(stimulus.random_store(line_addr));
          2: host_send(stimulus.random_store(alias_addr));
          3: host_send(stimulus.random_atomic(alias_addr));
          default: host_send(stimulus.random_atomic(line_addr));
        endcase
      end
    end
    wait_idle();
    check_memory();
    progress("back-to-back same-line requests done");

    // stores combine into a tail that waits behind an atomic
    for (int round = 0; round < 6; round++) begin
      line_addr = stimulus.host_address(0, 20 + round, 9, 0);
      partner.hold_replies = 1;
      send_and_wait(stimulus.random_atomic(line_addr));
      wait_sent(last_accepted);
      for (int i = 0; i < 4; i++) host_send(stimulus.random_store(line_addr));
      if (round % 2 == 1) begin
        host_send(stimulus.random_atomic(line_addr));
        for (int i = 0; i < 3; i++) host_send(stimulus.random_store(line_addr));
      end
      wait_accepted(0);
      wait_cycles(12);
      partner.hold_replies = 0;
      partner.release_all(cycle + 2);
      wait_idle();
    end
    progress($sformatf("combining into the tail done, %0d stores combined", reference.combined_stores));

    // a request that arrives in the cycle its line's last request is answered
    for (int offset = -3; offset <= 4; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        line_addr = stimulus.host_address(0, 30, 12 + kind, 0);
        partner.hold_replies = 1;
        send_and_wait((kind == 1) ? stimulus.random_store(line_addr) : stimulus.random_atomic(line_addr));
        first_op = last_accepted;
        wait_sent(first_op);
        tag = last_tag();
        partner.hold_replies = 0;
        reply_edge = cycle + 8;
        partner.release_reply(tag, reply_edge - 1);
        send_at((kind == 2) ? stimulus.random_store(line_addr) : stimulus.random_atomic(line_addr), reply_edge + offset);
        second_op = last_accepted;
        wait_sent(second_op);
        if (second_op.issue_cycle > ((reply_edge > second_op.accept_cycle) ? reply_edge : second_op.accept_cycle) + 12)
          fail($sformatf("request behind an answer at offset %0d is sent %0d cycles after the answer", offset, second_op.issue_cycle - reply_edge));
        wait_idle();
      end
    end
    progress("wake-up at the answer done");

    // slot reuse with disjoint bytes
    for (int round = 0; round < 56; round++) begin
      pattern = stimulus.random_enables();
      line_addr = stimulus.host_address(0, 40 + round / 32, round % 32, 0);
      send_and_wait(stimulus.make_store({line_addr[51:6], 1'(round), 5'd0}, pattern, stimulus.random_data()));
      wait_idle();
      line_addr = stimulus.host_address(0, 40 + round / 32, 32 + round % 32, 0);
      send_and_wait(stimulus.make_store({line_addr[51:6], 1'(round), 5'd0}, (~pattern == '0) ? 32'h8000_0000 : ~pattern, stimulus.random_data()));
      wait_idle();
    end
    partner.hold_replies = 1;
    for (int i = 0; i < 40; i++) host_send(stimulus.make_store(stimulus.host_address(0, 50, i, 0), 32'h0000_00FF << (8 * (i % 4)), stimulus.random_data()));
    wait_accepted(0);
    wait_cycles(60);
    partner.hold_replies = 0;
    partner.release_all(cycle);
    wait_idle();
    for (int i = 0; i < 40; i++) host_send(stimulus.make_store(stimulus.host_address(0, 51, i, 32), 32'hFF00_0000 >> (8 * (i % 4)), stimulus.random_data()));
    wait_idle();
    progress("slot reuse done");

    // heavy collisions on a few lines
    stimulus.line_pool = 3;
    stimulus.store_percent = 55;
    stimulus.region_choice = 1;
    run_traffic(600);
    finish_test();
  endtask
  // credits

  function automatic int reserve();
    return revision_b0 ? 2 : 0;
  endfunction

  // flits that k credits allow for each set of waiting requests
  function automatic int expected_new_flits(int scenario, int credits);
    case (scenario)
      0: return (credits >= 1 + reserve()) ? 1 : 0;
      1: return (credits >= 2 + reserve()) ? 1 : 0;
      2: return (credits >= 2 + reserve()) ? 2 : 0;
      3: return (credits >= 2 + reserve()) ? ((credits - 2 >= 1 + reserve()) ? 3 : 2) : 0;
      default: return (credits >= 1 + reserve()) ? ((credits - 1 >= 1 + reserve()) ? 2 : 1) : 0;
    endcase
  endfunction

  function automatic int expected_replay_flits(int scenario, int credits);
    int left;
    int flits;
    case (scenario)
      0, 1: begin
        if (credits < 1) return 0;
        left = credits - 1;
        flits = 1;
      end
      2: begin
        if (credits < 2) return 0;
        left = credits - 2;
        flits = 2;
      end
      default: begin
        if (credits < 2) return 0;
        left = credits - 2;
        flits = 2;
        if (left < 1) return flits;
        left = left - 1;
        flits = 3;
      end
    endcase
    return (left >= 1 + reserve()) ? flits + 1 : flits;
  endfunction

  // a store with bytes in both halves, built while no credit is held
  task automatic two_flit_store(logic [51:0] line_addr);
    host_send(stimulus.make_store({line_addr[51:6], 1'b0, 5'd0}, stimulus.random_enables(), stimulus.random_data()));
    host_send(stimulus.make_store({line_addr[51:6], 1'b1, 5'd0}, stimulus.random_enables(), stimulus.random_data()));
  endtask

  task automatic new_scenario(int scenario, int index);
    logic [51:0] line_addr;
    line_addr = stimulus.host_address(0, 60 + index / 64, index % 64, 0);
    case (scenario)
      0: host_send(stimulus.random_atomic(line_addr));
      1: host_send(stimulus.random_store(line_addr));
      2: two_flit_store(line_addr);
      3: begin
        two_flit_store(line_addr);
        host_send(stimulus.random_atomic(stimulus.host_address(0, 62, index % 64, 0)));
      end
      default: begin
        host_send(stimulus.random_store(line_addr));
        host_send(stimulus.random_atomic(line_addr));
      end
    endcase
  endtask

  task automatic count_flits(int credits, int expected, string what);
    int flits_before;
    flits_before = flit_count;
    partner.grant(credits, cycle);
    wait_cycles(50);
    if (flit_count - flits_before != expected)
      fail($sformatf("%s at %0d credits: %0d flits sent, expected %0d", what, credits, flit_count - flits_before, expected));
  endtask

  task automatic finish_credit_case();
    partner.auto_return = 1;
    partner.hold_replies = 0;
    partner.release_all(cycle);
    partner.grant(10, cycle);
    wait_idle();
    reg_check(ADDRESS_STATUS);
  endtask

  // a low-half store on two credits above the reserve, and a link error offset cycles after its acceptance that
  // the partner follows with gap silent cycles
  task automatic refund_case(int offset, int gap, bit from_reset, int index);
    logic [51:0] line_addr;
    logic [31:0] enables;
    logic [1:0] status;
    logic [31:0] data;
    longint low;
    longint high;
    longint accept_edge;
    longint error_edge;
    longint return_edge;
    bit first_seen;
    flit_t first;
    flit_t later [$];
    wait_idle();
    if (from_reset) begin
      partner.total_credits = 2 + reserve();
      core_reset(64);
      wait_cycles(60);
      setup_ranges(0);
    end else begin
      credit_reset(2 + reserve());
    end
    partner.auto_return = 0;
    wait_cycles(8);
    if (partner.balance != 2 + reserve()) fail($sformatf("bench: %0d credits held before the refund case", partner.balance));

    line_addr = stimulus.host_address(0, 71, index, 0);
    enables = stimulus.random_enables();
    accept_edge = cycle + 4;
    error_edge = accept_edge + offset;
    return_edge = error_edge + gap;
    partner.regrant_credits = 2 + reserve();
    partner.retrain_cycles = gap;
    link_error_at(error_edge, 2'd2);
    start_trace();
    send_at(stimulus.make_store({line_addr[51:6], 1'b0, 5'd0}, enables, stimulus.random_data()), accept_edge);

    // the credit field reads 0 in the gap
    if (gap > 100) begin
      wait_until(error_edge + 4);
      ring_background_percent = 0;
      ring_transfer(0, ADDRESS_STATUS, 0, 0, status, data, low, high);
      ring_background_percent = 30;
      if (low < error_edge + 4 || high > return_edge - 2) fail($sformatf("bench: STATUS read at %0d..%0d is outside the gap", low, high));
      if (status !== RING_OK || data[15:8] !== 8'd0)
        fail($sformatf("STATUS reads %08h (status %0d) between a link error at %0d and the next credit return", data, status, error_edge));
    end
    wait_until(return_edge + 40);
    trace_flits = 0;
    partner.regrant_credits = -1;

    // at most one flit before the error, none until the return, then exactly one
    first_seen = 0;
    foreach (traced_flits[i]) begin
      if (traced_cycles[i] <= error_edge + 1) begin
        if (first_seen) fail("two flits for one low-half store");
        first_seen = 1;
        first = traced_flits[i];
      end else if (traced_cycles[i] <= return_edge) begin
        fail($sformatf("flit at cycle %0d after a link error at %0d, before any credit came back at %0d: %s",
                       traced_cycles[i], error_edge, return_edge, flit_text(traced_flits[i])));
      end else begin
        later.push_back(traced_flits[i]);
      end
    end
    if (later.size() != 1) fail($sformatf("%0d flits after the credit return that follows a link error, expected 1", later.size()));
    if (later[0].last !== 1'b1 || later[0].be !== enables || later[0].addr[5] !== 1'b0 || later[0].opcode !== OPCODE_STORE)
      fail($sformatf("store after a link error sent as %s", flit_text(later[0])));
    if (first_seen && (later[0].retry !== 1'b1 || later[0].tag !== first.tag))
      fail($sformatf("reissue after a link error at offset %0d: %s, first issue %s", offset, flit_text(later[0]), flit_text(first)));
    wait_idle();
    reg_check(ADDRESS_STATUS);
  endtask

  // a two-flit store on two credits above the reserve, and a link error distance cycles after its first flit as
  // round 0 found it; the partner then returns one credit whenever the count is 0, or after 24 quiet cycles, and
  // an atomic to another line is offered at each return
  task automatic replay_starvation_case(int round, int distance, inout int calibration);
    logic [51:0] store_line;
    logic [51:0] atomic_line;
    longint grant_edge;
    longint error_edge;
    longint last_return;
    bit selected;
    int store_flits;
    store_line = stimulus.host_address(0, 76, round, 0);
    atomic_line = stimulus.host_address(0, 77, round, 0);
    credit_reset(0);
    partner.auto_return = 0;
    partner.regrant_credits = 0;
    two_flit_store(store_line);
    wait_accepted(0);
    wait_cycles(20);

    start_trace();
    grant_edge = cycle + 4;
    for (int i = 1 + reserve(); i >= 0; i--) partner.credit_due.push_back(grant_edge - i);
    if (round == 0) begin
      wait_traced(1);
      calibration = int'(traced_cycles[0] - grant_edge);
      error_edge = traced_cycles[0] + distance;
    end else begin
      error_edge = grant_edge + calibration + distance;
    end
    link_error_at(error_edge, 2'd1);
    wait_until(error_edge + 8);
    selected = traced_flits.size() != 0 && traced_cycles[0] <= error_edge + 1;
    foreach (traced_flits[i]) if (traced_cycles[i] > error_edge + 1) fail($sformatf("flit after a link error with no credit: %s", flit_text(traced_flits[i])));
    start_trace();

    last_return = cycle;
    host_send(stimulus.random_atomic(atomic_line));
    for (int step = 0; step < 8; step++) begin
      while (partner.balance != 0 && cycle - last_return < 24) @(negedge clk);
      store_flits = 0;
      foreach (traced_flits[i]) begin
        if (traced_flits[i].opcode == OPCODE_STORE) store_flits++;
        else if (store_flits < 2) fail($sformatf("atomic sent before the waiting store after %0d credit returns: %s", step, flit_text(traced_flits[i])));
        if (selected && traced_flits[i].opcode == OPCODE_STORE && traced_flits[i].retry !== 1'b1)
          fail($sformatf("store selected before a link error sent again without retry: %s", flit_text(traced_flits[i])));
      end
      if (step == 4 && store_flits != 2) fail($sformatf("reissue of a two-flit store not sent within four credit returns (%0d flits)", store_flits));
      partner.credit_due.push_back(cycle + 1);
      last_return = cycle + 2;
      if (step != 0) host_send(stimulus.random_atomic(atomic_line));
      wait_cycles(3);
    end
    trace_flits = 0;
    partner.regrant_credits = -1;
    finish_credit_case();
  endtask

  // twenty lines wake one per cycle while the host adds more requests on new lines, so that requests of one
  // flit count queue up with credits to spare; a request of the other flit count woken after them must still
  // get its turn. The queue holds two-flit stores when the woken request is an atomic, and atomics when it is
  // a two-flit store.
  task automatic turn_case(bit woken_store);
    localparam int TURN_CYCLES = 12;
    operation predecessor;
    operation woken;
    longint start;
    int page;
    string woken_kind;
    string stream_kind;
    page = woken_store ? 80 : 79;
    woken_kind = woken_store ? "two-flit store" : "atomic";
    stream_kind = woken_store ? "atomics" : "two-flit stores";
    credit_reset(40);
    partner.hold_replies = 1;
    for (int i = 0; i <= 20; i++) host_send(stimulus.random_atomic(stimulus.host_address(0, page, i, 0)));
    wait_accepted(0);
    predecessor = last_accepted;
    if (!woken_store) begin
      two_flit_store(stimulus.host_address(0, page, 21, 0));
      wait_accepted(0);
      wait_sent(last_accepted);
    end
    for (int i = 0; i < 20; i++) begin
      if (woken_store) host_send(stimulus.random_atomic(stimulus.host_address(0, page, i, 0)));
      else two_flit_store(stimulus.host_address(0, page, i, 0));
    end
    if (woken_store) two_flit_store(stimulus.host_address(0, page, 20, 0));
    else host_send(stimulus.random_atomic(stimulus.host_address(0, page, 20, 0)));
    wait_accepted(0);
    woken = last_accepted;
    wait_cycles(20);
    for (int i = 0; i < 200; i++) begin
      if (woken_store) host_send(stimulus.random_atomic(stimulus.host_address(0, 85 + i / 64, i % 64, 0)));
      else two_flit_store(stimulus.host_address(0, 81 + i / 64, i % 64, 0));
    end
    partner.hold_replies = 0;
    partner.release_all(cycle);
    start = cycle;
    while (!predecessor.answered) begin
      if (cycle - start > 200) fail("bench: the woken request's line is not answered");
      @(negedge clk);
    end
    // the flit counts take turns, so the woken request is selected at the first or second select after its
    // wake-up and leaves four cycles later, about eight cycles after the answer; twelve leave some margin
    while (!woken.issued) begin
      if (cycle > predecessor.answer_cycle + TURN_CYCLES)
        fail($sformatf("%s woken at cycle %0d is passed over for %0d cycles while %s go", woken_kind, predecessor.answer_cycle,
                       TURN_CYCLES, stream_kind));
      @(negedge clk);
    end
    wait_idle();
  endtask

  task automatic test_credits();
    int index;
    int flits_before;
    longint edge_index;
    partner.total_credits = 10;
    partner.round_trip = 10;
    partner.credit_delay = 2;
    power_on_reset();
    setup_ranges(0);
    index = 0;

    // new requests at 0 to 4 credits above the reserve
    for (int scenario = 0; scenario < 5; scenario++) begin
      for (int credits = 0; credits <= 4 + reserve(); credits++) begin
        credit_reset(0);
        partner.auto_return = 0;
        new_scenario(scenario, index++);
        wait_accepted(0);
        wait_cycles(20);
        count_flits(credits, expected_new_flits(scenario, credits), $sformatf("new scenario %0d", scenario));
        finish_credit_case();
      end
    end
    progress($sformatf("new requests at 0 to %0d credits done", 4 + reserve()));

    // reissues at 0 to 4 credits above the reserve, with a new request waiting behind them
    for (int scenario = 0; scenario < 4; scenario++) begin
      for (int credits = 0; credits <= 4 + reserve(); credits++) begin
        credit_reset((scenario >= 2) ? 0 : 8);
        partner.hold_replies = 1;
        new_scenario(scenario, index++);
        wait_accepted(0);
        wait_cycles(20);
        partner.grant(4, cycle);
        wait_cycles(30);
        partner.auto_return = 0;
        partner.regrant_credits = 0;
        link_error_at(cycle + 2, 2'd1);
        wait_cycles(10);
        partner.regrant_credits = -1;
        host_send(stimulus.random_atomic(stimulus.host_address(0, 63, index % 64, 0)));
        wait_accepted(0);
        wait_cycles(20);
        count_flits(credits, expected_replay_flits(scenario, credits), $sformatf("reissue scenario %0d", scenario));
        finish_credit_case();
      end
    end
    progress($sformatf("reissues at 0 to %0d credits done", 4 + reserve()));

    // two half-line stores back to back, below and at the two credits that an open store needs above the reserve
    for (int credits = 1; credits <= 3 + reserve(); credits++) begin
      for (int gap = 0; gap <= 3; gap++) begin
        logic [51:0] line_addr;
        credit_reset(credits);
        partner.auto_return = 0;
        line_addr = stimulus.host_address(0, 70, gap + 4 * credits, 0);
        flits_before = flit_count;
        edge_index = cycle + 4;
        host_send(stimulus.make_store({line_addr[51:6], 1'b0, 5'd0}, stimulus.random_enables(), stimulus.random_data()), edge_index);
        host_send(stimulus.make_store({line_addr[51:6], 1'b1, 5'd0}, stimulus.random_enables(), stimulus.random_data()), edge_index + 1 + gap);
        wait_accepted(0);
        if (accepted_log[accepted_log.size() - 2].accept_cycle != edge_index || last_accepted.accept_cycle != edge_index + 1 + gap)
          fail("bench: half stores not taken in the planned cycles");
        wait_cycles(40);
        if (credits < 2 + reserve() && flit_count != flits_before) fail($sformatf("an open store was sent on %0d credits", credits));
        if (credits >= 2 + reserve() && flit_count == flits_before) fail($sformatf("no flit for two half stores at %0d credits", credits));
        finish_credit_case();
      end
    end
    progress($sformatf("half-line stores at 1 to %0d credits done", 3 + reserve()));

    // a link error against the refund of an open store, from a core reset with two credits above the reserve
    for (int round = 0; round < 26; round++) begin
      refund_case(round % 13, (round < 13) ? 20 : 110, round < 13, round);
    end
    partner.total_credits = 10;
    partner.auto_return = 1;
    progress("refund against link error done");

    // a reissue passed over for credits holds back new requests while credits come back one at a time
    begin
      int distances [5] = '{2, -1, 0, 1, 3};
      int calibration;
      calibration = 0;
      foreach (distances[round]) replay_starvation_case(round, distances[round], calibration);
    end
    progress("reissue against one credit at a time done");

    turn_case(0);
    turn_case(1);
    progress("requests woken into a stream of the other flit count done");

    // slow credit return with mixed one- and two-flit requests
    credit_reset(4);
    partner.credit_interval = 12;
    partner.credit_delay = 6;
    for (int i = 0; i < 80; i++) begin
      two_flit_store(stimulus.host_address(0, 72, i % 16, 0));
      host_send(stimulus.random_atomic(stimulus.host_address(0, 73, i % 8, 0)));
    end
    wait_idle(40000);
    partner.credit_interval = 1;
    partner.credit_delay = 2;
    progress("slow credit return done");

    // reissues are not starved by new requests under slow credits
    credit_reset(0);
    partner.hold_replies = 1;
    two_flit_store(stimulus.host_address(0, 74, 0, 0));
    for (int i = 1; i < 4; i++) host_send(stimulus.random_atomic(stimulus.host_address(0, 74, i, 0)));
    wait_accepted(0);
    wait_cycles(10);
    partner.grant(5, cycle);
    wait_cycles(40);
    partner.hold_replies = 0;
    partner.regrant_credits = 4;
    partner.credit_interval = 10;
    link_error_at(cycle + 2, 2'd3);
    for (int i = 0; i < 60; i++) host_send(stimulus.random_atomic(stimulus.host_address(0, 75, i, 0)));
    wait_idle(40000);
    partner.regrant_credits = -1;
    partner.credit_interval = 1;
    drain_events();
    finish_test();
  endtask

  // issue select order

  // round-robin state of each class (0 new, 1 reissue), -1 where the class has not selected since reset
  int select_group [2];
  int select_slot [2][8];

  // requests placed by the test, by slot
  operation select_waiting [64];
  operation select_sent [64];
  bit select_replay [64];
  logic [7:0] select_tag [64];

  function automatic void select_state_reset();
    for (int c = 0; c < 2; c++) begin
      select_group[c] = -1;
      for (int g = 0; g < 8; g++) select_slot[c][g] = -1;
    end
  endfunction

  function automatic int select_expected(int class_index);
    for (int step = 1; step <= 8; step++) begin
      int group;
      group = (select_group[class_index] + step) % 8;
      for (int offset = 1; offset <= 8; offset++) begin
        int slot;
        slot = 8 * group + (select_slot[class_index][group] + offset) % 8;
        if (class_index == 0 && select_waiting[slot] != null) return slot;
        if (class_index == 1 && select_replay[slot]) return slot;
      end
    end
    return -1;
  endfunction

  // atomics on lines of their own take the lowest free slots
  task automatic select_fill(int count, int first_line);
    int slot;
    for (int i = 0; i < count; i++) host_send(stimulus.random_atomic(stimulus.host_address(0, 96, first_line + i, 0)));
    wait_accepted(0);
    slot = 0;
    for (int i = accepted_log.size() - count; i < accepted_log.size(); i++) begin
      while (select_waiting[slot] != null || select_sent[slot] != null) slot++;
      select_waiting[slot] = accepted_log[i];
    end
    wait_cycles(20);
  endtask

  // one credit lets exactly one request go, long after the previous select, so the round-robin state holds
  // every earlier select
  task automatic select_one(int class_index);
    int expected;
    int slot;
    flit_t flit;
    expected = select_expected(class_index);
    if (expected < 0) fail("bench: no request to select");
    start_trace();
    partner.grant(1, cycle);
    wait_traced(1, 40);
    wait_cycles(8);
    trace_flits = 0;
    if (traced_flits.size() != 1) fail($sformatf("%0d flits on one credit", traced_flits.size()));
    flit = traced_flits[0];
    slot = int'(flit.tag[5:0]);
    if (flit.retry !== 1'(class_index))
      fail($sformatf("%s sent while %s waits: %s", flit.retry ? "reissue" : "new request", class_index ? "a reissue" : "no reissue",
                     flit_text(flit)));
    if (slot != expected)
      fail($sformatf("%s from slot %0d, expected slot %0d by the round-robin order: %s", class_index ? "reissue" : "new request",
                     slot, expected, flit_text(flit)));
    if (class_index == 0) begin
      if (flit.addr !== select_waiting[slot].fabric_addr)
        fail($sformatf("slot %0d does not hold the request that took it as the lowest free slot: %s", slot, flit_text(flit)));
      select_sent[slot] = select_waiting[slot];
      select_waiting[slot] = null;
      select_tag[slot] = flit.tag;
    end else begin
      select_replay[slot] = 0;
    end
    select_group[class_index] = slot / 8;
    select_slot[class_index][slot / 8] = slot % 8;
  endtask

  // every sent request not answered by now waits for reissue
  task automatic select_link_error();
    partner.regrant_credits = 0;
    link_error_at(cycle + 2, 2'd1);
    wait_cycles(12);
    partner.regrant_credits = -1;
    foreach (select_sent[slot]) select_replay[slot] = select_sent[slot] != null && !select_sent[slot].answered;
  endtask

  task automatic select_answer(int slots [$], int host_replies);
    int taken;
    int replies;
    longint start;
    taken = reply_taken_count;
    replies = host_reply_count;
    foreach (slots[i]) partner.release_reply(select_tag[slots[i]], cycle + 1 + i);
    start = cycle;
    while (reply_taken_count < taken + slots.size() || host_reply_count < replies + host_replies) begin
      if (cycle - start > 200) fail("bench: released replies not taken");
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic test_select();
    partner.total_credits = 8;
    partner.round_trip = 12;
    power_on_reset();
    setup_ranges(0);
    select_state_reset();
    credit_reset(reserve());
    partner.auto_return = 0;
    partner.hold_replies = 1;

    // twenty new requests in slots 0 to 19, nine of them sent
    select_fill(20, 0);
    repeat (9) select_one(0);

    // the three oldest answered, and new requests in their slots behind the position of group 0
    select_answer('{0, 1, 2}, 3);
    for (int slot = 0; slot < 3; slot++) select_sent[slot] = null;
    select_fill(3, 20);
    repeat (6) select_one(0);
    progress("new requests after a slot is used again done");

    // a reissue in group 1 only, after which new requests go on from their own state in group 0
    begin
      int others [$];
      foreach (select_sent[slot]) if (select_sent[slot] != null && !select_sent[slot].answered && slot != 12) others.push_back(slot);
      select_answer(others, 0);
    end
    select_link_error();
    select_one(1);
    partner.grant(reserve(), cycle);
    wait_cycles(20);
    while (select_expected(0) >= 0) select_one(0);
    progress("new requests after a reissue done");

    // reissues go on from their own state after the new requests
    select_link_error();
    while (select_expected(1) >= 0) select_one(1);
    progress("reissues after new requests done");

    partner.auto_return = 1;
    partner.hold_replies = 0;
    partner.release_all(cycle);
    partner.grant(partner.total_credits, cycle);
    finish_test();
  endtask

  // atomics

  // preset the operand with a store, then apply the atomic behind it
  task automatic atomic_case(logic [3:0] opcode, logic [1:0] size, int half, int offset, int index, bit compare_equal);
    logic [51:0] line_addr;
    logic [51:0] addr;
    logic [255:0] store_data;
    logic [255:0] operand;
    logic [63:0] memory_value;
    logic [63:0] operand_value;
    int bytes;
    int quarter;
    bytes = operand_bytes(size);
    quarter = $urandom_range(1, 0);
    line_addr = stimulus.host_address((index % 3 == 0) ? 0 : ((index % 3 == 1) ? 1 : 2), 80 + index / 64, index % 64, 0);
    addr = {line_addr[51:6], 1'(quarter), 1'(half), 4'(offset)};
    store_data = stimulus.random_data();
    memory_value = stimulus.interesting_value(index + offset);
    for (int b = 0; b < bytes && b < 8; b++) store_data[8 * (16 * half + offset + b) +: 8] = memory_value[8 * b +: 8];
    host_send(stimulus.make_store({line_addr[51:6], 1'(quarter), 5'd0}, 32'h0000_FFFF << (16 * half), store_data));
    operand = stimulus.random_data();
    operand_value = stimulus.interesting_value(index * 7 + 3);
    for (int b = 0; b < bytes && b < 8; b++) operand[8 * (16 * half + offset + b) +: 8] = operand_value[8 * b +: 8];
    if (opcode == OPCODE_CAS) begin
      for (int b = 0; b < bytes; b++) operand[8 * (16 * half + offset + b) +: 8] = compare_equal ? store_data[8 * (16 * half + offset + b) +: 8] : ~store_data[8 * (16 * half + offset + b) +: 8];
    end
    host_send(stimulus.make_atomic(opcode, size, addr, operand));
  endtask

  task automatic test_atomics();
    int index;
    int offsets;
    partner.total_credits = 16;
    partner.round_trip = 12;
    power_on_reset();
    setup_ranges(1);
    index = 0;

    // every operation and size in both halves, at every aligned offset
    for (int opcode = 1; opcode <= 10; opcode++) begin
      for (int size = 0; size <= 2; size++) begin
        if (!size_allowed(4'(opcode), 2'(size))) continue;
        for (int half = 0; half < 2; half++) begin
          for (int offset = 0; offset < 16; offset += operand_bytes(2'(size))) begin
            atomic_case(4'(opcode), 2'(size), half, offset, index++, 1);
            if (opcode == OPCODE_CAS) atomic_case(4'(opcode), 2'(size), half, offset, index++, 0);
          end
        end
      end
    end
    wait_idle();
    check_memory();
    progress($sformatf("%0d atomic cases done", index));

    // isolated atomics for the latency bounds
    for (int i = 0; i < 12; i++) begin
      send_and_wait(stimulus.random_atomic(stimulus.host_address(0, 90, i, 0)));
      wait_idle();
    end

    // malformed and unmapped requests keep their place in reply order
    for (int opcode = 11; opcode <= 15; opcode++) begin
      host_send(stimulus.make_atomic(4'(opcode), 2'($urandom), stimulus.host_address(0, 91, opcode, 0), stimulus.random_data()));
      host_send(stimulus.random_atomic(stimulus.host_address(0, 91, opcode, 0)));
    end
    host_send(stimulus.make_atomic(OPCODE_ADD, 2'd2, stimulus.host_address(0, 91, 0, 0), stimulus.random_data()));
    host_send(stimulus.make_atomic(OPCODE_XOR, 2'd3, stimulus.host_address(0, 91, 0, 16), stimulus.random_data()));
    host_send(stimulus.make_atomic(OPCODE_SWAP, 2'd3, stimulus.host_address(0, 91, 1, 0), stimulus.random_data()));
    host_send(stimulus.make_atomic(OPCODE_CAS, 2'd2, stimulus.host_address(0, 91, 1, 16), stimulus.random_data()));
    host_send(stimulus.make_atomic(OPCODE_ADD, 2'd0, stimulus.host_address(0, 91, 2, 2), stimulus.random_data()));
    host_send(stimulus.make_atomic(OPCODE_SMIN, 2'd1, stimulus.host_address(0, 91, 2, 4), stimulus.random_data()));
    host_send(stimulus.make_atomic(OPCODE_SWAP, 2'd2, stimulus.host_address(0, 91, 2, 40), stimulus.random_data()));
    host_send(stimulus.make_atomic(OPCODE_CAS, 2'd1, stimulus.host_address(0, 91, 3, 12), stimulus.random_data()));
    host_send(stimulus.make_atomic(OPCODE_CAS, 2'd0, stimulus.host_address(0, 91, 3, 2), stimulus.random_data()));
    host_send(stimulus.make_store(stimulus.host_address(0, 91, 4, 0), 32'd0, stimulus.random_data()));
    host_send(stimulus.make_atomic(OPCODE_ADD, 2'd3, stimulus.host_address(7, 1, 4, 0), stimulus.random_data()));
    host_send(stimulus.make_store(stimulus.host_address(7, 1, 5, 0), 32'd0, stimulus.random_data()));
    host_send(stimulus.make_atomic(OPCODE_UMAX, 2'd1, stimulus.host_address(7, 1, 6, 8), stimulus.random_data()));
    host_send(stimulus.make_store(stimulus.host_address(5, 1, 7, 0), '1, stimulus.random_data()));
    host_send(stimulus.random_atomic(stimulus.host_address(0, 91, 8, 0)));
    wait_idle();
    check_event_registers();
    drain_events();
    reg_write(ADDRESS_COUNT_BASE + 12'h4, 32'h1234_5678);
    reg_check(ADDRESS_COUNT_BASE + 12'h4);
    progress("malformed requests done");

    // mixed atomics on few lines
    stimulus.line_pool = 6;
    stimulus.store_percent = 20;
    stimulus.region_choice = 1;
    run_traffic(400);
    finish_test();
  endtask
  // errors and the event record

  task automatic fire_event(int source, longint port_edge, int index);
    case (source)
      SOURCE_LINK: link_error_at(port_edge, 2'(index));
      SOURCE_REPLY: partner.inject({2'(index), 6'd63}, 2'(index), port_edge - 1);
      default: host_send(stimulus.make_store(stimulus.host_address(7, 2, index % 64, 0), '1, stimulus.random_data()), port_edge);
    endcase
  endtask

  // the order of two sources' events against their distance at the ports gives their latency difference
  task automatic calibrate(int first_source, int second_source, output int switch_point);
    logic [1:0] status;
    logic [31:0] first_word;
    logic [31:0] second_word;
    longint low;
    longint high;
    longint base;
    bit first_ahead;
    bit previous;
    switch_point = 99;
    for (int distance = -5; distance <= 5; distance++) begin
      wait_idle();
      base = cycle + 12;
      fire_event(first_source, base, distance + 8);
      fire_event(second_source, base + distance, distance + 8);
      wait_cycles(30);
      ring_transfer(0, ADDRESS_EVENT_QUEUE, 0, 0, status, first_word, low, high);
      ring_transfer(0, ADDRESS_EVENT_QUEUE, 0, 0, status, second_word, low, high);
      if (first_word[31:28] == second_word[31:28] || first_word == 0 || second_word == 0)
        fail($sformatf("calibration pops %08h and %08h", first_word, second_word));
      reference.events.queue.delete();
      first_ahead = (first_source == SOURCE_LINK) ? first_word[31:28] == 4'(CLASS_LINK) : first_word[31:28] != 4'(CLASS_UNMAPPED);
      if (distance > -5 && previous && !first_ahead) fail("event order is not monotonic in the distance of the sources");
      if (first_ahead && switch_point == 99) switch_point = distance;
      previous = first_ahead;
    end
    if (switch_point == 99 || switch_point == -5) fail($sformatf("no order change between event sources %0d and %0d", first_source, second_source));
  endtask

  // a page equal to a bound above bit k, the other way at bit k, and all zeros or ones below it
  function automatic logic [39:0] page_across(logic [39:0] bound, int k, bit ones);
    logic [39:0] below;
    below = (40'd1 << k) - 40'd1;
    return (bound & ~below & ~(40'd1 << k)) | (~bound & (40'd1 << k)) | (ones ? below : 40'd0);
  endfunction

  // every range with random bounds and offset, and pages across each bit of both bounds and inside
  task automatic range_arithmetic();
    range_setting_t settings [$];
    logic [39:0] pages [$];
    logic [39:0] base;
    logic [39:0] limit;
    logic [39:0] span;
    logic [39:0] member;
    logic [39:0] low_mask;
    logic [39:0] page;
    ring_background_percent = 0;
    // each range in its own sixteenth of the page space, because a range that
    // lies inside a lower one never uses its own adder
    for (int n = 0; n < 16; n++) begin
      span = (40'd1 << $urandom_range(35, 24)) | 40'($urandom);
      base = {4'(n), 36'({$urandom, $urandom})};
      if (base[35:0] > ~span[35:0]) base[35:0] = ~span[35:0];
      settings.push_back(range_setting(n, base, base + span, {$urandom, $urandom}, {1'b0, 11'($urandom)}, 1));
    end
    program_ranges(settings);
    ring_background_percent = 30;
    foreach (settings[n]) begin
      pages.delete();
      for (int k = 0; k < 40; k++) begin
        for (int ones = 0; ones < 2; ones++) begin
          pages.push_back(page_across(settings[n].base, k, ones));
          pages.push_back(page_across(settings[n].limit, k, ones));
        end
      end
      for (int i = 0; i < 32; i++) pages.push_back(settings[n].base + 40'({$urandom, $urandom} % (settings[n].limit - settings[n].base + 1)));

      // low bits that cancel the offset, so that the sum carries from the
      // offset's lowest set bit into bit k
      member = pages[pages.size() - 1];
      for (int k = 1; k < 40; k++) begin
        low_mask = (40'd1 << k) - 40'd1;
        page = (member & ~low_mask) | (-settings[n].offset & low_mask);
        if (page >= settings[n].base && page <= settings[n].limit) pages.push_back(page);
      end
      foreach (pages[i]) host_send(stimulus.random_atomic({pages[i], 6'($urandom), 6'd0}));
      wait_accepted(64);
    end
    wait_idle();
    progress("range arithmetic done");
  endtask

  task automatic test_errors();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [7:0] tags [$];
    logic [7:0] tag;
    logic [7:0] stale;
    int link_reply;
    int reply_request;
    int link_request;
    int sweep_kept;
    int sweep_cleared;
    longint target;
    partner.total_credits = 16;
    partner.round_trip = 14;
    power_on_reset();
    setup_ranges(1);
    begin
      range_setting_t settings [$];
      settings.push_back(range_setting(9, 40'h00800, 40'h0080F, 40'h00_0000_2000, 12'h111, 1));
      settings.push_back(range_setting(10, 40'h00900, 40'h008FF, 40'h00_0000_0000, 12'h222, 1));
      program_ranges(settings);
    end

    // range bounds, priority, disabled ranges
    host_send(stimulus.random_atomic({40'h007FF, 12'h040}));
    host_send(stimulus.random_atomic({40'h00800, 12'h080}));
    host_send(stimulus.random_atomic({40'h0080F, 12'hFC0}));
    host_send(stimulus.random_atomic({40'h00810, 12'h000}));
    host_send(stimulus.random_atomic({40'h00900, 12'h000}));
    host_send(stimulus.random_atomic(stimulus.host_address(4, 3, 3, 0)));
    host_send(stimulus.random_atomic(stimulus.host_address(5, 3, 3, 0)));
    host_send(stimulus.random_store(stimulus.host_address(5, 3, 4, 0)));
    host_send(stimulus.random_atomic(stimulus.host_address(2, 255, 63, 0)));
    host_send(stimulus.random_atomic(stimulus.host_address(1, 0, 0, 0)));
    wait_idle();
    reg_write(12'h100 + 12'(32 * 9) + 12'h18, 32'h0111_0000);
    host_send(stimulus.random_atomic({40'h00800, 12'h080}));
    wait_idle();
    check_event_registers();
    drain_events();
    progress("range bounds done");

    // target errors
    for (int i = 0; i < 12; i++) begin
      host_send(stimulus.random_atomic(stimulus.host_address((i % 2 == 0) ? 3 : 8, i % 16, i, 0)));
      host_send(stimulus.random_store(stimulus.host_address((i % 2 == 0) ? 8 : 3, i % 16, i + 16, 0)));
    end
    wait_idle();
    check_event_registers();
    drain_events();
    progress("target errors done");

    // late duplicates after slot reuse
    for (int i = 0; i < 64; i++) begin
      send_and_wait(stimulus.random_store(stimulus.host_address(0, 100, i, 0)));
      wait_sent(last_accepted);
      tags.push_back(last_tag());
      wait_idle();
    end
    partner.hold_replies = 1;
    send_and_wait(stimulus.random_store(stimulus.host_address(0, 101, 0, 0)));
    wait_sent(last_accepted);
    tag = last_tag();
    stale = tag;
    foreach (tags[i]) if (tags[i][5:0] == tag[5:0] && tags[i][7:6] != tag[7:6]) stale = tags[i];
    if (stale == tag) fail("bench: no earlier tag of the reused slot");
    partner.inject(stale, 2'd0, cycle + 2);
    partner.inject({2'd1, 6'd50}, 2'd0, cycle + 5);
    partner.inject({2'd3, 6'd63}, 2'd2, cycle + 8);
    wait_cycles(20);
    partner.hold_replies = 0;
    partner.release_all(cycle);
    wait_idle();
    partner.inject(tag, 2'd0, cycle + 2);
    wait_idle();
    rsp_ready_hold = 1;
    send_and_wait(stimulus.random_atomic(stimulus.host_address(0, 101, 1, 0)));
    wait_sent(last_accepted);
    tag = last_tag();
    wait_cycles(partner.round_trip + 10);
    partner.inject(tag, 2'd0, cycle + 2);
    partner.inject(tag, 2'd1, cycle + 3);
    wait_cycles(10);
    rsp_ready_hold = 0;
    wait_idle();
    partner.duplicate_percent = 40;
    stimulus.line_pool = 64;
    run_traffic(300);
    partner.duplicate_percent = 0;
    wait_idle();
    check_event_registers();
    drain_events();
    progress("duplicate replies done");

    // latency differences between event sources
    reg_write(ADDRESS_EVENT_STATUS, 32'h1);
    calibrate(SOURCE_LINK, SOURCE_REPLY, link_reply);
    calibrate(SOURCE_REPLY, SOURCE_REQUEST, reply_request);
    calibrate(SOURCE_LINK, SOURCE_REQUEST, link_request);
    if (link_request != link_reply + reply_request)
      fail($sformatf("event order is inconsistent: link-reply %0d, reply-request %0d, link-request %0d", link_reply, reply_request, link_request));
    reference.events.latency[SOURCE_REQUEST] = 4;
    reference.events.latency[SOURCE_REPLY] = 4 + reply_request;
    reference.events.latency[SOURCE_LINK] = 4 + reply_request + link_reply;
    if (reference.events.latency[SOURCE_REPLY] < 1 || reference.events.latency[SOURCE_LINK] < 1) begin
      reference.events.latency[SOURCE_REQUEST] += 8;
      reference.events.latency[SOURCE_REPLY] += 8;
      reference.events.latency[SOURCE_LINK] += 8;
    end
    reference.events.tolerance = 0;
    reference.events.first_known = 0;
    progress($sformatf("event latency differences: link-reply %0d, reply-request %0d", link_reply, reply_request));
    wait_idle();
    check_event_registers();

    // three events in one cycle against a queue with room for two, one and none
    for (int fill = 6; fill <= 8; fill++) begin
      wait_idle();
      drain_events();
      reg_write(ADDRESS_EVENT_STATUS, 32'h1);
      for (int i = 0; i < 6; i++) reg_write(ADDRESS_COUNT_BASE + 12'(4 * i), $urandom);
      for (int i = 0; i < fill; i++) fire_event(SOURCE_REQUEST, cycle + 4 + 3 * i, i);
      wait_accepted(0);
      wait_cycles(10);
      target = cycle + 20;
      for (int source = 0; source < 3; source++)
        fire_event(source, target - reference.events.latency[source], 40 + source + fill);
      wait_cycles(40);
      check_event_registers();
      drain_events();
      check_event_registers();
    end

    // three events in one cycle with no first error held
    wait_idle();
    reg_write(ADDRESS_EVENT_STATUS, 32'h1);
    target = cycle + 20;
    for (int source = 0; source < 3; source++) fire_event(source, target - reference.events.latency[source], 60 + source);
    wait_cycles(40);
    check_event_registers();
    drain_events();
    progress("simultaneous events done");

    // a first-error clear and a counter clear racing a train of events
    reference.events.tolerance = 3;
    wait_idle();
    reg_read(ADDRESS_FIRST_ERROR, old_word);
    if (old_word == 0) fail("no first error held flits_before the race");
    for (int i = 0; i < 80; i++) host_send(stimulus.make_store(stimulus.host_address(7, 3, i % 64, 0), '1, stimulus.random_data()));
    wait_cycles(12);
    reg_write(ADDRESS_EVENT_STATUS, 32'h1);
    reg_write(ADDRESS_COUNT_BASE, 32'h0);
    wait_idle();
    reg_read(ADDRESS_FIRST_ERROR, data);
    if (data == old_word || data == 0 || data[31:28] != 4'(CLASS_UNMAPPED)) fail($sformatf("FIRST_ERROR %08h after a clear during events", data));
    reg_read(ADDRESS_COUNT_BASE, data);
    if (data == 0 || data >= 80) fail($sformatf("COUNT_UNMAPPED %0d after a clear during events", data));
    check_event_registers();
    drain_events();
    progress("clear races done");

    // a clear of both sticky bits against one event at a full queue, in each cycle around the write, twice
    // The event sets the first error and the drop flag in the same cycle and each set wins over its clear, so
    // after the race the two bits must agree whatever the distance. The second pass meets the ring clock at
    // other phases. A0 has no flag.
    wait_idle();
    drain_events();
    for (int i = 0; i < 8; i++) fire_event(SOURCE_REQUEST, cycle + 4 + 3 * i, i);
    wait_idle();
    sweep_kept = 0;
    sweep_cleared = 0;
    for (int round = 0; round < 26; round++) begin
      int offset = round % 13;
      logic [1:0] sweep_status;
      logic [31:0] sweep_data;
      longint sweep_low;
      longint sweep_high;
      longint start_edge;
      fork
        ring_transfer(1, ADDRESS_EVENT_STATUS, 32'h9, 1, sweep_status, sweep_data, sweep_low, sweep_high);
        begin
          start_edge = ring_send_edge;
          while (ring_send_edge == start_edge) @(negedge clk);
          wait_cycles(offset);
          host_send(stimulus.make_store(stimulus.host_address(7, 5, offset, 0), '1, stimulus.random_data()));
        end
      join
      wait_idle();
      reg_read(ADDRESS_EVENT_STATUS, data);
      if (data[2:1] !== 2'b11) fail($sformatf("EVENT_STATUS reads %08h, the queue is no longer full", data));
      if (data[3] !== (revision_b0 && data[0]))
        fail($sformatf("EVENT_STATUS reads %08h after its clear met a drop %0d cycles after the write was sent", data, offset));
      if (data[0]) sweep_kept++;
      else sweep_cleared++;
    end
    if (sweep_kept == 0 || sweep_cleared == 0)
      fail($sformatf("bench: the clear sweep kept %0d and cleared %0d, so it missed the write", sweep_kept, sweep_cleared));
    check_event_registers();
    drain_events();
    reg_write(ADDRESS_EVENT_STATUS, 32'h9);
    check_event_registers();
    progress($sformatf("sticky bits against a drop done, %0d kept and %0d cleared", sweep_kept, sweep_cleared));

    range_arithmetic();
    check_event_registers();
    drain_events();
    finish_test();
  endtask
  // link errors

  // an atomic is lost to a link error with its reply held back, one credit lets the reissue go, and the reply
  // arrives distance cycles from the reissue's flit as round 0 found it; the reply to the reissue comes at
  // once or after the slot is taken again
  task automatic late_reply_case(int round, int distance, bit prompt_second, inout int calibration);
    logic [51:0] line_addr;
    logic [7:0] old_tag;
    logic [7:0] new_tag;
    logic [31:0] duplicates_before;
    logic [31:0] duplicates_after;
    int replies_before;
    int new_flits;
    longint grant_edge;
    longint reply_edge;
    bit reissued;
    operation second;
    line_addr = stimulus.host_address(0, 15, round, 0);
    credit_reset(4);
    reg_read(ADDRESS_COUNT_BASE + 12'h00C, duplicates_before);
    replies_before = host_reply_count;
    partner.auto_return = 0;
    partner.regrant_credits = 0;
    partner.hold_replies = 1;
    partner.keep_held = 1;
    send_and_wait(stimulus.random_atomic(line_addr));
    wait_sent(last_accepted);
    old_tag = last_tag();
    link_error_at(cycle + 2, 2'd1);
    wait_cycles(20);

    start_trace();
    grant_edge = cycle + 4;
    partner.credit_due.push_back(grant_edge - 1);
    if (round == 0) begin
      wait_traced(1);
      calibration = int'(traced_cycles[0] - grant_edge);
      reply_edge = traced_cycles[0] + distance;
    end else begin
      reply_edge = grant_edge + calibration + distance;
    end
    partner.release_one(old_tag, reply_edge - 1);
    if (prompt_second) begin
      while (cycle < reply_edge + 16 && traced_flits.size() == 0) @(negedge clk);
      if (traced_flits.size() != 0) partner.release_one(old_tag, (cycle < reply_edge) ? reply_edge + 1 : cycle + 1);
    end
    wait_until(reply_edge + 16);
    reissued = traced_flits.size() != 0;
    if (traced_flits.size() > 1) fail($sformatf("%0d flits for one reissued atomic", traced_flits.size()));
    if (reissued && (traced_flits[0].tag !== old_tag || traced_flits[0].retry !== 1'b1))
      fail($sformatf("reissue of tag %02h sent as %s", old_tag, flit_text(traced_flits[0])));
    if (distance >= 0 && !reissued) fail("no reissue before its late reply");
    if (host_reply_count != replies_before + 1) fail($sformatf("%0d host replies to one atomic answered late", host_reply_count - replies_before));

    // the slot again at once; the reissue's own reply comes while the new request is outstanding
    for (int i = 0; i <= reserve(); i++) partner.credit_due.push_back(cycle + 1);
    send_and_wait(stimulus.random_atomic(stimulus.host_address(0, 15, round + 32, 0)));
    second = last_accepted;
    wait_sent(second);
    new_tag = last_tag();
    if (reissued && !prompt_second) partner.release_one(old_tag, cycle + 2);
    partner.release_one(new_tag, cycle + 6);
    partner.hold_replies = 0;
    partner.keep_held = 0;
    wait_idle();
    new_flits = 0;
    foreach (traced_flits[i]) if (traced_flits[i].tag == new_tag) new_flits++;
    trace_flits = 0;
    if (new_flits != 1) fail($sformatf("%0d flits with the tag %02h of the request that reuses the slot", new_flits, new_tag));
    if (host_reply_count != replies_before + 2) fail("no host reply for the request that reuses the slot");
    reg_read(ADDRESS_COUNT_BASE + 12'h00C, duplicates_after);
    if (duplicates_after - duplicates_before != 32'(reissued))
      fail($sformatf("COUNT_DUPLICATE rose by %0d for a late reply %0d cycles from the reissue, expected %0d",
                     duplicates_after - duplicates_before, distance, reissued));
    partner.auto_return = 1;
    partner.regrant_credits = -1;
    if (new_tag[5:0] != old_tag[5:0]) progress($sformatf("round %0d: the new request took slot %0d, not %0d", round, new_tag[5:0], old_tag[5:0]));
  endtask

  // every slot but the last four is filled while no credit is held, a set bit of the layout giving the slot a
  // two-flit store and a clear bit an atomic, so that both classes of new request and of reissue have gaps
  // between their candidates in each group of eight. Round 0 follows the pointers out of reset, and later
  // rounds use random layouts with some atomics waiting behind the line of an earlier slot.
  task automatic mixed_backlog_case(int round);
    logic [7:0] layout [6] = '{8'h81, 8'h7E, 8'h81, 8'h03, 8'hFC, 8'h09};
    logic [51:0] line_addr;
    int slots;
    int waiting;
    int lines [$];
    longint start;
    credit_reset(0);
    partner.hold_replies = 1;
    slots = DEPTH - 4;
    waiting = 0;
    lines.delete();
    for (int slot = 0; slot < slots; slot++) begin
      if (round != 0 && slot % 8 == 0) layout[slot / 8] = 8'($urandom);
      if (round != 0 && slot > 0 && $urandom_range(5, 0) == 0) begin
        line_addr = stimulus.host_address(0, 18, lines[$urandom_range(lines.size() - 1, 0)], 0);
        host_send(stimulus.random_atomic(line_addr));
        waiting++;
        continue;
      end
      line_addr = stimulus.host_address(0, 18, slot, 0);
      lines.push_back(slot);
      if (layout[slot / 8][slot % 8]) two_flit_store(line_addr);
      else host_send(stimulus.random_atomic(line_addr));
    end
    wait_accepted(0);
    wait_cycles(20);

    partner.grant(partner.total_credits, cycle);
    start = cycle;
    while (partner.outstanding.size() < slots - waiting) begin
      if (cycle - start > 2000) fail($sformatf("%0d of %0d ready tracker entries sent", partner.outstanding.size(), slots - waiting));
      @(negedge clk);
    end
    wait_cycles(4);
    partner.hold_replies = 0;
    link_error_at(cycle + 2, 2'(round));
    wait_idle();
    reg_check(ADDRESS_STATUS);
    drain_events();
  endtask

  task automatic test_link();
    longint edge_index;
    logic [51:0] line_addr;
    logic [7:0] tag;
    partner.total_credits = 12;
    partner.round_trip = 16;
    partner.retrain_cycles = 10;
    power_on_reset();
    setup_ranges(0);

    // one- and two-flit requests mixed within each group of eight slots
    for (int round = 0; round < 4; round++) mixed_backlog_case(round);
    progress("mixed one- and two-flit backlog done");

    // a link error with every slot holding a two-flit store, then with every slot holding an atomic; the first
    // select after reset meets all of them at once
    for (int kind = 0; kind < 2; kind++) begin
      int expected;
      int accepted_before;
      longint start;
      credit_reset(0);
      partner.hold_replies = 1;
      accepted_before = accept_count;
      expected = (kind == 0) ? 2 * DEPTH - 1 : DEPTH;
      for (int i = 0; i < DEPTH; i++) begin
        if (kind == 0) two_flit_store(stimulus.host_address(0, 16, i, 0));
        else host_send(stimulus.random_atomic(stimulus.host_address(0, 17, i, 0)));
      end
      start = cycle;
      while (accept_count - accepted_before < expected) begin
        if (cycle - start > 2000) fail($sformatf("%0d requests accepted into an empty tracker, expected %0d", accept_count - accepted_before, expected));
        @(negedge clk);
      end
      partner.grant(partner.total_credits, cycle);
      start = cycle;
      while (partner.outstanding.size() < DEPTH) begin
        if (cycle - start > 2000) fail($sformatf("%0d of %0d tracker entries sent", partner.outstanding.size(), DEPTH));
        @(negedge clk);
      end
      wait_cycles(4);
      partner.hold_replies = 0;
      link_error_at(cycle + 2, 2'd2);
      wait_idle();
      reg_check(ADDRESS_STATUS);
      drain_events();
    end
    progress("link error with every slot in use done");

    // a link error at each stage of an atomic, an open store and a pair of half stores
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= 26; offset++) begin
        wait_idle();
        line_addr = stimulus.host_address(0, 10 + kind, offset, 0);
        edge_index = cycle + 4;
        link_error_at(edge_index + offset, 2'(offset));
        case (kind)
          0: send_at(stimulus.random_atomic(line_addr), edge_index);
          1: send_at(stimulus.random_store(line_addr), edge_index);
          default: begin
            host_send(stimulus.make_store({line_addr[51:6], 1'b0, 5'd0}, stimulus.random_enables(), stimulus.random_data()), edge_index);
            host_send(stimulus.make_store({line_addr[51:6], 1'b1, 5'd0}, stimulus.random_enables(), stimulus.random_data()), edge_index + 1);
            wait_accepted(0);
            if (last_accepted.accept_cycle != edge_index + 1) fail("bench: half stores not taken in the planned cycles");
          end
        endcase
        wait_idle();
        if (offset % 4 == 0) reg_check(ADDRESS_STATUS);
        if (offset % 7 == 0) drain_events();
      end
    end
    progress($sformatf("link error at each stage done, %0d reissued flits", retry_flit_count));

    // a reply in the cycle of the link error is taken and not reissued
    for (int i = 0; i < 4; i++) begin
      wait_idle();
      partner.hold_replies = 1;
      send_and_wait((i % 2 == 0) ? stimulus.random_atomic(stimulus.host_address(0, 14, i, 0)) : stimulus.random_store(stimulus.host_address(0, 14, i, 0)));
      wait_sent(last_accepted);
      tag = last_tag();
      partner.hold_replies = 0;
      edge_index = cycle + 6;
      partner.release_reply(tag, edge_index - 1);
      link_error_at(edge_index + i - 1, 2'd0);
      wait_idle();
      reg_check(ADDRESS_STATUS);
    end

    // a credit returned in the cycle of a link error is discarded
    for (int i = 0; i < 3; i++) begin
      wait_idle();
      partner.auto_return = 0;
      edge_index = cycle + 8;
      link_error_at(edge_index, 2'd3);
      partner.credit_due.push_back(edge_index - 2 + i);
      wait_cycles(40);
      partner.auto_return = 1;
      wait_idle();
      reg_check(ADDRESS_STATUS);
    end
    drain_events();
    progress("same-cycle reply and credit against link error done");

    // a late reply against the select of the reissue, then the slot is used again at once
    begin
      int calibration;
      calibration = 0;
      for (int round = 0; round < 16; round++) late_reply_case(round, (round < 2) ? 30 : round / 2 - 6, round % 2 == 1, calibration);
      partner.retrain_cycles = 10;
      credit_reset(partner.total_credits);
      partner.retrain_cycles = 10;
    end
    drain_events();
    progress("late reply against the reissue done");

    // link errors under traffic, with replies lost, applied or late
    partner.late_reply_percent = 30;
    partner.jitter = 10;
    stimulus.line_pool = 24;
    stimulus.store_percent = 45;
    for (int i = 0; i < 8; i++) begin
      fork
        run_traffic(150);
        begin
          wait_cycles($urandom_range(120, 20));
          link_error_at(cycle + 2, 2'($urandom));
        end
      join
      wait_idle();
      reg_check(ADDRESS_STATUS);
    end
    partner.late_reply_percent = 0;
    finish_test();
  endtask

  // register ring

  // atomics on lines of their own are answered while the host holds their replies, so each keeps its tracker
  // entry and its reply-order entry until the reply is taken. With unmapped set, every fourth one misses the
  // ranges and is answered at once.
  task automatic held_reply_status(int count, int released, bit unmapped);
    operation held [$];
    logic [31:0] data;
    logic [31:0] expected;
    longint start;
    longint still;
    int replies;
    int entries;
    bit answered;
    wait_idle();
    rsp_ready_hold = 1;
    for (int i = 0; i < count; i++)
      host_send(stimulus.random_atomic(stimulus.host_address((unmapped && i % 4 == 3) ? 7 : 0, 60, i, 0)));
    wait_accepted(0);
    held = accepted_log[accepted_log.size() - count:accepted_log.size() - 1];
    replies = host_reply_count;

    for (int step = 0; step < ((released > 0) ? 2 : 1); step++) begin
      // at rest
      start = cycle;
      do begin
        @(negedge clk);
        if (cycle - start > 2000) fail($sformatf("bench: %0d atomics with held replies not at rest", count));
        answered = 1;
        foreach (held[i]) if (!held[i].answered) answered = 0;
      end while (!answered || !partner.idle() || cycle - last_activity <= 24);

      still = last_activity;
      entries = count - (host_reply_count - replies);
      expected = {8'd0, 8'(entries), 8'(partner.balance), 8'(entries)};
      reg_read(ADDRESS_STATUS, data);
      if (last_activity != still) fail("bench: traffic during the STATUS read at rest");
      if (data !== expected)
        fail($sformatf("STATUS reads %08h at rest with %0d atomics answered and their host replies held, expected %08h (reply-order entries %0d of %0d, tracker entries %0d of %0d, credits %0d of %0d)",
                       data, entries, expected, data[23:16], entries, data[7:0], entries, data[15:8], partner.balance));

      // some replies taken
      if (step == 0 && released > 0) begin
        rsp_ready_hold = 0;
        wait_host_reply(replies + released, 200);
        rsp_ready_hold = 1;
      end
    end

    rsp_ready_hold = 0;
    wait_idle();
    reg_check(ADDRESS_STATUS);
    if (unmapped) drain_events();
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [1:0] status;
    logic [31:0] read_data;
    longint low;
    longint high;
    longint edge_index;
    logic [11:0] address;
    logic [11:0] decode_errors [$];
    ring_node_id = 2'd2;
    partner.total_credits = 16;
    power_on_reset();

    // identity, control and read-only registers
    reg_check(ADDRESS_ID);
    reg_check(ADDRESS_CONTROL);
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    reg_check(ADDRESS_CONTROL);
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    reg_check(ADDRESS_CONTROL);
    reg_check(ADDRESS_STATUS);
    reg_check(ADDRESS_EVENT_QUEUE);
    for (int i = 0; i < 4; i++) begin
      address = (i == 0) ? ADDRESS_ID : ((i == 1) ? ADDRESS_STATUS : ((i == 2) ? ADDRESS_FIRST_ERROR : ADDRESS_EVENT_QUEUE));
      reg_write(address, $urandom);
      reg_check(address);
    end
    check_event_registers();

    // addresses that decode to nothing
    decode_errors = '{12'h00C, 12'h01C, 12'h038, 12'h0FC, 12'h11C, 12'h2FC, 12'h300, 12'h7F0, 12'hFFC, 12'h001, 12'h006, 12'h103, 12'h01A};
    foreach (decode_errors[i]) begin
      reg_write(decode_errors[i], $urandom);
      reg_check(decode_errors[i]);
    end
    progress("register map done");

    // every range field, with the bits that exist
    ring_background_percent = 0;
    for (int n = 0; n < 16; n++) begin
      for (int f = 0; f < 7; f++) reg_write(ADDRESS_RANGE_BASE + 12'(32 * n + 4 * f), $urandom);
      for (int f = 0; f < 7; f++) reg_check(ADDRESS_RANGE_BASE + 12'(32 * n + 4 * f));
      for (int f = 0; f < 7; f++) reg_write(ADDRESS_RANGE_BASE + 12'(32 * n + 4 * f), '1);
      for (int f = 0; f < 7; f++) reg_check(ADDRESS_RANGE_BASE + 12'(32 * n + 4 * f));
      for (int f = 0; f < 7; f++) reg_write(ADDRESS_RANGE_BASE + 12'(32 * n + 4 * f), 32'd0);
    end
    ring_background_percent = 30;
    progress("range registers done");

    // accesses during traffic
    setup_ranges(1);
    stimulus.error_percent = 5;
    stimulus.unmapped_percent = 5;
    stimulus.malformed_percent = 3;
    stimulus.region_choice = 1;
    stimulus.line_pool = 48;
    fork
      run_traffic(1200);
      begin
        for (int i = 0; i < 24; i++) begin
          case (i % 6)
            0: reg_check(ADDRESS_ID);
            1: reg_check(ADDRESS_STATUS);
            2: reg_write(ADDRESS_RANGE_BASE + 12'(32 * 15 + 8), $urandom);
            3: reg_check(ADDRESS_RANGE_BASE + 12'(32 * 15 + 8));
            4: reg_check(ADDRESS_COUNT_BASE + 12'(4 * (i % 5)));
            default: reg_write(ADDRESS_CONTROL, 32'(i % 2));
          endcase
        end
      end
    join
    stimulus.error_percent = 0;
    stimulus.unmapped_percent = 0;
    stimulus.malformed_percent = 0;
    wait_idle();
    check_event_registers();
    progress("accesses during traffic done");

    // an event in each cycle around a register access
    for (int offset = 0; offset <= 30; offset++) begin
      logic [1:0] sweep_status;
      logic [31:0] sweep_data;
      longint sweep_low;
      longint sweep_high;
      longint start_edge;
      wait_idle();
      fork
        begin
          case (offset % 3)
            0: ring_transfer(1, ADDRESS_CONTROL, 32'(offset % 2), 1, sweep_status, sweep_data, sweep_low, sweep_high);
            1: ring_transfer(0, ADDRESS_ID, 0, 1, sweep_status, sweep_data, sweep_low, sweep_high);
            default: ring_transfer(1, ADDRESS_RANGE_BASE + 12'(32 * 15 + 4), $urandom, 1, sweep_status, sweep_data, sweep_low, sweep_high);
          endcase
        end
        begin
          start_edge = ring_send_edge;
          while (ring_send_edge == start_edge) @(negedge clk);
          wait_cycles(offset);
          host_send(stimulus.make_store(stimulus.host_address(7, 4, offset, 0), '1, stimulus.random_data()));
        end
      join
      wait_idle();
      drain_events();
    end
    check_event_registers();
    progress("events around register accesses done");

    // tracker and reply-order counts at rest
    held_reply_status(1, 0, 0);
    held_reply_status(5, 2, 0);
    held_reply_status(23, 9, 1);
    held_reply_status(42, 17, 0);
    held_reply_status(DEPTH, 6, 0);
    progress("counts with held host replies done");

    // a second request to a busy node
    for (int round = 0; round < 3; round++) begin
      ring_background_percent = 0;
      ring_responses.delete();
      ring_access_active = 1;
      ring_send(ring_request_word(0, ADDRESS_ID, 0), edge_index);
      ring_send(ring_request_word(1, ADDRESS_CONTROL, 32'h1), edge_index);
      if (round > 0) begin
        ring_background_percent = 100;
        ring_own_response_percent = 0;
        wait_ring_cycles(6 * round);
        ring_send(ring_request_word(0, ADDRESS_STATUS, 0), edge_index);
        wait_ring_cycles(4);
        ring_background_percent = 0;
      end
      wait_ring_cycles(20);
      ring_access_active = 0;
      if (ring_responses.size() != ((round > 0) ? 3 : 2)) fail($sformatf("%0d ring responses to back-to-back requests", ring_responses.size()));
      if (!ring_responses[0].at_once || ring_responses[0].word[59:58] != RING_BUSY || ring_responses[0].word[43:32] != ADDRESS_CONTROL)
        fail($sformatf("second request not answered BUSY at once: %016h", ring_responses[0].word));
      for (int i = 1; i < ring_responses.size(); i++) begin
        if (ring_responses[i].word[43:32] == ADDRESS_ID) begin
          if (ring_responses[i].word[59:58] != RING_OK || ring_responses[i].word[31:0] != ID_VALUE)
            fail($sformatf("first request answered %016h", ring_responses[i].word));
        end else if (!ring_responses[i].at_once || ring_responses[i].word[59:58] != RING_BUSY) begin
          fail($sformatf("request to a node with a waiting response answered %016h", ring_responses[i].word));
        end
      end
      reg_check(ADDRESS_CONTROL);
    end
    ring_background_percent = 30;
    ring_own_response_percent = 5;

    // the interrupt follows the event record and its enable
    reg_write(ADDRESS_CONTROL, 32'h1);
    host_send(stimulus.random_store(stimulus.host_address(7, 0, 0, 0)));
    wait_idle();
    wait_ring_cycles(8);
    if (ring_irq !== 1'b1) fail("ring_irq is 0 with an event queued");
    drain_events();
    reg_write(ADDRESS_EVENT_STATUS, 32'h9);
    wait_ring_cycles(8);
    if (ring_irq !== 1'b0) fail("ring_irq is 1 with the record empty");

    // in B0 the drop flag alone holds the interrupt until it is cleared
    for (int i = 0; i <= 8; i++) host_send(stimulus.random_store(stimulus.host_address(7, 0, i, 0)));
    wait_idle();
    drain_events();
    reg_write(ADDRESS_EVENT_STATUS, 32'h1);
    wait_ring_cycles(8);
    reg_read(ADDRESS_EVENT_STATUS, data);
    if (data !== (revision_b0 ? 32'h8 : 32'h0) || ring_irq !== revision_b0)
      fail($sformatf("EVENT_STATUS reads %08h and ring_irq is %0d after a drop and a first-error clear", data, ring_irq));
    reg_write(ADDRESS_EVENT_STATUS, 32'h8);
    wait_ring_cycles(8);
    reg_read(ADDRESS_EVENT_STATUS, data);
    if (data !== 32'h0 || ring_irq !== 1'b0)
      fail($sformatf("EVENT_STATUS reads %08h and ring_irq is %0d after a drop-flag clear", data, ring_irq));
    host_send(stimulus.random_atomic(stimulus.host_address(5, 0, 0, 0)));
    wait_idle();
    wait_ring_cycles(8);
    reg_write(ADDRESS_CONTROL, 32'h0);
    wait_ring_cycles(8);
    if (ring_irq !== 1'b0) fail("ring_irq is 1 while disabled");
    reg_write(ADDRESS_CONTROL, 32'h1);
    wait_ring_cycles(8);
    if (ring_irq !== 1'b1) fail("ring_irq is 0 after it is enabled with a first error held");
    reg_write(ADDRESS_EVENT_STATUS, 32'h1);
    drain_events();
    progress($sformatf("interrupt done, %0d irq checks", irq_checks));

    // a full ring for a while
    ring_background_percent = 97;
    ring_own_response_percent = 20;
    wait_ring_cycles(200);
    ring_background_percent = 30;
    ring_own_response_percent = 5;
    finish_test();
  endtask
  // resets

  // sets the word at this negedge, so that it is driven at the next ring edge
  task automatic ring_send_now(logic [63:0] word);
    ring_send_word = word;
    ring_send_pending = 1;
  endtask

  task automatic expect_core_reset_values();
    for (int i = 0; i < 10; i++) reg_check((i < 3) ? ADDRESS_CONTROL + 12'(4 * i + 4 * (i / 2)) : ADDRESS_RANGE_BASE + 12'(4 * (i - 3)));
  endtask

  task automatic test_resets();
    logic [1:0] status;
    logic [31:0] read_data;
    longint low;
    longint high;
    longint start;
    logic [31:0] control_value;
    bit claimed;
    partner.total_credits = 12;
    partner.round_trip = 18;
    partner.grant_delay = 3;
    power_on_reset();
    setup_ranges(1);
    stimulus.region_choice = 1;
    stimulus.line_pool = 40;
    stimulus.error_percent = 3;
    stimulus.unmapped_percent = 3;
    stimulus.malformed_percent = 2;
    run_traffic(300);
    wait_idle();
    check_event_registers();
    drain_events();
    progress("power-on reset at minimum length done");

    // core reset alone in mid-traffic, with the host request held through its end
    for (int round = 0; round < 3; round++) begin
      traffic_mode = 3;
      wait_cycles($urandom_range(200, 60));
      fork
        core_reset(64);
        begin
          wait_cycles(20);
          ring_transfer(0, ADDRESS_ID, 0, 0, status, read_data, low, high);
          if (status !== RING_CORE_RESET) fail($sformatf("ring read during core reset answered %0d", status));
        end
      join
      wait_cycles(40);
      traffic_mode = 0;
      wait_idle();
      expect_core_reset_values();
      setup_ranges(1);
    end
    progress("core reset in mid-traffic done");

    // ring requests claimed in each ring cycle around the end of a core reset
    for (int n = 0; n <= 6; n++) begin
      wait_idle();
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(70);
      ring_background_percent = 0;
      ring_responses.delete();
      ring_access_active = 1;
      @(negedge ring_clk);
      if (n == 0) ring_send_now(ring_request_word(0, ADDRESS_ID, 0));
      @(negedge ring_clk);
      rst_n = 1'b1;
      if (n > 0) begin
        wait_ring_cycles(n - 1);
        ring_send_now(ring_request_word(0, ADDRESS_ID, 0));
      end
      wait_ring_cycles(30);
      ring_access_active = 0;
      if (ring_responses.size() != 1) fail($sformatf("%0d responses to a request in ring cycle %0d after core reset", ring_responses.size(), n));
      status = ring_responses[0].word[59:58];
      if (n == 0 && status != RING_CORE_RESET) fail("request claimed as rst_n rises is not answered CORE_RESET");
      if (n >= 5 && status != RING_OK) fail($sformatf("request claimed in ring cycle %0d after core reset answered %0d", n, status));
      if (status == RING_OK && ring_responses[0].word[31:0] != ID_VALUE) fail("ID read after core reset returns wrong data");
      if (!(status inside {RING_OK, RING_CORE_RESET})) fail($sformatf("request after core reset answered %0d", status));
      ring_background_percent = 30;
    end
    setup_ranges(0);
    progress("ring access at the end of a core reset done");

    // ring reset alone in mid-traffic, with requests in ring cycles 1 to 3 after it
    for (int n = 1; n <= 4; n++) begin
      traffic_mode = 3;
      wait_cycles($urandom_range(100, 30));
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      if (n == 2) ring_node_id = 2'd3;
      wait_ring_cycles(8);
      ring_background_percent = 0;
      ring_responses.delete();
      ring_access_active = 1;
      ring_rst_n = 1'b1;
      if (n > 1) wait_ring_cycles(n - 1);
      ring_send_now(ring_request_word(0, ADDRESS_ID, 0));
      wait_ring_cycles(24);
      ring_access_active = 0;
      if (n < RING_FIRST_TAKEN - 1 && ring_responses.size() != 0) fail($sformatf("request in ring cycle %0d after ring reset was answered", n));
      if (n == RING_FIRST_TAKEN - 1 && ring_responses.size() > 1) fail("two responses to one request after ring reset");
      if (n == RING_FIRST_TAKEN - 1 && ring_responses.size() == 1 && ring_responses[0].word[59:58] != RING_OK)
        fail("request in ring cycle 2 after ring reset not answered OK");
      if (n >= RING_FIRST_TAKEN && (ring_responses.size() != 1 || ring_responses[0].word[59:58] != RING_OK || ring_responses[0].word[31:0] != ID_VALUE))
        fail($sformatf("request in ring cycle %0d after ring reset not answered OK", n));
      ring_background_percent = 30;
      traffic_mode = 0;
      wait_idle();
      reg_check(ADDRESS_CONTROL);
    end
    progress("ring reset in mid-traffic done");

    // both resets at minimum length from a busy state
    traffic_mode = 3;
    wait_cycles(150);
    fork
      core_reset(64);
      ring_reset(8);
    join
    wait_cycles(20);
    traffic_mode = 0;
    wait_idle();
    expect_core_reset_values();
    setup_ranges(0);
    progress("both resets in mid-traffic done");

    // a core reset in each cycle of a ring transfer
    for (int offset = 0; offset <= 44; offset++) begin
      bit write;
      wait_idle();
      write = offset % 2;
      if (write) reg_write(ADDRESS_CONTROL, 32'h0);
      fork
        begin
          ring_transfer(write, write ? ADDRESS_CONTROL : ADDRESS_ID, 32'h1, 0, status, read_data, low, high);
          if ($isunknown(status)) fail($sformatf("ring access lost by a core reset at offset %0d", offset));
          if (!(status inside {RING_OK, RING_CORE_RESET})) fail($sformatf("ring access answered %0d around a core reset", status));
          if (status == RING_OK && !write && read_data != ID_VALUE) fail($sformatf("ID read answered OK with %08h around a core reset", read_data));
        end
        begin
          start = ring_send_edge;
          while (ring_send_edge == start) @(negedge clk);
          wait_cycles(offset);
          rst_n = 1'b0;
          wait_cycles(64);
          rst_n = 1'b1;
        end
      join
      wait_cycles(30);
      wait_ring_cycles(8);
      reg_check(ADDRESS_CONTROL);
      reg_check(ADDRESS_ID);
    end
    progress("core reset across a ring transfer done");

    // a ring reset in each cycle of a ring transfer: a claimed write still takes effect
    for (int offset = 0; offset <= 10; offset++) begin
      wait_idle();
      control_value = offset % 2;
      reg_write(ADDRESS_CONTROL, ~control_value & 32'h1);
      ring_background_percent = 0;
      ring_responses.delete();
      ring_access_active = 1;
      @(negedge ring_clk);
      ring_send_now(ring_request_word(1, ADDRESS_CONTROL, control_value));
      if (offset > 0) wait_ring_cycles(offset);
      claimed = offset > 0;
      if (ring_responses.size() != 0) claimed = 1;
      ring_reset(8);
      wait_ring_cycles(4);
      ring_access_active = 0;
      if (ring_responses.size() > 1) fail("more than one response around a ring reset");
      if (ring_responses.size() == 1 && ring_responses[0].word[59:58] != RING_OK) fail("write around a ring reset answered with an error");
      if (claimed) reference.irq_enable = control_value[0];
      ring_background_percent = 30;
      reg_check(ADDRESS_CONTROL);
    end
    progress("ring reset across a ring transfer done");

    // both resets in each ring cycle of a ring transfer
    for (int offset = 0; offset <= 10; offset++) begin
      wait_idle();
      reg_write(ADDRESS_CONTROL, 32'h1);
      ring_responses.delete();
      ring_access_active = 1;
      @(negedge ring_clk);
      ring_send_now(ring_request_word(1, ADDRESS_CONTROL, 32'h0));
      if (offset > 0) wait_ring_cycles(offset);
      fork
        ring_reset(8);
        core_reset(64);
      join
      wait_ring_cycles(6);
      ring_access_active = 0;
      ring_responses.delete();
      expect_core_reset_values();
    end
    setup_ranges(0);
    run_traffic(200);
    finish_test();
  endtask

  // random traffic against the reference model

  task automatic test_random();
    ring_node_id = 2'($urandom);
    partner.total_credits = $urandom_range(40, 4);
    partner.round_trip = $urandom_range(60, 8);
    partner.jitter = $urandom_range(24, 0);
    partner.credit_delay = $urandom_range(8, 1);
    partner.duplicate_percent = $urandom_range(12, 0);
    partner.late_reply_percent = $urandom_range(40, 0);
    partner.grant_delay = $urandom_range(6, 3);
    ready_percent = $urandom_range(100, 60);
    gap_percent = $urandom_range(25, 0);
    change_percent = $urandom_range(8, 0);
    stimulus.line_pool = (seed % 2 == 1) ? $urandom_range(24, 4) : $urandom_range(400, 40);
    stimulus.store_percent = $urandom_range(60, 20);
    stimulus.error_percent = $urandom_range(4, 0);
    stimulus.unmapped_percent = $urandom_range(3, 0);
    stimulus.malformed_percent = $urandom_range(3, 0);
    stimulus.region_choice = 1;
    progress($sformatf("credits %0d round trip %0d+%0d lines %0d stores %0d%%", partner.total_credits, partner.round_trip,
                       partner.jitter, stimulus.line_pool, stimulus.store_percent));
    power_on_reset();
    setup_ranges(1);
    for (int phase = 0; phase < 6; phase++) begin
      fork
        run_traffic(1200);
        begin
          for (int i = 0; i < 6; i++) begin
            case ($urandom_range(3, 0))
              0: reg_check(ADDRESS_STATUS);
              1: reg_check(ADDRESS_COUNT_BASE + 12'(4 * $urandom_range(5, 0)));
              2: reg_write(ADDRESS_CONTROL, 32'($urandom_range(1, 0)));
              default: reg_check(ADDRESS_RANGE_BASE + 12'(32 * $urandom_range(15, 0) + 4 * $urandom_range(6, 0)));
            endcase
          end
        end
        begin
          if ($urandom_range(1, 0) == 1) begin
            wait_cycles($urandom_range(600, 50));
            link_error_at(cycle + 2, 2'($urandom));
          end
        end
        begin
          if (seed % 2 == 0 && phase == 3) begin
            wait_cycles($urandom_range(500, 100));
            core_reset(64 + $urandom_range(20, 0));
          end
        end
      join
      wait_idle(40000);
      if (seed % 2 == 0 && phase == 3) setup_ranges(1);
      reg_check(ADDRESS_STATUS);
      check_event_registers();
      drain_events();
      progress($sformatf("phase %0d done", phase));
    end
    finish_test();
  endtask

  // directed cases

  // a store in slot 0 is answered while its reissue is on the way, then three malformed atomics and a new
  // atomic take slot 0 in turn, and the reissue is answered from the store's record. Every flit is answered
  // one round trip after it leaves, so the late answer comes well within the tag lifetime and must be
  // dropped. Round 0 finds when the reissue leaves, and later rounds place the store's reply before that.
  task automatic recurrence_case(int round, int distance, inout int calibration);
    localparam int ROUND_TRIP = 60;
    localparam int TAG_LIFETIME = 3 * ROUND_TRIP + 24;
    logic [7:0] store_tag;
    logic [7:0] atomic_slot;
    logic [31:0] duplicates_before;
    logic [31:0] duplicates_after;
    longint store_edge;
    longint grant_edge;
    longint reissue_edge;
    longint answer_edge;
    longint late_edge;
    int replies;
    operation atomic;
    partner.round_trip = ROUND_TRIP;
    partner.jitter = 0;
    wait_idle();
    drain_events();
    reg_read(ADDRESS_COUNT_BASE + 12'h00C, duplicates_before);

    // store in slot 0, its reply held in the link across a link error
    partner.hold_replies = 1;
    partner.keep_held = 1;
    partner.regrant_credits = 0;
    start_trace();
    send_and_wait(stimulus.random_store(stimulus.host_address(0, 110, round, 0)));
    wait_sent(last_accepted);
    store_tag = last_tag();
    store_edge = last_flit_edge;
    if (store_tag[5:0] != 6'd0) fail($sformatf("bench: the store took slot %0d, not 0", store_tag[5:0]));
    link_error_at(cycle + 8, 2'd1);
    wait_cycles(12);
    partner.hold_replies = 0;
    partner.keep_held = 0;

    // credits back a round trip after the store, and its reply around the reissue
    grant_edge = store_edge + ROUND_TRIP;
    wait_until(grant_edge - 4);
    partner.grant(partner.total_credits, grant_edge - 1);
    if (calibration < 0) begin
      while (!(traced_flits.size() > 1 && traced_flits[traced_flits.size() - 1].retry)) begin
        if (cycle > grant_edge + 40) fail("no reissue of a store lost to a link error");
        @(negedge clk);
      end
      reissue_edge = traced_cycles[traced_cycles.size() - 1];
      calibration = int'(reissue_edge - grant_edge);
    end else begin
      reissue_edge = grant_edge + calibration;
    end
    answer_edge = reissue_edge + distance;
    partner.release_one(store_tag, answer_edge - 1);
    wait_until(answer_edge + 8);
    if (traced_flits.size() != 2 || traced_flits[1].retry !== 1'b1 || traced_flits[1].tag !== store_tag || traced_cycles[1] != reissue_edge)
      fail($sformatf("bench: the store's reissue did not leave at cycle %0d as calibrated (%0d flits)", reissue_edge, traced_flits.size()));
    trace_flits = 0;

    // malformed atomics, each answered before the next
    for (int i = 0; i < 3; i++) begin
      replies = host_reply_count;
      send_and_wait(stimulus.make_atomic(4'(11 + i), 2'd0, stimulus.host_address(0, 111, 4 * round + i, 0), stimulus.random_data()));
      while (host_reply_count == replies) begin
        if (cycle > last_accepted.accept_cycle + 20) fail("no host reply for a malformed atomic");
        @(negedge clk);
      end
    end

    // a new atomic in slot 0 leaves before the late answer comes
    send_and_wait(stimulus.random_atomic(stimulus.host_address(0, 112, round, 0)));
    atomic = last_accepted;
    wait_sent(atomic, 100);
    late_edge = reissue_edge + ROUND_TRIP;
    atomic_slot = last_tag();
    if (atomic_slot[5:0] != 6'd0) fail($sformatf("bench: the atomic took slot %0d, not 0", atomic_slot[5:0]));
    if (atomic.issue_cycle >= late_edge) fail("bench: the atomic left after the late answer");
    if (late_edge - answer_edge > TAG_LIFETIME) fail("bench: the late answer comes after the tag lifetime");
    wait_idle();
    reg_read(ADDRESS_COUNT_BASE + 12'h00C, duplicates_after);
    if (duplicates_after - duplicates_before != 1)
      fail($sformatf("COUNT_DUPLICATE rose by %0d for the late answer to a reissue of tag %02h, expected 1",
                     duplicates_after - duplicates_before, store_tag));
    partner.regrant_credits = -1;
    drain_events();
  endtask

  task automatic test_tag_recurrence();
    int calibration;
    int distances [3] = '{2, -1, -2};
    partner.total_credits = 16;
    partner.credit_delay = 2;
    partner.retrain_cycles = 12;
    power_on_reset();
    setup_ranges(0);
    calibration = -1;
    foreach (distances[round]) recurrence_case(round, distances[round], calibration);
    final_checks();
  endtask

  // fetch-add X in slot 0 is answered, three reserved-opcode atomics take and free slot 0 in turn, and about
  // 50 cycles after X's answer fetch-add Y to X's line takes slot 0. A link error comes while Y's flit is in the
  // link, and the target keeps X's record for the whole tag lifetime and answers any retry of its tag from it.
  // In round 0 the link loses Y's flit before the target, so only the reissue reaches it. In round 1 the target
  // applies Y and the link loses the reply, so the reissue must be answered from Y's own record. Either way the
  // reference model holds Y's host reply to Y's own old value, and the target must have applied Y once.
  task automatic record_case(int round, bit reply_lost);
    localparam int ROUND_TRIP = 60;
    localparam int TAG_LIFETIME = 3 * ROUND_TRIP + 24;
    logic [51:0] line_addr;
    logic [255:0] operand;
    logic [7:0] first_tag;
    logic [7:0] second_tag;
    longint answer_edge;
    int applications_before;
    operation first;
    operation second;
    wait_idle();
    drain_events();
    line_addr = stimulus.host_address(0, 142, round, 0);

    // X in slot 0
    operand = stimulus.random_data();
    operand[0] = 1'b1;
    start_trace();
    send_and_wait(stimulus.make_atomic(OPCODE_ADD, 2'd1, line_addr, operand));
    first = last_accepted;
    wait_sent(first, 100);
    first_tag = last_tag();
    if (first_tag[5:0] != 6'd0) fail($sformatf("bench: X took slot %0d, not 0", first_tag[5:0]));
    wait_host_reply(host_reply_count + 1, ROUND_TRIP + 40);
    answer_edge = first.answer_cycle;

    // reserved-opcode atomics, each answered before the next
    for (int i = 0; i < 3; i++)
      send_and_wait_reply(stimulus.make_atomic(4'(11 + i), 2'd0, stimulus.host_address(0, 143, 4 * round + i, 0), stimulus.random_data()));

    // Y in slot 0, and a link error behind its flit
    operand = stimulus.random_data();
    operand[0] = 1'b1;
    send_at(stimulus.make_atomic(OPCODE_ADD, 2'd1, line_addr, operand), answer_edge + 50);
    second = last_accepted;
    wait_sent(second, 100);
    second_tag = last_tag();
    if (second_tag[5:0] != 6'd0) fail($sformatf("bench: Y took slot %0d, not 0", second_tag[5:0]));
    applications_before = partner.applications[second.line_key];
    partner.loss_percent = reply_lost ? 0 : 100;
    link_error_at(second.issue_cycle + 10, 2'd1);

    // the reissue, answered while X's record is kept
    while (!second.answered) begin
      if (cycle > second.issue_cycle + 4 * ROUND_TRIP) fail($sformatf("no answer to the reissue of tag %02h", second_tag));
      @(negedge clk);
    end
    if (traced_flits.size() != 3 || traced_flits[2].retry !== 1'b1 || traced_flits[2].tag !== second_tag)
      fail($sformatf("bench: %0d flits, expected X, Y and Y's reissue", traced_flits.size()));
    if (second.answer_cycle - answer_edge > TAG_LIFETIME)
      fail($sformatf("bench: Y's reissue is answered %0d cycles after X, past the tag lifetime", second.answer_cycle - answer_edge));
    trace_flits = 0;
    wait_idle();
    if (partner.applications[second.line_key] - applications_before != 1)
      fail($sformatf("the target applied atomic tag %02h (host tag %03h) %0d times, expected once", second_tag,
                     second.request.tag, partner.applications[second.line_key] - applications_before));
    progress($sformatf("round %0d: X tag %02h answered at %0d, Y tag %02h taken at %0d and answered at %0d", round, first_tag,
                       answer_edge, second_tag, second.accept_cycle, second.answer_cycle));
    drain_events();
  endtask

  task automatic test_tag_record();
    partner.total_credits = 16;
    partner.round_trip = 60;
    partner.jitter = 0;
    partner.credit_delay = 2;
    partner.retrain_cycles = 12;
    partner.keep_records = 1;
    partner.record_lifetime = 3 * partner.round_trip + 24;
    power_on_reset();
    setup_ranges(0);
    record_case(0, 0);
    record_case(1, 1);
    final_checks();
    partner.keep_records = 0;
    partner.loss_percent = 50;
  endtask

  // a write of 1 to CONTROL claimed just before a ring reset, with the reset at phases over one clk period
  task automatic test_ring_reset_write();
    logic [1:0] status;
    logic [31:0] data;
    longint low;
    longint high;
    realtime phase;
    power_on_reset();
    ring_background_percent = 0;
    for (int step = 0; step < 24; step++) begin
      phase = 0.003 + 0.05 * step;
      reg_write(ADDRESS_CONTROL, 32'h0);
      wait_ring_cycles(2);
      ring_responses.delete();
      ring_access_active = 1;
      @(negedge ring_clk);
      ring_send_now(ring_request_word(1, ADDRESS_CONTROL, 32'h1));

      // the word is on ring_in after the next edge and claimed at the one after
      @(posedge ring_clk);
      @(posedge ring_clk);
      #(phase);
      ring_rst_n = 1'b0;
      #(8 * ring_period_ns);
      ring_rst_n = 1'b1;
      wait_ring_cycles(4);
      ring_access_active = 0;
      if (ring_responses.size() > 1 || (ring_responses.size() == 1 && ring_responses[0].word[59:58] != RING_OK))
        fail($sformatf("write claimed %0d ps before a ring reset answered %0d times, first %016h", int'(phase * 1000.0),
                       ring_responses.size(), ring_responses[0].word));
      reference.irq_enable = 1'b1;
      reference.irq_known = 1'b1;
      ring_transfer(0, ADDRESS_CONTROL, 0, 0, status, data, low, high);
      if (status !== RING_OK || data !== 32'h1)
        fail($sformatf("CONTROL reads %08h (status %0d) after a ring reset %0d ps after the claim of a write of 1", data, status,
                       int'(phase * 1000.0)));
    end
    ring_background_percent = 30;
    final_checks();
  endtask

  // pairs of half-line stores to a rotation of lines keep a two-flit store ready in every cycle while one
  // atomic waits. The flit counts of a class take turns whenever both can go, and a request held back behind
  // a two-flit store waits only until that store has gone, so the atomic should go within a few store turns
  // of about 20 cycles each. The bound of 400 cycles leaves a wide margin.
  task automatic starvation_case(int pool, int credit_delay, int credit_jitter, bit exhaust, int page);
    localparam int ISSUE_BOUND = 400;
    localparam int REPLY_BOUND = 40;
    logic [9:0] atomic_tag;
    operation atomic;
    longint start;
    int replies;
    int next_line;
    bit atomic_sent;
    bit stop;
    partner.total_credits = pool;
    partner.credit_delay = credit_delay;
    partner.credit_jitter = credit_jitter;
    partner.round_trip = 4;
    partner.jitter = 4;
    power_on_reset();
    setup_ranges(0);
    wait_idle();
    if (partner.balance != pool) fail($sformatf("bench: %0d credits held, expected %0d", partner.balance, pool));
    replies = host_reply_count;

    // the atomic after the first pair, or once the stream has used the pool up
    start = cycle + 4;
    atomic_sent = 0;
    stop = 0;
    next_line = 0;
    fork
      while (!stop) begin
        if (host_queue.size() < 4) begin
          if (!atomic_sent && (exhaust ? partner.balance < 2 + reserve() && next_line > 0 : next_line == 1)) begin
            host_send(stimulus.random_atomic(stimulus.host_address(0, page, 0, 0)));
            atomic_tag = host_queue[host_queue.size() - 1].request.tag;
            atomic_sent = 1;
          end else begin
            two_flit_store(stimulus.host_address(0, page, 1 + next_line % 60, 0));
            if (next_line == 0) begin
              host_queue[0].not_before = start;
              host_queue[1].not_before = start + 1;
            end
            next_line++;
          end
        end
        @(negedge clk);
      end
      begin
        while (atomic == null) begin
          if (cycle > start + 4000) fail("bench: the atomic was not taken");
          @(negedge clk);
          if (atomic_sent && accept_count != 0) begin
            if (last_accepted.atomic && last_accepted.request.tag == atomic_tag) atomic = last_accepted;
          end
        end
        if (!exhaust && (atomic.accept_cycle != start + 2 || accepted_log[accepted_log.size() - 3].accept_cycle != start))
          fail("bench: the first stores and the atomic were not taken in consecutive cycles");
        while (!atomic.issued) begin
          if (cycle > atomic.accept_cycle + ISSUE_BOUND)
            fail($sformatf("atomic taken at cycle %0d not sent within %0d cycles while two-flit stores keep going (%0d credits, %0d flits)",
                           atomic.accept_cycle, ISSUE_BOUND, pool, flit_count));
          @(negedge clk);
        end
        while (host_reply_count == replies) begin
          if (cycle > atomic.issue_cycle + REPLY_BOUND) fail($sformatf("no host reply within %0d cycles of the atomic's flit", REPLY_BOUND));
          @(negedge clk);
        end
        progress($sformatf("atomic sent %0d cycles after it was taken, on %0d credits", atomic.issue_cycle - atomic.accept_cycle, pool));
        stop = 1;
      end
    join
    wait_idle();
    check_memory();
    partner.credit_jitter = 0;
  endtask

  task automatic test_one_flit_starvation();
    starvation_case(2 + reserve(), 2, 3, 0, 120);
    starvation_case(16, 39, 0, 1, 121);
    final_checks();
  endtask

  // reissues in slot 0, slot 6 and a two-flit store in slot 7, with three credits after each link error and
  // another link error before anything is answered. Slots 1 to 5 hold answered atomics whose host replies
  // wait behind slot 0, so nothing else can be selected in the group. Slot 6 is the next one-flit reissue
  // after slot 0 in round-robin order, so it should go in the second round. Four rounds leave a margin.
  task automatic test_round_robin_starvation();
    localparam int ROUNDS = 4;
    int victim_round;
    int taken;
    logic [7:0] slot_tags [8];
    string slots;
    partner.total_credits = 16;
    partner.round_trip = 12;
    partner.jitter = 0;
    power_on_reset();
    setup_ranges(0);
    credit_reset(0);
    partner.auto_return = 0;
    partner.hold_replies = 1;

    // atomics in slots 0 to 6 and the store in slot 7, all sent
    for (int slot = 0; slot < 7; slot++) host_send(stimulus.random_atomic(stimulus.host_address(0, 126, slot, 0)));
    two_flit_store(stimulus.host_address(0, 126, 7, 0));
    wait_accepted(0);
    wait_cycles(20);
    start_trace();
    partner.grant(9 + reserve(), cycle);
    wait_traced(9, 200);
    foreach (traced_flits[i]) begin
      if (traced_flits[i].tag[5:3] != 3'd0) fail($sformatf("bench: a flit from slot %0d", traced_flits[i].tag[5:0]));
      slot_tags[traced_flits[i].tag[2:0]] = traced_flits[i].tag;
    end

    // slots 1 to 5 answered
    taken = reply_taken_count;
    for (int slot = 1; slot <= 5; slot++) partner.release_reply(slot_tags[slot], cycle + slot);
    while (reply_taken_count < taken + 5) @(negedge clk);
    wait_cycles(8);

    victim_round = -1;
    for (int round = 0; round < ROUNDS && victim_round < 0; round++) begin
      start_trace();
      partner.regrant_credits = 3;
      link_error_at(cycle + 2, 2'd1);
      wait_cycles(60);
      slots = "";
      foreach (traced_flits[i]) begin
        if (traced_flits[i].tag[5:0] == 6'd6) victim_round = round;
        slots = {slots, $sformatf(" %0d", traced_flits[i].tag[5:0])};
      end
      progress($sformatf("round %0d: reissued flits from slots%s", round, slots));
    end
    if (victim_round < 0)
      fail($sformatf("one-flit reissue in slot 6 not sent in %0d rounds of three credits", ROUNDS));
    trace_flits = 0;

    partner.hold_replies = 0;
    partner.release_all(cycle);
    partner.regrant_credits = -1;
    partner.auto_return = 1;
    partner.grant(16, cycle);
    final_checks();
  endtask

  // five rounds of one atomic per slot fill the tracker. Atomics answered at once with an error take every slot
  // in the first round, those in even slots in the third and those in odd slots in the fourth, and all others are
  // sent. Host replies wait until a round is in, so the k-th atomic of a round takes slot k, and the reference
  // model checks the epoch of every fabric request.
  task automatic test_error_epochs();
    operation round_ops [$];
    bit fabric;
    logic [51:0] line_addr;
    longint start;
    partner.total_credits = 32;
    partner.round_trip = 12;
    partner.jitter = 0;
    power_on_reset();
    setup_ranges(0);
    for (int round = 0; round < 5; round++) begin
      wait_idle();
      rsp_ready_hold = 1;
      for (int slot = 0; slot < DEPTH; slot++) begin
        case (round)
          0: fabric = 0;
          2: fabric = slot % 2 == 1;
          3: fabric = slot % 2 == 0;
          default: fabric = 1;
        endcase
        line_addr = stimulus.host_address(0, 130 + round, slot, 0);
        if (fabric) host_send(stimulus.random_atomic(line_addr));
        else if (slot % 4 < 2) host_send(stimulus.make_atomic(4'($urandom_range(15, 11)), 2'($urandom), line_addr, stimulus.random_data()));
        else host_send(stimulus.random_atomic(stimulus.host_address(7, 0, slot, 0)));
      end
      wait_accepted(0);
      round_ops = accepted_log[accepted_log.size() - DEPTH:accepted_log.size() - 1];

      // the sent ones answered while the tracker is full
      start = cycle;
      foreach (round_ops[slot]) begin
        while (!round_ops[slot].answered) begin
          if (cycle - start > 2000) fail($sformatf("request %0d of round %0d not answered with the tracker full", slot, round));
          @(negedge clk);
        end
        if (round_ops[slot].format_status == STATUS_OK && round_ops[slot].slot != slot)
          fail($sformatf("request %0d of round %0d took slot %0d of an empty tracker", slot, round, round_ops[slot].slot));
      end
      wait_cycles(20);
      reg_check(ADDRESS_STATUS);
      rsp_ready_hold = 0;
      drain_events();
    end
    final_checks();
  endtask

  // reissue select order

  // round-robin state of the reissue class for each flit count (index flits - 1), -1 before its first select
  int reissue_group [2];
  int reissue_slot [2][8];

  // flit count of the request that each slot has sent and not had answered, and of the reissue that it waits to
  // send, 0 for none
  int pending_flits [64];
  int reissue_flits [64];
  logic [7:0] pending_tag [64];

  function automatic void reissue_state_reset();
    for (int flits = 0; flits < 2; flits++) begin
      reissue_group[flits] = -1;
      for (int group = 0; group < 8; group++) reissue_slot[flits][group] = -1;
    end
    for (int slot = 0; slot < 64; slot++) begin
      pending_flits[slot] = 0;
      reissue_flits[slot] = 0;
    end
  endfunction

  function automatic int reissue_expected(int flits);
    for (int step = 1; step <= 8; step++) begin
      int group;
      group = (reissue_group[flits - 1] + step) % 8;
      for (int offset = 1; offset <= 8; offset++) begin
        int slot;
        slot = 8 * group + (reissue_slot[flits - 1][group] + offset) % 8;
        if (reissue_flits[slot] == flits) return slot;
      end
    end
    return -1;
  endfunction

  // requests in the lowest slots of an empty tracker, built while no credit is held and then sent: 0 an atomic
  // answered once all are sent, 1 a store to one half, 2 a store to both halves, 3 an atomic left unanswered
  task automatic reissue_setup(int kinds [$], int page);
    int credits;
    int fillers;
    int taken;
    logic [51:0] line_addr;
    longint start;
    credit_reset(reserve());
    partner.auto_return = 0;
    partner.hold_replies = 1;
    credits = 0;
    foreach (kinds[slot]) begin
      line_addr = stimulus.host_address(0, page, slot, 0);
      case (kinds[slot])
        1: host_send(stimulus.random_store(line_addr));
        2: two_flit_store(line_addr);
        default: host_send(stimulus.random_atomic(line_addr));
      endcase
      credits += (kinds[slot] == 1 || kinds[slot] == 2) ? 2 : 1;
    end
    wait_accepted(0);
    wait_cycles(20);

    start_trace();
    partner.grant(credits, cycle);
    start = cycle;
    while (partner.outstanding.size() < kinds.size()) begin
      if (cycle - start > 1000) fail($sformatf("%0d of %0d requests sent", partner.outstanding.size(), kinds.size()));
      @(negedge clk);
    end
    wait_cycles(8);
    trace_flits = 0;
    foreach (traced_flits[i]) begin
      int slot;
      slot = int'(traced_flits[i].tag[5:0]);
      if (slot >= kinds.size()) fail($sformatf("a request took slot %0d of a tracker holding %0d", slot, kinds.size()));
      if (kinds[slot] == 2 && traced_flits[i].addr[5] !== traced_flits[i].last
          || kinds[slot] != 2 && traced_flits[i].last !== 1'b1)
        fail($sformatf("slot %0d does not hold the request that took it as the lowest free slot: %s", slot,
                       flit_text(traced_flits[i])));
      pending_tag[slot] = traced_flits[i].tag;
    end

    // the atomics that fill the gaps answered
    taken = reply_taken_count;
    fillers = 0;
    foreach (kinds[slot]) begin
      if (kinds[slot] == 0) begin
        partner.release_reply(pending_tag[slot], cycle + 1 + fillers);
        fillers++;
      end else begin
        pending_flits[slot] = (kinds[slot] == 2) ? 2 : 1;
      end
    end
    start = cycle;
    while (reply_taken_count < taken + fillers) begin
      if (cycle - start > 200) fail("bench: released replies not taken");
      @(negedge clk);
    end
    wait_cycles(8);
  endtask

  task automatic reissue_answer(int slots [$]);
    int taken;
    longint start;
    taken = reply_taken_count;
    foreach (slots[i]) begin
      partner.release_reply(pending_tag[slots[i]], cycle + 1 + i);
      pending_flits[slots[i]] = 0;
    end
    start = cycle;
    while (reply_taken_count < taken + slots.size()) begin
      if (cycle - start > 200) fail("bench: released replies not taken");
      @(negedge clk);
    end
    wait_cycles(8);
  endtask

  // a link error, then one credit every 12 cycles, so that every select sees the state of the one before. Each
  // reissue must come from the slot that the round-robin state of its flit count gives.
  task automatic reissue_round(string name);
    int seen;
    int idle_grants;
    int remaining;
    int flits;
    int slot;
    int expected;
    string order;
    partner.regrant_credits = 0;
    link_error_at(cycle + 2, 2'd1);
    wait_cycles(12);
    remaining = 0;
    foreach (pending_flits[slot]) begin
      reissue_flits[slot] = pending_flits[slot];
      if (pending_flits[slot] != 0) remaining++;
    end
    start_trace();
    seen = 0;
    idle_grants = 0;
    order = "";
    while (remaining > 0) begin
      if (idle_grants == 4) fail($sformatf("%s: no reissue on four credits, %0d waiting", name, remaining));
      partner.grant(1, cycle);
      wait_cycles(12);
      idle_grants++;
      while (seen < traced_flits.size()) begin
        flit_t flit;
        flit = traced_flits[seen];
        flits = flit.last ? 1 : 2;
        seen += flits;
        slot = int'(flit.tag[5:0]);
        if (!flit.retry || reissue_flits[slot] != flits)
          fail($sformatf("%s: unexpected flit while reissues wait: %s", name, flit_text(flit)));
        expected = reissue_expected(flits);
        if (slot != expected)
          fail($sformatf("%s: %0d-flit reissue from slot %0d, expected slot %0d by the round-robin order: %s", name, flits, slot,
                         expected, flit_text(flit)));
        reissue_group[flits - 1] = slot / 8;
        reissue_slot[flits - 1][slot / 8] = slot % 8;
        reissue_flits[slot] = 0;
        remaining--;
        idle_grants = 0;
        order = {order, $sformatf(" %0d/%0d", slot, flits)};
      end
    end
    trace_flits = 0;
    partner.regrant_credits = -1;
    progress($sformatf("%s: reissues by slot/flits%s", name, order));
  endtask

  task automatic reissue_finish();
    partner.hold_replies = 0;
    partner.release_all(cycle);
    partner.auto_return = 1;
    partner.grant(partner.total_credits, cycle);
    for (int slot = 0; slot < 64; slot++) pending_flits[slot] = 0;
    wait_idle();
  endtask

  // two-flit stores in groups 0, 2 and 5 and one-flit stores in groups 1, 3, 4 and 5, reissued after four link
  // errors with some answered between them. Each flit count of the class keeps its own state, so the stores of
  // one flit count do not follow the groups of the other.
  task automatic test_reissue_order();
    int kinds [$];
    partner.total_credits = 16;
    partner.round_trip = 12;
    partner.jitter = 0;
    power_on_reset();
    setup_ranges(0);
    reissue_state_reset();
    for (int slot = 0; slot <= 44; slot++) begin
      if (slot inside {1, 6, 18, 41}) kinds.push_back(2);
      else if (slot inside {12, 27, 29, 36, 44}) kinds.push_back(1);
      else kinds.push_back(0);
    end
    reissue_setup(kinds, 132);
    reissue_round("round 0");
    reissue_round("round 1");
    reissue_answer('{6, 36});
    reissue_round("round 2");
    reissue_answer('{27, 41});
    reissue_round("round 3");
    reissue_finish();
    final_checks();
  endtask

  // two-flit stores with one atomic among them, reissued on credits that come back one at a time. A store that
  // the count does not cover holds the atomic back, and the turn owed to the atomic must let it go after at most
  // two stores. The converse case has atomics around one store.
  task automatic test_reissue_turn();
    partner.total_credits = 16;
    partner.round_trip = 12;
    partner.jitter = 0;
    power_on_reset();
    setup_ranges(0);
    reissue_state_reset();
    reissue_setup('{2, 2, 3, 2, 2, 2}, 133);
    reissue_round("atomic among stores");
    reissue_round("atomic among stores again");
    reissue_finish();
    reissue_setup('{3, 3, 2, 3, 3}, 134);
    reissue_round("store among atomics");
    reissue_finish();
    final_checks();
  endtask

  // each test runs in its own process, which keeps the generated code of each one small
  bit started;

  // directed tests may be listed with commas, so that several of them share one bench run
  string directed_tests [$];
  bit directed_known = 1;

  initial begin
    reference = new;
    partner = new;
    stimulus = new;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    revision_b0 = $test$plusargs("revision_b0");
    reference.events.revision_b0 = revision_b0;
    partner.new_reserve = reserve();
    void'($urandom(seed));
    split_names(test_name, directed_tests);
    foreach (directed_tests[i]) if (!(directed_tests[i] inside {"tag_recurrence", "ring_reset_write", "one_flit_starvation", "round_robin_starvation",
                                                           "error_epochs", "reissue_order", "reissue_turn", "tag_record"})) directed_known = 0;
    if (!directed_known) directed_tests.delete();
    if (!(test_name inside {"workload", "ordering", "credits", "select", "atomics", "errors", "link", "ring", "resets", "random"})
        && directed_tests.size() == 0)
      fail("unknown test");
    started = 1;
  end

  function automatic void split_names(string names, ref string list [$]);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  initial begin
    wait (started);
    if (directed_tests.size() != 0) begin
      foreach (directed_tests[i]) begin
        test_name = directed_tests[i];
        case (test_name)
          "tag_recurrence": test_tag_recurrence();
          "ring_reset_write": test_ring_reset_write();
          "one_flit_starvation": test_one_flit_starvation();
          "round_robin_starvation": test_round_robin_starvation();
          "error_epochs": test_error_epochs();
          "reissue_order": test_reissue_order();
          "tag_record": test_tag_record();
          default: test_reissue_turn();
        endcase
      end
      $display("BENCH PASS");
      $finish;
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") test_workload();
  end

  initial begin
    wait (started);
    if (test_name == "ordering") test_ordering();
  end

  initial begin
    wait (started);
    if (test_name == "credits") test_credits();
  end

  initial begin
    wait (started);
    if (test_name == "select") test_select();
  end

  initial begin
    wait (started);
    if (test_name == "atomics") test_atomics();
  end

  initial begin
    wait (started);
    if (test_name == "errors") test_errors();
  end

  initial begin
    wait (started);
    if (test_name == "link") test_link();
  end

  initial begin
    wait (started);
    if (test_name == "ring") test_ring();
  end

  initial begin
    wait (started);
    if (test_name == "resets") test_resets();
  end

  initial begin
    wait (started);
    if (test_name == "random") test_random();
  end

endmodule
