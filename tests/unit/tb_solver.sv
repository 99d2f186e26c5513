// ============================================================================
// tb_solver.sv: testbench of the solver
// ============================================================================

`timescale 1ns / 1ps

module tb_solver;
  import titanite_pkg::*;

  localparam int MAX_RUNS = 1024;
  localparam int IN_W = 562;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic sol_start = 1'b0;
  logic [2:0] sol_step = '0;
  logic sol_parity = 1'b0;
  logic [WSUM_W-1:0] wsum_min = '0;
  logic [DETSH_W-1:0] det_shift = '0;
  logic [CAND_W-1:0] ho_cand;
  logic [SA_W-1:0] ho_sa;
  logic [SB_W-1:0] ho_sb;
  logic [SW_W-1:0] ho_sw;
  logic [VTX3_W-1:0] ho_vtx;
  logic vtx_we;
  logic [CAND_W-1:0] vtx_cand;
  logic [VTX3_W-1:0] vtx_data;
  logic vs_we;
  logic [VSA_W-1:0] vs_addr;
  logic [VS_W-1:0] vs_data;
  logic sol_done;

  logic [IN_W-1:0] vin [0:8*MAX_RUNS-1];
  logic [263:0] vexp [0:8*MAX_RUNS-1];
  logic [31:0] vcount [0:0];
  logic [IN_W-1:0] cur [CANDS];

  solver dut (.*);

  always #0.5 clk = ~clk;

  // Lanes: the hand-over is registered
  always @(posedge clk) begin
    ho_sa <= cur[ho_cand][SA_W-1:0];
    ho_sb <= cur[ho_cand][SA_W +: SB_W];
    ho_sw <= cur[ho_cand][SA_W + SB_W +: SW_W];
    ho_vtx <= cur[ho_cand][SA_W + SB_W + SW_W +: VTX3_W];
  end

  int runs;
  int errors = 0;
  int checked = 0;
  int writes;
  int cycle = 0;
  int start_cycle;
  int first_ho [CANDS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Strobes known out of reset
  always @(posedge clk) begin
    if (!rst && $isunknown({vs_we, vtx_we, sol_done, dut.start})) begin
      $display("ERROR cycle %0d: vs_we %b vtx_we %b sol_done %b start %b", cycle, vs_we, vtx_we, sol_done, dut.start);
      errors++;
    end
  end

  // Cycle in which a candidate's sums arrive
  always @(posedge clk) begin
    if (dut.start) begin
      first_ho[ho_cand] <= cycle;
    end
  end

  task automatic run_one(input int r);
    int base;
    int k;

    // Run settings and sums
    base = 8 * r;
    for (int i = 0; i < CANDS; i++) begin
      cur[i] = vin[base + i];
    end
    sol_step = vin[base][530:528];
    sol_parity = vin[base][531];
    wsum_min = vin[base][555:532];
    det_shift = vin[base][561:556];

    // Start
    @(negedge clk);
    sol_start = 1'b1;
    @(negedge clk);
    sol_start = 1'b0;
    start_cycle = cycle;
    writes = 0;

    // Record checks
    while (writes < CANDS) begin
      @(posedge clk);
      #0.1;
      if (vs_we) begin
        k = writes;
        if (vtx_we !== 1'b1 || vtx_cand !== CAND_W'(k) || vtx_data !== vs_data[71:0]) begin
          $display("ERROR run %0d cand %0d: vertex write port mismatch", r, k);
          errors++;
        end
        if ({2'b00, vs_addr} !== vexp[base + k][263:256] || vs_data !== vexp[base + k][255:0]) begin
          $display("ERROR run %0d cand %0d: addr %0d data %h", r, k, vs_addr, vs_data);
          $display("      expected addr %0d data %h", vexp[base + k][263:256], vexp[base + k][255:0]);
          errors++;
        end
        if (cycle - first_ho[k] != 23) begin
          $display("ERROR run %0d cand %0d: latency %0d", r, k, cycle - first_ho[k]);
          errors++;
        end
        if (sol_done !== (k == CANDS - 1)) begin
          $display("ERROR run %0d cand %0d: sol_done %0d", r, k, sol_done);
          errors++;
        end
        checked++;
        writes++;
      end else if (sol_done) begin
        $display("ERROR run %0d: sol_done without a write", r);
        errors++;
      end
      if (cycle - start_cycle > 200) begin
        $display("ERROR run %0d: timeout", r);
        errors++;
        break;
      end
    end

    // Idle gap between runs
    repeat (r % 5) @(negedge clk);
  endtask

  initial begin
    // Vectors
    $readmemh("solver_in.hex", vin);
    $readmemh("solver_exp.hex", vexp);
    $readmemh("solver_n.hex", vcount);
    runs = int'(vcount[0]);

    // Reset and runs
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int r = 0; r < runs; r++) begin
      run_one(r);
    end

    // Verdict
    if (errors == 0) begin
      $display("PASS solver: %0d records checked", checked);
    end else begin
      $display("FAIL solver: %0d errors in %0d records", errors, checked);
    end
    $finish;
  end

endmodule
