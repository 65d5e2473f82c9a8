package art_fabric_model;

  import art_ref_model::*;

  typedef class target_request;

  class fabric_reply;
    target_request request;
    longint due;
    logic [7:0] tag;
    logic [1:0] status;
    logic [255:0] data;
    bit original;
    bit held;
  endclass

  class target_request;
    logic [7:0] tag;
    flit_t flits [$];
    bit applied;
    logic [1:0] status;
    logic [255:0] data;
    bit awaiting_retry;
    longint receive_cycle;
    longint reply_cycle;
  endclass

  class art_fabric_partner;
    int total_credits = 32;
    int regrant_credits = -1;
    int round_trip = 24;
    int jitter = 0;
    int credit_delay = 2;
    int credit_jitter;
    int credit_interval = 1;
    int grant_delay = 3;
    int retrain_cycles = 12;
    int duplicate_percent = 0;
    int loss_percent = 50;
    int late_reply_percent = 0;
    bit hold_replies;
    bit keep_held;
    bit auto_return = 1;
    int owed;
    int new_reserve;

    // a target that keeps every record for record_lifetime cycles after its reply and answers any retry of the
    // tag from it, however old the retried request is
    bit keep_records;
    int record_lifetime;
    int applications [logic [57:0]];

    int balance;
    longint credit_due [$];
    longint last_return;
    target_request outstanding [int];
    target_request saved [int];
    fabric_reply replies [$];
    flit_t first_flit;
    bit first_waiting;
    longint first_cycle;
    logic [511:0] memory [logic [57:0]];
    bit in_reset;
    longint reset_rise;
    longint link_cycle;
    longint link_due;
    logic [1:0] link_code;
    bit return_discard;
    string error;

    function new();
      link_cycle = -1000;
      link_due = -1;
      reset_rise = 0;
      last_return = -1000;
    endfunction

    function logic [511:0] line_value(logic [57:0] key);
      if (!memory.exists(key)) memory[key] = line_initial(key);
      return memory[key];
    endfunction

    function bit idle();
      return outstanding.size() == 0 && replies.size() == 0 && credit_due.size() == 0 && !first_waiting;
    endfunction

    function int pending_original_replies();
      int count;
      count = 0;
      foreach (replies[i]) if (replies[i].original) count++;
      return count;
    endfunction

    // core reset seen at this edge
    function void core_reset(longint now);
      in_reset = 1;
      balance = 0;
      credit_due.delete();
      outstanding.delete();
      saved.delete();
      replies.delete();
      first_waiting = 0;
      link_due = -1;
    endfunction

    function void core_release(longint now);
      in_reset = 0;
      reset_rise = now;
      for (int i = 0; i < total_credits; i++) credit_due.push_back(now + grant_delay);
    endfunction

    function void grant(int count, longint now);
      for (int i = 0; i < count; i++) credit_due.push_back(now);
    endfunction

    function bit pre_error(longint now);
      return now >= link_cycle + 1 && now <= link_cycle + 2;
    endfunction

    // one flit sampled at this edge; a whole request comes back in group
    function void receive(flit_t flit, longint now, output flit_t group [$]);
      group.delete();
      if (!pre_error(now)) begin
        if (balance <= 0) begin
          error = $sformatf("flit sent without a credit: %s", flit_text(flit));
          return;
        end

        // the count at the port never falls below the count that the select tested, so a new request must leave the
        // reserve here too
        if (!first_waiting && !flit.retry && balance < (flit.last ? 1 : 2) + new_reserve) begin
          error = $sformatf("new request sent on %0d credits, leaving fewer than %0d for reissues: %s", balance, new_reserve,
                            flit_text(flit));
          return;
        end
        balance--;
        if (auto_return && credit_jitter == 0) credit_due.push_back(now + credit_delay);
        else if (auto_return) return_later(now + credit_delay + $urandom_range(credit_jitter, 0));
        else owed++;
      end
      if (first_waiting) begin
        first_waiting = 0;
        if (first_cycle != now - 1 || flit.tag !== first_flit.tag || !flit.last || !flit.addr[5] || flit.retry !== first_flit.retry
            || flit.opcode !== first_flit.opcode || flit.size !== first_flit.size || flit.dest !== first_flit.dest) begin
          error = $sformatf("second flit of tag %02h does not follow its first: %s", first_flit.tag, flit_text(flit));
          return;
        end
        group.push_back(first_flit);
        group.push_back(flit);
      end else if (!flit.last) begin
        if (flit.opcode !== OPCODE_STORE || flit.addr[5]) begin
          error = $sformatf("first of two flits is not a low store half: %s", flit_text(flit));
          return;
        end
        first_flit = flit;
        first_waiting = 1;
        first_cycle = now;
        return;
      end else begin
        group.push_back(flit);
      end
      accept_request(group, now);
    endfunction

    // returns leave in the order of their due cycles
    function void return_later(longint due);
      int position;
      position = credit_due.size();
      while (position > 0 && credit_due[position - 1] > due) position--;
      credit_due.insert(position, due);
    endfunction

    // a first flit whose second did not follow
    function void check_first(longint now);
      if (first_waiting && now > first_cycle) begin
        first_waiting = 0;
        if (!(first_cycle >= link_cycle + 1 && first_cycle <= link_cycle + 2))
          error = $sformatf("first flit of tag %02h has no second flit", first_flit.tag);
      end
    endfunction

    function void accept_request(flit_t group [$], longint now);
      target_request request;
      int tag;
      tag = int'(group[0].tag);
      if (group[0].retry) begin
        if (outstanding.exists(tag)) begin
          if (!outstanding[tag].awaiting_retry) begin
            error = $sformatf("reissue of tag %02h with no link error since its first issue", tag);
            return;
          end
          request = new;
        end else begin
          // a reissue the target never saw must not meet the outcome of an older use of the tag
          if (!keep_records && saved.exists(tag)
              && !(saved[tag].awaiting_retry && saved[tag].reply_cycle <= now && now - saved[tag].reply_cycle <= 16))
            saved.delete(tag);
          request = new;
        end
      end else begin
        if (outstanding.exists(tag)) begin
          error = $sformatf("new request with tag %02h while that tag is outstanding", tag);
          return;
        end
        if (!keep_records && saved.exists(tag)) saved.delete(tag);
        request = new;
      end
      request.tag = group[0].tag;
      request.reply_cycle = now + 1000000;
      request.flits = group;
      request.receive_cycle = now;
      request.awaiting_retry = 0;
      outstanding[tag] = request;

      // the link discards flits from the error cycle until it grants again
      if (pre_error(now)) begin
        request.awaiting_retry = 1;
        return;
      end
      schedule(request, now);
    endfunction

    function void schedule(target_request request, longint now);
      fabric_reply reply;
      reply = new;
      reply.request = request;
      reply.tag = request.tag;
      reply.original = 1;
      reply.held = hold_replies;
      reply.due = now + round_trip - 1 + ((jitter > 0) ? $urandom_range(jitter, 0) : 0);
      replies.push_back(reply);
    endfunction

    // the target applies each tag once and keeps the outcome for a reissue
    function void apply(target_request request, longint now);
      logic [57:0] key;
      logic [511:0] line;
      flit_t flit;
      int half_index;
      int tag;
      tag = int'(request.tag);
      flit = request.flits[0];
      if (keep_records && saved.exists(tag) && saved[tag].reply_cycle <= now && now - saved[tag].reply_cycle > record_lifetime)
        saved.delete(tag);
      if (saved.exists(tag) && (!keep_records || flit.retry)) begin
        request.applied = 1;
        request.status = saved[tag].status;
        request.data = saved[tag].data;
        // a record whose reply the link lost starts its lifetime at this answer
        if (keep_records && saved[tag].reply_cycle > now) saved[tag].reply_cycle = now;
        return;
      end
      key = {flit.dest, flit.addr[51:6]};
      line = line_value(key);
      if (!applications.exists(key)) applications[key] = 0;
      applications[key]++;
      request.status = target_status(flit.dest);
      request.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (request.status == 2'd0) begin
        if (flit.opcode == OPCODE_STORE) begin
          foreach (request.flits[i]) begin
            for (int b = 0; b < 32; b++) begin
              if (request.flits[i].be[b]) line[8*(32*request.flits[i].addr[5] + b) +: 8] = request.flits[i].data[8*b +: 8];
            end
          end
        end else begin
          half_index = {flit.addr[5], flit.addr[4]};
          request.data[128*flit.addr[4] +: 128] = line[128*half_index +: 128];
          line[128*half_index +: 128] = atomic_apply(flit.opcode, flit.size, flit.addr[3:0], line[128*half_index +: 128],
                                                     flit.data[128*flit.addr[4] +: 128]);
        end
        memory[key] = line;
      end
      request.applied = 1;
      saved[tag] = request;
    endfunction

    function void link_loss(target_request request, longint now);
      if ($urandom_range(99, 0) < late_reply_percent) begin
        fabric_reply reply;
        reply = new;
        reply.request = request;
        reply.tag = request.tag;
        reply.original = 1;
        reply.due = now + 2 + $urandom_range(12, 0);
        replies.push_back(reply);
      end else if ($urandom_range(99, 0) >= loss_percent) begin
        apply(request, now);
      end
      request.awaiting_retry = 1;
    endfunction

    // link error driven at this edge
    function void link_error(logic [1:0] code, longint now);
      fabric_reply kept [$];
      target_request lost [$];
      link_cycle = now;
      balance = 0;
      credit_due.delete();

      // replies due by now still leave; later ones are lost with their requests unless held back as late replies
      foreach (replies[i]) begin
        if (!replies[i].original || (replies[i].due <= now && !replies[i].held) || (keep_held && replies[i].held)) kept.push_back(replies[i]);
        else lost.push_back(replies[i].request);
      end
      replies = kept;
      foreach (lost[i]) link_loss(lost[i], now);
      foreach (outstanding[tag]) outstanding[tag].awaiting_retry = 1;
      for (int i = 0; i < ((regrant_credits < 0) ? total_credits : regrant_credits); i++)
        credit_due.push_back(now + retrain_cycles);
    endfunction

    function void release_reply(logic [7:0] tag, longint due);
      foreach (replies[i]) begin
        if (replies[i].tag == tag && replies[i].held) begin
          replies[i].held = 0;
          replies[i].due = due;
        end
      end
    endfunction

    // the oldest held reply of a tag only
    function void release_one(logic [7:0] tag, longint due);
      foreach (replies[i]) begin
        if (replies[i].tag == tag && replies[i].held) begin
          replies[i].held = 0;
          replies[i].due = due;
          return;
        end
      end
    endfunction

    function void release_all(longint now);
      foreach (replies[i]) begin
        if (replies[i].held) begin
          replies[i].held = 0;
          if (replies[i].due < now) replies[i].due = now;
        end
      end
    endfunction

    function void inject(logic [7:0] tag, logic [1:0] status, longint due);
      fabric_reply reply;
      reply = new;
      reply.tag = tag;
      reply.status = status;
      reply.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      reply.original = 0;
      reply.due = due;
      replies.push_back(reply);
    endfunction

    function bit has_outstanding(logic [7:0] tag);
      return outstanding.exists(int'(tag));
    endfunction

    // outputs for the cycle that starts at this edge
    function void drive(longint now, output bit credit, output bit reply_valid, output logic [7:0] reply_tag,
                        output logic [1:0] reply_status, output logic [255:0] reply_data,
                        output bit link_valid, output logic [1:0] link_code_out, output bit reply_original);
      int chosen;
      credit = 0;
      reply_valid = 0;
      reply_tag = '0;
      reply_status = '0;
      reply_data = '0;
      link_valid = 0;
      link_code_out = '0;
      reply_original = 0;
      if (in_reset) return;

      // link error
      if (link_due == now) begin
        link_valid = 1;
        link_code_out = link_code;
        link_due = -1;
        link_error(link_code, now);
      end

      // credit return
      if (credit_due.size() != 0 && credit_due[0] <= now && now >= reset_rise + grant_delay
          && now - last_return >= credit_interval) begin
        void'(credit_due.pop_front());
        credit = 1;
        last_return = now;
        if (!link_valid) balance++;
      end

      // reply
      chosen = -1;
      foreach (replies[i]) begin
        if (!replies[i].held && replies[i].due <= now && (chosen < 0 || replies[i].due < replies[chosen].due)) chosen = i;
      end
      if (chosen >= 0) begin
        fabric_reply reply;
        reply = replies[chosen];
        replies.delete(chosen);
        if (reply.original) begin
          target_request request;
          request = reply.request;
          if (outstanding.exists(int'(reply.tag)) && outstanding[int'(reply.tag)] == request) outstanding.delete(int'(reply.tag));
          apply(request, now);
          request.reply_cycle = now;
          reply.status = request.status;
          reply.data = request.data;
          if (duplicate_percent > 0 && $urandom_range(99, 0) < duplicate_percent) begin
            fabric_reply copy;
            copy = new;
            copy.tag = reply.tag;
            copy.status = reply.status;
            copy.data = reply.data;
            copy.original = 0;
            copy.due = now + 1 + $urandom_range(5, 0);
            replies.push_back(copy);
          end
        end else if (outstanding.exists(int'(reply.tag))) begin
          // a copy would be taken by a request that now holds the tag
          return;
        end
        reply_valid = 1;
        reply_tag = reply.tag;
        reply_status = reply.status;
        reply_data = reply.data;
        reply_original = reply.original;
      end
    endfunction
  endclass

endpackage
