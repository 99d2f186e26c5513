// ===========================================================================
// tb_xprop.sv: control outputs known after reset, from an unknown start
// ===========================================================================

module tb_xprop;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real         CLK_HALF     = 0.588;
  localparam real         REG_CLK_HALF = 5.0;
  localparam int          IDLE_CYCLES  = 300;
  localparam int          ACK_TIMEOUT  = 40;
  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CTRL    = 16'h0004;
  localparam logic [31:0] ID_VALUE     = 32'h5654_0001;

  logic        clk = 0, reg_clk = 0;
  logic        rst_n = 0, reg_rst_n = 0;
  logic        reg_req = 0, reg_we = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         trk_ready, res_first, res_last, res_valid, reg_ack;
  wire  [63:0] res_data;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  // res_ready stays low, so that an output register without a reset keeps
  // its X instead of being cleared by the handshake.
  titanite_vtx dut (
    .clk(clk), .rst_n(rst_n),
    .trk_data(96'd0), .trk_first(1'b0), .trk_valid(1'b0), .trk_ready(trk_ready),
    .res_data(res_data), .res_first(res_first), .res_last(res_last),
    .res_valid(res_valid), .res_ready(1'b0),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_we(reg_we),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  int reset_cycles = 3;
  bit core_checked = 0, port_checked = 0;
  int core_samples = 0, port_samples = 0;
  int errors = 0;

  initial void'($value$plusargs("reset_cycles=%d", reset_cycles));

  function automatic void fail(string what);
    if (errors < 20) $display("xprop: FAIL %s at %0.3f ns", what, $realtime);
    errors++;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets, each held for its cycles from time 0
  // ---------------------------------------------------------------------------
  initial begin
    repeat (reset_cycles) @(posedge clk);
    core_checked = 1;
    @(negedge clk);
    rst_n = 1;
  end

  initial begin
    repeat (reset_cycles) @(posedge reg_clk);
    port_checked = 1;
    @(negedge reg_clk);
    reg_rst_n = 1;
  end

  // ---------------------------------------------------------------------------
  // Checks, at the middle of every cycle of each domain
  // ---------------------------------------------------------------------------
  int unknown [string];

  function automatic void check_known(string name, logic [31:0] value);
    if (!$isunknown(value)) return;
    if (!unknown.exists(name)) unknown[name] = 0;
    unknown[name]++;
    fail($sformatf("%s is %0h", name, value));
  endfunction

  always @(negedge clk) if (core_checked) begin
    core_samples++;
    check_known("trk_ready", trk_ready);
    check_known("res_valid", res_valid);
    check_known("res_first", res_first);
    check_known("res_last", res_last);
    if (scan_out !== 8'h00) fail($sformatf("scan_out is %b outside test mode", scan_out));
  end

  always @(negedge reg_clk) if (port_checked) begin
    port_samples++;
    check_known("reg_ack", reg_ack);
    check_known("reg_rdata", reg_rdata);
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic access(input logic write, input logic [15:0] address,
                        input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge reg_clk);
      #0.1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %h", address));
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 0;
  endtask

  initial begin
    logic [31:0] value;
    wait (rst_n && reg_rst_n);
    repeat (IDLE_CYCLES) @(posedge clk);
    access(1, ADDR_CTRL, 32'd1, value);
    access(0, ADDR_ID, 32'd0, value);
    if (value !== ID_VALUE) fail($sformatf("ID read %h", value));
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("xprop: resets of %0d cycles, %0d core and %0d register-port samples, %0d errors",
             reset_cycles, core_samples, port_samples, errors);
    foreach (unknown[name])
      $display("xprop: %s unknown in %0d samples", name, unknown[name]);
    if (errors) $error("xprop: %0d errors", errors);
    else $display("xprop: passed");
    $finish;
  end

endmodule
