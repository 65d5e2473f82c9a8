module honeydew_art
  import art_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [3:0]   host_req_opcode,
  input  logic [51:0]  host_req_addr,
  input  logic [1:0]   host_req_size,
  input  logic [9:0]   host_req_tag,
  input  logic [255:0] host_req_data,
  input  logic [31:0]  host_req_be,

  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [9:0]   host_rsp_tag,
  output logic [1:0]   host_rsp_status,
  output logic [255:0] host_rsp_data,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  output logic         ring_irq,
  input  logic [1:0]   ring_node_id,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  output logic         fab_req_valid,
  output logic [3:0]   fab_req_opcode,
  output logic         fab_req_retry,
  output logic [7:0]   fab_req_tag,
  output logic [11:0]  fab_req_dest,
  output logic [51:0]  fab_req_addr,
  output logic [1:0]   fab_req_size,
  output logic [255:0] fab_req_data,
  output logic [31:0]  fab_req_be,
  output logic         fab_req_last,

  input  logic         fab_crd_return,

  input  logic         fab_rsp_valid,
  input  logic [7:0]   fab_rsp_tag,
  input  logic [1:0]   fab_rsp_status,
  input  logic [255:0] fab_rsp_data,

  input  logic         lnk_err_valid,
  input  logic [1:0]   lnk_err_code
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int MATCH_COPIES = 4;

  // resets
  logic rst_sync_n;
  logic ring_rst_sync_n;

  art_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  art_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // fabric side inputs
  logic       link_error;
  logic [1:0] link_code;
  logic       credit_return;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      link_error <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      link_error <= lnk_err_valid;
      credit_return <= fab_crd_return;
    end
  end

  always_ff @(posedge clk) begin
    if (lnk_err_valid) begin
      link_code <= lnk_err_code;
    end
  end

  // host input
  logic               accept_ok;
  logic               req_valid;
  logic [3:0]         req_opcode;
  logic [ADDR_W-1:0]  req_addr;
  logic [1:0]         req_size;
  logic [HTAG_W-1:0]  req_tag;
  logic [DATA_W-1:0]  req_data;
  logic [BE_W-1:0]    req_be;

  art_host_in u_host_in (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_opcode (host_req_opcode),
    .host_req_addr   (host_req_addr),
    .host_req_size   (host_req_size),
    .host_req_tag    (host_req_tag),
    .host_req_data   (host_req_data),
    .host_req_be     (host_req_be),
    .accept_ok       (accept_ok),
    .req_valid       (req_valid),
    .req_opcode      (req_opcode),
    .req_addr        (req_addr),
    .req_size        (req_size),
    .req_tag         (req_tag),
    .req_data        (req_data),
    .req_be          (req_be)
  );

  // register bus
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] range_rdata;
  logic        range_hit;
  logic [31:0] event_rdata;
  logic        event_hit;

  // range table
  logic                                 xreq_valid;
  xreq_t                                xreq;
  logic [MATCH_COPIES-1:0][LINE_W-1:0]  match_line;
  logic [MATCH_COPIES-1:0][DEST_W-1:0]  match_dest;
  event_t                               ev_request;

  art_range_table #(
    .MATCH_COPIES (MATCH_COPIES)
  ) u_range_table (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_opcode  (req_opcode),
    .req_addr    (req_addr),
    .req_size    (req_size),
    .req_tag     (req_tag),
    .req_data    (req_data),
    .req_be      (req_be),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (range_rdata),
    .reg_hit     (range_hit),
    .xreq_valid  (xreq_valid),
    .xreq        (xreq),
    .match_line  (match_line),
    .match_dest  (match_dest),
    .ev_request  (ev_request)
  );

  // tracker
  logic                             xreq_dropped;
  logic                             wr_valid;
  logic [SLOT_W-1:0]                wr_slot;
  logic                             wr_alloc;
  logic                             wr_atomic;
  logic [5:0]                       wr_addr;
  logic [3:0]                       wr_opcode;
  logic [1:0]                       wr_size;
  logic [DATA_W-1:0]                wr_data;
  logic [BE_W-1:0]                  wr_be;

  logic                             ro_push;
  logic [SLOT_W-1:0]                ro_slot;
  logic [HTAG_W-1:0]                ro_host_tag;
  logic                             ro_half;
  logic [DEPTH-1:0]                 slot_answered;
  logic [DEPTH-1:0][1:0]            slot_status;
  logic                             ro_release;
  logic [SLOT_W-1:0]                ro_release_slot;

  logic [DEPTH-1:0]                 entry_ready;
  logic [DEPTH-1:0]                 entry_replay;
  logic [DEPTH-1:0]                 entry_two_new;
  logic [DEPTH-1:0]                 entry_two_flit;
  logic [DEPTH-1:0]                 entry_live;
  logic [DEPTH-1:0]                 entry_atomic;
  logic [DEPTH-1:0]                 entry_half;
  logic [DEPTH-1:0][1:0]            entry_halves;
  logic [DEPTH-1:0][EPOCH_W-1:0]    entry_epoch;
  logic [DEPTH-1:0][DEST_W-1:0]     entry_dest;
  logic [DEPTH-1:0][LINE_W-1:0]     entry_line;
  logic [DEPTH-1:0]                 grant;
  logic [DEPTH-1:0]                 in_issue;

  logic [DEPTH-1:0]                 reply_hit;
  logic [DEPTH-1:0]                 answer;
  logic                             answer_valid;
  logic [SLOT_W-1:0]                answer_slot;
  logic                             answered_valid;
  logic [SLOT_W-1:0]                answered_slot;
  logic [1:0]                       answered_status;

  logic [7:0]                       used_count;

  // a failing store ends in the range table stage and frees its reservation
  assign xreq_dropped = ev_request.valid & ~xreq_valid;

  art_tracker #(
    .TRACKER_DEPTH (DEPTH),
    .MATCH_COPIES  (MATCH_COPIES)
  ) u_tracker (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .accept_ok       (accept_ok),
    .xreq_valid      (xreq_valid),
    .xreq            (xreq),
    .match_line      (match_line),
    .match_dest      (match_dest),
    .xreq_dropped    (xreq_dropped),
    .wr_valid        (wr_valid),
    .wr_slot         (wr_slot),
    .wr_alloc        (wr_alloc),
    .wr_atomic       (wr_atomic),
    .wr_addr         (wr_addr),
    .wr_opcode       (wr_opcode),
    .wr_size         (wr_size),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .ro_push         (ro_push),
    .ro_slot         (ro_slot),
    .ro_host_tag     (ro_host_tag),
    .ro_half         (ro_half),
    .slot_answered   (slot_answered),
    .slot_status     (slot_status),
    .ro_release      (ro_release),
    .ro_release_slot (ro_release_slot),
    .entry_ready     (entry_ready),
    .entry_replay    (entry_replay),
    .entry_two_new   (entry_two_new),
    .entry_two_flit  (entry_two_flit),
    .entry_live      (entry_live),
    .entry_atomic    (entry_atomic),
    .entry_half      (entry_half),
    .entry_halves    (entry_halves),
    .entry_epoch     (entry_epoch),
    .entry_dest      (entry_dest),
    .entry_line      (entry_line),
    .grant           (grant),
    .in_issue        (in_issue),
    .link_error      (link_error),
    .answer          (answer),
    .answer_valid    (answer_valid),
    .answer_slot     (answer_slot),
    .answered_valid  (answered_valid),
    .answered_slot   (answered_slot),
    .answered_status (answered_status),
    .used_count      (used_count)
  );

  // SRAM ports
  logic [2:0]              opnd_wen;
  logic [2:0][SLOT_W-1:0]  opnd_waddr;
  logic [2:0][63:0]        opnd_wdata;
  logic [2:0][63:0]        opnd_wmask;
  logic [2:0]              opnd_ren;
  logic [SLOT_W-1:0]       opnd_raddr;
  logic [2:0][63:0]        opnd_rdata;

  logic [8:0]              comb_wen;
  logic [8:0][SLOT_W-1:0]  comb_waddr;
  logic [8:0][63:0]        comb_wdata;
  logic [8:0][63:0]        comb_wmask;
  logic [8:0]              comb_ren;
  logic [SLOT_W-1:0]       comb_raddr;
  logic [8:0][63:0]        comb_rdata;

  logic                    old_wen;
  logic [SLOT_W-1:0]       old_waddr;
  logic [1:0][63:0]        old_wdata;
  logic [1:0]              old_ren;
  logic [1:0][SLOT_W-1:0]  old_raddr;
  logic [1:0][63:0]        old_rdata;

  // operand and combining buffer writes
  art_write_path u_write_path (
    .wr_valid   (wr_valid),
    .wr_slot    (wr_slot),
    .wr_alloc   (wr_alloc),
    .wr_atomic  (wr_atomic),
    .wr_addr    (wr_addr),
    .wr_opcode  (wr_opcode),
    .wr_size    (wr_size),
    .wr_data    (wr_data),
    .wr_be      (wr_be),
    .opnd_wen   (opnd_wen),
    .opnd_waddr (opnd_waddr),
    .opnd_wdata (opnd_wdata),
    .opnd_wmask (opnd_wmask),
    .comb_wen   (comb_wen),
    .comb_waddr (comb_waddr),
    .comb_wdata (comb_wdata),
    .comb_wmask (comb_wmask)
  );

  art_sram_64x64 u_opnd_sram [2:0] (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .ren        (opnd_ren),
    .raddr      ({3{opnd_raddr}}),
    .rdata      (opnd_rdata),
    .wen        (opnd_wen),
    .waddr      (opnd_waddr),
    .wdata      (opnd_wdata),
    .wmask      (opnd_wmask)
  );

  art_sram_64x64 u_comb_sram [8:0] (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .ren        (comb_ren),
    .raddr      ({9{comb_raddr}}),
    .rdata      (comb_rdata),
    .wen        (comb_wen),
    .waddr      (comb_waddr),
    .wdata      (comb_wdata),
    .wmask      (comb_wmask)
  );

  art_sram_64x64 u_old_sram [1:0] (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .ren        (old_ren),
    .raddr      (old_raddr),
    .rdata      (old_rdata),
    .wen        ({2{old_wen}}),
    .waddr      ({2{old_waddr}}),
    .wdata      (old_wdata),
    .wmask      ({128{1'b1}})
  );

  // issue
  logic [CREDIT_W-1:0] credit_count;

  art_issue #(
    .TRACKER_DEPTH (DEPTH)
  ) u_issue (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .entry_ready    (entry_ready),
    .entry_replay   (entry_replay),
    .entry_two_new  (entry_two_new),
    .entry_two_flit (entry_two_flit),
    .entry_atomic   (entry_atomic),
    .entry_halves   (entry_halves),
    .entry_epoch    (entry_epoch),
    .entry_dest     (entry_dest),
    .entry_line     (entry_line),
    .grant          (grant),
    .in_issue       (in_issue),
    .reply_hit      (reply_hit),
    .link_error     (link_error),
    .credit_return  (credit_return),
    .credit_count   (credit_count),
    .opnd_ren       (opnd_ren),
    .opnd_raddr     (opnd_raddr),
    .opnd_rdata     (opnd_rdata),
    .comb_ren       (comb_ren),
    .comb_raddr     (comb_raddr),
    .comb_rdata     (comb_rdata),
    .fab_req_valid  (fab_req_valid),
    .fab_req_opcode (fab_req_opcode),
    .fab_req_retry  (fab_req_retry),
    .fab_req_tag    (fab_req_tag),
    .fab_req_dest   (fab_req_dest),
    .fab_req_addr   (fab_req_addr),
    .fab_req_size   (fab_req_size),
    .fab_req_data   (fab_req_data),
    .fab_req_be     (fab_req_be),
    .fab_req_last   (fab_req_last)
  );

  // reply
  event_t ev_reply;

  art_reply #(
    .TRACKER_DEPTH (DEPTH)
  ) u_reply (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_tag     (fab_rsp_tag),
    .fab_rsp_status  (fab_rsp_status),
    .fab_rsp_data    (fab_rsp_data),
    .entry_live      (entry_live),
    .entry_atomic    (entry_atomic),
    .entry_half      (entry_half),
    .entry_epoch     (entry_epoch),
    .reply_hit       (reply_hit),
    .answer          (answer),
    .answer_valid    (answer_valid),
    .answer_slot     (answer_slot),
    .answered_valid  (answered_valid),
    .answered_slot   (answered_slot),
    .answered_status (answered_status),
    .old_wen         (old_wen),
    .old_waddr       (old_waddr),
    .old_wdata       (old_wdata),
    .ev_reply        (ev_reply)
  );

  // reply order
  logic [7:0] ro_count;

  art_reply_order #(
    .TRACKER_DEPTH (DEPTH)
  ) u_reply_order (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .ro_push         (ro_push),
    .ro_slot         (ro_slot),
    .ro_host_tag     (ro_host_tag),
    .ro_half         (ro_half),
    .slot_answered   (slot_answered),
    .slot_status     (slot_status),
    .old_ren         (old_ren),
    .old_raddr       (old_raddr),
    .old_rdata       (old_rdata),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_status (host_rsp_status),
    .host_rsp_data   (host_rsp_data),
    .ro_release      (ro_release),
    .ro_release_slot (ro_release_slot),
    .ro_count        (ro_count)
  );

  // event record
  event_t ev_link;
  logic   irq_or;

  assign ev_link.valid = link_error;
  assign ev_link.class_code = EV_LINK;
  assign ev_link.info = {22'b0, link_code};

  art_event_record u_event_record (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .ev_request (ev_request),
    .ev_reply   (ev_reply),
    .ev_link    (ev_link),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (event_rdata),
    .reg_hit    (event_hit),
    .irq_or     (irq_or)
  );

  // registers and ring
  logic [31:0] status_word;
  logic        access_req;
  logic [11:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        core_irq;

  assign status_word = {8'b0, ro_count, 2'b0, credit_count, used_count};

  art_regs u_regs (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .access_req      (access_req),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .answer_rdata    (answer_rdata),
    .answer_error    (answer_error),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .event_rdata     (event_rdata),
    .event_hit       (event_hit),
    .range_rdata     (range_rdata),
    .range_hit       (range_hit),
    .status_in       (status_word),
    .irq_or          (irq_or),
    .core_irq        (core_irq)
  );

  art_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .ring_node_id    (ring_node_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_irq        (ring_irq),
    .core_rst_sync_n (rst_sync_n),
    .core_irq        (core_irq),
    .access_req      (access_req),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .answer_rdata    (answer_rdata),
    .answer_error    (answer_error)
  );

endmodule
