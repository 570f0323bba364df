// A round-robin arbiter that keeps its priority order as a registered precedence matrix.
module sbu_round_robin #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  advance,     // the grant is taken this cycle
  output logic [REQUESTERS-1:0] grant
);

  // ahead[i][j] is set when requester j comes before requester i. It is worked out
  // from the next pointer a cycle early, so a grant is only an AND-OR deep.
  logic [REQUESTERS-1:0] ahead [REQUESTERS];
  logic [REQUESTERS-1:0] ahead_next [REQUESTERS];
  logic [REQUESTERS-1:0] pointer_next;

  // GRANT
  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      grant[i] = request[i] && ((request & ahead[i]) == '0);
    end
  end

  // PRECEDENCE
  // The requester after the one granted gets the highest priority.
  assign pointer_next = {grant[REQUESTERS-2:0], grant[REQUESTERS-1]};

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      ahead_next[i] = '0;
      for (int k = 0; k < REQUESTERS; k++) begin
        for (int d = 0; d < REQUESTERS - 1; d++) begin
          if (d < (i - k + REQUESTERS) % REQUESTERS) begin
            ahead_next[i][(k + d) % REQUESTERS] = ahead_next[i][(k + d) % REQUESTERS] | pointer_next[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUESTERS; i++) begin
      if (!rst_n) begin
        ahead[i] <= REQUESTERS'((1 << i) - 1);
      end else if (advance && (request != '0)) begin
        ahead[i] <= ahead_next[i];
      end
    end
  end

endmodule
