module sbu_tb_mesh
  import sbu_pkg::*;
  import sbu_tb_random_pkg::*;
#(
  parameter int unsigned SEED = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tx_valid,
  input  logic [FLIT_BITS-1:0] tx_flit,
  output logic                 tx_credit,
  output logic                 cpl_valid,
  input  logic                 cpl_ready,
  output logic [TAG_BITS-1:0]  cpl_payload
);

  // KNOBS
  bit stall = 1'b0;                    // the stop takes no flit, so no credit returns
  int stall_percent = 0;
  int delay_low = 4;                   // completion delay after the stop takes the flit
  int delay_high = 40;
  int delay_mean = 0;                  // above 0, delays are uniform from half to 1.5 times this
  int credit_delay = 1;                // cycles from the flit on the pins to its credit
  int depth = MESH_CREDITS;            // stop buffers, one credit each
  bit hold_all = 1'b0;
  bit hold_flip = 1'b0;
  bit held [4096];                     // by CQID, slice writes only

  sbu_tb_random         random;
  logic [FLIT_BITS-1:0] buffer [$];
  longint               arrival [$];
  longint               credit_due [$];
  int                   owed;          // flits received and not yet credited
  int                   most_owed;
  logic [TAG_BITS-1:0]  pending_tag [$];
  longint               pending_due [$];
  longint               now;
  int                   overflows;

  // HOME AGENT STATE
  logic [LINE_BITS-1:0] memory [logic [ADDR_BITS-1:0]];
  bit                   memory_poison [logic [ADDR_BITS-1:0]];
  logic [7:0]           cache_core [logic [ADDR_BITS-1:0]];
  logic [LINE_BITS-1:0] cache_data [logic [ADDR_BITS-1:0]];
  bit                   cache_poison [logic [ADDR_BITS-1:0]];
  logic [LINE_BITS-1:0] core_stored [logic [ADDR_BITS-1:0]];   // L2 copies a core has modified since the last flit

  initial begin
    random = new(SEED);
    tx_credit = 1'b0;
    cpl_valid = 1'b0;
    cpl_payload = '0;
    now = 0;
    overflows = 0;
    owed = 0;
    most_owed = 0;
    void'($value$plusargs("cpl_delay_mean=%d", delay_mean));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    for (int cqid = 0; cqid < 4096; cqid++) begin
      held[cqid] = 1'b0;
    end
  end

  function automatic void hold(int cqid);
    if (cqid >= 0 && cqid < 4096) begin
      held[cqid] = 1'b1;
    end
  endfunction

  function automatic void release_hold(int cqid);
    if (cqid >= 0 && cqid < 4096) begin
      held[cqid] = 1'b0;
    end
  endfunction

  function automatic void release_all();
    hold_all = 1'b0;
    hold_flip = 1'b0;
    for (int cqid = 0; cqid < 4096; cqid++) begin
      held[cqid] = 1'b0;
    end
  endfunction

  // A completion that the unit never asked for, for the stray-completion test.
  function automatic void inject(logic [TAG_BITS-1:0] tag);
    pending_tag.push_back(tag);
    pending_due.push_back(now);
  endfunction

  function automatic int buffered();
    return buffer.size() + credit_due.size();
  endfunction

  function automatic int mean_delay();
    return delay_mean > 0 ? delay_mean : (delay_low + delay_high) / 2;
  endfunction

  function automatic longint draw_delay();
    if (delay_mean > 0) begin
      return longint'(random.range(delay_mean / 2, delay_mean * 3 / 2));
    end
    return longint'(random.range(delay_low, delay_high));
  endfunction

  function automatic int pending();
    return pending_tag.size() + int'(cpl_valid);
  endfunction

  function automatic bit is_held(logic [TAG_BITS-1:0] tag);
    if (tag[TAG_SOURCE]) begin
      return hold_all || hold_flip;
    end
    return hold_all || held[tag[TAG_CQID_LO +: 12]];
  endfunction

  // HOME AGENT
  function automatic void home_agent(logic [FLIT_BITS-1:0] flit);
    logic [ADDR_BITS-1:0] line;
    line = flit[FLIT_ADDR_LO +: ADDR_BITS];
    case (flit[FLIT_OPCODE_LO +: 4])
      MESH_PUSH: begin
        // the hinted core's L2 takes the line dirty; any other copy is dropped
        core_stored.delete(line);
        cache_core[line] = flit[FLIT_CORE_LO +: 8];
        cache_data[line] = flit[FLIT_DATA_LO +: LINE_BITS];
        cache_poison[line] = flit[FLIT_POISON];
      end
      MESH_WRINV: begin
        core_stored.delete(line);
        if (cache_core.exists(line)) begin
          cache_core.delete(line);
          cache_data.delete(line);
          cache_poison.delete(line);
        end
        memory[line] = flit[FLIT_DATA_LO +: LINE_BITS];
        memory_poison[line] = flit[FLIT_POISON];
      end
      MESH_CLEANINV: begin
        if (cache_core.exists(line)) begin
          memory[line] = cache_data[line];
          memory_poison[line] = cache_poison[line];
          cache_core.delete(line);
          cache_data.delete(line);
          cache_poison.delete(line);
        end
      end
      default: begin
        $display("ERROR: mesh stop took a flit with opcode %0d", flit[FLIT_OPCODE_LO +: 4]);
        overflows++;
      end
    endcase
  endfunction

  // A store by the core whose L2 holds the line. The copy stays dirty and is
  // then the only one with the new data.
  function automatic bit core_store(logic [ADDR_BITS-1:0] line, logic [LINE_BITS-1:0] data);
    if (!cache_core.exists(line)) begin
      return 1'b0;
    end
    cache_data[line] = data;
    cache_poison[line] = 1'b0;
    core_stored[line] = data;
    return 1'b1;
  endfunction

  function automatic bit stored_by_core(logic [ADDR_BITS-1:0] line);
    return core_stored.exists(line);
  endfunction

  function automatic logic [LINE_BITS-1:0] last_core_store(logic [ADDR_BITS-1:0] line);
    return core_stored.exists(line) ? core_stored[line] : 'x;
  endfunction

  // What a host read of the line returns: the L2 copy if there is one, else memory.
  function automatic logic [LINE_BITS-1:0] host_read(logic [ADDR_BITS-1:0] line);
    if (cache_core.exists(line)) begin
      return cache_data[line];
    end
    if (memory.exists(line)) begin
      return memory[line];
    end
    return '0;
  endfunction

  function automatic bit cached(logic [ADDR_BITS-1:0] line);
    return cache_core.exists(line);
  endfunction

  function automatic bit memory_holds(logic [ADDR_BITS-1:0] line, logic [LINE_BITS-1:0] data);
    return memory.exists(line) && memory[line] == data;
  endfunction

  function automatic bit cache_holds(logic [ADDR_BITS-1:0] line, logic [LINE_BITS-1:0] data, logic [7:0] core);
    return cache_core.exists(line) && cache_core[line] == core && cache_data[line] == data;
  endfunction

  function automatic int cached_in_region(logic [11:0] window, logic [15:0] region);
    int count;
    count = 0;
    foreach (cache_core[line]) begin
      if (line[ADDR_BITS-1:12] == {window, region}) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    int pick;
    now++;
    if (!rst_n) begin
      // Completions of flits sent before the reset are dropped here, as the
      // integration rule asks of the mesh stop.
      buffer.delete();
      arrival.delete();
      credit_due.delete();
      owed = 0;
      pending_tag.delete();
      pending_due.delete();
      tx_credit <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      // STOP BUFFERS
      // A buffer stays taken until its credit is on the pins, so a flit
      // beyond depth is one sent without a credit.
      if (tx_valid) begin
        if (owed >= depth) begin
          $display("ERROR: flit sent with all %0d mesh stop buffers full", depth);
          overflows++;
        end else begin
          buffer.push_back(tx_flit);
          arrival.push_back(now);
          owed++;
          if (owed > most_owed) begin
            most_owed = owed;
          end
        end
      end
      if (buffer.size() > 0 && !stall && !random.chance(stall_percent)) begin
        logic [FLIT_BITS-1:0] taken;
        longint               due;
        taken = buffer.pop_front();
        due = arrival.pop_front() + longint'(credit_delay - 1);
        credit_due.push_back(due > now ? due : now);
        home_agent(taken);
        pending_tag.push_back(taken[FLIT_TAG_LO +: TAG_BITS]);
        pending_due.push_back(now + draw_delay());
      end

      // CREDITS
      tx_credit <= 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= now) begin
        void'(credit_due.pop_front());
        owed--;
        tx_credit <= 1'b1;
      end

      // COMPLETIONS: the earliest due that is not held
      if (!cpl_valid || cpl_ready) begin
        pick = -1;
        foreach (pending_tag[k]) begin
          if (pending_due[k] <= now && !is_held(pending_tag[k])) begin
            if (pick < 0 || pending_due[k] < pending_due[pick]) begin
              pick = k;
            end
          end
        end
        if (pick >= 0) begin
          cpl_payload <= pending_tag[pick];
          cpl_valid <= 1'b1;
          pending_tag.delete(pick);
          pending_due.delete(pick);
        end else begin
          cpl_valid <= 1'b0;
        end
      end
    end
  end

endmodule
