// ============================================================================
// tb_norm.sv: testbench of the weight normalizer
// ============================================================================

`timescale 1ns / 1ps

module tb_norm;
  import titanite_pkg::*;

  localparam int MAX_TRACKS = 4096;
  localparam int IN_W = 164;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [LANES-1:0] chi_valid = '0;
  logic [LANES*LCAND_W-1:0] chi_cand = '0;
  logic [LANES*CHI_W-1:0] chi_value = '0;
  logic [BETA_W-1:0] beta = '0;
  logic [CUT_W-1:0] cut = '0;
  logic wt_valid;
  logic [LANES*WROW_W-1:0] wt_data;

  logic [IN_W-1:0] vin [0:MAX_TRACKS-1];
  logic [127:0] vexp [0:MAX_TRACKS-1];
  logic [31:0] vcount [0:0];

  norm dut (.*);

  always #0.5 clk = ~clk;

  int tracks;
  int sent = 0;
  int received = 0;
  int errors = 0;
  int cycle = 0;
  int t0 [0:MAX_TRACKS-1];

  // Weight and latency check
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (wt_valid) begin
      if (received >= sent) begin
        $display("ERROR: weights without a track");
        errors++;
      end else begin
        if (wt_data !== vexp[received]) begin
          $display("ERROR track %0d: weights %h expected %h", received, wt_data, vexp[received]);
          errors++;
        end
        if (cycle - t0[received] != NORM_LAT + 1) begin
          $display("ERROR track %0d: latency %0d", received, cycle - t0[received] - 1);
          errors++;
        end
      end
      received <= received + 1;
    end
  end

  // Strobe known out of reset
  always @(posedge clk) begin
    if (!rst && $isunknown(wt_valid)) begin
      $display("ERROR cycle %0d: wt_valid unknown", cycle);
      errors++;
    end
  end

  initial begin
    logic [15:0] b;
    logic [15:0] ct;
    int gap;

    // Vectors
    $readmemh("norm_in.hex", vin);
    $readmemh("norm_exp.hex", vexp);
    $readmemh("norm_n.hex", vcount);
    tracks = int'(vcount[0]);

    // Reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    for (int t = 0; t < tracks; t++) begin
      b = vin[t][143:128];
      ct = vin[t][159:144];
      gap = int'(vin[t][163:160]);

      // beta and cut change only with no track in flight, as between steps.
      if (t == 0 || b != beta || ct != cut) begin
        chi_valid = '0;
        while (received < sent) begin
          @(negedge clk);
        end
        @(negedge clk);
        beta = b;
        cut = ct;
      end

      // Chi-squares of both lanes
      chi_valid = '0;
      repeat (gap) @(negedge clk);
      for (int c = 0; c < CPL; c++) begin
        chi_valid = '1;
        for (int l = 0; l < LANES; l++) begin
          chi_cand[LCAND_W*l +: LCAND_W] = LCAND_W'(c);
          chi_value[CHI_W*l +: CHI_W] = vin[t][16*(CPL*l + c) +: 16];
        end
        if (c == CPL - 1) begin
          t0[t] = cycle;
          sent = t + 1;
        end
        @(negedge clk);
      end
      chi_valid = '0;
      chi_value = '1;
    end

    // Verdict
    while (received < sent) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (errors == 0 && received == tracks) begin
      $display("PASS norm: %0d tracks checked", received);
    end else begin
      $display("FAIL norm: %0d errors, %0d of %0d tracks", errors, received, tracks);
    end
    $finish;
  end

endmodule
