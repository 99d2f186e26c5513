// ============================================================================
// wstore.sv: weight store of one lane, two buffers of two 256x32 macros
// ============================================================================

module wstore
  import titanite_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Lane writes into the buffer of the fitted event's parity
  input  logic              write_parity,
  input  logic              wst_we,
  input  logic [TIDX_W-1:0] wst_addr,
  input  logic [WROW_W-1:0] wst_data,

  // Readout from the other buffer
  input  logic              read_parity,
  input  logic              read_re,
  input  logic [TIDX_W-1:0] read_addr,
  output logic [WROW_W-1:0] read_data
);

  // Macro 0 holds local candidates 0 and 1, macro 1 candidates 2 and 3
  localparam int MACRO_W = 32;

  logic [1:0]        ce;
  logic [1:0]        we;
  logic [TIDX_W-1:0] addr [2];
  logic [WROW_W-1:0] buffer0_data;
  logic [WROW_W-1:0] buffer1_data;
  logic              parity_taken;
  logic              parity_read;

  // The fit never writes the buffer that is being read out
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      we[buffer]   = wst_we & (write_parity == 1'(buffer));
      ce[buffer]   = we[buffer] | (read_re & (read_parity == 1'(buffer)));
      addr[buffer] = we[buffer] ? wst_addr : read_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer 0
  // --------------------------------------------------------------------------
  sram_256x32 buffer0_m0 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wst_data[0*MACRO_W +: MACRO_W]),
    .rdata (buffer0_data[0*MACRO_W +: MACRO_W])
  );

  sram_256x32 buffer0_m1 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wst_data[1*MACRO_W +: MACRO_W]),
    .rdata (buffer0_data[1*MACRO_W +: MACRO_W])
  );

  // --------------------------------------------------------------------------
  // Buffer 1
  // --------------------------------------------------------------------------
  sram_256x32 buffer1_m0 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wst_data[0*MACRO_W +: MACRO_W]),
    .rdata (buffer1_data[0*MACRO_W +: MACRO_W])
  );

  sram_256x32 buffer1_m1 (
    .clk   (clk),
    .rst   (rst),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wst_data[1*MACRO_W +: MACRO_W]),
    .rdata (buffer1_data[1*MACRO_W +: MACRO_W])
  );

  // --------------------------------------------------------------------------
  // Read data, two cycles after the read
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    parity_taken <= read_parity;
    parity_read  <= parity_taken;
  end

  assign read_data = parity_read ? buffer1_data : buffer0_data;

endmodule
