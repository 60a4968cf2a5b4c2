module scan_shift_driver #(
  parameter int CHAINS = 2
) (
  output logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // shift at 25 MHz
  localparam realtime HALF_PERIOD = 20ns;

  int  lengths [CHAINS];
  bit  inverted [CHAINS];
  bit  pattern [CHAINS][];
  int  errors [CHAINS];
  int  longest;
  int  cycles;
  int  dump;
  string input_text;
  string expected_text;
  string observed_text;

  // chain file: "chain INDEX LENGTH INVERTED INPUT OUTPUT" lines, other lines skipped
  task automatic read_chains(string path);
    int file;
    int found;
    string line;
    string word;
    string input_name;
    string output_name;
    int index;
    int length;
    int flip;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("SCAN FAIL cannot read the chain file %s", path);
      $finish;
    end
    found = 0;
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s %d %d %d %s %s", word, index, length, flip, input_name, output_name) == 6 && word == "chain") begin
        if (index < 0 || index >= CHAINS || length <= 0) begin
          $error("SCAN FAIL chain line not understood: %s", line);
          $finish;
        end
        lengths[index] = length;
        inverted[index] = flip[0];
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $error("SCAN FAIL %s holds %0d chains, wanted %0d", path, found, CHAINS);
      $finish;
    end
  endtask

  // Before a chain's length in cycles its output must still be the unknown start state of its last
  // flop, and from then on the pattern, so a chain one flop shorter or longer fails.
  task automatic check_outputs(int cycle);
    expected_text = "";
    observed_text = "";
    for (int k = 0; k < CHAINS; k++) begin
      logic expected;
      observed_text = {observed_text, $sformatf("%b", scan_out[k])};
      if (cycle < lengths[k]) begin
        expected = 1'bx;
      end else if (cycle < lengths[k] + longest) begin
        expected = pattern[k][cycle - lengths[k]] ^ inverted[k];
      end else begin
        expected_text = {expected_text, "-"};
        continue;
      end
      expected_text = {expected_text, $sformatf("%b", expected)};
      if (scan_out[k] !== expected) begin
        if (errors[k] < 5) begin
          $display("chain %0d: after %0d shifts the output is %b, wanted %b", k, cycle, scan_out[k], expected);
        end
        errors[k]++;
      end
    end
  endtask

  initial begin
    string path;
    int seed;
    int failed;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("SCAN FAIL no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(path);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = (lengths[k] > longest) ? lengths[k] : longest;
    end
    cycles = 2 * longest;

    // random pattern, long enough to fill and empty the longest chain
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[cycles];
      for (int i = 0; i < cycles; i++) begin
        pattern[k][i] = 1'($urandom_range(1, 0));
      end
    end

    // With +dump=FILE every cycle is also written for the tester: the pins as the clock rises, the
    // expected outputs before it (x unknown, - not compared) and the outputs seen.
    if ($value$plusargs("dump=%s", path)) begin
      dump = $fopen(path, "w");
      if (dump == 0) begin
        $error("SCAN FAIL cannot write the dump %s", path);
        $finish;
      end
      $fdisplay(dump, "period_ps %0d", int'(2 * HALF_PERIOD / 1ps));
      for (int k = 0; k < CHAINS; k++) begin
        $fdisplay(dump, "chain %0d %0d %0d", k, lengths[k], inverted[k]);
      end
    end

    // inputs change and outputs are sampled while the clock is low
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #(HALF_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      check_outputs(cycle);
      input_text = "";
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][cycle];
        input_text = {input_text, $sformatf("%b", scan_in[k])};
      end
      if (dump != 0) begin
        $fdisplay(dump, "cycle %0d %b %b %s %s %s", cycle, scan_en, test_mode, input_text, expected_text,
                  observed_text);
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0) begin
        $display("chain %0d: %0d flops, pattern out after exactly %0d shifts%s", k, lengths[k], lengths[k],
                 inverted[k] ? ", inverted" : "");
      end else begin
        $display("chain %0d: %0d flops, %0d wrong outputs", k, lengths[k], errors[k]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, cycles);
    end
    if (dump != 0) begin
      $fdisplay(dump, "end %0d", cycles);
      $fclose(dump);
    end
    $finish;
  end

endmodule
