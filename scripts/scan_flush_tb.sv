// Scan flush of the final netlist: a pseudo-random pattern through every chain in shift mode
`timescale 1ns/10ps

module scan_flush_tb;

  `include "chain_lengths.svh"

  logic        clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        rst_n = 1'b1;
  logic        axi_aresetn = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs stay unconnected: with scan_en high no register takes its D input.
  cla u_cla (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;

  int length [16];
  int longest;
  int cycles;
  int errors = 0;
  int checked [16];
  logic [31:0] state [16];
  logic history [16][0:8191];

  // Every SDFH flop inverts through QN and a lockup latch does not, so a chain of n flops
  // returns its input n cycles later, inverted when n is odd.
  initial begin
    longest = 0;
    for (int c = 0; c < 16; c++) begin
      length[c] = chain_length(c);
      longest = (length[c] > longest) ? length[c] : longest;
      state[c] = 32'h1 + 32'h9E37 * c;
      checked[c] = 0;
    end
    cycles = longest + 64;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < 16; c++) begin
        if (cycle >= length[c]) begin
          logic expected;
          expected = history[c][cycle - length[c]] ^ (length[c] % 2 == 1);
          if (scan_out[c] !== expected) begin
            if (errors < 20) begin
              $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            end
            errors++;
          end
          checked[c]++;
        end
        state[c] = {state[c][30:0], state[c][31] ^ state[c][21] ^ state[c][1] ^ state[c][0]};
        scan_in[c] = state[c][0];
        history[c][cycle] = scan_in[c];
      end
    end

    for (int c = 0; c < 16; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared", c, length[c], checked[c]);
    end
    if (errors == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
