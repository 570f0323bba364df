// Unit testbench of the SEC-DED encoder and corrector.
module sbu_ecc_tb;

  logic [511:0] data;
  logic [63:0]  check;
  logic [511:0] stored_data;
  logic [63:0]  stored_check;
  logic [511:0] corrected;
  logic         single;
  logic         double_error;
  int           errors;
  int           cases;

  sbu_ecc_encode u_encode (
    .data  (data),
    .check (check)
  );

  sbu_ecc_correct u_correct (
    .data      (stored_data),
    .check     (stored_check),
    .corrected (corrected),
    .single    (single),
    .double    (double_error)
  );

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = $urandom();
    end
    return line;
  endfunction

  // Flips bit POSITION of LANE, where 0 to 63 are data bits and 64 to 71 check bits.
  task automatic flip_bit(input int lane, input int position);
    if (position < 64) begin
      stored_data[64*lane+position] = ~stored_data[64*lane+position];
    end else begin
      stored_check[8*lane+position-64] = ~stored_check[8*lane+position-64];
    end
  endtask

  task automatic expect_result(input string what, input logic [511:0] want, input logic want_single,
                               input logic want_double);
    #1;
    cases++;
    if (corrected !== want || single !== want_single || double_error !== want_double) begin
      errors++;
      if (errors <= 10) begin
        $error("%s: single %b double %b, want %b %b, data %s", what, single, double_error, want_single,
               want_double, (corrected === want) ? "right" : "wrong");
      end
    end
  endtask

  task automatic load(input logic [511:0] line);
    data = line;
    #1;
    stored_data = data;
    stored_check = check;
  endtask

  initial begin
    logic [511:0] line;
    int           first;
    int           second;
    int           other;

    errors = 0;
    cases = 0;

    // CLEAN LINES
    for (int n = 0; n < 200; n++) begin
      line = random_line();
      if (n == 0) begin
        line = '0;
      end else if (n == 1) begin
        line = '1;
      end
      load(line);
      expect_result("clean", line, 1'b0, 1'b0);
    end

    // EVERY SINGLE-BIT ERROR
    for (int n = 0; n < 4; n++) begin
      line = (n == 0) ? '0 : (n == 1) ? '1 : random_line();
      for (int lane = 0; lane < 8; lane++) begin
        for (int position = 0; position < 72; position++) begin
          load(line);
          flip_bit(lane, position);
          expect_result($sformatf("single lane %0d bit %0d", lane, position), line, 1'b1, 1'b0);
        end
      end
    end

    // DOUBLE-BIT ERRORS, SAMPLED
    for (int n = 0; n < 4000; n++) begin
      line = random_line();
      load(line);
      first = $urandom_range(71);
      second = $urandom_range(70);
      if (second >= first) begin
        second++;
      end
      other = $urandom_range(7);
      flip_bit(other, first);
      flip_bit(other, second);
      expect_result($sformatf("double lane %0d bits %0d %0d", other, first, second), stored_data, 1'b0, 1'b1);
    end

    // EVERY DOUBLE ERROR IN LANE 0
    for (first = 0; first < 72; first++) begin
      for (second = first + 1; second < 72; second++) begin
        load(random_line());
        flip_bit(0, first);
        flip_bit(0, second);
        expect_result($sformatf("double lane 0 bits %0d %0d", first, second), stored_data, 1'b0, 1'b1);
      end
    end

    // SINGLE AND DOUBLE IN DIFFERENT LANES
    for (int n = 0; n < 500; n++) begin
      logic [511:0] want;
      line = random_line();
      load(line);
      other = $urandom_range(7);
      first = $urandom_range(71);
      flip_bit(other, first);
      want = stored_data;
      other = (other + 1 + $urandom_range(6)) % 8;
      first = $urandom_range(71);
      second = (first + 1 + $urandom_range(70)) % 72;
      flip_bit(other, first);
      flip_bit(other, second);
      want[64*other +: 64] = stored_data[64*other +: 64];
      for (int lane = 0; lane < 8; lane++) begin
        if (lane != other) begin
          want[64*lane +: 64] = line[64*lane +: 64];
        end
      end
      expect_result("single and double", want, 1'b1, 1'b1);
    end

    // A SINGLE ERROR IN EVERY LANE AT ONCE
    for (int n = 0; n < 200; n++) begin
      line = random_line();
      load(line);
      for (int lane = 0; lane < 8; lane++) begin
        flip_bit(lane, $urandom_range(71));
      end
      expect_result("single in every lane", line, 1'b1, 1'b0);
    end

    if (errors == 0) begin
      $display("PASS sbu_ecc_tb: %0d cases", cases);
    end else begin
      $error("FAIL sbu_ecc_tb: %0d of %0d cases wrong", errors, cases);
    end
    $finish;
  end

endmodule
