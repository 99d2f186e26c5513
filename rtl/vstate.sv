// ============================================================================
// vstate.sv: vertex-state memory and its port arbiter
// ============================================================================

module vstate
  import titanite_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Solver writes, first priority
  input  logic              sol_we,
  input  logic [VSA_W-1:0]  sol_addr,
  input  logic [VS_W-1:0]   sol_data,

  // Result transmitter reads, second priority
  input  logic              tx_req,
  input  logic [VSA_W-1:0]  tx_addr,
  output logic              tx_gnt,

  // Register window reads, last priority
  input  logic              win_req,
  input  logic [VSA_W-1:0]  win_addr,
  output logic              win_gnt,
  output logic              win_valid,

  output logic [VS_W-1:0]   rdata
);

  logic             ce;
  logic [VSA_W-1:0] addr;
  logic             win_taken;

  assign tx_gnt  = tx_req & ~sol_we;
  assign win_gnt = win_req & ~sol_we & ~tx_req;

  assign ce   = sol_we | tx_req | win_req;
  assign addr = sol_we ? sol_addr : (tx_req ? tx_addr : win_addr);

  // A window read is valid on the macro output two cycles after its grant
  always_ff @(posedge clk) begin
    if (rst) begin
      win_taken <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      win_taken <= win_gnt;
      win_valid <= win_taken;
    end
  end

  sram_64x256 u_ram (
    .clk   (clk),
    .rst   (rst),
    .ce    (ce),
    .we    (sol_we),
    .addr  (addr),
    .wdata (sol_data),
    .rdata (rdata)
  );

endmodule
