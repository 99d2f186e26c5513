// ============================================================================
// tb_lin.sv: testbench of the linearizer
// ============================================================================

`timescale 1ns / 1ps

module tb_lin;
  import titanite_pkg::*;

  localparam int MAX_ENTRIES = 8192;
  localparam int IN_W = 206;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic lin_valid = 1'b0;
  logic lin_write = 1'b0;
  logic lin_last = 1'b0;
  logic [TIDX_W-1:0] lin_index = '0;
  logic [TRK_W-1:0] lin_track = '0;
  logic fill_we;
  logic [TIDX_W-1:0] fill_addr;
  logic [ROW_W-1:0] fill_row;
  logic fill_done;

  logic [IN_W-1:0] vin [0:MAX_ENTRIES-1];
  logic [ROW_W-1:0] vexp [0:MAX_ENTRIES-1];
  logic [31:0] vcount [0:0];

  lin dut (.*);

  always #0.5 clk = ~clk;

  int entries;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  int cycle = 0;
  int sent_cycle [0:MAX_ENTRIES-1];

  // Output check
  // Outputs come in order, so the entry due now is the oldest one unchecked.
  // The outputs are unknown before the first edge in reset, so cycle 0 is
  // left out of the idle check.
  always @(posedge clk) begin
    logic due;
    cycle <= cycle + 1;
    due = (checked < sent) && (cycle - sent_cycle[checked] == LIN_LAT);
    if (due) begin
      if (fill_we !== vin[checked][200] || fill_done !== vin[checked][201]) begin
        $display("ERROR entry %0d: we %0d done %0d", checked, fill_we, fill_done);
        errors++;
      end
      if (vin[checked][200] && (fill_addr !== vin[checked][199:192] || fill_row !== vexp[checked])) begin
        $display("ERROR entry %0d: addr %0d row %h", checked, fill_addr, fill_row);
        $display("      expected           %h", vexp[checked]);
        errors++;
      end
      checked <= checked + 1;
    end else if (cycle > 0 && (fill_we !== 1'b0 || fill_done !== 1'b0)) begin
      $display("ERROR: output at cycle %0d with no entry due", cycle);
      errors++;
    end
  end

  initial begin
    int gap;

    // Vectors
    $readmemh("lin_in.hex", vin);
    $readmemh("lin_exp.hex", vexp);
    $readmemh("lin_n.hex", vcount);
    entries = int'(vcount[0]);

    // Reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Entries, with junk on the bus between them
    for (int e = 0; e < entries; e++) begin
      lin_valid = 1'b1;
      lin_track = vin[e][191:0];
      lin_index = vin[e][199:192];
      lin_write = vin[e][200];
      lin_last = vin[e][201];
      gap = int'(vin[e][205:202]);
      sent_cycle[e] = cycle;
      sent = e + 1;
      @(negedge clk);
      lin_valid = 1'b0;
      lin_track = {TRK_W{1'b1}};
      lin_write = 1'b1;
      lin_last = 1'b1;
      repeat (1 + gap) @(negedge clk);
    end

    // Verdict
    repeat (LIN_LAT + 4) @(negedge clk);
    if (errors == 0 && checked == entries) begin
      $display("PASS lin: %0d entries checked", checked);
    end else begin
      $display("FAIL lin: %0d errors, %0d of %0d entries", errors, checked, entries);
    end
    $finish;
  end

endmodule
