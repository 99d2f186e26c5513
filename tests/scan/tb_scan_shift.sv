// ===========================================================================
// tb_scan_shift.sv: scan shift through every chain of the netlist
// ===========================================================================

`timescale 1ns/1ps

module tb_scan_shift;

  `include "scan_plan.svh"

  // Each segment is longer than the longest chain: alternating bits, a
  // walking one, then a pseudo-random run whose 16-bit windows are unique,
  // so that every flop sees its own sequence during the order check.
  localparam int SEGMENT = LONGEST + 64;
  localparam int COMPARED = 3 * SEGMENT;
  localparam int CYCLES = COMPARED + LONGEST;
  localparam int ORDER_START = 2 * SEGMENT + LONGEST;
  localparam int ORDER_CHECKS = 16;
  localparam int REPORTED = 20;

  logic        clk = 0, reg_clk = 0;
  logic        rst_n = 1, reg_rst_n = 1;
  logic        test_mode = 1, scan_en = 1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         trk_ready, res_first, res_last, res_valid, reg_ack;
  wire  [63:0] res_data;
  wire  [31:0] reg_rdata;

  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  titanite_vtx dut (
    .clk(clk), .rst_n(rst_n),
    .trk_data(96'd0), .trk_first(1'b0), .trk_valid(1'b0), .trk_ready(trk_ready),
    .res_data(res_data), .res_first(res_first), .res_last(res_last),
    .res_valid(res_valid), .res_ready(1'b0),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(1'b0), .reg_we(1'b0),
    .reg_addr(16'd0), .reg_wdata(32'd0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  bit pattern [CHAINS][CYCLES];
  int edges;
  int errors;
  int chain_errors [CHAINS];

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int n = 0; n < CYCLES; n++) begin
        if (n < SEGMENT)
          pattern[chain][n] = (n + chain) % 2;
        else if (n < 2 * SEGMENT)
          pattern[chain][n] = (n == SEGMENT + 100 + 37 * chain);
        else begin
          pattern[chain][n] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  function automatic void report(string what);
    if (errors < REPORTED) $display("scan: FAIL %s", what);
    errors++;
  endfunction

  // Flop at position k has seen k + 1 inversions since scan_in.
  function automatic void check_flop(int chain, int position, logic value);
    logic expected = pattern[chain][edges - position] ^ ((position + 1) % 2);
    if (value !== expected)
      report($sformatf("chain %0d flop %0d after edge %0d: QN %b, expected %b",
                       chain, position, edges, value, expected));
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  initial begin
    automatic int compared = 0;
    @(negedge clk);
    for (int n = 0; n < CYCLES; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][n];
      @(posedge clk);
      #2;
      edges = n;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = n - LENGTH[chain] + 1;
        if (first >= 0 && first < COMPARED) begin
          automatic logic expected = pattern[chain][first] ^ INVERT[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            chain_errors[chain]++;
            report($sformatf("scan_out[%0d] after edge %0d: %b, expected bit %0d inverted %0d = %b",
                             chain, n, scan_out[chain], first, INVERT[chain], expected));
          end
        end
      end
      if (n >= ORDER_START && n < ORDER_START + ORDER_CHECKS) check_flops();
      @(negedge clk);
    end
    $display("scan: %0d cycles, %0d bits compared at scan_out, %0d flop orders checked %0d times, %0d errors",
             CYCLES, compared, LONGEST, ORDER_CHECKS, errors);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d, %0d errors at scan_out[%0d]", chain, chain_errors[chain], chain);
    if (compared != CHAINS * COMPARED) report("not every bit was compared");

    // -------------------------------------------------------------------------
    // Leave test mode through a reset of both domains
    // -------------------------------------------------------------------------
    rst_n = 0;
    reg_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    repeat (3) @(posedge clk);
    for (int cycle = 0; cycle < 40; cycle++) begin
      #2;
      if (scan_out !== 8'h00 || res_valid !== 1'b0 || trk_ready !== 1'b0 || reg_ack !== 1'b0)
        report($sformatf("%0d cycles after the third reset cycle: scan_out %b res_valid %b trk_ready %b reg_ack %b",
                         cycle, scan_out, res_valid, trk_ready, reg_ack));
      if (cycle == 10) begin
        rst_n = 1;
        reg_rst_n = 1;
      end
      @(posedge clk);
    end

    if (errors) $error("scan: %0d errors", errors);
    else $display("scan: passed");
    $finish;
  end

endmodule
