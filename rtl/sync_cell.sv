// ============================================================================
// sync_cell.sv: two-register synchronizer
// ============================================================================

// No reset, so that nothing but the crossing signal reaches the first register
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    first <= d;
    q     <= first;
  end

endmodule
