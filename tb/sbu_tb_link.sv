module sbu_tb_link
  import sbu_pkg::*;
  import sbu_tb_random_pkg::*;
#(
  parameter int unsigned SEED = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [REQ_BITS-1:0]  req_payload,
  output logic                 data_valid,
  input  logic                 data_ready,
  output logic [LINE_BITS-1:0] data_payload,
  input  logic                 rsp_valid,
  output logic                 rsp_ready,
  input  logic [H2D_BITS-1:0]  rsp_payload
);

  // KNOBS
  int request_gap_percent = 0;
  int data_gap_percent = 0;
  int response_stall_percent = 0;
  bit response_hold = 1'b0;

  sbu_tb_random         random;
  logic [REQ_BITS-1:0]  request_queue [$];
  logic [LINE_BITS-1:0] data_queue [$];
  bit                   cqid_busy [4096];
  int                   cqid_count;
  int                   next_cqid;

  initial begin
    random = new(SEED);
    req_valid = 1'b0;
    data_valid = 1'b0;
    rsp_ready = 1'b0;
    req_payload = '0;
    data_payload = '0;
    clear();
  end

  function automatic void clear();
    request_queue.delete();
    data_queue.delete();
    for (int cqid = 0; cqid < 4096; cqid++) begin
      cqid_busy[cqid] = 1'b0;
    end
    cqid_count = 0;
    next_cqid = 0;
  endfunction

  // Queues one request with its data beat and returns its CQID, which stays
  // busy until the H2D response for it arrives.
  function automatic int send(logic [ADDR_BITS-1:0] line, logic [LINE_BITS-1:0] data, bit stash,
                              logic [7:0] core, logic [3:0] opcode = D2H_WR_LINE);
    logic [REQ_BITS-1:0] payload;
    int cqid;
    if (cqid_count >= 4096) begin
      $display("ERROR: link model ran out of CQIDs");
      return -1;
    end
    while (cqid_busy[next_cqid]) begin
      next_cqid = (next_cqid + 1) % 4096;
    end
    cqid = next_cqid;
    next_cqid = (next_cqid + 1) % 4096;
    cqid_busy[cqid] = 1'b1;
    cqid_count++;
    payload = '0;
    payload[REQ_CQID_LO +: 12] = 12'(cqid);
    payload[REQ_OPCODE_LO +: 4] = opcode;
    payload[REQ_STASH] = stash;
    payload[REQ_CORE_LO +: 8] = core;
    payload[REQ_ADDR_LO +: ADDR_BITS] = line;
    // the ignored top bits carry noise
    payload[REQ_BITS-1:REQ_ADDR_LO+ADDR_BITS] = 7'(random.next());
    request_queue.push_back(payload);
    data_queue.push_back(data);
    return cqid;
  endfunction

  function automatic int queued();
    return request_queue.size() + data_queue.size() + int'(req_valid) + int'(data_valid);
  endfunction

  function automatic int busy();
    return cqid_count;
  endfunction

  // A CQID whose response will never come, as after a repeated completion
  // freed its write's entry and answered another CQID.
  function automatic void forget(int cqid);
    if (cqid_busy[cqid]) begin
      cqid_busy[cqid] = 1'b0;
      cqid_count--;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      data_valid <= 1'b0;
      rsp_ready <= 1'b0;
      clear();
    end else begin
      // REQUEST CHANNEL
      if (!req_valid || req_ready) begin
        if (request_queue.size() > 0 && !random.chance(request_gap_percent)) begin
          req_payload <= request_queue.pop_front();
          req_valid <= 1'b1;
        end else begin
          req_valid <= 1'b0;
        end
      end

      // DATA CHANNEL
      if (!data_valid || data_ready) begin
        if (data_queue.size() > 0 && !random.chance(data_gap_percent)) begin
          data_payload <= data_queue.pop_front();
          data_valid <= 1'b1;
        end else begin
          data_valid <= 1'b0;
        end
      end

      // RESPONSE SINK
      if (rsp_valid && rsp_ready) begin
        if (cqid_busy[rsp_payload[H2D_CQID_LO +: 12]]) begin
          cqid_busy[rsp_payload[H2D_CQID_LO +: 12]] = 1'b0;
          cqid_count--;
        end
      end
      rsp_ready <= !response_hold && !random.chance(response_stall_percent);
    end
  end

endmodule
