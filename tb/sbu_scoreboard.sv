package sbu_scoreboard_pkg;

  import sbu_pkg::*;
  import sbu_ref_model_pkg::*;

  class sbu_write_record;
    logic [11:0]           cqid;
    logic [ADDR_BITS-1:0]  line;
    logic [LINE_BITS-1:0]  data;
    bit                    stash;
    logic [7:0]            core;
    bit                    supported;
    bit                    poison;
    longint                sequence_number;
    longint                accepted;
    longint                issued;
    longint                completed;
    longint                responded;
    logic [3:0]            opcode;
    logic [TAG_BITS-1:0]   tag;
    bit                    epoch;
    bit                    retired;           // freed and answered by a repeated completion of another write

    function new();
      issued = -1;
      retired = 1'b0;
      completed = -1;
      responded = -1;
    endfunction
  endclass

  class sbu_snoop_record;
    logic [11:0]          id;
    logic [ADDR_BITS-1:0] line;
    logic [3:0]           opcode;
    longint               accepted;
    longint               answered;          // MISS or CONFLICT
    longint               done;              // MISS, or DONE after a conflict
    logic [1:0]           code;
    sbu_write_record      ahead [$];         // in the pending table and not completed when the snoop came

    function new();
      answered = -1;
      done = -1;
    endfunction
  endclass

  class sbu_line_state;
    sbu_write_record writes [$];             // outstanding, in acceptance order
    longint          last_response;
    longint          last_sequence;
    logic [LINE_BITS-1:0] last_data;
    bit              last_poison;
    bit              written;

    function new();
      last_response = -1;
      last_sequence = -1;
      written = 1'b0;
    endfunction
  endclass

  class sbu_scoreboard;
    sbu_ref_model         model;
    int                   errors;
    longint               now;

    // pairing of request and data beats
    logic [REQ_BITS-1:0]  request_fifo [$];
    longint               request_time [$];
    logic [LINE_BITS-1:0] data_fifo [$];
    longint               data_time [$];
    longint               sequence_count;

    sbu_write_record      writes [int];
    sbu_write_record      last_write [int];
    sbu_line_state        lines [logic [ADDR_BITS-1:0]];
    sbu_snoop_record      snoops [int];
    sbu_snoop_record      last_snoop [int];
    int                   stray_expected [logic [TAG_BITS-1:0]];
    longint               issued_sequence [SLICES];    // youngest write of each slice with its flit out
    int                   repeat_victim [logic [TAG_BITS-1:0]];   // victim's CQID, by the tag of a completion sent twice
    longint               repeat_taken [logic [TAG_BITS-1:0]];
    longint               epoch_answered [2];          // last H2D response of each epoch
    sbu_write_record      deferred [$];                // answered while a flip was open

    // host-to-device sweep of the flip engine
    bit                   sweep_active;
    logic [11:0]          sweep_window;
    logic [15:0]          sweep_region;
    bit                   sweep_seen [REGION_LINES];
    bit                   sweep_completed [REGION_LINES];
    int                   sweep_flits;
    int                   sweep_completions;
    longint               sweep_first;

    // statistics
    longint               accepted_lines;
    longint               flit_count;
    longint               push_count;
    longint               wrinv_count;
    longint               cleaninv_count;
    longint               completion_count;
    longint               response_count;
    longint               snoop_count;
    longint               miss_count;
    longint               conflict_count;
    longint               done_count;
    longint               unsupported_count;
    longint               corrected_count;
    longint               poisoned_count;

    function new(sbu_ref_model model);
      this.model = model;
      errors = 0;
      now = 0;
      sequence_count = 0;
      sweep_active = 1'b0;
      epoch_answered[0] = -1;
      epoch_answered[1] = -1;
      foreach (issued_sequence[slice]) begin
        issued_sequence[slice] = -1;
      end
      clear_statistics();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", now, text);
      end
    endfunction

    function void clear_statistics();
      accepted_lines = 0;
      flit_count = 0;
      push_count = 0;
      wrinv_count = 0;
      cleaninv_count = 0;
      completion_count = 0;
      response_count = 0;
      snoop_count = 0;
      miss_count = 0;
      conflict_count = 0;
      done_count = 0;
      unsupported_count = 0;
      corrected_count = 0;
      poisoned_count = 0;
    endfunction

    // Core reset: the neighbours are reset with the unit, so nothing that
    // was in flight comes back.
    function void core_reset();
      request_fifo.delete();
      request_time.delete();
      data_fifo.delete();
      data_time.delete();
      writes.delete();
      snoops.delete();
      stray_expected.delete();
      repeat_victim.delete();
      repeat_taken.delete();
      deferred.delete();
      epoch_answered[0] = -1;
      epoch_answered[1] = -1;
      foreach (lines[line]) begin
        lines[line].writes.delete();
      end
      foreach (issued_sequence[slice]) begin
        issued_sequence[slice] = -1;
      end
      sweep_active = 1'b0;
      model.reset();
      clear_statistics();
    endfunction

    function sbu_line_state line_state(logic [ADDR_BITS-1:0] line);
      if (!lines.exists(line)) begin
        lines[line] = new();
      end
      return lines[line];
    endfunction

    // LOOK-UPS FOR THE BENCH
    // A write or snoop that the unit never took has no record. The bench
    // asks here, so that such a run fails with its cause.
    function bit has_write(int cqid, string purpose);
      if (!last_write.exists(cqid)) begin
        fail($sformatf("no record of write cqid %0d for %s: the unit never took it", cqid, purpose));
        return 1'b0;
      end
      if (last_write[cqid] == null) begin
        fail($sformatf("no record of write cqid %0d for %s", cqid, purpose));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit has_snoop(int id, string purpose);
      if (!last_snoop.exists(id)) begin
        fail($sformatf("no record of snoop id %0d for %s: the unit never took it", id, purpose));
        return 1'b0;
      end
      if (last_snoop[id] == null) begin
        fail($sformatf("no record of snoop id %0d for %s", id, purpose));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Cycle at which a write reached a step (0 taken, 1 issued, 2 completed,
    // 3 answered), or -1 when it has not or has no record.
    function longint write_at(int cqid, int step);
      sbu_write_record record;
      if (!last_write.exists(cqid)) begin
        return -1;
      end
      record = last_write[cqid];
      if (record == null) begin
        return -1;
      end
      case (step)
        0: return record.accepted;
        1: return record.issued;
        2: return record.completed;
        default: return record.responded;
      endcase
    endfunction

    function logic [3:0] write_opcode(int cqid);
      sbu_write_record record;
      if (!has_write(cqid, "its opcode")) begin
        return 4'hF;
      end
      record = last_write[cqid];
      if (record.issued < 0) begin
        fail($sformatf("write cqid %0d has no flit to take the opcode from", cqid));
        return 4'hF;
      end
      return record.opcode;
    endfunction

    // Cycle at which a snoop reached a step (0 taken, 1 first answer, 2 last
    // answer), or -1.
    function longint snoop_at(int id, int step);
      sbu_snoop_record record;
      if (!last_snoop.exists(id)) begin
        return -1;
      end
      record = last_snoop[id];
      if (record == null) begin
        return -1;
      end
      case (step)
        0: return record.accepted;
        1: return record.answered;
        default: return record.done;
      endcase
    endfunction

    function logic [1:0] snoop_code(int id);
      if (!has_snoop(id, "its response code")) begin
        return 2'b11;
      end
      if (last_snoop[id].answered < 0) begin
        fail($sformatf("snoop id %0d has no response code yet", id));
        return 2'b11;
      end
      return last_snoop[id].code;
    endfunction

    function int outstanding();
      return writes.size() + snoops.size() + request_fifo.size() + data_fifo.size();
    endfunction

    function longint oldest_accept();
      longint oldest;
      oldest = now;
      foreach (writes[cqid]) begin
        if (writes[cqid].accepted < oldest) begin
          oldest = writes[cqid].accepted;
        end
      end
      foreach (deferred[k]) begin
        if (deferred[k].accepted < oldest) begin
          oldest = deferred[k].accepted;
        end
      end
      return oldest;
    endfunction

    // D2H REQUEST AND DATA
    function void request(logic [REQ_BITS-1:0] payload);
      request_fifo.push_back(payload);
      request_time.push_back(now);
      pair();
    endfunction

    function void data(logic [LINE_BITS-1:0] payload);
      data_fifo.push_back(payload);
      data_time.push_back(now);
      pair();
    endfunction

    function void pair();
      sbu_write_record record;
      sbu_line_state state;
      logic [REQ_BITS-1:0] payload;
      longint request_at;
      longint data_at;
      int cqid;
      while (request_fifo.size() > 0 && data_fifo.size() > 0) begin
        payload = request_fifo.pop_front();
        request_at = request_time.pop_front();
        data_at = data_time.pop_front();
        record = new();
        record.cqid = payload[REQ_CQID_LO +: 12];
        record.line = payload[REQ_ADDR_LO +: ADDR_BITS];
        record.stash = payload[REQ_STASH];
        record.core = payload[REQ_CORE_LO +: 8];
        record.supported = (payload[REQ_OPCODE_LO +: 4] == D2H_WR_LINE);
        record.data = data_fifo.pop_front();
        record.accepted = (request_at > data_at) ? request_at : data_at;
        record.sequence_number = sequence_count++;
        cqid = int'(record.cqid);
        if (writes.exists(cqid)) begin
          fail($sformatf("cqid %0d accepted again while outstanding", cqid));
        end
        writes[cqid] = record;
        last_write[cqid] = record;
        if (record.supported) begin
          record.poison = model.poisons(record.line);
          if (model.corrects(record.line)) begin
            corrected_count++;
          end
          if (record.poison) begin
            poisoned_count++;
          end
          state = line_state(record.line);
          state.writes.push_back(record);
          accepted_lines++;
        end else begin
          unsupported_count++;
        end
      end
    endfunction

    // MESH EGRESS
    function void flit(logic [FLIT_BITS-1:0] value);
      logic [TAG_BITS-1:0] tag;
      tag = value[FLIT_TAG_LO +: TAG_BITS];
      flit_count++;
      if (tag[TAG_SOURCE]) begin
        sweep_flit(value);
      end else begin
        write_flit(value);
      end
    endfunction

    function void write_flit(logic [FLIT_BITS-1:0] value);
      sbu_write_record record;
      sbu_line_state state;
      logic [TAG_BITS-1:0] tag;
      logic [3:0] opcode;
      logic [ADDR_BITS-1:0] line;
      logic [FLIT_HEADER_BITS-1:0] expected;
      int cqid;
      tag = value[FLIT_TAG_LO +: TAG_BITS];
      opcode = value[FLIT_OPCODE_LO +: 4];
      line = value[FLIT_ADDR_LO +: ADDR_BITS];
      cqid = int'(tag[TAG_CQID_LO +: 12]);
      if (!writes.exists(cqid)) begin
        fail($sformatf("flit opcode %0d line %h for cqid %0d, which has no outstanding write", opcode, line, cqid));
        return;
      end
      record = writes[cqid];
      if (!record.supported) begin
        fail($sformatf("flit for unsupported request cqid %0d", cqid));
        return;
      end
      if (record.issued >= 0) begin
        fail($sformatf("second flit for cqid %0d", cqid));
        return;
      end
      if (opcode != MESH_PUSH && opcode != MESH_WRINV) begin
        fail($sformatf("write cqid %0d sent with opcode %0d", cqid, opcode));
      end else begin
        expected = model.write_header(opcode, record.poison, record.cqid, tag[TAG_ENTRY_LO +: 3],
                                      record.line, record.core);
        if (value[FLIT_HEADER_BITS-1:0] !== expected) begin
          fail($sformatf("flit header of cqid %0d is %h, expected %h", cqid, value[FLIT_HEADER_BITS-1:0], expected));
        end
        if (!model.flip_running() &&
            !model.allowed(record.line, record.stash, record.accepted, now, opcode, 1'b0, 1'b0)) begin
          fail($sformatf("cqid %0d line %h stash %0d sent as opcode %0d against the bias", cqid,
                         record.line, record.stash, opcode));
        end
      end
      if (!record.poison && value[FLIT_DATA_LO +: LINE_BITS] !== record.data) begin
        fail($sformatf("flit data of cqid %0d line %h differs from the written line", cqid, record.line));
      end

      // same-line order: every older write has issued and completed (a
      // retired write has already left the line's list)
      state = line_state(record.line);
      foreach (state.writes[k]) begin
        if (state.writes[k] == record || record.retired) begin
          break;
        end
        if (state.writes[k].issued < 0) begin
          fail($sformatf("cqid %0d issued ahead of older cqid %0d to line %h", cqid, state.writes[k].cqid, record.line));
        end else if (state.writes[k].completed < 0) begin
          fail($sformatf("cqid %0d issued before older cqid %0d to line %h completed", cqid,
                         state.writes[k].cqid, record.line));
        end
      end

      // no push into a region whose sweep has begun
      if (sweep_active && sweep_flits > 0 && opcode == MESH_PUSH && model.in_window(record.line) &&
          region_of(record.line) == sweep_region) begin
        fail($sformatf("push of cqid %0d line %h after the sweep of its region began", cqid, record.line));
      end

      record.issued = now;
      record.opcode = opcode;
      record.tag = tag;
      if (record.sequence_number > issued_sequence[slice_of(record.line)]) begin
        issued_sequence[slice_of(record.line)] = record.sequence_number;
      end
      if (opcode == MESH_PUSH) begin
        push_count++;
      end else begin
        wrinv_count++;
      end
    endfunction

    // FLIP ENGINE SWEEP
    function void sweep_begin(logic [11:0] window, logic [15:0] region);
      sweep_active = 1'b1;
      sweep_window = window;
      sweep_region = region;
      sweep_flits = 0;
      sweep_completions = 0;
      sweep_first = -1;
      for (int index = 0; index < REGION_LINES; index++) begin
        sweep_seen[index] = 1'b0;
        sweep_completed[index] = 1'b0;
      end
    endfunction

    function void sweep_flit(logic [FLIT_BITS-1:0] value);
      logic [TAG_BITS-1:0] tag;
      logic [ADDR_BITS-1:0] line;
      logic [3:0] opcode;
      int index;
      tag = value[FLIT_TAG_LO +: TAG_BITS];
      opcode = value[FLIT_OPCODE_LO +: 4];
      line = value[FLIT_ADDR_LO +: ADDR_BITS];
      index = int'(tag[11:0]);
      cleaninv_count++;
      if (!sweep_active) begin
        fail($sformatf("flip-engine flit opcode %0d line %h with no host-to-device flip running", opcode, line));
        return;
      end
      if (opcode != MESH_CLEANINV) begin
        fail($sformatf("flip-engine flit with opcode %0d", opcode));
      end
      if (line[ADDR_BITS-1:12] !== {sweep_window, sweep_region} || line[11:0] !== tag[11:0]) begin
        fail($sformatf("clean-invalidate of line %h with tag %h, sweeping region %h", line, tag, sweep_region));
      end
      if (value[FLIT_POISON] !== 1'b0 || value[FLIT_CORE_LO +: 8] !== 8'd0 || value[FLIT_HEADER_BITS-1:77] !== '0 ||
          value[FLIT_DATA_LO +: LINE_BITS] !== '0) begin
        fail($sformatf("clean-invalidate of line %h carries poison, core or data", line));
      end
      if (sweep_seen[index]) begin
        fail($sformatf("second clean-invalidate of line %h", line));
      end
      if (sweep_flits == 0) begin
        sweep_first = now;
        foreach (writes[cqid]) begin
          if (writes[cqid].issued >= 0 && writes[cqid].opcode == MESH_PUSH && writes[cqid].completed < 0 &&
              model.in_window(writes[cqid].line) && region_of(writes[cqid].line) == sweep_region) begin
            fail($sformatf("sweep began while push cqid %0d to line %h was not complete", cqid, writes[cqid].line));
          end
        end
      end
      sweep_seen[index] = 1'b1;
      sweep_flits++;
    endfunction

    function void sweep_end();
      if (!sweep_active) begin
        return;
      end
      if (sweep_flits != REGION_LINES || sweep_completions != REGION_LINES) begin
        fail($sformatf("flip ended after %0d clean-invalidates and %0d completions, expected %0d",
                       sweep_flits, sweep_completions, REGION_LINES));
      end
      sweep_active = 1'b0;
    endfunction

    // MESH COMPLETIONS
    // The bench sends the completion with this tag a second time. If the
    // victim has taken the entry and issued by then, the second completion
    // frees the victim's entry and answers the first write's CQID, and the
    // victim's own completion is stray; otherwise the second one is stray.
    function void expect_repeat(logic [TAG_BITS-1:0] tag, int victim);
      repeat_victim[tag] = victim;
      repeat_taken[tag] = -1;
    endfunction

    function void expect_stray(logic [TAG_BITS-1:0] tag);
      if (stray_expected.exists(tag)) begin
        stray_expected[tag]++;
      end else begin
        stray_expected[tag] = 1;
      end
    endfunction

    function void completion(logic [TAG_BITS-1:0] tag);
      sbu_write_record record;
      int cqid;
      int index;
      completion_count++;
      if (stray_expected.exists(tag)) begin
        stray_expected[tag]--;
        if (stray_expected[tag] == 0) begin
          stray_expected.delete(tag);
        end
        return;
      end
      if (tag[TAG_SOURCE]) begin
        index = int'(tag[11:0]);
        if (!sweep_active || !sweep_seen[index] || sweep_completed[index]) begin
          fail($sformatf("completion %h for no clean-invalidate in flight", tag));
          return;
        end
        sweep_completed[index] = 1'b1;
        sweep_completions++;
        return;
      end
      cqid = int'(tag[TAG_CQID_LO +: 12]);
      if (repeat_victim.exists(tag) &&
          !(writes.exists(cqid) && writes[cqid].tag == tag && writes[cqid].completed < 0)) begin
        repeat_taken[tag] = now;
        return;
      end
      if (!writes.exists(cqid)) begin
        fail($sformatf("mesh completed tag %h, whose cqid %0d has no outstanding write", tag, cqid));
        return;
      end
      record = writes[cqid];
      if (record.retired && record.tag == tag) begin
        writes.delete(cqid);
        return;
      end
      if (record.issued < 0 || record.completed >= 0 || record.tag != tag) begin
        fail($sformatf("mesh completed tag %h, which is not an issued write (cqid %0d issued %0d completed %0d tag %h)",
                       tag, cqid, record.issued, record.completed, record.tag));
        return;
      end
      record.completed = now;
      foreach (repeat_victim[repeated]) begin
        if (repeat_victim[repeated] == cqid) begin
          repeat_victim.delete(repeated);
          repeat_taken.delete(repeated);
        end
      end
    endfunction

    // An H2D response for a CQID that is no longer outstanding answers a
    // repeated completion that freed its victim's entry.
    function bit retire_victim(int cqid, bit epoch);
      sbu_write_record victim;
      sbu_line_state state;
      foreach (repeat_taken[tag]) begin
        if (int'(tag[TAG_CQID_LO +: 12]) == cqid && repeat_taken[tag] >= 0) begin
          if (!writes.exists(repeat_victim[tag]) || writes[repeat_victim[tag]].completed >= 0) begin
            fail($sformatf("a repeated completion of tag %h was answered, but write cqid %0d did not hold its entry",
                           tag, repeat_victim[tag]));
            return 1'b1;
          end
          victim = writes[repeat_victim[tag]];
          victim.completed = repeat_taken[tag];
          victim.responded = now;
          victim.epoch = epoch;
          victim.retired = 1'b1;
          state = line_state(victim.line);
          foreach (state.writes[k]) begin
            if (state.writes[k] == victim) begin
              state.writes.delete(k);
              break;
            end
          end
          repeat_victim.delete(tag);
          repeat_taken.delete(tag);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // H2D RESPONSES
    function void response(logic [H2D_BITS-1:0] payload);
      sbu_write_record record;
      sbu_line_state state;
      logic [1:0] status;
      bit epoch;
      int cqid;
      cqid = int'(payload[H2D_CQID_LO +: 12]);
      status = payload[H2D_STATUS_LO +: 2];
      epoch = payload[H2D_EPOCH];
      response_count++;
      if (payload[H2D_BITS-1:15] !== '0) begin
        fail($sformatf("H2D response %h has reserved bits set", payload));
      end
      if (!writes.exists(cqid) && retire_victim(cqid, epoch)) begin
        return;
      end
      if (!writes.exists(cqid)) begin
        fail($sformatf("H2D response for cqid %0d, which has no outstanding request", cqid));
        return;
      end
      record = writes[cqid];
      if (!record.supported) begin
        if (status != H2D_UNSUPPORTED || epoch != 1'b0) begin
          fail($sformatf("unsupported request cqid %0d answered with status %0d epoch %0d", cqid, status, epoch));
        end
      end else begin
        if (status != H2D_OK) begin
          fail($sformatf("write cqid %0d answered with status %0d", cqid, status));
        end
        record.epoch = epoch;
        epoch_answered[epoch] = now;
        if (record.completed < 0) begin
          fail($sformatf("write cqid %0d answered before its completion", cqid));
        end else if (model.flip_running()) begin
          deferred.push_back(record);
        end else begin
          check_bias(record);
        end
        state = line_state(record.line);
        foreach (state.writes[k]) begin
          if (state.writes[k] == record) begin
            state.writes.delete(k);
            break;
          end
        end
        state.last_response = now;
        if (record.sequence_number > state.last_sequence) begin
          state.last_sequence = record.sequence_number;
          state.last_data = record.data;
          state.last_poison = record.poison;
          state.written = 1'b1;
        end
      end
      record.responded = now;
      record.epoch = epoch;
      writes.delete(cqid);
      model.absorb(oldest_accept());
    endfunction

    // The opcode and the epoch must come from one table state that may have
    // stood between the write's acceptance and its flit.
    function void check_bias(sbu_write_record record);
      if (!model.allowed(record.line, record.stash, record.accepted, record.issued, record.opcode, record.epoch,
                         1'b1)) begin
        fail($sformatf("write cqid %0d line %h stash %0d sent as opcode %0d with epoch %0d, which no bias state allows",
                       record.cqid, record.line, record.stash, record.opcode, record.epoch));
      end
    endfunction

    function void flip_done();
      model.flip_done_seen(now, epoch_answered[model.flip_old_epoch]);
      foreach (deferred[k]) begin
        check_bias(deferred[k]);
      end
      deferred.delete();
      sweep_end();
    endfunction

    // SNOOPS
    function void snoop(logic [SNP_BITS-1:0] payload);
      sbu_snoop_record record;
      sbu_line_state state;
      int id;
      id = int'(payload[SNP_ID_LO +: 12]);
      snoop_count++;
      if (snoops.exists(id)) begin
        fail($sformatf("snoop id %0d accepted again while outstanding", id));
      end
      record = new();
      record.id = payload[SNP_ID_LO +: 12];
      record.line = payload[SNP_ADDR_LO +: ADDR_BITS];
      record.opcode = payload[SNP_OPCODE_LO +: 4];
      record.accepted = now;

      // Writes ahead of the snoop: those with their flit out, and those that
      // a younger write of their slice has passed to its flit. A slice takes
      // its writes into stage 1 in dispatch order, so such a write already
      // holds an entry, blocked or ready, and the snoop reaches stage 3 after it.
      state = line_state(record.line);
      foreach (state.writes[k]) begin
        if (state.writes[k].completed < 0 &&
            (state.writes[k].issued >= 0 ||
             issued_sequence[slice_of(record.line)] > state.writes[k].sequence_number)) begin
          record.ahead.push_back(state.writes[k]);
        end
      end
      snoops[id] = record;
      last_snoop[id] = record;
    endfunction

    function void snoop_response(logic [SRSP_BITS-1:0] payload);
      sbu_snoop_record record;
      sbu_line_state state;
      logic [1:0] code;
      bit possible;
      int id;
      id = int'(payload[SRSP_ID_LO +: 12]);
      code = payload[SRSP_CODE_LO +: 2];
      if (payload[SRSP_BITS-1:18] !== '0) begin
        fail($sformatf("snoop response %h has reserved bits set", payload));
      end
      if (!snoops.exists(id)) begin
        fail($sformatf("snoop response code %0d for id %0d, which has no outstanding snoop", code, id));
        return;
      end
      record = snoops[id];
      if (payload[SRSP_OPCODE_LO +: 4] !== record.opcode) begin
        fail($sformatf("snoop id %0d response echoes opcode %0d, sent %0d", id, payload[SRSP_OPCODE_LO +: 4],
                       record.opcode));
      end
      state = line_state(record.line);
      case (code)
        RSP_MISS: begin
          miss_count++;
          if (record.answered >= 0) begin
            fail($sformatf("snoop id %0d answered MISS after CONFLICT", id));
          end
          foreach (record.ahead[k]) begin
            if (record.ahead[k].completed < 0) begin
              fail($sformatf("snoop id %0d line %h answered MISS while write cqid %0d ahead of it was not complete",
                             id, record.line, record.ahead[k].cqid));
            end
          end
          record.answered = now;
          record.done = now;
          record.code = code;
          snoops.delete(id);
        end
        RSP_CONFLICT: begin
          conflict_count++;
          possible = (state.writes.size() > 0) || (state.last_response >= record.accepted);
          if (record.answered >= 0) begin
            fail($sformatf("snoop id %0d answered twice", id));
          end
          if (!possible) begin
            fail($sformatf("snoop id %0d line %h answered CONFLICT with no write to the line", id, record.line));
          end
          record.answered = now;
          record.code = code;
        end
        RSP_DONE: begin
          done_count++;
          if (record.answered < 0 || record.code != RSP_CONFLICT) begin
            fail($sformatf("snoop id %0d answered DONE without a CONFLICT first", id));
          end
          foreach (record.ahead[k]) begin
            if (record.ahead[k].completed < 0) begin
              fail($sformatf("snoop id %0d DONE before write cqid %0d ahead of it completed", id,
                             record.ahead[k].cqid));
            end
          end
          record.done = now;
          snoops.delete(id);
        end
        default: begin
          fail($sformatf("snoop id %0d answered with code %0d", id, code));
          snoops.delete(id);
        end
      endcase
    endfunction

    // END OF RUN
    function void final_check();
      int shown;
      shown = 0;
      foreach (writes[cqid]) begin
        if (shown < 8) begin
          fail($sformatf("write cqid %0d line %h never answered (issued %0d, completed %0d)", cqid,
                         writes[cqid].line, writes[cqid].issued, writes[cqid].completed));
        end
        shown++;
      end
      foreach (snoops[id]) begin
        if (shown < 16) begin
          fail($sformatf("snoop id %0d line %h never finished (answered %0d)", id, snoops[id].line,
                         snoops[id].answered));
        end
        shown++;
      end
      if (request_fifo.size() != data_fifo.size()) begin
        fail($sformatf("%0d requests and %0d data beats left unpaired", request_fifo.size(), data_fifo.size()));
      end
      if (deferred.size() != 0) begin
        fail($sformatf("%0d writes answered during a flip that was never seen to end", deferred.size()));
      end
      if (stray_expected.size() != 0) begin
        fail("an injected stray completion was never taken");
      end
    endfunction
  endclass

endpackage
