// Pending table of one slice: the ordering pipeline, the entry state flops and the completion path.
module sbu_pending_table
  import sbu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // write at the head of the dispatch queue
  input  logic                 write_valid,
  input  logic [ADDR_BITS-1:0] write_line,
  input  logic [11:0]          write_cqid,
  input  logic [7:0]           write_core,
  input  logic                 write_push,
  input  logic                 write_epoch,
  output logic                 write_take,

  // snoop at the head of the snoop queue
  input  logic                 snoop_valid,
  input  logic [ADDR_BITS-1:0] snoop_line,
  input  logic [11:0]          snoop_id,
  input  logic [3:0]           snoop_opcode,
  output logic                 snoop_take,

  // completion at the head of the completion queue
  input  logic                 cpl_valid,
  input  logic [8:0]           cpl_entry,
  input  logic [11:0]          cpl_cqid,
  output logic                 cpl_take,

  // write buffer
  input  logic                 slot_available,
  input  logic [5:0]           slot_next,
  output logic                 buffer_read,
  output logic [5:0]           buffer_read_slot,
  output logic                 buffer_release,
  output logic [5:0]           buffer_release_slot,

  // flit header, valid in the cycle that corrects the line and loads the egress register
  output logic                 flit_valid,
  output logic [ADDR_BITS-1:0] flit_line,
  output logic [8:0]           flit_entry,
  output logic [11:0]          flit_cqid,
  output logic [7:0]           flit_core,
  output logic                 flit_push,

  // responses
  output logic                 h2d_send,
  output logic [11:0]          h2d_cqid,
  output logic                 h2d_epoch,
  output logic                 srsp_send,
  output logic [11:0]          srsp_id,
  output logic [1:0]           srsp_code,
  output logic [3:0]           srsp_opcode,

  // credits returned by the top
  input  logic                 egr_credit_return,
  input  logic                 h2d_credit_return,
  input  logic                 srsp_credit_return,

  output logic                 stray,
  output logic                 busy,

  // MBIST
  input  logic                 bist_mode,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [5:0]           bist_addr,
  input  logic                 bist_data,
  output logic [255:0]         read_lo,  // functional read-data flops
  output logic [255:0]         read_hi
);

  localparam logic [1:0] STATE_BLOCKED = 2'd0;
  localparam logic [1:0] STATE_READY = 2'd1;
  localparam logic [1:0] STATE_ISSUED = 2'd2;
  localparam int READY_DEPTH = 8;
  localparam int WAIT_DEPTH = 8;
  localparam int SET_BITS = $clog2(SETS);
  localparam int WAY_BITS = $clog2(WAYS);
  localparam int ENTRY_BITS = SET_BITS + WAY_BITS;
  localparam int SLOT_BITS = $clog2(WBUF_SLOTS);
  localparam int EGR_COUNT_BITS = $clog2(TOP_EGR_DEPTH + 1);
  localparam int H2D_COUNT_BITS = $clog2(TOP_H2D_DEPTH + 1);
  localparam int SRSP_COUNT_BITS = $clog2(TOP_SRSP_DEPTH + 1);
  localparam int READY_COUNT_BITS = $clog2(READY_DEPTH + 1);
  localparam int WAIT_COUNT_BITS = $clog2(WAIT_DEPTH + 1);

  typedef struct packed {
    logic [SET_BITS-1:0]  set;
    logic [WAY_BITS-1:0]  way;           // issue-read
    logic [ADDR_BITS-1:0] line;
    logic [11:0]          id;            // write CQID or snoop ID
    logic [7:0]           core;
    logic [3:0]           opcode;        // snoop
    logic                 push;
    logic                 epoch;
    logic [SLOT_BITS-1:0] slot;
  } operation_t;

  function automatic logic [WAY_BITS-1:0] lowest_way(input logic [WAYS-1:0] ways);
    lowest_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        lowest_way = WAY_BITS'(w);
      end
    end
  endfunction

  // ENTRY STATE FLOPS
  logic [ENTRIES-1:0]  entry_valid;
  logic [ENTRIES-1:0]  entry_successor;        // a younger entry of the line waits on it
  logic [ENTRIES-1:0]  entry_epoch;
  logic [1:0]          entry_state [ENTRIES];
  logic [WAY_BITS-1:0] entry_predecessor [ENTRIES];
  logic [SETS-1:0]     set_full;

  // PIPELINE
  logic                 s2_issue;
  logic                 s2_snoop;
  logic                 s2_write;
  operation_t           s2_op;
  logic                 s3_issue;
  logic                 s3_snoop;
  logic                 s3_write;
  operation_t           s3_op;
  logic                 s4_valid;
  logic [SET_BITS-1:0]  s4_set;
  logic                 s4_issue;
  logic                 s2_valid;
  logic                 s3_valid;
  logic [WAYS-1:0]      view_valid;             // stage 3 set, flops as of the end of stage 2
  logic [WAYS-1:0]      view_successor;
  logic [WAYS-1:0]      view_released;          // freed by the completion during stage 2
  logic                 writeback_valid;
  logic                 writeback_hi;
  logic [SET_BITS-1:0]  writeback_set;
  logic [255:0]         writeback_data;

  // ISSUE-READ HEADER, STAGE 4
  logic [ADDR_BITS-1:0] issued_line;
  logic [ENTRY_BITS-1:0] issued_entry;
  logic [11:0]          issued_cqid;
  logic [7:0]           issued_core;
  logic                 issued_push;

  // COMPLETION, SECOND CYCLE
  logic                  b_valid;
  logic [ENTRY_BITS-1:0] b_entry;
  logic [11:0]           b_cqid;
  logic                  b_issued;
  logic                  b_epoch;
  logic                  b_wake_valid;
  logic [WAY_BITS-1:0]   b_wake_way;
  logic                  b_free;

  // CHAIN MADE BY LAST CYCLE'S STAGE 3
  logic                  chain_valid;
  logic [ENTRY_BITS-1:0] chain_predecessor;
  logic [ENTRY_BITS-1:0] chain_entry;

  // CREDITS
  logic [EGR_COUNT_BITS-1:0]   egr_credits;
  logic [H2D_COUNT_BITS-1:0]   h2d_credits;
  logic [SRSP_COUNT_BITS-1:0]  srsp_credits;
  logic [READY_COUNT_BITS-1:0] ready_credits;
  logic [WAIT_COUNT_BITS-1:0]  wait_credits;

  assign s2_valid = s2_issue || s2_snoop || s2_write;
  assign s3_valid = s3_issue || s3_snoop || s3_write;

  // READY QUEUE HEAD
  logic                  ready_valid;
  logic [ENTRY_BITS-1:0] ready_head;

  // STAGE 1: ARBITRATE AND DRIVE THE MACRO PINS
  logic [SET_BITS-1:0] issue_set;
  logic [SET_BITS-1:0] snoop_set;
  logic [SET_BITS-1:0] write_set;
  logic                issue_busy;
  logic                snoop_busy;
  logic                write_busy;
  logic                port_free;
  logic [1:0]          claims_pending;
  logic                issue_ok;
  logic                snoop_room;
  logic                done_valid;
  logic                snoop_ok;
  logic                write_ok;
  logic                write_behind_snoop;
  logic                issue_take;
  logic                table_read;
  logic [SET_BITS-1:0] table_set;
  operation_t          s1_op;

  assign issue_set = ready_head[ENTRY_BITS-1:WAY_BITS];
  assign snoop_set = set_of(snoop_line);
  assign write_set = set_of(write_line);

  // An op waits while another op to its set is in stages 2 to 4.
  assign issue_busy = (s2_valid && (s2_op.set == issue_set))
                   || (s3_valid && (s3_op.set == issue_set))
                   || (s4_valid && (s4_set == issue_set));
  assign snoop_busy = (s2_valid && (s2_op.set == snoop_set))
                   || (s3_valid && (s3_op.set == snoop_set))
                   || (s4_valid && (s4_set == snoop_set));
  assign write_busy = (s2_valid && (s2_op.set == write_set))
                   || (s3_valid && (s3_op.set == write_set))
                   || (s4_valid && (s4_set == write_set));

  // The write-back of stage 4 has the macro port.
  assign port_free = !writeback_valid && !bist_mode;

  // An issue-read claims an egress credit at stage 3, after the ops now in stages 2 and 3,
  // so it enters only when a credit is left for it.
  assign claims_pending = {1'b0, s2_write || s2_issue} + {1'b0, s3_write || s3_issue};
  assign issue_ok = ready_valid && !issue_busy && (egr_credits > EGR_COUNT_BITS'(claims_pending));

  // Whether a snoop conflicts is known only at stage 3, so every snoop reserves a wait
  // entry and a response credit when it enters. No snoop enters while an RSP_DONE waits,
  // so that a stream of snoops cannot keep the response credits from it.
  assign snoop_room = (wait_credits != '0) && (srsp_credits != '0) && !done_valid;
  assign snoop_ok = snoop_valid && !snoop_busy && snoop_room;

  // A write uses the write-buffer port in stages 1 and 2, and an issue-read in stage 3.
  // Two ready-queue credits leave one for a completion in the same cycle.
  assign write_behind_snoop = snoop_valid && !snoop_room && (snoop_set == write_set);
  assign write_ok = write_valid
                 && !write_busy
                 && !set_full[write_set]
                 && slot_available
                 && !s2_write
                 && !s2_issue
                 && !s3_issue
                 && (ready_credits >= READY_COUNT_BITS'(2))
                 && !write_behind_snoop;

  assign issue_take = port_free && issue_ok;
  assign snoop_take = port_free && !issue_ok && snoop_ok;
  assign write_take = port_free && !issue_ok && !snoop_ok && write_ok;
  assign table_read = issue_take || snoop_take || write_take;

  always_comb begin
    if (issue_ok) begin
      table_set = issue_set;
    end else if (snoop_ok) begin
      table_set = snoop_set;
    end else begin
      table_set = write_set;
    end
  end

  always_comb begin
    s1_op.set = table_set;
    s1_op.way = ready_head[WAY_BITS-1:0];
    s1_op.line = snoop_ok ? snoop_line : write_line;
    s1_op.id = snoop_ok ? snoop_id : write_cqid;
    s1_op.core = write_core;
    s1_op.opcode = snoop_opcode;
    s1_op.push = write_push;
    s1_op.epoch = write_epoch;
    s1_op.slot = slot_next;
  end

  // MACROS
  logic                table_lo_ce;
  logic                table_hi_ce;
  logic [SET_BITS-1:0] table_addr;
  logic [255:0]        table_lo_rd;
  logic [255:0]        table_hi_rd;

  assign table_addr = writeback_valid ? writeback_set : table_set;
  assign table_lo_ce = table_read || (writeback_valid && !writeback_hi);
  assign table_hi_ce = table_read || (writeback_valid && writeback_hi);

  sbu_ram_64x256 u_table_lo (
    .clk       (clk),
    .ce        (table_lo_ce),
    .we        (writeback_valid),
    .addr      (table_addr),
    .wd        (writeback_data),
    .rd        (table_lo_rd),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  sbu_ram_64x256 u_table_hi (
    .clk       (clk),
    .ce        (table_hi_ce),
    .we        (writeback_valid),
    .addr      (table_addr),
    .wd        (writeback_data),
    .rd        (table_hi_rd),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // STAGE 2: READ
  logic [WAYS-1:0] b_hit_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_issue <= 1'b0;
      s2_snoop <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_issue <= issue_take;
      s2_snoop <= snoop_take;
      s2_write <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read) begin
      s2_op <= s1_op;
    end
  end

  // Read data goes straight into flops, loaded every cycle: the macro holds rd between
  // reads, and an MBIST read is captured the same way.
  always_ff @(posedge clk) begin
    read_lo <= table_lo_rd;
    read_hi <= table_hi_rd;
  end

  // Stage 3 needs its set's valid and successor flops. They are taken here, with this
  // cycle's completion kept beside them, because no other op can change that set meanwhile.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      b_hit_s2[w] = b_free && (b_entry == {s2_op.set, WAY_BITS'(w)});
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      view_valid <= entry_valid[{s2_op.set, WAY_BITS'(0)} +: WAYS];
      view_successor <= entry_successor[{s2_op.set, WAY_BITS'(0)} +: WAYS];
      view_released <= b_hit_s2;
    end
  end

  // STAGE 3: COMPARE AND ALLOCATE
  logic [63:0]             way_word [WAYS];
  logic [ENT_TAG_BITS-1:0] lookup_tag;
  logic [WAYS-1:0]         b_hit_s3;
  logic [WAYS-1:0]         valid_now;
  logic [WAYS-1:0]         match;
  logic [WAYS-1:0]         youngest;
  logic                    any_match;
  logic [WAY_BITS-1:0]     youngest_way;
  logic [WAY_BITS-1:0]     free_way;
  logic [WAYS-1:0]         free_onehot;
  logic                    spec_issue;
  logic                    write_ready;
  logic [1:0]              new_state;
  logic [63:0]             new_word;
  logic [63:0]             issue_word;
  logic [SLOT_BITS-1:0]    issue_slot;
  logic                    egr_claim;

  for (genvar w = 0; w < WAYS / 2; w++) begin : g_way
    assign way_word[w] = read_lo[64 * w +: 64];
    assign way_word[w + WAYS / 2] = read_hi[64 * w +: 64];
  end

  assign lookup_tag = tag_of(s3_op.line);

  // A way that completes in this cycle counts as free for the compare.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      b_hit_s3[w] = b_free && (b_entry == {s3_op.set, WAY_BITS'(w)});
      valid_now[w] = view_valid[w] && !view_released[w] && !b_hit_s3[w];
      match[w] = valid_now[w] && (way_word[w][ENT_TAG_LO +: ENT_TAG_BITS] == lookup_tag);
    end
  end

  assign youngest = match & ~view_successor;
  assign any_match = |match;
  assign youngest_way = lowest_way(youngest);

  // The new entry takes a way that was free before the completions of stages 2 and 3,
  // which keeps the completion off the path to the write-back register. The set had a
  // free way when the write entered stage 1, and only completions have changed it since.
  assign free_way = lowest_way(~view_valid);
  assign free_onehot = WAYS'(1) << free_way;

  // WRITE
  assign spec_issue = s3_write && !any_match && (egr_credits != '0);
  assign write_ready = s3_write && !any_match && (egr_credits == '0);

  always_comb begin
    if (any_match) begin
      new_state = STATE_BLOCKED;
    end else if (egr_credits != '0) begin
      new_state = STATE_ISSUED;
    end else begin
      new_state = STATE_READY;
    end
  end

  always_comb begin
    new_word = '0;
    new_word[ENT_TAG_LO +: ENT_TAG_BITS] = lookup_tag;
    new_word[ENT_CQID_LO +: 12] = s3_op.id;
    new_word[ENT_CORE_LO +: 8] = s3_op.core;
    new_word[ENT_PUSH] = s3_op.push;
    new_word[ENT_SLOT_LO +: SLOT_BITS] = s3_op.slot;
  end

  // ISSUE-READ
  assign issue_word = way_word[s3_op.way];
  assign issue_slot = issue_word[ENT_SLOT_LO +: SLOT_BITS];

  // WRITE BUFFER
  assign buffer_read = s2_write || s3_issue;
  assign buffer_read_slot = s3_issue ? issue_slot : s2_op.slot;
  assign buffer_release = spec_issue || s3_issue;
  assign buffer_release_slot = s3_issue ? issue_slot : s3_op.slot;
  assign egr_claim = spec_issue || s3_issue;

  // STAGE 4 WRITE-BACK
  // Only the macro that holds the new way is written, with its other three ways as read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= s3_write;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_write) begin
      writeback_hi <= free_way[WAY_BITS-1];
      writeback_set <= s3_op.set;
      for (int w = 0; w < WAYS / 2; w++) begin
        if (free_way[WAY_BITS-2:0] == (WAY_BITS - 1)'(w)) begin
          writeback_data[64 * w +: 64] <= new_word;
        end else if (free_way[WAY_BITS-1]) begin
          writeback_data[64 * w +: 64] <= read_hi[64 * w +: 64];
        end else begin
          writeback_data[64 * w +: 64] <= read_lo[64 * w +: 64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_issue <= 1'b0;
      s3_snoop <= 1'b0;
      s3_write <= 1'b0;
      s4_valid <= 1'b0;
      s4_issue <= 1'b0;
      chain_valid <= 1'b0;
    end else begin
      s3_issue <= s2_issue;
      s3_snoop <= s2_snoop;
      s3_write <= s2_write;
      s4_valid <= s3_valid;
      s4_issue <= s3_issue;
      chain_valid <= s3_write && any_match;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_op <= s2_op;
    end
    if (s3_valid) begin
      s4_set <= s3_op.set;
    end
    chain_predecessor <= {s3_op.set, youngest_way};
    chain_entry <= {s3_op.set, free_way};
  end

  always_ff @(posedge clk) begin
    if (s3_issue) begin
      issued_line <= {issue_word[ENT_TAG_LO + 2 +: ADDR_BITS - 8], s3_op.set, issue_word[ENT_TAG_LO +: 2]};
      issued_entry <= {s3_op.set, s3_op.way};
      issued_cqid <= issue_word[ENT_CQID_LO +: 12];
      issued_core <= issue_word[ENT_CORE_LO +: 8];
      issued_push <= issue_word[ENT_PUSH];
    end
  end

  // FLIT HEADER
  // The speculative line of a write is in the read-data flops one cycle after stage 3,
  // and the line of an issue-read one cycle after its stage 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= spec_issue || s4_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_issue) begin
      flit_line <= issued_line;
      flit_entry <= issued_entry;
      flit_cqid <= issued_cqid;
      flit_core <= issued_core;
      flit_push <= issued_push;
    end else if (spec_issue) begin
      flit_line <= s3_op.line;
      flit_entry <= {s3_op.set, free_way};
      flit_cqid <= s3_op.id;
      flit_core <= s3_op.core;
      flit_push <= s3_op.push;
    end
  end

  // COMPLETIONS
  // First cycle: look up the entry and its blocked successor in the flops. Second cycle
  // (b_*): apply. A write chained behind the entry by stage 3 during the lookup cycle is
  // not seen by the lookup, so the chain register of that cycle is checked in the second.
  logic [SET_BITS-1:0]   a_set;
  logic [WAY_BITS-1:0]   a_way;
  logic                  a_repeat;
  logic                  a_issued;
  logic [WAYS-1:0]       a_successor;
  logic                  forward;
  logic                  wake_valid;
  logic [ENTRY_BITS-1:0] wake_entry;

  assign a_set = cpl_entry[ENTRY_BITS-1:WAY_BITS];
  assign a_way = cpl_entry[WAY_BITS-1:0];
  assign cpl_take = cpl_valid && (h2d_credits != '0) && (ready_credits != '0);

  // A second completion for the entry freed in this cycle is stray.
  assign a_repeat = b_free && (b_entry == cpl_entry);
  assign a_issued = entry_valid[cpl_entry] && (entry_state[cpl_entry] == STATE_ISSUED) && !a_repeat;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      a_successor[w] = entry_valid[{a_set, WAY_BITS'(w)}]
                    && (entry_state[{a_set, WAY_BITS'(w)}] == STATE_BLOCKED)
                    && (entry_predecessor[{a_set, WAY_BITS'(w)}] == a_way);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= cpl_take;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_take) begin
      b_entry <= cpl_entry;
      b_cqid <= cpl_cqid;
      b_issued <= a_issued;
      b_epoch <= entry_epoch[cpl_entry];
      b_wake_valid <= |a_successor;
      b_wake_way <= lowest_way(a_successor);
    end
  end

  assign b_free = b_valid && b_issued;
  assign forward = chain_valid && (chain_predecessor == b_entry);
  assign wake_valid = b_free && (b_wake_valid || forward);
  assign wake_entry = b_wake_valid ? {b_entry[ENTRY_BITS-1:WAY_BITS], b_wake_way} : chain_entry;

  assign h2d_send = b_free;
  assign h2d_cqid = b_cqid;
  assign h2d_epoch = b_epoch;
  assign stray = b_valid && !b_issued;

  // ENTRY UPDATES
  logic [SETS-1:0]    s3_set_hit;
  logic [SETS-1:0]    b_set_hit;
  logic [SETS-1:0]    wake_set_hit;
  logic [WAYS-1:0]    b_way_hit;
  logic [WAYS-1:0]    wake_way_hit;
  logic [WAYS-1:0]    issue_way_hit;
  logic [ENTRIES-1:0] allocate_hit;
  logic [ENTRIES-1:0] chain_hit;
  logic [ENTRIES-1:0] issue_hit;
  logic [ENTRIES-1:0] release_hit;
  logic [ENTRIES-1:0] wake_hit;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      s3_set_hit[s] = (s3_op.set == SET_BITS'(s));
      b_set_hit[s] = (b_entry[ENTRY_BITS-1:WAY_BITS] == SET_BITS'(s));
      wake_set_hit[s] = (wake_entry[ENTRY_BITS-1:WAY_BITS] == SET_BITS'(s));
    end
    for (int w = 0; w < WAYS; w++) begin
      b_way_hit[w] = (b_entry[WAY_BITS-1:0] == WAY_BITS'(w));
      wake_way_hit[w] = (wake_entry[WAY_BITS-1:0] == WAY_BITS'(w));
      issue_way_hit[w] = (s3_op.way == WAY_BITS'(w));
    end
    for (int i = 0; i < ENTRIES; i++) begin
      allocate_hit[i] = s3_write && s3_set_hit[i / WAYS] && free_onehot[i % WAYS];
      chain_hit[i] = s3_write && s3_set_hit[i / WAYS] && youngest[i % WAYS];
      issue_hit[i] = s3_issue && s3_set_hit[i / WAYS] && issue_way_hit[i % WAYS];
      release_hit[i] = b_free && b_set_hit[i / WAYS] && b_way_hit[i % WAYS];
      wake_hit[i] = wake_valid && wake_set_hit[i / WAYS] && wake_way_hit[i % WAYS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_successor <= '0;
      set_full <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate_hit[i]) begin
          entry_valid[i] <= 1'b1;
          entry_successor[i] <= 1'b0;
        end else if (release_hit[i]) begin
          entry_valid[i] <= 1'b0;
          entry_successor[i] <= 1'b0;
        end else if (chain_hit[i]) begin
          entry_successor[i] <= 1'b1;
        end
      end
      for (int s = 0; s < SETS; s++) begin
        set_full[s] <= &entry_valid[s * WAYS +: WAYS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate_hit[i]) begin
        entry_state[i] <= new_state;
        entry_predecessor[i] <= youngest_way;
        entry_epoch[i] <= s3_op.epoch;
      end else if (issue_hit[i]) begin
        entry_state[i] <= STATE_ISSUED;
      end else if (wake_hit[i]) begin
        entry_state[i] <= STATE_READY;
      end
    end
  end

  // READY QUEUE AND SNOOP WAITS
  sbu_ready_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (READY_DEPTH)
  ) u_ready (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_a     (write_ready),
    .data_a     ({s3_op.set, free_way}),
    .push_b     (wake_valid),
    .data_b     (wake_entry),
    .pop        (issue_take),
    .head_valid (ready_valid),
    .head       (ready_head)
  );

  logic [11:0] done_id;
  logic [3:0]  done_opcode;
  logic        done_send;
  logic        wait_empty;

  sbu_snoop_wait #(
    .DEPTH (WAIT_DEPTH)
  ) u_wait (
    .clk            (clk),
    .rst_n          (rst_n),
    .insert         (s3_snoop && any_match),
    .insert_id      (s3_op.id),
    .insert_opcode  (s3_op.opcode),
    .insert_entry   ({s3_op.set, youngest_way}),
    .complete       (b_free),
    .complete_entry (b_entry),
    .done_valid     (done_valid),
    .done_id        (done_id),
    .done_opcode    (done_opcode),
    .done_take      (done_send),
    .empty          (wait_empty)
  );

  // SNOOP RESPONSE
  // The answer of a snoop at stage 3 has a reserved credit. RSP_DONE takes the register
  // in other cycles with any credit left, since no snoop takes one while it waits.
  assign done_send = done_valid && !s3_snoop && (srsp_credits != '0);
  assign srsp_send = s3_snoop || done_send;
  assign srsp_id = s3_snoop ? s3_op.id : done_id;
  assign srsp_opcode = s3_snoop ? s3_op.opcode : done_opcode;

  always_comb begin
    if (!s3_snoop) begin
      srsp_code = RSP_DONE;
    end else if (any_match) begin
      srsp_code = RSP_CONFLICT;
    end else begin
      srsp_code = RSP_MISS;
    end
  end

  // CREDIT COUNTERS
  logic [READY_COUNT_BITS-1:0] ready_return;
  logic [READY_COUNT_BITS-1:0] ready_use;
  logic [WAIT_COUNT_BITS-1:0]  wait_return;

  assign ready_return = READY_COUNT_BITS'(s3_write && !write_ready)
                      + READY_COUNT_BITS'(s3_issue)
                      + READY_COUNT_BITS'(b_valid && !wake_valid);
  assign ready_use = READY_COUNT_BITS'(write_take) + READY_COUNT_BITS'(cpl_take);
  assign wait_return = WAIT_COUNT_BITS'(s3_snoop && !any_match) + WAIT_COUNT_BITS'(done_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_credits <= EGR_COUNT_BITS'(TOP_EGR_DEPTH);
      h2d_credits <= H2D_COUNT_BITS'(TOP_H2D_DEPTH);
      srsp_credits <= SRSP_COUNT_BITS'(TOP_SRSP_DEPTH);
      ready_credits <= READY_COUNT_BITS'(READY_DEPTH);
      wait_credits <= WAIT_COUNT_BITS'(WAIT_DEPTH);
    end else begin
      egr_credits <= egr_credits
                   - EGR_COUNT_BITS'(egr_claim)
                   + EGR_COUNT_BITS'(egr_credit_return);
      h2d_credits <= h2d_credits
                   - H2D_COUNT_BITS'(cpl_take)
                   + H2D_COUNT_BITS'(stray)
                   + H2D_COUNT_BITS'(h2d_credit_return);
      srsp_credits <= srsp_credits
                    - SRSP_COUNT_BITS'(snoop_take)
                    - SRSP_COUNT_BITS'(done_send)
                    + SRSP_COUNT_BITS'(srsp_credit_return);
      ready_credits <= ready_credits - ready_use + ready_return;
      wait_credits <= wait_credits - WAIT_COUNT_BITS'(snoop_take) + wait_return;
    end
  end

  // STATUS
  assign busy = (entry_valid != '0)
             || s2_valid
             || s3_valid
             || s4_valid
             || writeback_valid
             || flit_valid
             || b_valid
             || ready_valid
             || !wait_empty;

endmodule
