// ============================================================================
// rst_sync.sv: reset synchronizer with one release register
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic       clear_n;
  logic [1:0] chain;

  // test_mode keeps the chain released, so that scan shift owns every register
  assign clear_n = rst_n | test_mode;

  // Assertion is asynchronous into the chain, release is synchronous
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      chain <= 2'b00;
    end else begin
      chain <= {chain[0], 1'b1};
    end
  end

  // No asynchronous clear here: the domain sees both edges of its reset on
  // its own clock
  always_ff @(posedge clk) begin
    rst <= ~chain[1];
  end

endmodule
