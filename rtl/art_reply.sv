module art_reply
  import art_pkg::*;
#(
  parameter int TRACKER_DEPTH = 48
) (
  input  logic                                     clk,
  input  logic                                     rst_sync_n,

  input  logic                                     fab_rsp_valid,
  input  logic [FTAG_W-1:0]                        fab_rsp_tag,
  input  logic [1:0]                               fab_rsp_status,
  input  logic [DATA_W-1:0]                        fab_rsp_data,

  input  logic [TRACKER_DEPTH-1:0]                 entry_live,
  input  logic [TRACKER_DEPTH-1:0]                 entry_atomic,
  input  logic [TRACKER_DEPTH-1:0]                 entry_half,
  input  logic [TRACKER_DEPTH-1:0][EPOCH_W-1:0]    entry_epoch,

  output logic [TRACKER_DEPTH-1:0]                 reply_hit,
  output logic [TRACKER_DEPTH-1:0]                 answer,
  output logic                                     answer_valid,
  output logic [SLOT_W-1:0]                        answer_slot,

  output logic                                     answered_valid,
  output logic [SLOT_W-1:0]                        answered_slot,
  output logic [1:0]                               answered_status,

  output logic                                     old_wen,
  output logic [SLOT_W-1:0]                        old_waddr,
  output logic [1:0][63:0]                         old_wdata,

  output event_t                                   ev_reply
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int GROUPS = (DEPTH + 7) / 8;

  logic                reply_valid;
  logic [DEPTH-1:0]    reply_match;
  logic [DEPTH-1:0]    arriving;
  (* keep *) logic [GROUPS-1:0] group_answer;
  logic [FTAG_W-1:0]   reply_tag;
  logic [1:0]          reply_status;
  logic [DATA_W-1:0]   reply_data;
  logic [SLOT_W-1:0]   reply_slot;
  logic                answer_atomic;
  logic                answer_half;
  logic [127:0]        old_value;

  // fabric reply registers
  // slot and epoch are compared with every entry here, so the tag check in
  // the next cycle is one gate per entry; an entry whose epoch moves in
  // between has just been allocated and is not live
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      arriving[i] = fab_rsp_valid & (fab_rsp_tag[SLOT_W-1:0] == SLOT_W'(i)) & (entry_epoch[i] == fab_rsp_tag[FTAG_W-1:SLOT_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reply_valid <= 1'b0;
      reply_match <= '0;
    end else begin
      reply_valid <= fab_rsp_valid;
      reply_match <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (fab_rsp_valid) begin
      reply_tag <= fab_rsp_tag;
      reply_status <= fab_rsp_status;
      reply_data <= fab_rsp_data;
    end
  end

  // tag and epoch check
  // the group ORs are kept, so that synthesis builds the wide OR as a tree
  assign reply_slot = reply_tag[SLOT_W-1:0];

  always_comb begin
    group_answer = '0;
    for (int i = 0; i < DEPTH; i++) begin
      reply_hit[i] = reply_valid & (reply_slot == SLOT_W'(i));
      answer[i] = reply_match[i] & entry_live[i];
      group_answer[i / 8] = group_answer[i / 8] | answer[i];
    end
  end

  assign answer_valid = |group_answer;
  assign answer_slot = reply_slot;
  assign answer_atomic = |(answer & entry_atomic);
  assign answer_half = |(reply_hit & entry_half);
  assign old_value = answer_half ? reply_data[255:128] : reply_data[127:0];

  // old value write
  // the write registers load on every reply, so that the tag check stays off
  // their enables, and are read only with answered_valid
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      answered_valid <= 1'b0;
    end else begin
      answered_valid <= answer_atomic;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_valid) begin
      answered_slot <= reply_slot;
      answered_status <= reply_status == 2'b00 ? HST_OK : HST_TARGET;
      old_wdata <= old_value;
    end
  end

  assign old_wen = answered_valid;
  assign old_waddr = answered_slot;

  // target errors and dropped replies
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ev_reply <= '0;
    end else begin
      ev_reply.valid <= reply_valid & (~answer_valid | reply_status != 2'b00);
      ev_reply.class_code <= answer_valid ? EV_TARGET : EV_DUPLICATE;
      ev_reply.info <= {14'b0, reply_status, reply_tag};
    end
  end

endmodule
