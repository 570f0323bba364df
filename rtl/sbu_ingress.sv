// D2H request and data intake, pairing each request with its data beat ahead of the dispatch register.
module sbu_ingress
  import sbu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // D2H PINS
  input  logic                 d2h_req_valid,
  output logic                 d2h_req_ready,
  input  logic [REQ_BITS-1:0]  d2h_req_payload,
  input  logic                 d2h_data_valid,
  output logic                 d2h_data_ready,
  input  logic [LINE_BITS-1:0] d2h_data_payload,

  // CONTROL
  input  logic                 accept,           // out of reset, no walk, no hold
  input  logic                 issue_block,      // the bias port is taken this cycle
  input  logic [SLICES-1:0]    credit_ok,        // dispatch credit left per slice
  input  logic                 window_enable,
  input  logic [11:0]          window_base,
  input  logic                 epoch,

  // LOOKUP, CYCLE 1
  output logic                 issue,            // a supported write enters the lookup
  output logic [1:0]           issue_slice,
  output logic                 issue_in_window,
  output logic [15:0]          issue_region,

  // DISPATCH STAGE, CYCLE 3
  output logic                 write_valid,
  output logic [ADDR_BITS-1:0] write_line,
  output logic [11:0]          write_cqid,
  output logic [7:0]           write_core,
  output logic                 write_stash,
  output logic                 write_in_window,
  output logic [1:0]           write_slice,
  output logic                 write_epoch,
  output logic [LINE_BITS-1:0] write_data,

  // UNSUPPORTED RESPONSES
  output logic                 reject_valid,
  output logic [H2D_BITS-1:0]  reject_payload,
  input  logic                 reject_pop,
  output logic                 unsupported,      // pulse, one request counted

  output logic                 idle
);

  localparam int REQ_DEPTH = 4;
  localparam int DATA_DEPTH = 8;
  localparam int REJECT_DEPTH = 4;
  localparam int QUEUED_BITS = REQ_BITS + 3;     // payload, supported, slice

  // PIN REGISTERS
  // Valid and payload are captured raw; the transfer is qualified afterwards by the
  // ready that was on the pin in the same cycle.
  logic                 req_pin_raw;
  logic [REQ_BITS-1:0]  req_pin;
  logic                 req_ready_seen;
  logic                 data_pin_raw;
  logic [LINE_BITS-1:0] data_pin;
  logic                 data_ready_seen;
  logic                 req_pin_valid;
  logic                 data_pin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pin_raw <= 1'b0;
      req_ready_seen <= 1'b0;
      data_pin_raw <= 1'b0;
      data_ready_seen <= 1'b0;
    end else begin
      req_pin_raw <= d2h_req_valid;
      req_ready_seen <= d2h_req_ready;
      data_pin_raw <= d2h_data_valid;
      data_ready_seen <= d2h_data_ready;
    end
  end

  always_ff @(posedge clk) begin
    req_pin <= d2h_req_payload;
    data_pin <= d2h_data_payload;
  end

  assign req_pin_valid = req_pin_raw && req_ready_seen;
  assign data_pin_valid = data_pin_raw && data_ready_seen;

  // REQUEST QUEUE
  // The slice and the opcode check are worked out once at the pin register and
  // queued with the request, to keep them off the issue path.
  logic [ADDR_BITS-1:0]                pin_line;
  logic [QUEUED_BITS-1:0]              pin_entry;
  logic                                req_push;
  logic                                req_pop;
  logic [QUEUED_BITS-1:0]              queue_head;
  logic                                req_empty;
  logic [$clog2(REQ_DEPTH+1)-1:0]      req_count;

  assign pin_line = req_pin[REQ_ADDR_LO +: ADDR_BITS];
  assign pin_entry = {slice_of(pin_line), (req_pin[REQ_OPCODE_LO +: 4] == D2H_WR_LINE), req_pin};

  sbu_fifo #(
    .WIDTH (QUEUED_BITS),
    .DEPTH (REQ_DEPTH),
    .GATED (1'b0)
  ) u_request_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (req_push),
    .din     (pin_entry),
    .pop     (req_pop),
    .dout    (queue_head),
    .empty   (req_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .count   (req_count)
  );

  // DATA QUEUE
  logic                            data_pop;
  logic                            data_empty;
  logic [$clog2(DATA_DEPTH+1)-1:0] data_count;

  sbu_fifo #(
    .WIDTH (LINE_BITS),
    .DEPTH (DATA_DEPTH),
    .GATED (1'b1)
  ) u_data_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (data_pin_valid),
    .din     (data_pin),
    .pop     (data_pop),
    .dout    (write_data),
    .empty   (data_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .count   (data_count)
  );

  // READY
  // Ready is a registered output, so room is kept for the beat in the pin register,
  // the one that may be on the pins now and the one the new ready admits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2h_req_ready <= 1'b0;
      d2h_data_ready <= 1'b0;
    end else begin
      d2h_req_ready <= accept && ((4'(req_count) + 4'(req_pin_valid) + 4'(d2h_req_ready)) < 4'(REQ_DEPTH));
      d2h_data_ready <= accept && ((5'(data_count) + 5'(data_pin_valid) + 5'(d2h_data_ready)) < 5'(DATA_DEPTH));
    end
  end

  // BEATS NOT YET CLAIMED
  logic [3:0] beats;
  logic       beat_ok;
  logic       claim;

  assign beat_ok = (beats != '0) || data_pin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= '0;
    end else begin
      beats <= beats + 4'(data_pin_valid) - 4'(claim);
    end
  end

  // ISSUE
  // The queue head goes first; an empty queue lets the pin register issue directly.
  logic [QUEUED_BITS-1:0] head;
  logic                   head_valid;
  logic                   head_supported;
  logic [1:0]             head_slice;
  logic [ADDR_BITS-1:0]   head_line;
  logic                   head_go;
  logic [2:0]             reject_slots;
  logic                   reject_ok;

  assign head = req_empty ? pin_entry : queue_head;
  assign head_valid = !req_empty || req_pin_valid;
  assign head_supported = head[REQ_BITS];
  assign head_slice = head[REQ_BITS+1 +: 2];
  assign head_line = head[REQ_ADDR_LO +: ADDR_BITS];
  assign reject_ok = (reject_slots != '0);
  assign head_go = head_supported ? credit_ok[head_slice] : reject_ok;

  assign claim = head_valid && beat_ok && !issue_block && head_go;
  assign issue = claim && head_supported;
  assign issue_slice = head_slice;
  assign issue_region = region_of(head_line);
  assign issue_in_window = window_enable && (window_of(head_line) == window_base);

  assign req_pop = claim && !req_empty;
  assign req_push = req_pin_valid && !(claim && req_empty);

  // LOOKUP PIPELINE
  // Stage two waits for the bias macro read, stage three meets the read data. An
  // unsupported request rides along so that its data beat leaves the queue in order.
  logic                 stage2_valid;
  logic                 stage2_supported;
  logic [REQ_BITS-1:0]  stage2_request;
  logic [1:0]           stage2_slice;
  logic                 stage2_in_window;
  logic                 stage2_epoch;
  logic                 stage3_valid;
  logic                 stage3_supported;
  logic [REQ_BITS-1:0]  stage3_request;
  logic [1:0]           stage3_slice;
  logic                 stage3_in_window;
  logic                 stage3_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= claim;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      stage2_supported <= head_supported;
      stage2_request <= head[REQ_BITS-1:0];
      stage2_slice <= head_slice;
      stage2_in_window <= issue_in_window;
      stage2_epoch <= epoch;
    end
    if (stage2_valid) begin
      stage3_supported <= stage2_supported;
      stage3_request <= stage2_request;
      stage3_slice <= stage2_slice;
      stage3_in_window <= stage2_in_window;
      stage3_epoch <= stage2_epoch;
    end
  end

  assign data_pop = stage3_valid;
  assign write_valid = stage3_valid && stage3_supported;
  assign write_line = stage3_request[REQ_ADDR_LO +: ADDR_BITS];
  assign write_cqid = stage3_request[REQ_CQID_LO +: 12];
  assign write_core = stage3_request[REQ_CORE_LO +: 8];
  assign write_stash = stage3_request[REQ_STASH];
  assign write_in_window = stage3_in_window;
  assign write_slice = stage3_slice;
  assign write_epoch = stage3_epoch;

  // UNSUPPORTED RESPONSES
  // A slot is reserved when the request issues and returned when its response
  // leaves, so stage three never finds the queue full.
  logic                            reject_push;
  logic [11:0]                     reject_cqid;
  logic                            reject_empty;

  assign reject_push = stage3_valid && !stage3_supported;
  assign unsupported = reject_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_slots <= 3'(REJECT_DEPTH);
    end else begin
      reject_slots <= reject_slots - 3'(claim && !head_supported) + 3'(reject_pop);
    end
  end

  sbu_fifo #(
    .WIDTH (12),
    .DEPTH (REJECT_DEPTH),
    .GATED (1'b0)
  ) u_reject_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .push    (reject_push),
    .din     (write_cqid),
    .pop     (reject_pop),
    .dout    (reject_cqid),
    .empty   (reject_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full    (),
    .count   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign reject_valid = !reject_empty;
  assign reject_payload = H2D_BITS'({H2D_UNSUPPORTED, reject_cqid});

  // IDLE
  assign idle = req_empty && !req_pin_valid && data_empty && !data_pin_valid && (beats == '0) &&
                !stage2_valid && !stage3_valid && reject_empty;

endmodule
