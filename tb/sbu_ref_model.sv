package sbu_ref_model_pkg;

  import sbu_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WINDOW = 12'h008;
  localparam logic [11:0] REG_FLIP_CTRL = 12'h010;
  localparam logic [11:0] REG_FLIP_STATUS = 12'h014;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h020;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h024;
  localparam logic [11:0] REG_ECC_INJECT = 12'h030;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h034;
  localparam logic [11:0] REG_ECC_POISONED = 12'h038;
  localparam logic [11:0] REG_STRAY_CPL = 12'h03C;
  localparam logic [11:0] REG_UNSUPPORTED = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5342_5531;

  // REGISTER FIELDS
  localparam int STATUS_WALK = 0;
  localparam int STATUS_FLIP = 1;
  localparam int STATUS_MBIST = 2;
  localparam int STATUS_IDLE = 3;
  localparam int STATUS_EPOCH = 4;
  localparam int STATUS_CREDITS_LO = 8;        // [12:8]
  localparam int WINDOW_ENABLE = 31;
  localparam int FLIP_TARGET = 16;             // 1 device, 0 host
  localparam int FLIP_START = 31;
  localparam int FLIP_BUSY = 0;
  localparam int FLIP_REFUSED = 1;
  localparam int FLIP_COUNT_LO = 16;           // [31:16]
  localparam int MBIST_START = 0;              // reads busy
  localparam int MBIST_DONE = 1;
  localparam int MBIST_REFUSED = 2;
  localparam int MBIST_PASS = 3;
  localparam int ECC_SINGLE = 4;
  localparam int ECC_DOUBLE = 5;
  localparam int MBIST_MACROS = 28;

  localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;
  localparam longint FINAL_MARGIN = 8;

  // One bias-table write of the flip engine. Its cycle is known only to lie
  // between t_low (the command was issued) and t_high (the bench saw it).
  class sbu_bias_event;
    logic [15:0] region;
    logic [1:0]  bias;
    bit          toggles_epoch;
    longint      t_low;
    longint      t_high;

    function new(logic [15:0] region, logic [1:0] bias, bit toggles_epoch, longint t_low);
      this.region = region;
      this.bias = bias;
      this.toggles_epoch = toggles_epoch;
      this.t_low = t_low;
      this.t_high = NEVER;
    endfunction
  endclass

  class sbu_ref_model;
    logic [11:0]   window_base;
    bit            window_enable;
    logic [1:0]    base_bias [REGIONS];
    bit            base_epoch;
    sbu_bias_event events [$];
    logic [3:0]    ecc_slices;
    bit            ecc_single;
    bit            ecc_double;
    logic [3:0]    check_single;                  // slices whose check bits read with one lane's bit flipped
    logic [3:0]    check_double;                  // and with two bits of one lane flipped
    string         slice_macro_names [SLICE_MACROS];
    bit            flip_old_epoch;

    function new();
      // Instance names of the macro wrappers inside a slice, by fail bit.
      slice_macro_names[0] = "u_table.u_table_lo";
      slice_macro_names[1] = "u_table.u_table_hi";
      slice_macro_names[2] = "u_buffer.u_data_lo";
      slice_macro_names[3] = "u_buffer.u_data_hi";
      slice_macro_names[4] = "u_buffer.u_check";
      check_single = '0;
      check_double = '0;
      reset();
    endfunction

    // RESET STATE
    function void reset();
      window_base = '0;
      window_enable = 1'b0;
      for (int region = 0; region < REGIONS; region++) begin
        base_bias[region] = BIAS_HOST;
      end
      base_epoch = 1'b0;
      events.delete();
      ecc_slices = '0;
      ecc_single = 1'b0;
      ecc_double = 1'b0;
    endfunction

    // ADDRESSES
    function bit in_window(logic [ADDR_BITS-1:0] line);
      return window_enable && (window_of(line) == window_base);
    endfunction

    function logic [ADDR_BITS-1:0] region_line(logic [15:0] region, logic [11:0] index);
      return {window_base, region, index};
    endfunction

    // A line of the region in the given slice and set, one of 16 by pick.
    function logic [ADDR_BITS-1:0] region_line_at(logic [15:0] region, logic [1:0] slice,
                                                   logic [5:0] set, logic [3:0] pick);
      logic [ADDR_BITS-1:0] line;
      line = {window_base, region, pick[3:2], pick[1:0], set, 2'b00};
      line[1:0] = slice ^ slice_of(line);
      return line;
    endfunction

    // BIAS AND EPOCH
    function logic [1:0] bias_after(logic [15:0] region, int applied);
      logic [1:0] bias;
      bias = base_bias[region];
      for (int k = 0; k < applied; k++) begin
        if (events[k].region == region) begin
          bias = events[k].bias;
        end
      end
      return bias;
    endfunction

    function bit epoch_after(int applied);
      bit epoch;
      epoch = base_epoch;
      for (int k = 0; k < applied; k++) begin
        epoch = epoch ^ events[k].toggles_epoch;
      end
      return epoch;
    endfunction

    function logic [1:0] bias_now(logic [15:0] region);
      return bias_after(region, events.size());
    endfunction

    function bit epoch_now();
      return epoch_after(events.size());
    endfunction

    function logic [3:0] opcode_for(bit stash, logic [1:0] bias);
      return (stash && bias == BIAS_HOST) ? MESH_PUSH : MESH_WRINV;
    endfunction

    // A write took its bias and epoch at one cycle between its acceptance
    // and its flit. Every table state that may have stood in that interval
    // is a candidate, and the opcode (and the epoch, when asked) must match
    // one of them.
    function bit allowed(logic [ADDR_BITS-1:0] line, bit stash, longint accepted, longint issued,
                         logic [3:0] opcode, bit epoch, bit check_epoch);
      int count;
      longint opens;
      longint closes;
      logic [1:0] bias;
      count = events.size();
      for (int k = 0; k <= count; k++) begin
        opens = -NEVER;
        closes = NEVER;
        if (k > 0) begin
          opens = events[k-1].t_low;
        end
        if (k < count) begin
          closes = events[k].t_high;
        end
        if (opens > issued || closes < accepted) begin
          continue;
        end
        bias = in_window(line) ? bias_after(region_of(line), k) : BIAS_HOST;
        if (opcode_for(stash, bias) == opcode && (!check_epoch || epoch_after(k) == epoch)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // FLIPS
    function bit flip_running();
      foreach (events[k]) begin
        if (events[k].t_high == NEVER) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void flip_issued(logic [15:0] region, bit to_device, longint now);
      sbu_bias_event marking;
      sbu_bias_event final_write;
      flip_old_epoch = epoch_now();
      marking = new(region, to_device ? BIAS_TO_DEVICE : BIAS_TO_HOST, 1'b1, now);
      final_write = new(region, to_device ? BIAS_DEVICE : BIAS_HOST, 1'b0, now);
      events.push_back(marking);
      events.push_back(final_write);
    endfunction

    function void flip_epoch_seen(longint now);
      foreach (events[k]) begin
        if (events[k].toggles_epoch && events[k].t_high == NEVER) begin
          events[k].t_high = now;
        end
      end
    endfunction

    // The final bias is written only once the old epoch's count is zero, so
    // not before the last H2D response of that epoch, less the few cycles
    // between the count and the pins (the sink is kept ready during flips).
    function void flip_done_seen(longint now, longint old_epoch_answered);
      foreach (events[k]) begin
        if (events[k].t_high == NEVER) begin
          if (!events[k].toggles_epoch && old_epoch_answered - FINAL_MARGIN > events[k].t_low) begin
            events[k].t_low = old_epoch_answered - FINAL_MARGIN;
          end
          events[k].t_high = now;
        end
      end
    endfunction

    // Events seen before every outstanding write was accepted are folded in.
    function void absorb(longint oldest);
      while (events.size() > 0) begin
        if (events[0].t_high >= oldest && oldest != NEVER) begin
          break;
        end
        base_bias[events[0].region] = events[0].bias;
        base_epoch = base_epoch ^ events[0].toggles_epoch;
        void'(events.pop_front());
      end
    endfunction

    // The walk after MBIST writes host bias everywhere; the epoch stays.
    function void bias_walk();
      absorb(NEVER);
      for (int region = 0; region < REGIONS; region++) begin
        base_bias[region] = BIAS_HOST;
      end
    endfunction

    // ERROR INJECTION
    // A flip planted in the check bits is taken to be in a lane other than
    // the one that ECC_INJECT flips.
    function bit poisons(logic [ADDR_BITS-1:0] line);
      return (ecc_double && ecc_slices[slice_of(line)]) || check_double[slice_of(line)];
    endfunction

    function bit corrects(logic [ADDR_BITS-1:0] line);
      return !poisons(line) && ((ecc_single && ecc_slices[slice_of(line)]) || check_single[slice_of(line)]);
    endfunction

    function void ecc_written(logic [31:0] value);
      ecc_slices = value[3:0];
      ecc_single = value[ECC_SINGLE];
      ecc_double = value[ECC_DOUBLE];
    endfunction

    // The check-bit register file is a macro, so a core reset leaves these.
    function void check_flips_planted(logic [3:0] single_slices, logic [3:0] double_slices);
      check_single = single_slices;
      check_double = double_slices;
    endfunction

    // PAYLOADS
    function logic [REQ_BITS-1:0] request(logic [11:0] cqid, logic [3:0] opcode, bit stash,
                                          logic [7:0] core, logic [ADDR_BITS-1:0] line);
      logic [REQ_BITS-1:0] payload;
      payload = '0;
      payload[REQ_CQID_LO +: 12] = cqid;
      payload[REQ_OPCODE_LO +: 4] = opcode;
      payload[REQ_STASH] = stash;
      payload[REQ_CORE_LO +: 8] = core;
      payload[REQ_ADDR_LO +: ADDR_BITS] = line;
      return payload;
    endfunction

    function logic [SNP_BITS-1:0] snoop(logic [11:0] id, logic [ADDR_BITS-1:0] line, logic [3:0] opcode);
      logic [SNP_BITS-1:0] payload;
      payload = '0;
      payload[SNP_ID_LO +: 12] = id;
      payload[SNP_ADDR_LO +: ADDR_BITS] = line;
      payload[SNP_OPCODE_LO +: 4] = opcode;
      return payload;
    endfunction

    function logic [H2D_BITS-1:0] response(logic [11:0] cqid, logic [1:0] status, bit epoch);
      logic [H2D_BITS-1:0] payload;
      payload = '0;
      payload[H2D_CQID_LO +: 12] = cqid;
      payload[H2D_STATUS_LO +: 2] = status;
      payload[H2D_EPOCH] = epoch;
      return payload;
    endfunction

    function logic [SRSP_BITS-1:0] snoop_response(logic [11:0] id, logic [1:0] code, logic [3:0] opcode);
      logic [SRSP_BITS-1:0] payload;
      payload = '0;
      payload[SRSP_ID_LO +: 12] = id;
      payload[SRSP_CODE_LO +: 2] = code;
      payload[SRSP_OPCODE_LO +: 4] = opcode;
      return payload;
    endfunction

    // The flit header that a slice write must carry, apart from the way.
    function logic [FLIT_HEADER_BITS-1:0] write_header(logic [3:0] opcode, bit poison, logic [11:0] cqid,
                                                       logic [2:0] way, logic [ADDR_BITS-1:0] line,
                                                       logic [7:0] core);
      logic [FLIT_HEADER_BITS-1:0] header;
      logic [TAG_BITS-1:0] tag;
      tag = '0;
      tag[TAG_CQID_LO +: 12] = cqid;
      tag[TAG_ENTRY_LO +: 9] = {set_of(line), way};
      tag[TAG_SLICE_LO +: 2] = slice_of(line);
      tag[TAG_SOURCE] = 1'b0;
      header = '0;
      header[FLIT_OPCODE_LO +: 4] = opcode;
      header[FLIT_POISON] = poison;
      header[FLIT_TAG_LO +: TAG_BITS] = tag;
      header[FLIT_ADDR_LO +: ADDR_BITS] = line;
      header[FLIT_CORE_LO +: 8] = (opcode == MESH_PUSH) ? core : 8'd0;
      return header;
    endfunction

    // REGISTERS
    function bit mapped(logic [11:0] address);
      case (address)
        REG_ID, REG_STATUS, REG_WINDOW, REG_FLIP_CTRL, REG_FLIP_STATUS, REG_MBIST_CTRL,
        REG_MBIST_FAIL, REG_ECC_INJECT, REG_ECC_CORRECTED, REG_ECC_POISONED, REG_STRAY_CPL,
        REG_UNSUPPORTED: return 1'b1;
        default: return 1'b0;
      endcase
    endfunction

    // Bits that read back what was written.
    function logic [31:0] stored_mask(logic [11:0] address);
      case (address)
        REG_WINDOW: return 32'h8000_0FFF;
        REG_FLIP_CTRL: return 32'h0001_FFFF;
        REG_ECC_INJECT: return 32'h0000_003F;
        default: return 32'h0000_0000;
      endcase
    endfunction

    // Value after core reset, with the walk done and the unit idle.
    function logic [31:0] reset_value(logic [11:0] address);
      logic [31:0] value;
      value = '0;
      case (address)
        REG_ID: value = ID_VALUE;
        REG_STATUS: begin
          value[STATUS_IDLE] = 1'b1;
          value[STATUS_CREDITS_LO +: 5] = 5'(MESH_CREDITS);
        end
        default: value = '0;
      endcase
      return value;
    endfunction

    // MBIST FAIL BITS
    // The macro whose instance path ends in the given text, as a bit of
    // MBIST_FAIL; -1 when the text names no macro.
    function int fail_bit(string path);
      int slice;
      int macro;
      string rest;
      for (macro = 0; macro < 8; macro++) begin
        if (path == $sformatf("u_bias_table.g_macro[%0d].u_ram.u_macro", macro)) begin
          return macro;
        end
      end
      if (path.len() < 10 || path.substr(0, 7) != "u_slice_") begin
        return -1;
      end
      slice = path.getc(8) - "0";
      if (slice < 0 || slice >= SLICES || path.getc(9) != ".") begin
        return -1;
      end
      rest = path.substr(10, path.len() - 1);
      for (int k = 0; k < SLICE_MACROS; k++) begin
        if (rest == {slice_macro_names[k], ".u_macro"}) begin
          return 8 + SLICE_MACROS * slice + k;
        end
      end
      return -1;
    endfunction
  endclass

endpackage
