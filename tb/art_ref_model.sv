package art_ref_model;

  // opcodes
  localparam logic [3:0] OPCODE_STORE = 4'd0;
  localparam logic [3:0] OPCODE_ADD   = 4'd1;
  localparam logic [3:0] OPCODE_SWAP  = 4'd2;
  localparam logic [3:0] OPCODE_AND   = 4'd3;
  localparam logic [3:0] OPCODE_OR    = 4'd4;
  localparam logic [3:0] OPCODE_XOR   = 4'd5;
  localparam logic [3:0] OPCODE_SMAX  = 4'd6;
  localparam logic [3:0] OPCODE_SMIN  = 4'd7;
  localparam logic [3:0] OPCODE_UMAX  = 4'd8;
  localparam logic [3:0] OPCODE_UMIN  = 4'd9;
  localparam logic [3:0] OPCODE_CAS   = 4'd10;

  // host reply status
  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_TARGET    = 2'd1;
  localparam logic [1:0] STATUS_UNMAPPED  = 2'd2;
  localparam logic [1:0] STATUS_MALFORMED = 2'd3;

  // ring response status
  localparam logic [1:0] RING_OK         = 2'd0;
  localparam logic [1:0] RING_BUSY       = 2'd1;
  localparam logic [1:0] RING_CORE_RESET = 2'd2;
  localparam logic [1:0] RING_DECODE     = 2'd3;

  // event classes, and the drop counter index
  localparam int CLASS_UNMAPPED  = 1;
  localparam int CLASS_MALFORMED = 2;
  localparam int CLASS_TARGET    = 3;
  localparam int CLASS_DUPLICATE = 4;
  localparam int CLASS_LINK      = 5;
  localparam int COUNTER_DROP    = 6;

  // event sources, in queue order for one cycle
  localparam int SOURCE_LINK    = 0;
  localparam int SOURCE_REPLY   = 1;
  localparam int SOURCE_REQUEST = 2;

  // register map
  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL      = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
  localparam logic [11:0] ADDRESS_EVENT_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_FIRST_ERROR  = 12'h014;
  localparam logic [11:0] ADDRESS_EVENT_QUEUE  = 12'h018;
  localparam logic [11:0] ADDRESS_COUNT_BASE   = 12'h020;
  localparam logic [11:0] ADDRESS_RANGE_BASE   = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4844_4152;

  localparam int TRACKER_DEPTH = 48;
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic [3:0]   opcode;
    logic [51:0]  addr;
    logic [1:0]   size;
    logic [9:0]   tag;
    logic [255:0] data;
    logic [31:0]  be;
  } host_request_t;

  typedef struct packed {
    logic [3:0]   opcode;
    logic         retry;
    logic [7:0]   tag;
    logic [11:0]  dest;
    logic [51:0]  addr;
    logic [1:0]   size;
    logic [255:0] data;
    logic [31:0]  be;
    logic         last;
  } flit_t;

  // operand rules

  function automatic int operand_bytes(logic [1:0] size);
    return 4 << size;
  endfunction

  function automatic bit is_atomic(logic [3:0] opcode);
    return opcode != OPCODE_STORE;
  endfunction

  function automatic bit size_allowed(logic [3:0] opcode, logic [1:0] size);
    if (opcode == OPCODE_SWAP) return size <= 2'd2;
    return size <= 2'd1;
  endfunction

  function automatic logic [1:0] check_format(host_request_t request);
    int bytes;
    if (request.opcode > OPCODE_CAS) return STATUS_MALFORMED;
    if (request.opcode == OPCODE_STORE) return (request.be == '0) ? STATUS_MALFORMED : STATUS_OK;
    if (!size_allowed(request.opcode, request.size)) return STATUS_MALFORMED;
    bytes = operand_bytes(request.size);
    if ((request.addr[4:0] & 5'(bytes - 1)) != 5'd0) return STATUS_MALFORMED;
    return STATUS_OK;
  endfunction

  function automatic logic [31:0] atomic_enables(logic [3:0] opcode, logic [1:0] size, logic [4:0] offset);
    int bytes;
    int window;
    logic [31:0] ones;
    bytes = operand_bytes(size);
    if (opcode == OPCODE_CAS) begin
      window = 2 * bytes;
      ones = (32'd1 << window) - 32'd1;
      return ones << (offset & 5'(~(window - 1)));
    end
    ones = (bytes >= 32) ? '1 : ((32'd1 << bytes) - 32'd1);
    return ones << offset;
  endfunction

  // one atomic applied to the 16-byte half that holds it
  function automatic logic [127:0] atomic_apply(logic [3:0] opcode, logic [1:0] size, logic [3:0] offset,
                                                logic [127:0] memory_half, logic [127:0] operand_half);
    int bytes;
    logic [127:0] mask;
    logic [127:0] sign;
    logic [127:0] old_value;
    logic [127:0] operand;
    logic [127:0] swap_value;
    logic [127:0] result;
    bytes = operand_bytes(size);
    mask = (bytes >= 16) ? '1 : ((128'd1 << (8 * bytes)) - 128'd1);
    sign = 128'd1 << (8 * bytes - 1);
    old_value = (memory_half >> (8 * offset)) & mask;
    operand = (operand_half >> (8 * offset)) & mask;
    case (opcode)
      OPCODE_ADD:  result = (old_value + operand) & mask;
      OPCODE_SWAP: result = operand;
      OPCODE_AND:  result = old_value & operand;
      OPCODE_OR:   result = old_value | operand;
      OPCODE_XOR:  result = old_value ^ operand;
      OPCODE_SMAX: result = ((old_value ^ sign) >= (operand ^ sign)) ? old_value : operand;
      OPCODE_SMIN: result = ((old_value ^ sign) <= (operand ^ sign)) ? old_value : operand;
      OPCODE_UMAX: result = (old_value >= operand) ? old_value : operand;
      OPCODE_UMIN: result = (old_value <= operand) ? old_value : operand;
      OPCODE_CAS: begin
        swap_value = (operand_half >> (8 * (offset ^ 4'(bytes)))) & mask;
        result = (old_value == operand) ? swap_value : old_value;
      end
      default: result = old_value;
    endcase
    return (memory_half & ~(mask << (8 * offset))) | (result << (8 * offset));
  endfunction

  // target conventions of this bench: destinations with bit 11 set answer with an error
  function automatic logic [1:0] target_status(logic [11:0] dest);
    if (!dest[11]) return 2'd0;
    return (dest[1:0] == 2'd0) ? 2'd1 : dest[1:0];
  endfunction

  function automatic logic [511:0] line_initial(logic [57:0] key);
    logic [63:0] state;
    logic [511:0] value;
    state = {6'd0, key} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < 8; i++) begin
      state = state + 64'h9E37_79B9_7F4A_7C15;
      value[64*i +: 64] = state ^ (state >> 31) ^ (64'hBF58_476D_1CE4_E5B9 * (state >> 17));
    end
    return value;
  endfunction

  function automatic logic [511:0] byte_mask(logic [63:0] bytes);
    logic [511:0] mask;
    for (int i = 0; i < 64; i++) mask[8*i +: 8] = {8{bytes[i]}};
    return mask;
  endfunction

  function automatic logic [255:0] lane_mask(logic [31:0] enables);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++) mask[8*i +: 8] = {8{enables[i]}};
    return mask;
  endfunction

  function automatic string flit_text(flit_t flit);
    return $sformatf("tag %02h retry %0d op %0d dest %03h addr %013h size %0d be %08h last %0d data %064h",
                     flit.tag, flit.retry, flit.opcode, flit.dest, flit.addr, flit.size, flit.be, flit.last, flit.data);
  endfunction

  class range_table_model;
    logic [39:0] base [16];
    logic [39:0] limit [16];
    logic [39:0] offset [16];
    logic [11:0] dest [16];
    bit enable [16];

    function new();
      clear();
    endfunction

    function void clear();
      for (int n = 0; n < 16; n++) begin
        base[n] = '0;
        limit[n] = '0;
        offset[n] = '0;
        dest[n] = '0;
        enable[n] = 0;
      end
    endfunction

    static function bit decodes(logic [11:0] address);
      return address >= ADDRESS_RANGE_BASE && address < 12'h300 && address[1:0] == 2'd0 && address[4:2] != 3'd7;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      int n;
      n = (address - ADDRESS_RANGE_BASE) >> 5;
      case (address[4:2])
        3'd0: base[n][31:0] = data;
        3'd1: base[n][39:32] = data[7:0];
        3'd2: limit[n][31:0] = data;
        3'd3: limit[n][39:32] = data[7:0];
        3'd4: offset[n][31:0] = data;
        3'd5: offset[n][39:32] = data[7:0];
        3'd6: begin
          enable[n] = data[0];
          dest[n] = data[27:16];
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] read(logic [11:0] address);
      int n;
      n = (address - ADDRESS_RANGE_BASE) >> 5;
      case (address[4:2])
        3'd0: return base[n][31:0];
        3'd1: return {24'd0, base[n][39:32]};
        3'd2: return limit[n][31:0];
        3'd3: return {24'd0, limit[n][39:32]};
        3'd4: return offset[n][31:0];
        3'd5: return {24'd0, offset[n][39:32]};
        3'd6: return {4'd0, dest[n], 15'd0, enable[n]};
        default: return '0;
      endcase
    endfunction

    function bit lookup(logic [51:0] addr, output logic [51:0] fabric_addr, output logic [11:0] fabric_dest);
      logic [39:0] page;
      page = addr[51:12];
      fabric_addr = '0;
      fabric_dest = '0;
      for (int n = 0; n < 16; n++) begin
        if (enable[n] && base[n] <= page && page <= limit[n]) begin
          fabric_addr = {page + offset[n], addr[11:0]};
          fabric_dest = dest[n];
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  localparam longint OPEN_WINDOW = 64'h3FFF_FFFF_FFFF_FFFF;

  // an event enters the record between key and latest; latest stays open while a request may wait at the host input
  class event_entry;
    int class_code;
    logic [23:0] info;
    longint key;
    longint latest;
    int source;
    bit dropped;

    function logic [31:0] word();
      return {4'(class_code), 4'd0, info};
    endfunction
  endclass

  class event_model;
    int latency [3];
    int tolerance = 3;
    bit revision_b0;
    event_entry pending [$];
    event_entry queue [$];
    logic [31:0] popped_early [$];
    event_entry history [$];
    logic [31:0] counters [7];
    bit counter_known [7];
    bit first_valid;
    bit first_known;
    event_entry first;
    bit drop_flag;
    bit drop_known;
    longint drop_clear_high;
    bit queue_ambiguous;
    longint last_key;
    int open_count;

    function new();
      latency[SOURCE_LINK] = 2;
      latency[SOURCE_REPLY] = 3;
      latency[SOURCE_REQUEST] = 3;
      clear();
    endfunction

    function void clear();
      pending.delete();
      queue.delete();
      history.delete();
      popped_early.delete();
      for (int i = 0; i < 7; i++) begin
        counters[i] = '0;
        counter_known[i] = 1;
      end
      first_valid = 0;
      first_known = 1;
      first = null;
      drop_flag = 0;
      drop_known = 1;
      drop_clear_high = -1000;
      queue_ambiguous = 0;
      last_key = -1000;
      open_count = 0;
    endfunction

    function void add(int class_code, logic [23:0] info, longint port_cycle, int source, bit exact = 1);
      event_entry entry;
      int position;
      entry = new;
      entry.class_code = class_code;
      entry.info = info;
      entry.source = source;
      entry.key = port_cycle + latency[source];
      entry.latest = exact ? entry.key : OPEN_WINDOW;
      if (!exact) open_count++;
      position = pending.size();
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].key > entry.key || (pending[i].key == entry.key && pending[i].source > source)) begin
          position = i;
          break;
        end
      end
      pending.insert(position, entry);
    endfunction

    // events whose record cycle has come
    function void commit(longint now);
      while (pending.size() > 0 && pending[0].key <= now) begin
        event_entry entry;
        entry = pending.pop_front();
        counters[entry.class_code]++;
        if (entry.word() inside {popped_early}) begin
          foreach (popped_early[i]) if (popped_early[i] == entry.word()) begin
            popped_early.delete(i);
            break;
          end
          if (first_known && !first_valid) begin
            first_valid = 1;
            first = entry;
          end
          history.push_back(entry);
          continue;
        end
        if (queue.size() < QUEUE_DEPTH) begin
          queue.push_back(entry);
        end else begin
          entry.dropped = 1;
          counters[COUNTER_DROP]++;
          drop_flag = 1;
          if (entry.key - tolerance > drop_clear_high) drop_known = 1;
          foreach (queue[i]) if (overlap(queue[i], entry)) queue_ambiguous = 1;
        end
        if (first_known && !first_valid) begin
          first_valid = 1;
          first = entry;
        end
        history.push_back(entry);
        if (entry.latest != OPEN_WINDOW && entry.latest > last_key) last_key = entry.latest;
      end
      while (history.size() > 0 && history[0].key < now - 4000 && history[0].latest < now - 4000) void'(history.pop_front());
    endfunction

    // open windows close once the tracker has had room again
    function void close_open(longint limit);
      if (open_count == 0) return;
      foreach (pending[i]) if (pending[i].latest == OPEN_WINDOW) pending[i].latest = (limit > pending[i].key) ? limit : pending[i].key;
      foreach (history[i]) begin
        if (history[i].latest == OPEN_WINDOW) begin
          history[i].latest = (limit > history[i].key) ? limit : history[i].key;
          if (history[i].latest > last_key) last_key = history[i].latest;
        end
      end
      open_count = 0;
    endfunction

    // two events of different sources whose order in the record is open
    function bit overlap(event_entry a, event_entry b);
      if (a.source == b.source) return 0;
      return a.latest + tolerance >= b.key && b.latest + tolerance >= a.key;
    endfunction

    function bit quiet(longint low, longint high);
      if (open_count != 0 || last_key >= low - tolerance) return 0;
      foreach (pending[i]) if (pending[i].key <= high + tolerance) return 0;
      return 1;
    endfunction

    function bit empty_pending();
      return pending.size() == 0;
    endfunction

    // counter value at a past cycle: the least counts only events surely recorded by then
    function logic [31:0] counter_at(int index, longint cycle, bit least);
      logic [31:0] value;
      value = counters[index];
      foreach (history[i]) begin
        if ((least ? history[i].latest : history[i].key) > cycle) begin
          if (index == COUNTER_DROP && history[i].dropped) value--;
          if (index == history[i].class_code) value--;
        end
      end
      return value;
    endfunction

    function logic [31:0] status_word();
      return {28'd0, revision_b0 && drop_flag, queue.size() == QUEUE_DEPTH, queue.size() != 0, first_valid};
    endfunction

    function bit irq_source();
      return first_valid || queue.size() != 0 || (revision_b0 && drop_flag);
    endfunction
  endclass

  class operation;
    int unsigned id;
    bit atomic;
    host_request_t request;
    logic [1:0] format_status;
    logic [11:0] dest;
    logic [51:0] fabric_addr;
    logic [57:0] line_key;
    logic [63:0] bytes;
    logic [511:0] line_data;
    logic [1:0] status;
    logic [255:0] old_data;
    longint accept_cycle;
    longint issue_cycle;
    longint answer_cycle;
    bit answered;
    bit issued;
    bit waited;
    bit prompt;
    int slot;
  endclass

  class line_state;
    operation waiting [$];
    operation optional [$];
    bit busy;
    logic [7:0] busy_tag;
    longint answer_cycle;
  endclass

  class issue_record;
    logic [7:0] tag;
    logic [57:0] line_key;
    operation operations [$];
    flit_t flits [$];
    bit atomic;
    bit answered;
    bit replay_pending;
    bit answered_in_replay;
    longint issue_cycle;
    longint answer_cycle;
  endclass

  class art_reference;
    range_table_model ranges;
    event_model events;
    logic [511:0] memory [logic [57:0]];
    line_state lines [logic [57:0]];
    operation host_expected [$];
    issue_record issued [int];
    issue_record answered_recently [$];
    bit slot_busy [64];
    int slot_epoch [64];
    int unsigned next_id;
    int pending_replays;
    bit irq_enable;
    bit irq_known;
    longint link_error_cycle;
    int incomplete;
    int incomplete_trace [$];
    operation recent_accepts [$];
    int combined_stores;
    int required_combines;

    function new();
      ranges = new;
      events = new;
      reset();
    endfunction

    function void reset();
      ranges.clear();
      events.clear();
      lines.delete();
      host_expected.delete();
      issued.delete();
      answered_recently.delete();
      for (int s = 0; s < 64; s++) begin
        slot_busy[s] = 0;
        slot_epoch[s] = 0;
      end
      pending_replays = 0;
      irq_enable = 0;
      irq_known = 1;
      link_error_cycle = -1000;
      incomplete = 0;
      incomplete_trace.delete();
      recent_accepts.delete();
    endfunction

    // a request reaches the line match two cycles after acceptance only while the tracker has room, which the
    // count of incomplete requests shows from four cycles before acceptance to the match
    function bit tracker_roomy(int count);
      return count <= TRACKER_DEPTH - 8;
    endfunction

    function void end_cycle(longint now);
      incomplete_trace.push_back(incomplete);
      if (incomplete_trace.size() > 8) void'(incomplete_trace.pop_front());
      foreach (recent_accepts[i]) if (!tracker_roomy(incomplete)) recent_accepts[i].prompt = 0;
      while (recent_accepts.size() != 0 && recent_accepts[0].accept_cycle <= now - 2) void'(recent_accepts.pop_front());
    endfunction

    function logic [511:0] line_value(logic [57:0] key);
      if (!memory.exists(key)) memory[key] = line_initial(key);
      return memory[key];
    endfunction

    function bit idle();
      foreach (lines[key]) if (lines[key].waiting.size() != 0 || lines[key].busy) return 0;
      return host_expected.size() == 0 && issued.size() == 0;
    endfunction

    function int waiting_count();
      int count;
      count = 0;
      foreach (lines[key]) count += lines[key].waiting.size();
      return count;
    endfunction

    function longint oldest_waiting();
      longint oldest;
      oldest = -1;
      foreach (lines[key]) begin
        if (lines[key].waiting.size() != 0 && (oldest < 0 || lines[key].waiting[0].accept_cycle < oldest))
          oldest = lines[key].waiting[0].accept_cycle;
      end
      return oldest;
    endfunction

    // host acceptance

    function operation accept(host_request_t request, longint now);
      operation op;
      logic [511:0] line;
      logic [127:0] half;
      int half_index;
      op = new;
      op.id = next_id++;
      op.request = request;
      op.atomic = is_atomic(request.opcode);
      op.accept_cycle = now;
      op.slot = -1;
      op.prompt = 1;
      for (int i = incomplete_trace.size() - 4; i < incomplete_trace.size(); i++)
        if (i >= 0 && !tracker_roomy(incomplete_trace[i])) op.prompt = 0;
      recent_accepts.push_back(op);
      op.format_status = check_format(request);
      if (op.format_status == STATUS_OK && !ranges.lookup(request.addr, op.fabric_addr, op.dest))
        op.format_status = STATUS_UNMAPPED;
      if (op.format_status != STATUS_OK) begin
        events.add(op.format_status == STATUS_MALFORMED ? CLASS_MALFORMED : CLASS_UNMAPPED,
                   {10'd0, request.opcode, request.tag}, now, SOURCE_REQUEST, incomplete < TRACKER_DEPTH - 4);
        if (op.atomic) begin
          op.status = op.format_status;
          op.old_data = '0;
          op.answered = 1;
          op.answer_cycle = now;
          host_expected.push_back(op);
          incomplete++;
        end
        return op;
      end
      incomplete++;
      op.line_key = {op.dest, op.fabric_addr[51:6]};
      line = line_value(op.line_key);
      if (op.atomic) begin
        half_index = {request.addr[5], request.addr[4]};
        half = line[128*half_index +: 128];
        if (target_status(op.dest) == 2'd0) begin
          line[128*half_index +: 128] = atomic_apply(request.opcode, request.size, request.addr[3:0], half,
                                                     request.data[128*request.addr[4] +: 128]);
          op.status = STATUS_OK;
          op.old_data = '0;
          op.old_data[128*request.addr[4] +: 128] = half;
        end else begin
          op.status = STATUS_TARGET;
          op.old_data = '0;
        end
        host_expected.push_back(op);
      end else begin
        op.bytes = request.addr[5] ? {request.be, 32'd0} : {32'd0, request.be};
        op.line_data = request.addr[5] ? {request.data, 256'd0} : {256'd0, request.data};
        if (target_status(op.dest) == 2'd0)
          line = (line & ~byte_mask(op.bytes)) | (op.line_data & byte_mask(op.bytes));
      end
      memory[op.line_key] = line;
      if (!lines.exists(op.line_key)) lines[op.line_key] = new;
      op.waited = lines[op.line_key].busy || lines[op.line_key].waiting.size() != 0;
      lines[op.line_key].waiting.push_back(op);
      return op;
    endfunction

    // fabric requests

    function string check_atomic_flit(operation op, flit_t flit);
      logic [255:0] data;
      data = '0;
      data[128*op.request.addr[4] +: 128] = op.request.data[128*op.request.addr[4] +: 128];
      if (flit.opcode !== op.request.opcode) return "atomic flit opcode";
      if (flit.dest !== op.dest) return "atomic flit destination";
      if (flit.addr !== op.fabric_addr) return "atomic flit address";
      if (flit.size !== op.request.size) return "atomic flit size";
      if (flit.be !== atomic_enables(op.request.opcode, op.request.size, op.request.addr[4:0])) return "atomic flit byte enables";
      if (flit.data !== data) return "atomic flit data";
      if (flit.last !== 1'b1) return "atomic flit last";
      return "";
    endfunction

    function string check_request(flit_t flits [$], longint now, bit pre_error, longint answer_window);
      flit_t first;
      logic [7:0] tag;
      int slot;
      logic [57:0] key;
      line_state line;
      issue_record record;
      operation head;
      string message;
      first = flits[0];
      tag = first.tag;
      slot = int'(tag[5:0]);
      key = {first.dest, first.addr[51:6]};

      // reissues
      if (first.retry) begin
        if (issued.exists(tag)) begin
          record = issued[tag];
          if (!record.replay_pending) return $sformatf("reissue of tag %02h without a link error since it was sent", tag);
          if (record.flits.size() != flits.size()) return $sformatf("reissue of tag %02h has %0d flits, first issue had %0d", tag, flits.size(), record.flits.size());
          foreach (flits[i]) begin
            flit_t expected;
            expected = record.flits[i];
            expected.retry = 1'b1;
            if (flits[i] !== expected)
              return $sformatf("reissue differs from first issue: got %s expected %s", flit_text(flits[i]), flit_text(expected));
          end
          record.replay_pending = 0;
          pending_replays--;
          return "";
        end
        foreach (answered_recently[i]) begin
          if (answered_recently[i].tag == tag && answered_recently[i].answered_in_replay && answered_recently[i].answer_cycle >= now - answer_window
              && answered_recently[i].flits.size() == flits.size()) begin
            record = answered_recently[i];
            foreach (flits[j]) begin
              flit_t expected;
              expected = record.flits[j];
              expected.retry = 1'b1;
              if (flits[j] !== expected) return "late reissue differs from first issue";
            end
            return "";
          end
        end
        if (link_error_cycle < 0) return $sformatf("reissue of unknown tag %02h with no link error", tag);
      end else begin
        if (issued.exists(tag)) return $sformatf("new request reuses outstanding tag %02h", tag);
        if (pending_replays > 0 && !pre_error) return $sformatf("new request %02h sent while %0d reissues wait", tag, pending_replays);
      end
      if (slot >= TRACKER_DEPTH) return $sformatf("tag %02h names a slot beyond the tracker", tag);
      if (slot_busy[slot] && !issued.exists(tag)) return $sformatf("slot %0d reused before its request completed", slot);
      // the epoch starts at 0 after a core reset and steps once for each request that the slot sends, so an
      // atomic answered with an error in between leaves no gap
      if (int'(tag[7:6]) != (slot_epoch[slot] + 1) % 4)
        return $sformatf("slot %0d sends epoch %0d after epoch %0d", slot, tag[7:6], slot_epoch[slot]);

      // the request must be the oldest waiting one on its line
      if (!lines.exists(key) || lines[key].waiting.size() + lines[key].optional.size() == 0)
        return $sformatf("no accepted request waits for %s", flit_text(first));
      line = lines[key];
      if (line.busy) return $sformatf("line %015h sent while tag %02h is unanswered", key, line.busy_tag);
      if (line.waiting.size() == 0 && first.opcode != OPCODE_STORE) return $sformatf("no accepted request waits for %s", flit_text(first));
      head = (line.optional.size() != 0 && first.opcode == OPCODE_STORE) ? line.optional[0] : line.waiting[0];
      record = new;
      record.tag = tag;
      record.line_key = key;
      record.issue_cycle = now;
      record.flits = flits;
      if (head.atomic) begin
        if (flits.size() != 1) return "atomic sent as two flits";
        message = check_atomic_flit(head, first);
        if (message != "") return {message, ": ", flit_text(first)};
        line.optional.delete();
        record.operations.push_back(line.waiting.pop_front());
        record.atomic = 1;
        head.slot = slot;
        head.issued = 1;
        head.issue_cycle = now;
      end else begin
        logic [63:0] group_bytes;
        logic [511:0] group_data;
        logic [63:0] union_bytes;
        logic [511:0] merged;
        operation candidates [$];
        int count;
        int best;
        int least;
        int required;
        group_bytes = '0;
        group_data = '0;
        foreach (flits[i]) begin
          flit_t flit;
          flit = flits[i];
          if (flit.opcode !== OPCODE_STORE || flit.size !== 2'd3) return {"store flit opcode or size: ", flit_text(flit)};
          if (flit.addr[4:0] !== 5'd0) return {"store flit address low bits: ", flit_text(flit)};
          if (flit.be == '0) return {"store flit without bytes: ", flit_text(flit)};
          if ((flit.data & ~lane_mask(flit.be)) != '0) return {"store flit lanes without enable not zero: ", flit_text(flit)};
          if (flits.size() == 2 && flit.addr[5] !== 1'(i)) return "two-flit store halves out of order";
          if (flit.last !== 1'(i == flits.size() - 1)) return {"store flit last: ", flit_text(flit)};
          if (flit.addr[51:6] !== first.addr[51:6] || flit.dest !== first.dest || flit.tag !== first.tag) return "two-flit store fields differ";
          if (flit.addr[5]) begin
            group_bytes[63:32] = flit.be;
            group_data[511:256] = flit.data;
          end else begin
            group_bytes[31:0] = flit.be;
            group_data[255:0] = flit.data;
          end
        end
        if (flits.size() == 1 && group_bytes[63:32] != '0 && group_bytes[31:0] != '0) return "store with both halves sent as one flit";
        // stores that the last request may or may not have carried come first
        candidates = line.optional;
        foreach (line.waiting[i]) candidates.push_back(line.waiting[i]);
        for (int attempt = 0; attempt < 2; attempt++) begin
          union_bytes = '0;
          merged = '0;
          best = 0;
          least = 0;
          required = 1;
          count = 0;
          foreach (candidates[i]) begin
            operation candidate;
            candidate = candidates[i];
            if (candidate.atomic) break;
            union_bytes |= candidate.bytes;
            merged = (merged & ~byte_mask(candidate.bytes)) | (candidate.line_data & byte_mask(candidate.bytes));
            count = i + 1;
            // a store that reached the match while the head still waited behind its line cannot miss the combine
            if (i > 0 && candidates[0].waited && candidate.prompt && candidate.accept_cycle + 4 < line.answer_cycle) required = count;
            if (union_bytes == group_bytes && ((merged ^ group_data) & byte_mask(group_bytes)) == '0) begin
              best = count;
              if (least == 0) least = count;
            end
          end
          if (best != 0 || line.optional.size() == 0) break;
          candidates = line.waiting;
          line.optional.delete();
        end
        if (best == 0)
          return $sformatf("store flits match no run of waiting stores on their line (%0d waiting): %s", line.waiting.size(), flit_text(first));
        if (best < required)
          return $sformatf("store tag %02h carries %0d stores, but %0d arrived while it could not be selected (accepted at %0d and %0d, line answered at %0d)",
                           tag, best, required, candidates[0].accept_cycle, candidates[required - 1].accept_cycle, line.answer_cycle);
        combined_stores += best - 1;
        required_combines += required - 1;
        for (int i = 0; i < best; i++) begin
          operation taken;
          if (line.optional.size() != 0) begin
            taken = line.optional.pop_front();
            incomplete++;
          end else begin
            taken = line.waiting.pop_front();
          end
          taken.slot = slot;
          taken.issued = 1;
          taken.issue_cycle = now;
          record.operations.push_back(taken);
        end
        line.optional.delete();
        for (int i = least; i < best; i++) line.optional.push_back(record.operations[i]);
      end
      line.busy = 1;
      line.busy_tag = tag;
      issued[tag] = record;
      slot_busy[slot] = 1;
      slot_epoch[slot] = int'(tag[7:6]);
      if (pre_error || first.retry) begin
        if (pre_error) begin
          record.replay_pending = 1;
          pending_replays++;
        end
      end
      return "";
    endfunction

    // fabric replies; returns 1 when the reply is taken
    function bit reply(logic [7:0] tag, logic [1:0] status, longint now, output issue_record record);
      record = null;
      if (issued.exists(tag)) begin
        record = issued[tag];
        issued.delete(tag);
        record.answered = 1;
        record.answer_cycle = now;
        if (record.replay_pending) begin
          record.replay_pending = 0;
          record.answered_in_replay = 1;
          pending_replays--;
        end
        lines[record.line_key].busy = 0;
        lines[record.line_key].answer_cycle = now;
        if (lines[record.line_key].waiting.size() == 0 && lines[record.line_key].optional.size() == 0) lines.delete(record.line_key);
        if (status != 2'd0) events.add(CLASS_TARGET, {14'd0, status, tag}, now, SOURCE_REPLY);
        foreach (record.operations[i]) begin
          record.operations[i].answered = 1;
          record.operations[i].answer_cycle = now;
          if (!record.operations[i].atomic) incomplete--;
        end
        if (!record.atomic) slot_busy[int'(tag[5:0])] = 0;
        answered_recently.push_back(record);
        while (answered_recently.size() > 64) void'(answered_recently.pop_front());
        return 1;
      end
      events.add(CLASS_DUPLICATE, {14'd0, status, tag}, now, SOURCE_REPLY);
      return 0;
    endfunction

    function void link_error(logic [1:0] code, longint now);
      link_error_cycle = now;
      events.add(CLASS_LINK, {22'd0, code}, now, SOURCE_LINK);
      foreach (issued[tag]) begin
        if (!issued[tag].replay_pending) begin
          issued[tag].replay_pending = 1;
          pending_replays++;
        end
      end
    endfunction

    // host replies
    function string host_reply(logic [9:0] tag, logic [1:0] status, logic [255:0] data, longint now);
      operation op;
      if (host_expected.size() == 0)
        return $sformatf("host reply tag %03h status %0d with no atomic outstanding", tag, status);
      op = host_expected[0];
      if (!op.answered)
        return $sformatf("host reply tag %03h before the fabric answered atomic tag %03h", tag, op.request.tag);
      void'(host_expected.pop_front());
      incomplete--;
      if (op.slot >= 0) slot_busy[op.slot] = 0;
      if (tag !== op.request.tag || status !== op.status || data !== op.old_data)
        return $sformatf("host reply tag %03h status %0d data %064h, expected tag %03h status %0d data %064h (opcode %0d addr %013h size %0d)",
                         tag, status, data, op.request.tag, op.status, op.old_data, op.request.opcode, op.request.addr, op.request.size);
      return "";
    endfunction

    // registers

    function bit decodes(logic [11:0] address);
      if (address[1:0] != 2'd0) return 0;
      if (address == ADDRESS_ID || address == ADDRESS_CONTROL || address == ADDRESS_STATUS) return 1;
      if (address == ADDRESS_EVENT_STATUS || address == ADDRESS_FIRST_ERROR || address == ADDRESS_EVENT_QUEUE) return 1;
      if (address >= ADDRESS_COUNT_BASE && address <= 12'h034) return 1;
      return range_table_model::decodes(address);
    endfunction

    // a register read answered over [low, high] core cycles
    function string check_read(logic [11:0] address, logic [1:0] status, logic [31:0] data, longint low, longint high,
                               int credits, bit core_idle);
      bit quiet;
      quiet = events.quiet(low, high);
      if (!decodes(address)) begin
        if (status != RING_DECODE || data != '0) return $sformatf("read %03h: status %0d data %08h, expected DECODE and 0", address, status, data);
        return "";
      end
      if (status != RING_OK) return $sformatf("read %03h: status %0d, expected OK", address, status);
      if (address == ADDRESS_ID) begin
        if (data != ID_VALUE) return $sformatf("ID reads %08h", data);
      end else if (address == ADDRESS_CONTROL) begin
        if (irq_known && data != {31'd0, irq_enable}) return $sformatf("CONTROL reads %08h, expected %08h", data, {31'd0, irq_enable});
        if (data[31:1] != '0) return $sformatf("CONTROL reads %08h", data);
        irq_enable = data[0];
        irq_known = 1;
      end else if (address == ADDRESS_STATUS) begin
        if (data[31:24] != '0 || data[15:14] != '0) return $sformatf("STATUS reads %08h, unused bits set", data);
        if (data[7:0] > TRACKER_DEPTH || data[23:16] > TRACKER_DEPTH) return $sformatf("STATUS reads %08h beyond the tracker", data);
        if (core_idle && data != {16'd0, 8'(credits), 8'd0})
          return $sformatf("STATUS reads %08h when idle, expected %08h (credits held %0d)", data, {16'd0, 8'(credits), 8'd0}, credits);
      end else if (address == ADDRESS_EVENT_STATUS) begin
        logic [3:0] known;
        if (data[31:4] != '0 || (!events.revision_b0 && data[3])) return $sformatf("EVENT_STATUS reads %08h, unused bits set", data);
        known = {events.drop_known, 2'b11, events.first_known};
        if (quiet && ((data[3:0] ^ events.status_word()[3:0]) & known) != '0)
          return $sformatf("EVENT_STATUS reads %08h, expected %08h (known bits %04b)", data, events.status_word(), known);
        if (quiet && !events.first_known && !data[0]) begin
          events.first_valid = 0;
          events.first_known = 1;
        end
        if (quiet && !events.drop_known) begin
          events.drop_flag = data[3];
          events.drop_known = 1;
        end
      end else if (address == ADDRESS_FIRST_ERROR) begin
        if (quiet && events.first_known) begin
          logic [31:0] expected;
          expected = events.first_valid ? events.first.word() : 32'd0;
          if (data != expected && !near_first(data)) return $sformatf("FIRST_ERROR reads %08h, expected %08h", data, expected);
          if (data != expected) events.first = find_entry(data);
        end
        if (quiet && !events.first_known) begin
          events.first_known = 1;
          events.first_valid = data != 0;
          if (data != 0) begin
            events.first = find_entry(data);
            if (events.first == null) return $sformatf("FIRST_ERROR reads %08h, which is no event seen", data);
          end
        end
      end else if (address == ADDRESS_EVENT_QUEUE) begin
        return pop_queue(data, quiet);
      end else if (address >= ADDRESS_COUNT_BASE && address <= 12'h034) begin
        int index;
        logic [31:0] lowest;
        logic [31:0] highest;
        index = ((address - ADDRESS_COUNT_BASE) >> 2) + 1;
        if (!events.counter_known[index]) begin
          if (quiet) begin
            events.counters[index] = data;
            events.counter_known[index] = 1;
          end
          return "";
        end
        lowest = events.counter_at(index, low - events.tolerance, 1);
        highest = events.counter_at(index, high + events.tolerance, 0);
        if (index == COUNTER_DROP && events.queue_ambiguous) lowest = 0;
        if (data < lowest || data > highest)
          return $sformatf("counter %03h reads %0d, expected %0d to %0d", address, data, lowest, highest);
      end else begin
        logic [31:0] expected;
        expected = ranges.read(address);
        if (data != expected) return $sformatf("range register %03h reads %08h, expected %08h", address, data, expected);
      end
      return "";
    endfunction

    // the captured event may be any that no other event surely preceded
    function bit near_first(logic [31:0] data);
      int start;
      if (events.first == null) return 0;
      start = -1;
      foreach (events.history[i]) if (events.history[i] == events.first) start = i;
      if (start < 0) return 0;
      for (int i = start; i < events.history.size(); i++) begin
        bit blocked;
        blocked = 0;
        for (int j = start; j < i; j++) if (!events.overlap(events.history[j], events.history[i])) blocked = 1;
        if (blocked) return 0;
        if (events.history[i].word() == data) return 1;
      end
      return 0;
    endfunction

    function event_entry find_entry(logic [31:0] data);
      foreach (events.history[i]) if (events.history[i].word() == data) return events.history[i];
      return null;
    endfunction

    // a pop takes the head; events within the tolerance of the head may be in either order
    function string pop_queue(logic [31:0] data, bit quiet);
      // during events the pop is only accounted for: it took the matching entry, or nothing when it read 0
      if (!quiet) begin
        if (data == 0) return "";
        foreach (events.queue[i]) if (events.queue[i].word() == data) begin
          events.queue.delete(i);
          return "";
        end
        foreach (events.pending[i]) if (events.pending[i].word() == data) begin
          events.popped_early.push_back(data);
          return "";
        end
        events.queue_ambiguous = 1;
        return "";
      end
      // which events an overflow kept is open while their order is; resynchronise at the empty queue
      if (events.queue_ambiguous) begin
        if (data == 0) begin
          events.queue.delete();
          events.queue_ambiguous = 0;
        end else if (events.queue.size() != 0) begin
          void'(events.queue.pop_front());
        end
        return "";
      end
      if (events.queue.size() == 0) begin
        if (data != 0) return $sformatf("EVENT_QUEUE reads %08h, expected empty", data);
        return "";
      end
      foreach (events.queue[i]) begin
        bit blocked;
        blocked = 0;
        for (int j = 0; j < i; j++) if (!events.overlap(events.queue[j], events.queue[i])) blocked = 1;
        if (blocked) break;
        if (events.queue[i].word() == data) begin
          events.queue.delete(i);
          return "";
        end
      end
      return $sformatf("EVENT_QUEUE reads %08h, expected %08h (%0d queued)", data, events.queue[0].word(), events.queue.size());
    endfunction

    // a register write answered over [low, high]
    function string apply_write(logic [11:0] address, logic [31:0] data, logic [1:0] status, longint low, longint high);
      bit quiet;
      quiet = events.quiet(low, high);
      if (!decodes(address)) begin
        if (status != RING_DECODE) return $sformatf("write %03h: status %0d, expected DECODE", address, status);
        return "";
      end
      if (status != RING_OK) return $sformatf("write %03h: status %0d, expected OK", address, status);
      if (address == ADDRESS_CONTROL) begin
        irq_enable = data[0];
        irq_known = 1;
      end else if (address == ADDRESS_EVENT_STATUS) begin
        if (data[0]) begin
          if (quiet) events.first_valid = 0;
          else events.first_known = 0;
        end
        // a drop near the clear may be recorded before or after it
        if (data[3] && events.revision_b0) begin
          if (quiet) begin
            events.drop_flag = 0;
          end else begin
            events.drop_known = 0;
            events.drop_clear_high = high;
          end
        end
      end else if (address >= ADDRESS_COUNT_BASE && address <= 12'h034) begin
        int index;
        index = ((address - ADDRESS_COUNT_BASE) >> 2) + 1;
        if (quiet) events.counters[index] = '0;
        else events.counter_known[index] = 0;
      end else if (range_table_model::decodes(address)) begin
        ranges.write(address, data);
      end
      return "";
    endfunction

  endclass

endpackage
