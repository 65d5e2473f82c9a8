module art_tracker
  import art_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48,
  parameter int MATCH_COPIES = 4
) (
  input  logic                                     clk,
  input  logic                                     rst_sync_n,
  input  logic                                     scan_en,

  input  logic                                     req_valid,
  output logic                                     accept_ok,

  input  logic                                     xreq_valid,
  // line and destination come from their copies
  // verilator lint_off UNUSEDSIGNAL
  input  xreq_t                                    xreq,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [MATCH_COPIES-1:0][LINE_W-1:0]      match_line,
  input  logic [MATCH_COPIES-1:0][DEST_W-1:0]      match_dest,
  input  logic                                     xreq_dropped,

  output logic                                     wr_valid,
  output logic [SLOT_W-1:0]                        wr_slot,
  output logic                                     wr_alloc,
  output logic                                     wr_atomic,
  output logic [5:0]                               wr_addr,
  output logic [3:0]                               wr_opcode,
  output logic [1:0]                               wr_size,
  output logic [DATA_W-1:0]                        wr_data,
  output logic [BE_W-1:0]                          wr_be,

  output logic                                     ro_push,
  output logic [SLOT_W-1:0]                        ro_slot,
  output logic [HTAG_W-1:0]                        ro_host_tag,
  output logic                                     ro_half,
  output logic [TRACKER_DEPTH-1:0]                 slot_answered,
  output logic [TRACKER_DEPTH-1:0][1:0]            slot_status,
  input  logic                                     ro_release,
  input  logic [SLOT_W-1:0]                        ro_release_slot,

  output logic [TRACKER_DEPTH-1:0]                 entry_ready,
  output logic [TRACKER_DEPTH-1:0]                 entry_replay,
  output logic [TRACKER_DEPTH-1:0]                 entry_two_new,
  output logic [TRACKER_DEPTH-1:0]                 entry_two_flit,
  output logic [TRACKER_DEPTH-1:0]                 entry_live,
  output logic [TRACKER_DEPTH-1:0]                 entry_atomic,
  output logic [TRACKER_DEPTH-1:0]                 entry_half,
  output logic [TRACKER_DEPTH-1:0][1:0]            entry_halves,
  output logic [TRACKER_DEPTH-1:0][EPOCH_W-1:0]    entry_epoch,
  output logic [TRACKER_DEPTH-1:0][DEST_W-1:0]     entry_dest,
  output logic [TRACKER_DEPTH-1:0][LINE_W-1:0]     entry_line,

  input  logic [TRACKER_DEPTH-1:0]                 grant,
  input  logic [TRACKER_DEPTH-1:0]                 in_issue,
  input  logic                                     link_error,

  input  logic [TRACKER_DEPTH-1:0]                 answer,
  input  logic                                     answer_valid,
  input  logic [SLOT_W-1:0]                        answer_slot,
  input  logic                                     answered_valid,
  input  logic [SLOT_W-1:0]                        answered_slot,
  input  logic [1:0]                               answered_status,

  output logic [7:0]                               used_count
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int COPY_ENTRIES = (DEPTH + MATCH_COPIES - 1) / MATCH_COPIES;
  localparam int GROUPS = (DEPTH + 7) / 8;

  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0]             entry_waiting;
  logic [DEPTH-1:0]             entry_issued;
  logic [DEPTH-1:0]             entry_done;
  logic [DEPTH-1:0]             entry_tail;
  logic [DEPTH-1:0]             entry_open;
  logic [DEPTH-1:0][SLOT_W-1:0] entry_pred;

  logic                         new_error;
  logic                         new_store;
  logic                         new_atomic;
  logic [1:0]                   new_halves;
  logic [DEPTH-1:0]             line_hit;
  logic [DEPTH-1:0]             combine_vector;
  logic [DEPTH-1:0]             chain_vector;
  logic [DEPTH-1:0]             wait_vector;
  logic [DEPTH-1:0]             hold_vector;
  (* keep *) logic [GROUPS-1:0] group_hit;
  (* keep *) logic [GROUPS-1:0] group_combine;
  (* keep *) logic [GROUPS-1:0] group_wait;
  (* keep *) logic [GROUPS-1:0] group_hold;
  (* keep *) logic [GROUPS-1:0][2:0] group_index;
  logic                         do_combine;
  logic                         do_alloc;
  logic                         alloc_wait;
  logic                         alloc_ready;
  logic                         alloc_open;
  logic [DEPTH-1:0]             free_first;
  logic [DEPTH-1:0]             load_vector;
  logic [DEPTH-1:0]             alloc_vector;
  logic [DEPTH-1:0]             error_vector;
  logic [SLOT_W-1:0]            free_slot;
  logic [SLOT_W-1:0]            hit_slot;

  logic [DEPTH-1:0]             answer_free;
  logic [DEPTH-1:0]             late_free;
  logic [DEPTH-1:0]             release_vector;
  logic [DEPTH-1:0]             answered_vector;
  logic [DEPTH-1:0]             wake;

  logic                         unalloc_pulse;
  logic                         alloc_pulse;
  logic                         answer_free_pulse;
  logic                         late_free_pulse;
  logic [2:0]                   free_pulses;
  logic [6:0]                   reserved;
  logic [6:0]                   reserved_next;

  // request class
  assign new_error = xreq.status != HST_OK;
  assign new_store = xreq_valid & ~xreq.atomic & ~new_error;
  assign new_atomic = xreq_valid & xreq.atomic;
  assign new_halves = xreq.addr[5] ? 2'b10 : 2'b01;

  // line match against every tail
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      line_hit[i] = entry_tail[i] & (entry_line[i] == match_line[i / COPY_ENTRIES]) & (entry_dest[i] == match_dest[i / COPY_ENTRIES]);
    end
  end

  // request outcome
  // a line has at most one tail, so each entry works out from its own hit
  // whether the request combines into it, chains behind it or waits for it,
  // and the allocation only ORs these terms
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      combine_vector[i] = line_hit[i] & entry_open[i] & new_store;
      chain_vector[i] = line_hit[i] & (new_atomic & ~new_error | new_store & ~entry_open[i]);
      wait_vector[i] = chain_vector[i] & ~answer[i];
      hold_vector[i] = line_hit[i] & ~answer[i] | combine_vector[i];
    end
  end

  // results by eight entries
  // the group ORs are kept, so that synthesis builds every wide OR as a tree
  always_comb begin
    group_hit = '0;
    group_combine = '0;
    group_wait = '0;
    group_hold = '0;
    group_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      group_hit[i / 8] = group_hit[i / 8] | line_hit[i];
      group_combine[i / 8] = group_combine[i / 8] | combine_vector[i];
      group_wait[i / 8] = group_wait[i / 8] | wait_vector[i];
      group_hold[i / 8] = group_hold[i / 8] | hold_vector[i];
      group_index[i / 8] = group_index[i / 8] | (line_hit[i] ? 3'(i % 8) : 3'd0);
    end
  end

  assign do_combine = |group_combine;
  assign do_alloc = new_atomic | new_store & ~do_combine;
  assign alloc_wait = |group_wait;
  assign alloc_ready = (new_atomic & ~new_error | new_store) & ~|group_hold;
  assign alloc_open = new_store & ~do_combine;

  always_comb begin
    hit_slot = '0;
    for (int g = 0; g < GROUPS; g++) begin
      hit_slot = hit_slot | (group_hit[g] ? {3'(g), 3'd0} : '0) | {3'd0, group_index[g]};
    end
  end

  assign free_first = DEPTH'(lowest_one(64'(~entry_valid)));
  assign free_slot = slot_index(64'(free_first));
  assign load_vector = free_first & {DEPTH{xreq_valid}};
  assign alloc_vector = free_first & {DEPTH{do_alloc}};
  assign error_vector = free_first & {DEPTH{new_atomic & new_error}};

  // entry release
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      answer_free[i] = answer[i] & ~entry_atomic[i] & ~in_issue[i];
      release_vector[i] = ro_release & (ro_release_slot == SLOT_W'(i));
      answered_vector[i] = answered_valid & (answered_slot == SLOT_W'(i));
      wake[i] = entry_waiting[i] & answer_valid & (entry_pred[i] == answer_slot);
    end
  end

  // a store answered while the issue pipeline still reads its slot is freed
  // once the pipeline lets go, one slot per cycle
  assign late_free = DEPTH'(lowest_one(64'(entry_done) & ~64'(entry_atomic) & ~64'(in_issue)));

  // entry state
  // a free entry holds no flag, so an allocation only sets flags
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_valid <= '0;
      entry_waiting <= '0;
      entry_ready <= '0;
      entry_issued <= '0;
      entry_replay <= '0;
      entry_done <= '0;
      slot_answered <= '0;
      entry_tail <= '0;
      entry_open <= '0;
      entry_epoch <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= entry_valid[i] & ~answer_free[i] & ~late_free[i] & ~release_vector[i] | alloc_vector[i];
        entry_waiting[i] <= entry_waiting[i] & ~wake[i] | free_first[i] & alloc_wait;
        entry_ready[i] <= (entry_ready[i] | wake[i]) & ~grant[i] | free_first[i] & alloc_ready;
        entry_issued[i] <= entry_issued[i] & ~link_error & ~answer[i] | grant[i];
        entry_replay[i] <= (entry_replay[i] | entry_issued[i] & link_error) & ~answer[i] & ~grant[i];
        entry_done[i] <= entry_done[i] & ~late_free[i] & ~release_vector[i] | answer[i] & ~answer_free[i] | error_vector[i];
        slot_answered[i] <= (slot_answered[i] | answered_vector[i]) & ~release_vector[i] | error_vector[i];
        entry_tail[i] <= entry_tail[i] & ~chain_vector[i] & ~answer[i] | alloc_vector[i] & ~new_error;
        entry_open[i] <= entry_open[i] & ~chain_vector[i] & ~grant[i] | free_first[i] & alloc_open;
        if (alloc_vector[i] & ~new_error) begin
          entry_epoch[i] <= entry_epoch[i] + 1'b1;
        end
      end
    end
  end

  // halves and host status
  // the first free entry takes them from every request, which is harmless
  // because nothing reads them before the entry is allocated
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load_vector[i]) begin
        entry_halves[i] <= new_halves;
        slot_status[i] <= xreq.status;
      end else begin
        if (combine_vector[i]) begin
          entry_halves[i] <= entry_halves[i] | new_halves;
        end
        if (answered_vector[i]) begin
          slot_status[i] <= answered_status;
        end
      end
    end
  end

  // allocation fields, clock gated per entry and loaded like the halves
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clock;
    logic [LINE_W-1:0]   line;
    logic [DEST_W-1:0]   dest;
    logic [SLOT_W-1:0]   pred;
    logic                atomic;
    logic                half;

    art_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_vector[i] | ~rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      line <= match_line[i / COPY_ENTRIES];
      dest <= match_dest[i / COPY_ENTRIES];
      pred <= hit_slot;
      atomic <= xreq.atomic;
      half <= xreq.addr[4];
    end

    assign entry_line[i] = line;
    assign entry_dest[i] = dest;
    assign entry_pred[i] = pred;
    assign entry_atomic[i] = atomic;
    assign entry_half[i] = half;
  end

  // flags for issue and reply
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_two_flit[i] = &entry_halves[i] & ~entry_atomic[i];
      entry_two_new[i] = (entry_open[i] | &entry_halves[i]) & ~entry_atomic[i];
    end
  end

  assign entry_live = entry_issued | entry_replay;

  // write path command
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= new_store | new_atomic & ~new_error;
    end
  end

  always_ff @(posedge clk) begin
    if (xreq_valid) begin
      wr_slot <= do_combine ? hit_slot : free_slot;
      wr_alloc <= ~do_combine;
      wr_atomic <= xreq.atomic;
      wr_addr <= xreq.addr[5:0];
      wr_opcode <= xreq.opcode;
      wr_size <= xreq.size;
      wr_data <= xreq.data;
      wr_be <= xreq.be;
    end
  end

  // reply order push
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ro_push <= 1'b0;
    end else begin
      ro_push <= new_atomic;
    end
  end

  always_ff @(posedge clk) begin
    if (xreq_valid) begin
      ro_slot <= free_slot;
      ro_host_tag <= xreq.host_tag;
      ro_half <= xreq.addr[4];
    end
  end

  // admission count, one entry reserved for every request let in
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      unalloc_pulse <= 1'b0;
      alloc_pulse <= 1'b0;
      answer_free_pulse <= 1'b0;
      late_free_pulse <= 1'b0;
    end else begin
      unalloc_pulse <= xreq_valid & ~do_alloc | xreq_dropped;
      alloc_pulse <= do_alloc;
      answer_free_pulse <= |answer_free;
      late_free_pulse <= |late_free;
    end
  end

  // the release comes straight from a register of the reply order, so it counts at once
  assign free_pulses = 3'(answer_free_pulse) + 3'(late_free_pulse) + 3'(ro_release);
  assign reserved_next = reserved + 7'(req_valid) - 7'(unalloc_pulse) - 7'(free_pulses);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reserved <= '0;
      accept_ok <= 1'b0;
      used_count <= '0;
    end else begin
      reserved <= reserved_next;
      accept_ok <= reserved_next < 7'(DEPTH);
      used_count <= used_count + 8'(alloc_pulse) - 8'(free_pulses);
    end
  end

endmodule
