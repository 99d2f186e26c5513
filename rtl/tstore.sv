// ============================================================================
// tstore.sv: track store, two banks of three 256x128 macros
// ============================================================================

module tstore
  import titanite_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Fill bank, written by the linearizer
  input  logic              fill_bank,
  input  logic              fill_we,
  input  logic [TIDX_W-1:0] fill_addr,
  input  logic [ROW_W-1:0]  fill_row,

  // Fit bank, read by the scheduler
  input  logic              fit_bank,
  input  logic              fit_re,
  input  logic [TIDX_W-1:0] fit_addr,
  output logic              row_valid,
  output logic [ROW_W-1:0]  row_data
);

  // Macro 2 holds row bits 327 to 256; the rest of its word stays zero
  localparam int MACRO_W = 128;
  localparam int LAST_W  = ROW_W - 2 * MACRO_W;

  logic [1:0]           ce;
  logic [1:0]           we;
  logic [TIDX_W-1:0]    addr [2];
  logic [ROW_W-1:0]     bank0_data;
  logic [ROW_W-1:0]     bank1_data;
  logic                 read_taken;
  logic                 bank_taken;
  logic                 bank_read;

  // The scheduler never fills the bank that it reads
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      we[bank]   = fill_we & (fill_bank == 1'(bank));
      ce[bank]   = we[bank] | (fit_re & (fit_bank == 1'(bank)));
      addr[bank] = we[bank] ? fill_addr : fit_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Bank 0
  // --------------------------------------------------------------------------
  sram_256x128 bank0_m0 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (fill_row[0*MACRO_W +: MACRO_W]),
    .rdata (bank0_data[0*MACRO_W +: MACRO_W])
  );

  sram_256x128 bank0_m1 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (fill_row[1*MACRO_W +: MACRO_W]),
    .rdata (bank0_data[1*MACRO_W +: MACRO_W])
  );

  sram_256x128 #(
    .USED_W (LAST_W)
  ) bank0_m2 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (fill_row[ROW_W-1:2*MACRO_W]),
    .rdata (bank0_data[ROW_W-1:2*MACRO_W])
  );

  // --------------------------------------------------------------------------
  // Bank 1
  // --------------------------------------------------------------------------
  sram_256x128 bank1_m0 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (fill_row[0*MACRO_W +: MACRO_W]),
    .rdata (bank1_data[0*MACRO_W +: MACRO_W])
  );

  sram_256x128 bank1_m1 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (fill_row[1*MACRO_W +: MACRO_W]),
    .rdata (bank1_data[1*MACRO_W +: MACRO_W])
  );

  sram_256x128 #(
    .USED_W (LAST_W)
  ) bank1_m2 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (fill_row[ROW_W-1:2*MACRO_W]),
    .rdata (bank1_data[ROW_W-1:2*MACRO_W])
  );

  // --------------------------------------------------------------------------
  // Read data, two cycles after the read
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      read_taken <= 1'b0;
      row_valid  <= 1'b0;
    end else begin
      read_taken <= fit_re;
      row_valid  <= read_taken;
    end
  end

  always_ff @(posedge clk) begin
    bank_taken <= fit_bank;
    bank_read  <= bank_taken;
  end

  assign row_data = bank_read ? bank1_data : bank0_data;

endmodule
