module art_range_table
  import art_pkg::*;
#(
  parameter int MATCH_COPIES = 4
) (
  input  logic               clk,
  input  logic               rst_sync_n,
  input  logic               scan_en,

  input  logic               req_valid,
  input  logic [3:0]         req_opcode,
  input  logic [ADDR_W-1:0]  req_addr,
  input  logic [1:0]         req_size,
  input  logic [HTAG_W-1:0]  req_tag,
  input  logic [DATA_W-1:0]  req_data,
  input  logic [BE_W-1:0]    req_be,

  input  logic               reg_access,
  input  logic               reg_write,
  input  logic [11:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,
  output logic               reg_hit,

  output logic                                xreq_valid,
  output xreq_t                               xreq,
  output logic [MATCH_COPIES-1:0][LINE_W-1:0] match_line,
  output logic [MATCH_COPIES-1:0][DEST_W-1:0] match_dest,
  output event_t                              ev_request
);

  localparam int FIELDS = 7;

  logic [RANGES-1:0][PAGE_W-1:0] base;
  logic [RANGES-1:0][PAGE_W-1:0] limit;
  logic [RANGES-1:0][PAGE_W-1:0] offset;
  logic [RANGES-1:0][DEST_W-1:0] dest;
  logic [RANGES-1:0][31:0]       field_word;

  logic [PAGE_W-1:0]             page;
  logic [RANGES-1:0]             hit;
  logic [RANGES-1:0][PAGE_W-1:0] moved;

  assign page = req_addr[ADDR_W-1:12];

  // written out as a sklansky prefix adder, so that synthesis cannot share
  // one adder among the ranges behind the select
  function automatic logic [PAGE_W-1:0] page_sum(logic [PAGE_W-1:0] left, logic [PAGE_W-1:0] right);
    logic [PAGE_W-1:0] generate_bit;
    logic [PAGE_W-1:0] propagate_bit;
    logic [PAGE_W-1:0] group_generate;
    logic [PAGE_W-1:0] group_propagate;
    logic [PAGE_W-1:0] next_generate;
    logic [PAGE_W-1:0] next_propagate;
    generate_bit = left & right;
    propagate_bit = left ^ right;
    group_generate = generate_bit;
    group_propagate = propagate_bit;
    for (int span = 1; span < PAGE_W; span = span * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = 0; i < PAGE_W; i++) begin
        if ((i / span) % 2 == 1) begin
          next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[(i / span) * span - 1]);
          next_propagate[i] = group_propagate[i] & group_propagate[(i / span) * span - 1];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return propagate_bit ^ {group_generate[PAGE_W-2:0], 1'b0};
  endfunction

  // page compare tree
  function automatic logic page_above(logic [PAGE_W-1:0] left, logic [PAGE_W-1:0] right);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = '0;
    equal = '1;
    greater[PAGE_W-1:0] = left & ~right;
    equal[PAGE_W-1:0] = ~(left ^ right);
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2 * i + 1] | (equal[2 * i + 1] & greater[2 * i]);
        equal[i] = equal[2 * i + 1] & equal[2 * i];
      end
    end
    return greater[0];
  endfunction

  // register decode
  logic       in_window;
  logic [3:0] range_index;
  logic [2:0] field;
  logic       write_strobe;

  assign in_window = reg_addr >= REG_RANGE_BASE && reg_addr < REG_RANGE_BASE + 12'(RANGES * RANGE_STRIDE);
  assign range_index = 4'((reg_addr - REG_RANGE_BASE) >> 5);
  assign field = reg_addr[4:2];
  assign reg_hit = in_window && reg_addr[1:0] == 2'b00 && field != 3'd7;
  assign write_strobe = reg_access && reg_write && reg_hit;

  // each field has its own clock gate, open in reset too, so the registers
  // need no load multiplexer and share one reset term
  logic [31:0] load_word;

  assign load_word = rst_sync_n ? reg_wdata : '0;

  for (genvar n = 0; n < RANGES; n++) begin : g_range
    logic [FIELDS-1:0] field_clock;
    logic [31:0]       base_low;
    logic [7:0]        base_high;
    logic [31:0]       limit_low;
    logic [7:0]        limit_high;
    logic [31:0]       offset_low;
    logic [7:0]        offset_high;
    logic [DEST_W-1:0] range_dest;
    logic              range_enable;

    for (genvar f = 0; f < FIELDS; f++) begin : g_field
      art_clock_gate u_gate (
        .clk         (clk),
        .enable      ((write_strobe && range_index == 4'(n) && field == 3'(f)) || !rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (field_clock[f])
      );
    end

    // range registers
    always_ff @(posedge field_clock[RF_BASE_LO]) begin
      base_low <= load_word;
    end

    always_ff @(posedge field_clock[RF_BASE_HI]) begin
      base_high <= load_word[7:0];
    end

    always_ff @(posedge field_clock[RF_LIMIT_LO]) begin
      limit_low <= load_word;
    end

    always_ff @(posedge field_clock[RF_LIMIT_HI]) begin
      limit_high <= load_word[7:0];
    end

    always_ff @(posedge field_clock[RF_OFFSET_LO]) begin
      offset_low <= load_word;
    end

    always_ff @(posedge field_clock[RF_OFFSET_HI]) begin
      offset_high <= load_word[7:0];
    end

    always_ff @(posedge field_clock[RF_CTRL]) begin
      range_enable <= load_word[0];
      range_dest <= load_word[27:16];
    end

    assign base[n] = {base_high, base_low};
    assign limit[n] = {limit_high, limit_low};
    assign offset[n] = {offset_high, offset_low};
    assign dest[n] = range_dest;

    // field read
    logic [31:0] range_word;

    always_comb begin
      case (field)
        RF_BASE_LO:   range_word = base_low;
        RF_BASE_HI:   range_word = {24'd0, base_high};
        RF_LIMIT_LO:  range_word = limit_low;
        RF_LIMIT_HI:  range_word = {24'd0, limit_high};
        RF_OFFSET_LO: range_word = offset_low;
        RF_OFFSET_HI: range_word = {24'd0, offset_high};
        RF_CTRL:      range_word = {4'd0, range_dest, 15'd0, range_enable};
        default:      range_word = '0;
      endcase
    end

    assign field_word[n] = range_word;

    // compare and translate
    assign hit[n] = range_enable && !page_above(base[n], page) && !page_above(page, limit[n]);
    assign moved[n] = page_sum(page, offset[n]);
  end

  // register read
  always_comb begin
    reg_rdata = '0;
    for (int n = 0; n < RANGES; n++) begin
      if (reg_hit && range_index == 4'(n)) begin
        reg_rdata = reg_rdata | field_word[n];
      end
    end
  end

  // lowest hit, lower ranges on the left
  logic [2*RANGES-1:1]             node_hit;
  logic [2*RANGES-1:1][PAGE_W-1:0] node_page;
  logic [2*RANGES-1:1][DEST_W-1:0] node_dest;
  logic                            mapped;

  assign node_hit[2*RANGES-1:RANGES] = hit;
  assign node_page[2*RANGES-1:RANGES] = moved;
  assign node_dest[2*RANGES-1:RANGES] = dest;

  for (genvar i = 1; i < RANGES; i++) begin : g_select
    assign node_hit[i] = node_hit[2 * i] || node_hit[2 * i + 1];
    assign node_page[i] = node_hit[2 * i] ? node_page[2 * i] : node_page[2 * i + 1];
    assign node_dest[i] = node_hit[2 * i] ? node_dest[2 * i] : node_dest[2 * i + 1];
  end

  assign mapped = node_hit[1];

  // malformed check
  logic       is_store;
  logic       size_ok;
  logic       aligned;
  logic       malformed;
  logic [1:0] status;

  assign is_store = req_opcode == OP_STORE;

  always_comb begin
    case (req_opcode)
      OP_SWAP: size_ok = req_size <= SIZE_16;
      OP_ADD, OP_AND, OP_OR, OP_XOR, OP_SMAX, OP_SMIN, OP_UMAX, OP_UMIN, OP_CAS: size_ok = req_size <= SIZE_8;
      default: size_ok = 1'b0;
    endcase
  end

  always_comb begin
    case (req_size)
      SIZE_4:  aligned = req_addr[1:0] == 2'd0;
      SIZE_8:  aligned = req_addr[2:0] == 3'd0;
      SIZE_16: aligned = req_addr[3:0] == 4'd0;
      default: aligned = 1'b0;
    endcase
  end

  assign malformed = is_store ? req_be == '0 : !(size_ok && aligned);

  always_comb begin
    if (malformed) begin
      status = HST_MALFORMED;
    end else if (!mapped) begin
      status = HST_UNMAPPED;
    end else begin
      status = HST_OK;
    end
  end

  // stage registers
  // a store that fails is dropped here, after its event is raised
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      xreq_valid <= 1'b0;
      ev_request.valid <= 1'b0;
    end else begin
      xreq_valid <= req_valid && !(is_store && status != HST_OK);
      ev_request.valid <= req_valid && status != HST_OK;
    end
  end

  always_ff @(posedge clk) begin
    xreq.atomic <= !is_store;
    xreq.status <= status;
    xreq.opcode <= req_opcode;
    xreq.size <= req_size;
    xreq.host_tag <= req_tag;
    xreq.dest <= node_dest[1];
    xreq.addr <= {node_page[1], req_addr[11:0]};
    xreq.data <= req_data;
    xreq.be <= req_be;
    ev_request.class_code <= malformed ? EV_MALFORMED : EV_UNMAPPED;
    ev_request.info <= {10'd0, req_opcode, req_tag};
  end

  // line and destination copies
  // each copy drives the comparators and line registers of one group of
  // tracker entries, and is kept so that synthesis does not merge the copies
  for (genvar c = 0; c < MATCH_COPIES; c++) begin : g_copy
    logic [LINE_W-1:0] line_copy;
    logic [DEST_W-1:0] dest_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      line_copy <= {node_page[1], req_addr[11:6]};
      dest_copy <= node_dest[1];
    end

    assign match_line[c] = line_copy;
    assign match_dest[c] = dest_copy;
  end

endmodule
