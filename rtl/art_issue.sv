module art_issue
  import art_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                                     clk,
  input  logic                                     rst_sync_n,

  input  logic [TRACKER_DEPTH-1:0]                 entry_ready,
  input  logic [TRACKER_DEPTH-1:0]                 entry_replay,
  input  logic [TRACKER_DEPTH-1:0]                 entry_two_new,
  input  logic [TRACKER_DEPTH-1:0]                 entry_two_flit,
  input  logic [TRACKER_DEPTH-1:0]                 entry_atomic,
  input  logic [TRACKER_DEPTH-1:0][1:0]            entry_halves,
  input  logic [TRACKER_DEPTH-1:0][EPOCH_W-1:0]    entry_epoch,
  input  logic [TRACKER_DEPTH-1:0][DEST_W-1:0]     entry_dest,
  input  logic [TRACKER_DEPTH-1:0][LINE_W-1:0]     entry_line,
  output logic [TRACKER_DEPTH-1:0]                 grant,
  output logic [TRACKER_DEPTH-1:0]                 in_issue,
  input  logic [TRACKER_DEPTH-1:0]                 reply_hit,

  input  logic                                     link_error,
  input  logic                                     credit_return,
  output logic [CREDIT_W-1:0]                      credit_count,

  output logic [2:0]                               opnd_ren,
  output logic [SLOT_W-1:0]                        opnd_raddr,
  // the header word uses its low 12 bits only
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0][63:0]                         opnd_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]                               comb_ren,
  output logic [SLOT_W-1:0]                        comb_raddr,
  input  logic [8:0][63:0]                         comb_rdata,

  output logic                                     fab_req_valid,
  output logic [3:0]                               fab_req_opcode,
  output logic                                     fab_req_retry,
  output logic [FTAG_W-1:0]                        fab_req_tag,
  output logic [DEST_W-1:0]                        fab_req_dest,
  output logic [ADDR_W-1:0]                        fab_req_addr,
  output logic [1:0]                               fab_req_size,
  output logic [DATA_W-1:0]                        fab_req_data,
  output logic [BE_W-1:0]                          fab_req_be,
  output logic                                     fab_req_last
);

  localparam int DEPTH = TRACKER_DEPTH;

  // request header word in the third operand SRAM
  localparam int HEADER_ADDR_LO   = 0;
  localparam int HEADER_SIZE_LO   = 6;
  localparam int HEADER_OPCODE_LO = 8;

  (* keep *) logic credit_ok_new_1;
  (* keep *) logic credit_ok_new_2;
  (* keep *) logic credit_ok_replay_1;
  (* keep *) logic credit_ok_replay_2;

  logic [DEPTH-1:0]           mark_new;
  logic [DEPTH-1:0]           mark_replay;
  logic [63:0]                local_above_new_one;
  logic [63:0]                local_above_new_two;
  logic [63:0]                local_above_replay_one;
  logic [63:0]                local_above_replay_two;
  logic [7:0]                 group_above_new_one;
  logic [7:0]                 group_above_new_two;
  logic [7:0]                 group_above_replay_one;
  logic [7:0]                 group_above_replay_two;
  logic [SLOT_W-1:0]          last_slot;
  logic [63:0]                last_local_above;
  logic [7:0]                 last_group_above;
  logic [DEPTH-1:0]           set_new;
  logic [DEPTH-1:0]           set_replay;
  logic [DEPTH-1:0]           one_new;
  logic [DEPTH-1:0]           two_new;
  logic [DEPTH-1:0]           one_replay;
  logic [DEPTH-1:0]           two_replay;
  logic                       choose_two_new;
  logic                       choose_two_replay;
  logic                       prefer_two_new;
  logic                       prefer_two_replay;
  logic [DEPTH-1:0]           pick_one_new;
  logic [DEPTH-1:0]           pick_two_new;
  logic [DEPTH-1:0]           pick_one_replay;
  logic [DEPTH-1:0]           pick_two_replay;
  logic                       hold_new_one;
  logic                       hold_replay_one;
  logic                       waiting_new_one;
  logic                       waiting_replay_one;
  logic                       owe_new_one;
  logic                       owe_replay_one;
  logic                       replay_waiting;
  logic                       select_block;
  logic                       grant_valid;
  logic                       grant_two;

  logic [CREDIT_W-1:0]        credit_base;
  logic [CREDIT_W-1:0]        credit_less_one;
  logic [CREDIT_W-1:0]        credit_less_two;
  (* keep *) logic [CREDIT_W-1:0] credit_after;

  logic                       first_valid;
  logic [DEPTH-1:0]           first_grant;
  logic                       first_second;
  logic                       first_retry;
  logic                       first_charged_two;
  logic                       first_two_flit;
  logic                       first_atomic;
  logic [1:0]                 first_halves;
  logic [EPOCH_W-1:0]         first_epoch;
  logic [DEST_W-1:0]          first_dest;
  logic [LINE_W-1:0]          first_line;
  logic                       inject_second;
  logic                       refund;

  logic                       read_valid;
  logic [SLOT_W-1:0]          read_slot;
  logic                       read_atomic;
  logic                       read_half;
  logic                       read_last;
  logic                       read_retry;
  logic [EPOCH_W-1:0]         read_epoch;
  logic [DEST_W-1:0]          read_dest;
  logic [LINE_W-1:0]          read_line;
  logic [DEPTH-1:0]           read_onehot;

  logic                       format_valid;
  logic [SLOT_W-1:0]          format_slot;
  logic                       format_atomic;
  logic                       format_half;
  logic                       format_last;
  logic                       format_retry;
  logic [EPOCH_W-1:0]         format_epoch;
  logic [DEST_W-1:0]          format_dest;
  logic [LINE_W-1:0]          format_line;

  logic [11:0]                header;
  logic [5:0]                 atomic_offset;
  logic [1:0]                 atomic_size;
  logic [3:0]                 atomic_opcode;
  logic [4:0]                 window_start;
  logic [BE_W-1:0]            window_bytes;
  logic [BE_W-1:0]            atomic_be;
  logic [127:0]               operand;
  logic [BE_W-1:0]            store_be;
  logic [DATA_W-1:0]          store_data;
  logic [DATA_W-1:0]          store_mask;

  // candidates by class and flit count
  // a replay is not selected while a reply to its slot is being checked, so
  // a late reply never frees a slot that the issue pipeline is about to read
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      one_replay[i] = entry_replay[i] & ~reply_hit[i] & ~entry_two_flit[i] & credit_ok_replay_1 & ~hold_replay_one;
      two_replay[i] = entry_replay[i] & ~reply_hit[i] & entry_two_flit[i] & credit_ok_replay_2;
      one_new[i] = entry_ready[i] & ~entry_two_new[i] & credit_ok_new_1 & ~hold_new_one;
      two_new[i] = entry_ready[i] & entry_two_new[i] & credit_ok_new_2;
    end
  end

  // flit count first, taking turns when both sizes can go, so the charge
  // is known without waiting for the slot pick
  assign choose_two_replay = |two_replay & (prefer_two_replay | ~|one_replay);
  assign choose_two_new = |two_new & (prefer_two_new | ~|one_new);

  // round robin per class and flit count
  // each flit count keeps its own pointer, so two-flit selects cannot keep
  // sending the one-flit search back past a waiting request
  assign pick_one_replay = DEPTH'(round_robin(64'(one_replay), local_above_replay_one, group_above_replay_one));
  assign pick_two_replay = DEPTH'(round_robin(64'(two_replay), local_above_replay_two, group_above_replay_two));
  assign pick_one_new = DEPTH'(round_robin(64'(one_new), local_above_new_one, group_above_new_one));
  assign pick_two_new = DEPTH'(round_robin(64'(two_new), local_above_new_two, group_above_new_two));

  // replays first, and no new request while any replay waits
  assign replay_waiting = |entry_replay;
  assign select_block = link_error | inject_second;
  assign grant_two = replay_waiting ? choose_two_replay : choose_two_new;
  assign grant_valid = ~select_block & (replay_waiting ? |{one_replay, two_replay} : |{one_new, two_new});

  always_comb begin
    grant = '0;
    if (!select_block) begin
      if (replay_waiting) begin
        grant = choose_two_replay ? pick_two_replay : pick_one_replay;
      end else begin
        grant = choose_two_new ? pick_two_new : pick_one_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      prefer_two_replay <= 1'b0;
      prefer_two_new <= 1'b0;
    end else if (grant_valid) begin
      if (replay_waiting) begin
        prefer_two_replay <= ~grant_two;
      end else begin
        prefer_two_new <= ~grant_two;
      end
    end
  end

  // turn owed to one-flit requests
  // after a two-flit select the class drops its hold until one of its waiting
  // one-flit requests has been selected, so a stream of two-flit requests
  // cannot hold them back for good
  assign waiting_new_one = |(entry_ready & ~entry_two_new);
  assign waiting_replay_one = |(entry_replay & ~entry_two_flit);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      owe_new_one <= 1'b0;
      owe_replay_one <= 1'b0;
    end else begin
      if (grant_valid & ~replay_waiting) begin
        owe_new_one <= grant_two & waiting_new_one;
      end else begin
        owe_new_one <= owe_new_one & waiting_new_one;
      end
      if (grant_valid & replay_waiting) begin
        owe_replay_one <= grant_two & waiting_replay_one;
      end else begin
        owe_replay_one <= owe_replay_one & waiting_replay_one;
      end
    end
  end

  // passed-over two-flit requests
  // the hold flags are registered from the marks before this cycle's grant
  // clears them, so a hold can outlast its request by one cycle
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      set_new[i] = entry_ready[i] & entry_two_new[i] & ~credit_ok_new_2 & ~|mark_new;
      set_replay[i] = entry_replay[i] & entry_two_flit[i] & ~credit_ok_replay_2 & ~|mark_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mark_new <= '0;
      mark_replay <= '0;
      hold_new_one <= 1'b0;
      hold_replay_one <= 1'b0;
    end else begin
      mark_new <= (mark_new | set_new) & entry_ready & ~grant & {DEPTH{~owe_new_one}};
      mark_replay <= (mark_replay | set_replay) & entry_replay & ~grant & {DEPTH{~owe_replay_one}};
      hold_new_one <= |((mark_new | set_new) & entry_ready & entry_two_new) & ~owe_new_one;
      hold_replay_one <= |((mark_replay | set_replay) & entry_replay & entry_two_flit) & ~owe_replay_one;
    end
  end

  // round robin pointers follow the registered grant
  assign last_slot = slot_index(64'(first_grant));
  assign last_group_above = 8'hfe << last_slot[5:3];

  // pick the group by compare, because yosys writes a variable part-select
  // write as a select at a negative offset, which verilator misreads
  always_comb begin
    case ({first_retry, first_charged_two})
      2'b00: last_local_above = local_above_new_one;
      2'b01: last_local_above = local_above_new_two;
      2'b10: last_local_above = local_above_replay_one;
      default: last_local_above = local_above_replay_two;
    endcase
    for (int g = 0; g < 8; g++) begin
      if (last_slot[5:3] == 3'(g)) begin
        last_local_above[8*g +: 8] = 8'hfe << last_slot[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      local_above_new_one <= '0;
      local_above_new_two <= '0;
      local_above_replay_one <= '0;
      local_above_replay_two <= '0;
      group_above_new_one <= '0;
      group_above_new_two <= '0;
      group_above_replay_one <= '0;
      group_above_replay_two <= '0;
    end else if (first_valid & ~first_second) begin
      case ({first_retry, first_charged_two})
        2'b00: begin
          local_above_new_one <= last_local_above;
          group_above_new_one <= last_group_above;
        end
        2'b01: begin
          local_above_new_two <= last_local_above;
          group_above_new_two <= last_group_above;
        end
        2'b10: begin
          local_above_replay_one <= last_local_above;
          group_above_replay_one <= last_group_above;
        end
        default: begin
          local_above_replay_two <= last_local_above;
          group_above_replay_two <= last_group_above;
        end
      endcase
    end
  end

  // credits, with the three possible charges worked out ahead of the grant
  assign credit_base = credit_count + CREDIT_W'(credit_return) + CREDIT_W'(refund);
  assign credit_less_one = credit_base - CREDIT_W'(1);
  assign credit_less_two = credit_base - CREDIT_W'(2);
  assign credit_after = ~grant_valid ? credit_base : grant_two ? credit_less_two : credit_less_one;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || link_error) begin
      credit_count <= '0;
      credit_ok_new_1 <= 1'b0;
      credit_ok_new_2 <= 1'b0;
      credit_ok_replay_1 <= 1'b0;
      credit_ok_replay_2 <= 1'b0;
    end else begin
      credit_count <= credit_after;
      credit_ok_new_1 <= credit_after >= CREDIT_W'(1);
      credit_ok_new_2 <= credit_after >= CREDIT_W'(2);
      credit_ok_replay_1 <= credit_after >= CREDIT_W'(1);
      credit_ok_replay_2 <= credit_after >= CREDIT_W'(2);
    end
  end

  // first stage, entry fields of the selected slot
  always_comb begin
    first_two_flit = 1'b0;
    first_atomic = 1'b0;
    first_halves = '0;
    first_epoch = '0;
    first_dest = '0;
    first_line = '0;
    for (int i = 0; i < DEPTH; i++) begin
      first_two_flit = first_two_flit | first_grant[i] & entry_two_flit[i];
      first_atomic = first_atomic | first_grant[i] & entry_atomic[i];
      first_halves = first_halves | {2{first_grant[i]}} & entry_halves[i];
      first_epoch = first_epoch | {EPOCH_W{first_grant[i]}} & entry_epoch[i];
      first_dest = first_dest | {DEST_W{first_grant[i]}} & entry_dest[i];
      first_line = first_line | {LINE_W{first_grant[i]}} & entry_line[i];
    end
  end

  // a store that ended up with both halves sends its second flit in the next slot
  assign inject_second = first_valid & ~first_second & first_two_flit & ~link_error;
  assign refund = first_valid & ~first_second & first_charged_two & ~first_two_flit;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || link_error) begin
      first_valid <= 1'b0;
      first_second <= 1'b0;
    end else begin
      first_valid <= grant_valid | inject_second;
      first_second <= inject_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!inject_second) begin
      first_grant <= grant;
      first_retry <= replay_waiting;
      first_charged_two <= grant_two;
    end else begin
      first_charged_two <= 1'b0;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_sync_n || link_error) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      read_slot <= last_slot;
      read_atomic <= first_atomic;
      read_half <= first_second | first_halves == 2'b10;
      read_last <= first_atomic | ~first_two_flit | first_second;
      read_retry <= first_retry;
      read_epoch <= first_epoch;
      read_dest <= first_dest;
      read_line <= first_line;
    end
  end

  assign opnd_raddr = read_slot;
  assign comb_raddr = read_slot;
  assign opnd_ren = {3{read_valid & read_atomic}};
  assign comb_ren = {read_valid & ~read_atomic, {4{read_valid & ~read_atomic & read_half}}, {4{read_valid & ~read_atomic & ~read_half}}};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      read_onehot[i] = read_slot == SLOT_W'(i);
    end
  end

  assign in_issue = {DEPTH{first_valid}} & first_grant | {DEPTH{read_valid}} & read_onehot;

  // format stage, SRAM data arrives
  always_ff @(posedge clk) begin
    if (!rst_sync_n || link_error) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      format_slot <= read_slot;
      format_atomic <= read_atomic;
      format_half <= read_half;
      format_last <= read_last;
      format_retry <= read_retry;
      format_epoch <= read_epoch;
      format_dest <= read_dest;
      format_line <= read_line;
    end
  end

  // atomic flit
  assign header = opnd_rdata[2][11:0];
  assign atomic_offset = header[HEADER_ADDR_LO +: 6];
  assign atomic_size = header[HEADER_SIZE_LO +: 2];
  assign atomic_opcode = header[HEADER_OPCODE_LO +: 4];
  assign operand = {opnd_rdata[1], opnd_rdata[0]};

  // compare-and-swap covers a window of twice the operand size
  always_comb begin
    window_start = atomic_offset[4:0];
    window_bytes = 32'h0000_000f;
    if (atomic_opcode == OP_CAS) begin
      if (atomic_size == SIZE_4) begin
        window_start = {atomic_offset[4:3], 3'b000};
        window_bytes = 32'h0000_00ff;
      end else begin
        window_start = {atomic_offset[4], 4'b0000};
        window_bytes = 32'h0000_ffff;
      end
    end else if (atomic_size == SIZE_8) begin
      window_bytes = 32'h0000_00ff;
    end else if (atomic_size == SIZE_16) begin
      window_bytes = 32'h0000_ffff;
    end
  end

  assign atomic_be = window_bytes << window_start;

  // store flit, bytes without a valid bit are driven to zero
  assign store_be = format_half ? comb_rdata[8][63:32] : comb_rdata[8][31:0];

  always_comb begin
    for (int b = 0; b < BE_W; b++) begin
      store_mask[8*b +: 8] = {8{store_be[b]}};
    end
  end

  assign store_data = store_mask & (format_half ? {comb_rdata[7], comb_rdata[6], comb_rdata[5], comb_rdata[4]} : {comb_rdata[3], comb_rdata[2], comb_rdata[1], comb_rdata[0]});

  // fabric request registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n || link_error) begin
      fab_req_valid <= 1'b0;
    end else begin
      fab_req_valid <= format_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fab_req_opcode <= '0;
      fab_req_retry <= 1'b0;
      fab_req_tag <= '0;
      fab_req_size <= '0;
      fab_req_be <= '0;
      fab_req_last <= 1'b0;
    end else if (format_valid) begin
      fab_req_retry <= format_retry;
      fab_req_tag <= {format_epoch, format_slot};
      fab_req_last <= format_last;
      if (format_atomic) begin
        fab_req_opcode <= atomic_opcode;
        fab_req_size <= atomic_size;
        fab_req_be <= atomic_be;
      end else begin
        fab_req_opcode <= OP_STORE;
        fab_req_size <= SIZE_HALF;
        fab_req_be <= store_be;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (format_valid) begin
      fab_req_dest <= format_dest;
      if (format_atomic) begin
        fab_req_addr <= {format_line, atomic_offset};
        fab_req_data <= atomic_offset[4] ? {operand, 128'b0} : {128'b0, operand};
      end else begin
        fab_req_addr <= {format_line, format_half, 5'b00000};
        fab_req_data <= store_data;
      end
    end
  end

endmodule
