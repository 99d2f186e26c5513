// ============================================================================
// sram_256x128.sv: fakeram_256x128 macro with registered inputs
// ============================================================================

module sram_256x128 #(
  parameter int USED_W = 128
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [USED_W-1:0] wdata,
  output logic [USED_W-1:0] rdata
);

  localparam int MACRO_W = 128;

  logic               ce_q;
  logic               we_q;
  logic [7:0]         addr_q;
  logic [USED_W-1:0]  wdata_q;
  logic [MACRO_W-1:0] macro_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_W-1:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Input registers, placed beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // Data bits above USED_W are never read and are written as zero
  assign macro_wdata = MACRO_W'(wdata_q);
  assign rdata       = macro_rdata[USED_W-1:0];

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

endmodule
