module sbu_tb_coherence
  import sbu_pkg::*;
  import sbu_tb_random_pkg::*;
#(
  parameter int unsigned SEED = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 snp_valid,
  input  logic                 snp_ready,
  output logic [SNP_BITS-1:0]  snp_payload,
  input  logic                 rsp_valid,
  output logic                 rsp_ready,
  input  logic [SRSP_BITS-1:0] rsp_payload
);

  // KNOBS
  int snoop_gap_percent = 0;
  int response_stall_percent = 0;
  bit response_hold = 1'b0;

  sbu_tb_random        random;
  logic [SNP_BITS-1:0] snoop_queue [$];
  bit                  id_busy [4096];
  int                  id_count;
  int                  next_id;

  initial begin
    random = new(SEED);
    snp_valid = 1'b0;
    rsp_ready = 1'b0;
    snp_payload = '0;
    clear();
  end

  function automatic void clear();
    snoop_queue.delete();
    for (int id = 0; id < 4096; id++) begin
      id_busy[id] = 1'b0;
    end
    id_count = 0;
    next_id = 0;
  endfunction

  // Queues one snoop and returns its id, busy until its last response.
  function automatic int send(logic [ADDR_BITS-1:0] line, logic [3:0] opcode);
    logic [SNP_BITS-1:0] payload;
    int id;
    if (id_count >= 4096) begin
      $display("ERROR: coherence model ran out of snoop ids");
      return -1;
    end
    while (id_busy[next_id]) begin
      next_id = (next_id + 1) % 4096;
    end
    id = next_id;
    next_id = (next_id + 1) % 4096;
    id_busy[id] = 1'b1;
    id_count++;
    payload = '0;
    payload[SNP_ID_LO +: 12] = 12'(id);
    payload[SNP_ADDR_LO +: ADDR_BITS] = line;
    payload[SNP_OPCODE_LO +: 4] = opcode;
    snoop_queue.push_back(payload);
    return id;
  endfunction

  function automatic int queued();
    return snoop_queue.size() + int'(snp_valid);
  endfunction

  function automatic int busy();
    return id_count;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
      rsp_ready <= 1'b0;
      clear();
    end else begin
      // SNOOP CHANNEL
      if (!snp_valid || snp_ready) begin
        if (snoop_queue.size() > 0 && !random.chance(snoop_gap_percent)) begin
          snp_payload <= snoop_queue.pop_front();
          snp_valid <= 1'b1;
        end else begin
          snp_valid <= 1'b0;
        end
      end

      // RESPONSE SINK: an id stays busy after CONFLICT until its DONE
      if (rsp_valid && rsp_ready) begin
        if (rsp_payload[SRSP_CODE_LO +: 2] != RSP_CONFLICT && id_busy[rsp_payload[SRSP_ID_LO +: 12]]) begin
          id_busy[rsp_payload[SRSP_ID_LO +: 12]] = 1'b0;
          id_count--;
        end
      end
      rsp_ready <= !response_hold && !random.chance(response_stall_percent);
    end
  end

endmodule
