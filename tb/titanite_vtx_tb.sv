// ============================================================================
// titanite_vtx_tb.sv: self-checking testbench of titanite_vtx
// ============================================================================

module titanite_vtx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map and sizes
  // ==========================================================================

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_EVENTS        = 16'h000C;
  localparam logic [15:0] ADDR_TURNAROUND    = 16'h0010;
  localparam logic [15:0] ADDR_INTERVAL      = 16'h0014;
  localparam logic [15:0] ADDR_SHORT_EVENTS  = 16'h0018;
  localparam logic [15:0] ADDR_DROPPED_BEATS = 16'h001C;
  localparam logic [15:0] ADDR_BETA          = 16'h0020;
  localparam logic [15:0] ADDR_CUT           = 16'h0040;
  localparam logic [15:0] ADDR_WSUM_MIN      = 16'h0060;
  localparam logic [15:0] ADDR_DET_SHIFT     = 16'h0064;
  localparam logic [15:0] ADDR_VSTATE        = 16'h1000;

  localparam logic [31:0] ID_VALUE           = 32'h5654_0001;
  localparam int          ACCESS_CYCLES      = 12;
  localparam int          TURNAROUND_MAX     = 224;
  // The turnaround that the design gives every step but the sixth, whatever
  // the tracks (microarchitecture description, section 2.6): the hand-over
  // cycle, sol_start, the solver's first phase, seven candidate intervals of
  // 12 cycles, the eighth candidate's 23 cycles to sol_done and the next
  // step's first read. The sixth step's is one cycle shorter, so after any
  // whole event TURNAROUND reads this value.
  localparam int          TURNAROUND_CYCLES  = 3 + 7 * 12 + 23 + 1;
  localparam longint      EVENT_CYCLES_MAX   = 7500;
  localparam int          ISSUE_CYCLES_256   = 6 * 256 * 4;

  localparam int          SETTINGS           = 14;
  localparam int          CFG_WORDS          = 19;
  localparam int          TRK_LINES          = 16384;
  localparam int          RES_LINES          = 16384;

  // settings index: 0 to 5 BETA, 6 to 11 CUT, 12 WSUM_MIN, 13 DET_SHIFT
  function automatic logic [15:0] setting_address(int index);
    if (index < 6)       return ADDR_BETA + 16'(4 * index);
    else if (index < 12) return ADDR_CUT + 16'(4 * (index - 6));
    else if (index == 12) return ADDR_WSUM_MIN;
    else                 return ADDR_DET_SHIFT;
  endfunction

  function automatic logic [31:0] setting_mask(int index);
    if (index < 12)       return 32'h0000_FFFF;
    else if (index == 12) return 32'h00FF_FFFF;
    else                  return 32'h0000_003F;
  endfunction

  function automatic logic [31:0] setting_reset(int index);
    case (index)
      0:       return 739;
      1:       return 1477;
      2:       return 2955;
      3:       return 5909;
      4:       return 11819;
      5:       return 47274;
      12:      return 131072;
      13:      return 16;
      default: return 576;
    endcase
  endfunction

  // ==========================================================================
  // Test cases
  // ==========================================================================

  class vtx_settings;
    logic [31:0] value [SETTINGS];
  endclass

  class vtx_case;
    string       name;
    logic [31:0] cfg [CFG_WORDS];
    logic [96:0] trk [$];          // {trk_first, trk_data}
    logic [65:0] res [$];          // {res_first, res_last, res_data}
    int          trk_head [$];
    int          res_head [$];
  endclass

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (errors == 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  int beats_compared   = 0;
  int track_beats_sent = 0;

  function automatic void finish_run();
    $display("titanite_vtx_tb: %0d track beats taken, %0d result beats compared",
             track_beats_sent, beats_compared);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // ==========================================================================
  // Clocks, options and random numbers
  // ==========================================================================

  real         clk_period_ns   = 1.176;
  string       test_name       = "workload";
  int          seed            = 1;
  int          ready_chance    = 50;
  logic        clk             = 1'b0;
  logic        reg_clk         = 1'b0;
  int unsigned rng_state       = 32'h2545_F491;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts off the core clock's edges.
  initial begin
    #3.1;
    forever #5.0 reg_clk = ~reg_clk;
  end

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic [95:0] trk_data  = '0;
  logic        trk_first = 1'b0;
  logic        trk_valid = 1'b0;
  logic        trk_ready;

  logic [63:0] res_data;
  logic        res_first;
  logic        res_last;
  logic        res_valid;
  logic        res_ready = 1'b0;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  titanite_vtx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .trk_data  (trk_data),
    .trk_first (trk_first),
    .trk_valid (trk_valid),
    .trk_ready (trk_ready),
    .res_data  (res_data),
    .res_first (res_first),
    .res_last  (res_last),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint cycle               = 0;
  longint watchdog_cycles     = 100000;
  bit     checks_on           = 1'b0;
  bit     reg_checks_on       = 1'b0;
  bit     enable_clear_known  = 1'b0;
  int     events_expected     = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still busy after %0d core cycles", cycle));
      finish_run();
    end

  // ==========================================================================
  // Reset edges
  // ==========================================================================

  // Edge k after a pin falls is the k-th rising edge of the domain's clock
  // after the fall. The domain's logic is in reset from edge 2 after the fall
  // and out of reset from edge 4 after the rise, and its handshake outputs
  // are low from edge 2 after the fall to edge 4 after the rise. The
  // power-up reset has no fall and is not judged, because outputs are
  // unknown until its first edges.
  bit      core_counting      = 1'b0;
  int      core_fall_edge     = 0;
  int      core_rise_edge     = 0;
  int      core_resets        = 0;
  realtime core_fall_time     = 0.0;
  realtime core_out_time      = 0.0;
  bit      core_reg_counting  = 1'b0;
  int      core_fall_reg_edge = 0;
  bit      core_blocks_ack    = 1'b0;
  bit      core_rise_counting = 1'b0;
  int      core_rise_reg_edge = 0;

  bit      port_counting      = 1'b0;
  int      port_fall_edge     = 0;
  int      port_rise_edge     = 0;
  int      port_resets        = 0;

  realtime ack_time           = 0.0;
  int      ack_core_edge      = 0;

  always @(negedge rst_n)
    if ($realtime > 0.0) begin
      core_counting      = 1'b1;
      core_fall_edge     = 0;
      core_rise_edge     = 0;
      core_fall_time     = $realtime;
      core_reg_counting  = 1'b1;
      core_fall_reg_edge = 0;
      core_resets++;
    end

  always @(posedge rst_n)
    if (core_resets > 0) begin
      core_rise_counting = 1'b1;
      core_rise_reg_edge = 0;
    end

  always @(negedge reg_rst_n)
    if ($realtime > 0.0) begin
      port_counting  = 1'b1;
      port_fall_edge = 0;
      port_rise_edge = 0;
      port_resets++;
    end

  function automatic string edge_name(int fall_edge, int rise_edge, string pin);
    if (rise_edge == 0) return $sformatf("edge %0d after %s falls", fall_edge, pin);
    return $sformatf("edge %0d after %s rises", rise_edge, pin);
  endfunction

  // ==========================================================================
  // Track link driver
  // ==========================================================================

  logic [96:0] trk_queue [$];
  int          trk_taken      = 0;
  int          trk_limit      = 32'h7FFF_FFFF;
  int          trk_gap        = 0;
  bit          trk_flush      = 1'b0;
  longint      header_cycle [$];

  always @(posedge clk) begin
    if (trk_valid && trk_ready) begin
      if (trk_first) header_cycle.push_back(cycle);
      if (trk_queue.size() > 0) void'(trk_queue.pop_front());
      trk_taken++;
      track_beats_sent++;
    end

    if (trk_flush) begin
      trk_queue.delete();
      trk_flush = 1'b0;
      trk_valid <= 1'b0;
    end else if (trk_valid && !trk_ready) begin
      trk_valid <= 1'b1;
    end else if (trk_queue.size() > 0 && trk_taken < trk_limit
                 && !(trk_gap > 0 && chance(trk_gap))) begin
      trk_valid <= 1'b1;
      {trk_first, trk_data} <= trk_queue[0];
    end else begin
      // idle beats carry junk to catch a receiver that ignores trk_valid
      trk_valid <= 1'b0;
      trk_first <= random32() % 2 == 1;
      trk_data  <= {random32(), random32(), random32()};
    end
  end

  // ==========================================================================
  // Result link driver
  // ==========================================================================

  int ready_percent = 100;
  int ready_period  = 0;
  bit ready_hold    = 1'b0;

  // res_ready keeps its pattern through core resets.
  always @(posedge clk)
    if (ready_hold)                res_ready <= 1'b0;
    else if (ready_period > 0)     res_ready <= (cycle % ready_period) == 0;
    else if (ready_percent >= 100) res_ready <= 1'b1;
    else                           res_ready <= chance(ready_percent);

  // ==========================================================================
  // Core-side rules and result monitor
  // ==========================================================================

  logic [65:0] expect_queue [$];
  logic [63:0] packet_log [$];
  int          packet_start [$];
  int          beats_taken    = 0;
  int          beat_in_packet = 0;

  bit          held_valid    = 1'b0;
  logic [65:0] held_beat     = '0;
  bit          in_packet     = 1'b0;
  int          packet_length = 0;
  int          packet_count  = 0;

  // A beat taken at edge 1 after rst_n falls belongs to the packet that the
  // reset cuts, so the expectations are dropped only at edge 2.
  always @(posedge clk) begin
    bit core_held;
    core_held = 1'b0;
    if (core_counting) begin
      if (!rst_n) core_fall_edge++;
      else        core_rise_edge++;
      core_held = core_fall_edge >= 2 && core_rise_edge <= 4;
      if (core_fall_edge == 2 && core_rise_edge == 0) begin
        expect_queue.delete();
        events_expected = 0;
        in_packet       = 1'b0;
        held_valid      = 1'b0;
      end
      if (core_rise_edge == 4) begin
        core_counting   = 1'b0;
        core_out_time   = $realtime;
        core_blocks_ack = 1'b0;
      end
    end

    // transfers in reset
    if (core_held && (trk_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("trk_ready %b and res_valid %b at clk %s", trk_ready, res_valid,
                     edge_name(core_fall_edge, core_rise_edge, "rst_n")));

    // result beats against the model
    if (checks_on && !core_held && res_valid === 1'b1 && res_ready) begin
      logic [65:0] got;
      got = {res_first, res_last, res_data};
      if (res_first) begin
        packet_start.push_back(packet_log.size());
        beat_in_packet = 0;
      end
      packet_log.push_back(res_data);
      if (expect_queue.size() == 0)
        fail($sformatf("unexpected result beat %0d of packet %0d: %017h",
                       beat_in_packet, packet_start.size() - 1, got));
      else begin
        logic [65:0] want;
        want = expect_queue.pop_front();
        if (got !== want)
          fail($sformatf("packet %0d beat %0d (link beat %0d): expected %017h, got %017h",
                         packet_start.size() - 1, beat_in_packet, beats_taken, want, got));
        beats_compared++;
      end
      beats_taken++;
      beat_in_packet++;
    end

    // a beat offered and not taken stays offered and unchanged
    if (checks_on && !core_held && held_valid) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell before its beat was taken");
      else if ({res_first, res_last, res_data} !== held_beat)
        fail($sformatf("result beat changed while held: %017h became %017h",
                       held_beat, {res_first, res_last, res_data}));
    end
    held_valid = checks_on && !core_held && res_valid === 1'b1 && !res_ready;
    held_beat  = {res_first, res_last, res_data};

    // packets are a header, eight records of four beats and two beats a track
    if (core_held || !checks_on) begin
      in_packet = 1'b0;
    end else if (res_valid === 1'b1 && res_ready) begin
      if (!in_packet) begin
        if (!res_first) fail("result beat outside a packet without res_first");
        if (res_data[24:16] > 256)
          fail($sformatf("result header with track count %0d", res_data[24:16]));
        packet_length = 33 + 2 * int'(res_data[24:16]);
        packet_count  = 0;
        in_packet     = 1'b1;
      end else if (res_first) begin
        fail($sformatf("res_first on beat %0d of a packet", packet_count));
      end
      packet_count++;
      if (res_last !== (packet_count == packet_length))
        fail($sformatf("res_last is %0b on beat %0d of a packet of %0d beats",
                       res_last, packet_count - 1, packet_length));
      if (packet_count >= packet_length || res_last) in_packet = 1'b0;
    end
  end

  // ==========================================================================
  // Enable, scan and X rules
  // ==========================================================================

  always @(posedge clk)
    if (checks_on && !core_counting) begin
      if ($isunknown(trk_ready) || $isunknown(res_valid))
        fail("trk_ready or res_valid unknown after reset");
      if (res_valid === 1'b1 && $isunknown({res_first, res_last, res_data}))
        fail("result beat unknown while res_valid is high");
      if (enable_clear_known && trk_ready !== 1'b0)
        fail("trk_ready high while the enable bit is clear");
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out is %02h outside test mode", scan_out));
    end

  // ==========================================================================
  // Register port rules
  // ==========================================================================

  bit reg_open       = 1'b0;
  bit reg_open_write = 1'b0;
  bit last_reg_ack   = 1'b0;

  // From edge 2 after rst_n falls the port must hold reg_ack low until the
  // core is out of reset, because an acknowledge in that window belongs to
  // an access that the reset may have cut. A core reset that ends before
  // that edge sets no window.
  always @(posedge reg_clk) begin
    bit port_held, ack_held;
    port_held = 1'b0;
    ack_held  = 1'b0;
    if (port_counting) begin
      if (!reg_rst_n) port_fall_edge++;
      else            port_rise_edge++;
      port_held = port_fall_edge >= 2 && port_rise_edge < 4;
      ack_held  = port_fall_edge >= 2 && port_rise_edge <= 4;
      if (port_rise_edge == 4) port_counting = 1'b0;
    end
    if (core_reg_counting) begin
      core_fall_reg_edge++;
      if (core_fall_reg_edge == 2) core_blocks_ack = core_counting;
    end

    if (ack_held && reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b at reg_clk %s", reg_ack,
                     edge_name(port_fall_edge, port_rise_edge, "reg_rst_n")));
    if (port_fall_edge >= 3 && ack_held && reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata %08h at reg_clk %s", reg_rdata,
                     edge_name(port_fall_edge, port_rise_edge, "reg_rst_n")));
    if (core_blocks_ack && reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b at reg_clk edge %0d after rst_n falls, before the core is out of reset",
                     reg_ack, core_fall_reg_edge));
    if (reg_ack === 1'b1) begin
      ack_time      = $realtime;
      ack_core_edge = core_fall_reg_edge;
    end

    // Once the port has seen a core reset, at edge 2 after rst_n falls, no
    // request reaches the core before reg_clk edge 4 after rst_n rises. The
    // acknowledge then passes two synchronizer registers and the reg_ack
    // register, so none is seen before edge 8 after the rise.
    if (core_rise_counting) begin
      core_rise_reg_edge++;
      if (!rst_n) core_rise_counting = 1'b0;
      else if (core_rise_reg_edge >= 8) core_rise_counting = 1'b0;
      else if (core_fall_reg_edge >= 2 && reg_ack === 1'b1)
        fail($sformatf("reg_ack at reg_clk edge %0d after rst_n rises, before the port can raise a request again",
                       core_rise_reg_edge));
    end

    // one acknowledge for each access
    if (port_held || !reg_checks_on || (!reg_rst_n && !port_counting)) begin
      reg_open = 1'b0;
    end else begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown after reset");
      if (reg_ack === 1'b1) begin
        if (last_reg_ack) fail("reg_ack high for more than one cycle");
        if (!reg_open)    fail("reg_ack without an access");
        if (reg_open_write && reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata %08h on the acknowledge of a write", reg_rdata));
        reg_open = 1'b0;
      end else if (reg_req && !reg_open) begin
        reg_open       = 1'b1;
        reg_open_write = reg_we;
      end
    end
    last_reg_ack = !ack_held && reg_ack === 1'b1;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // The master drives and samples on the falling edge of reg_clk, half a
  // cycle away from the port's own edge.
  function automatic void reg_idle();
    reg_req   = 1'b0;
    reg_we    = random32() % 2 == 1;
    reg_addr  = 16'(random32());
    reg_wdata = random32();
  endfunction

  task automatic reg_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] rdata,
                            input bit timed = 1'b1);
    int cycles = 0;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    if (write && address == ADDR_CTRL && data[0]) enable_clear_known = 1'b0;

    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 400);
    rdata = reg_rdata;
    reg_idle();

    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the %s of %04h", write ? "write" : "read", address));
    else if (timed && cycles > ACCESS_CYCLES)
      fail($sformatf("access to %04h took %0d reg_clk cycles", address, cycles));

    // trk_ready must be low from the cycle after a disabling write's ack
    if (write && address == ADDR_CTRL && !data[0]) begin
      @(negedge reg_clk);
      enable_clear_known = 1'b1;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] got;
    reg_read(address, got);
    if (got !== expected)
      fail($sformatf("%s: read %04h gave %08h, expected %08h", what, address, got, expected));
  endtask

  task automatic write_settings(vtx_settings set);
    for (int i = 0; i < SETTINGS; i++) reg_write(setting_address(i), set.value[i]);
  endtask

  task automatic expect_settings(vtx_settings set, input string what);
    for (int i = 0; i < SETTINGS; i++)
      reg_expect(setting_address(i), set.value[i] & setting_mask(i), what);
  endtask

  // Reads STATUS until (STATUS & mask) == value.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input string what, output logic [31:0] status);
    int reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
    end while ((status & mask) != value && reads < 400);
    if ((status & mask) != value)
      fail($sformatf("STATUS never reached %08h under mask %08h (%s), last %08h",
                     value, mask, what, status));
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [99:0] trk_file [TRK_LINES];
  logic [67:0] res_file [RES_LINES];
  logic [31:0] cfg_file [CFG_WORDS + 1];

  // Unread lines keep an all-ones marker, which no valid line can hold.
  function automatic vtx_case load_case(string name);
    vtx_case c = new;
    string   path = {"tests/cases/", name};
    c.name = name;
    foreach (cfg_file[i]) cfg_file[i] = '1;
    foreach (trk_file[i]) trk_file[i] = '1;
    foreach (res_file[i]) res_file[i] = '1;
    $readmemh({path, ".cfg.hex"}, cfg_file);
    $readmemh({path, ".trk.hex"}, trk_file);
    $readmemh({path, ".res.hex"}, res_file);

    if (cfg_file[CFG_WORDS - 1] === '1 || cfg_file[CFG_WORDS] !== '1)
      fail({name, ".cfg.hex does not hold 19 words"});
    for (int i = 0; i < CFG_WORDS; i++) c.cfg[i] = cfg_file[i];
    if (c.cfg[0] == 0 || c.cfg[0] >= TRK_LINES || c.cfg[1] >= RES_LINES) begin
      fail({name, ".cfg.hex gives beat counts out of range"});
      return c;
    end

    for (int i = 0; i < int'(c.cfg[0]); i++) begin
      if (trk_file[i][99:97] !== 3'b000)
        fail($sformatf("%s.trk.hex line %0d is missing or malformed", name, i + 1));
      if (trk_file[i][96]) c.trk_head.push_back(i);
      c.trk.push_back(trk_file[i][96:0]);
    end
    if (trk_file[c.cfg[0]] !== '1)
      fail({name, ".trk.hex holds more beats than its cfg word 0"});

    for (int i = 0; i < int'(c.cfg[1]); i++) begin
      if (res_file[i][67:66] !== 2'b00)
        fail($sformatf("%s.res.hex line %0d is missing or malformed", name, i + 1));
      if (res_file[i][65]) c.res_head.push_back(i);
      c.res.push_back(res_file[i][65:0]);
    end
    if (res_file[c.cfg[1]] !== '1)
      fail({name, ".res.hex holds more beats than its cfg word 1"});
    return c;
  endfunction

  function automatic vtx_settings case_settings(vtx_case c);
    vtx_settings set = new;
    for (int i = 0; i < SETTINGS; i++) set.value[i] = c.cfg[3 + i];
    return set;
  endfunction

  function automatic vtx_settings reset_settings();
    vtx_settings set = new;
    for (int i = 0; i < SETTINGS; i++) set.value[i] = setting_reset(i);
    return set;
  endfunction

  // Event e of a clean case runs from its header to the next header.
  function automatic int trk_end(vtx_case c, int e);
    return (e + 1 < c.trk_head.size()) ? c.trk_head[e + 1] : c.trk.size();
  endfunction

  function automatic int res_end(vtx_case c, int e);
    return (e + 1 < c.res_head.size()) ? c.res_head[e + 1] : c.res.size();
  endfunction

  function automatic int event_with_tracks(vtx_case c, int tracks);
    for (int e = 0; e < c.trk_head.size(); e++)
      if (int'(c.trk[c.trk_head[e]][8:0]) == tracks) return e;
    fail($sformatf("%s has no event of %0d tracks", c.name, tracks));
    return 0;
  endfunction

  // ==========================================================================
  // Stimulus and expectations
  // ==========================================================================

  logic [71:0] last_seed_vertex [8];

  function automatic void send_event(vtx_case c, int e);
    for (int i = c.trk_head[e]; i < trk_end(c, e); i++) trk_queue.push_back(c.trk[i]);
    for (int n = 0; n < 4; n++) begin
      logic [95:0] beat = c.trk[c.trk_head[e] + 1 + n][95:0];
      for (int h = 0; h < 2; h++)
        last_seed_vertex[2 * n + h] = {beat[48 * h + 32 +: 16], 8'h00,
                                       beat[48 * h + 16 +: 16], 8'h00,
                                       beat[48 * h +: 16], 8'h00};
    end
  endfunction

  // The header's settings generation is the bench's own expectation, and so
  // is its dropped flag when beats were discarded before the event.
  function automatic void expect_event(vtx_case c, int e, int generation, int dropped = -1);
    for (int i = c.res_head[e]; i < res_end(c, e); i++) begin
      logic [65:0] beat = c.res[i];
      if (i == c.res_head[e]) begin
        beat[39:32] = generation[7:0];
        if (dropped >= 0) beat[26] = dropped[0];
      end
      expect_queue.push_back(beat);
    end
    events_expected++;
  endfunction

  function automatic void send_case(vtx_case c, int generation);
    foreach (c.trk[i]) trk_queue.push_back(c.trk[i]);
    for (int e = 0; e < c.res_head.size(); e++) expect_event(c, e, generation);
    if (int'(c.cfg[2]) != generation)
      fail($sformatf("%s.cfg.hex expects generation %0d where the bench expects %0d",
                     c.name, c.cfg[2], generation));
  endfunction

  task automatic wait_results(input string what);
    longint start = cycle;
    while (expect_queue.size() > 0 || trk_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > watchdog_cycles) begin
        fail($sformatf("%s: %0d track beats unsent and %0d result beats missing",
                       what, trk_queue.size(), expect_queue.size()));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_idle();
    repeat (5) @(posedge reg_clk);
    #2.0 reg_rst_n = 1'b1;
    reg_checks_on = 1'b1;

    // the core stays in reset after the port, so STATUS bit 31 must be set
    repeat (3) @(posedge reg_clk);
    #2.0 rst_n = 1'b1;
    enable_clear_known = 1'b1;
    checks_on          = 1'b1;
  endtask

  // trk_valid, res_ready and reg_req stay as they are across the first
  // edges. With flush set, the track queue is emptied after edge 3, so that
  // beats queued later wait for the release.
  task automatic core_reset_assert(input real phase = 0.3, input bit flush = 1'b1);
    @(posedge clk);
    #(clk_period_ns * phase);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    if (flush) trk_flush = 1'b1;
    @(posedge clk);
  endtask

  task automatic core_reset_release(input int edges);
    repeat (edges) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n              = 1'b1;
    enable_clear_known = 1'b1;
  endtask

  task automatic expect_reset_seen();
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (!status[31]) fail($sformatf("STATUS bit 31 clear after a core reset (%08h)", status));
    reg_read(ADDR_STATUS, status);
    if (status[31]) fail("STATUS bit 31 still set after a read returned it");
  endtask

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  task automatic expect_counters(input int events, input int shorts, input int dropped);
    logic [31:0] value;
    reg_expect(ADDR_EVENTS, events, "EVENTS");
    reg_expect(ADDR_SHORT_EVENTS, shorts, "SHORT_EVENTS");
    reg_expect(ADDR_DROPPED_BEATS, dropped, "DROPPED_BEATS");
    reg_read(ADDR_TURNAROUND, value);
    if (events > 0 && (value == 0 || value > TURNAROUND_MAX))
      fail($sformatf("TURNAROUND is %0d, over the bound of %0d", value, TURNAROUND_MAX));
    if (events > 0 && value != TURNAROUND_CYCLES)
      fail($sformatf("TURNAROUND is %0d, the design gives %0d", value, TURNAROUND_CYCLES));
    reg_read(ADDR_INTERVAL, value);
    if (events > 1 && value == 0) fail("INTERVAL is 0 after two events");
  endtask

  task automatic expect_idle(input int generation);
    logic [31:0] status;
    wait_status(32'hFFFF_FFFF, 32'(generation) << 8, "idle", status);
  endtask

  // ==========================================================================
  // Vertex-state window
  // ==========================================================================

  function automatic logic [31:0] record_word(int packet, int candidate, int word);
    logic [63:0] beat = packet_log[packet_start[packet] + 1 + 4 * candidate + word / 2];
    return (word % 2 == 1) ? beat[63:32] : beat[31:0];
  endfunction

  // Step-5 rows of the given parity against a received packet.
  task automatic check_final_rows(input int packet, input int parity);
    for (int k = 0; k < 8; k++)
      for (int w = 0; w < 8; w++)
        reg_expect(ADDR_VSTATE + 16'(32 * (40 + 8 * parity + k) + 4 * w),
                   record_word(packet, k, w),
                   $sformatf("window row %0d word %0d against packet %0d",
                             40 + 8 * parity + k, w, packet));
  endtask

  // Rows of steps 0 to 4 of the last event: status history, and a singular
  // candidate keeps its vertex and has a zero covariance.
  task automatic check_step_rows(input int packet);
    int singular = 0;
    for (int k = 0; k < 8; k++) begin
      logic [71:0] vertex_before = last_seed_vertex[k];
      logic [5:0]  history       = '0;
      logic [15:0] status;
      logic [71:0] vertex;
      for (int s = 0; s < 6; s++) begin
        int row = 8 * s + k;
        if (s < 5) begin
          logic [31:0] word [8];
          foreach (word[w]) word[w] = '0;
          for (int w = 0; w < 3; w++) reg_read(ADDR_VSTATE + 16'(32 * row + 4 * w), word[w]);
          reg_read(ADDR_VSTATE + 16'(32 * row + 28), word[7]);
          status = word[7][31:16];
          vertex = {word[2][7:0], word[1], word[0]};
          if (status[0]) begin
            for (int w = 3; w < 7; w++) reg_read(ADDR_VSTATE + 16'(32 * row + 4 * w), word[w]);
            if ({word[6][23:0], word[5], word[4], word[3], word[2][31:8]} != 0)
              fail($sformatf("row %0d: singular candidate with a covariance", row));
          end
        end else begin
          logic [31:0] word0, word1, word2, word7;
          word0  = record_word(packet, k, 0);
          word1  = record_word(packet, k, 1);
          word2  = record_word(packet, k, 2);
          word7  = record_word(packet, k, 7);
          status = word7[31:16];
          vertex = {word2[7:0], word1, word0};
        end
        if (status[15:14] != 0 || (status[13:8] >> (s + 1)) != 0)
          fail($sformatf("step %0d candidate %0d: status %04h names later steps", s, k, status));
        if (status[8 + s] != status[0])
          fail($sformatf("step %0d candidate %0d: status %04h history disagrees", s, k, status));
        if (((status[13:8] ^ history) & ((6'd1 << s) - 6'd1)) != 0)
          fail($sformatf("step %0d candidate %0d: status %04h loses the history %02h",
                         s, k, status, history));
        if (status[0] != |status[3:1])
          fail($sformatf("step %0d candidate %0d: status %04h singular bit wrong", s, k, status));
        if (status[2] && status[3])
          fail($sformatf("step %0d candidate %0d: overflow set with low_det", s, k));
        if (status[0] && vertex != vertex_before)
          fail($sformatf("step %0d candidate %0d: singular but vertex %018h moved from %018h",
                         s, k, vertex, vertex_before));
        history[s]    = status[0];
        vertex_before = vertex;
        singular     += status[0];
      end
    end
    $display("titanite_vtx_tb: step rows checked, %0d of 48 singular", singular);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_up();
    power_up();
    expect_reset_seen();
  endtask

  task automatic enable_core();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // Back-to-back 256-track events at full rate, with the throughput figures.
  task automatic run_workload();
    vtx_case     work = load_case("workload");
    logic [31:0] turnaround, interval;
    longint      heads;
    watchdog_cycles = 60000;
    start_up();
    enable_core();
    send_case(work, 0);
    wait_results("workload");

    heads = header_cycle.size();
    if (heads < 6 || heads != work.trk_head.size())
      fail($sformatf("%0d event headers accepted of %0d", heads, work.trk_head.size()));
    else begin
      longint mean = (header_cycle[heads - 1] - header_cycle[2]) / (heads - 3);
      $display("FIGURE cycles_per_event %0d", mean);
      if (mean > EVENT_CYCLES_MAX) fail($sformatf("%0d cycles per event", mean));
    end

    reg_read(ADDR_TURNAROUND, turnaround);
    $display("FIGURE turnaround_cycles %0d", turnaround);
    reg_read(ADDR_INTERVAL, interval);
    if (interval < ISSUE_CYCLES_256 || interval > EVENT_CYCLES_MAX)
      fail($sformatf("INTERVAL is %0d for 256-track events", interval));
    expect_counters(events_expected, 0, 0);
    expect_idle(0);
  endtask

  // Short and empty events, singular candidates and saturated chi-squares.
  // The step rows are checked after the four smallest events, which hold
  // the singular candidates. The lengths case follows.
  task automatic run_directed();
    vtx_case directed = load_case("directed");
    watchdog_cycles = 140000;
    start_up();
    enable_core();
    for (int e = 0; e < 4; e++) begin
      send_event(directed, e);
      expect_event(directed, e, 0);
    end
    wait_results("directed events 0 to 3");
    check_step_rows(3);

    for (int e = 4; e < directed.trk_head.size(); e++) begin
      send_event(directed, e);
      expect_event(directed, e, 0);
    end
    wait_results("directed events 4 and on");
    send_lengths();
    expect_counters(events_expected, 0, 0);
    expect_idle(0);
  endtask

  // Reset values, read and write behaviour, unmapped addresses, the
  // window, enable at power-up and the extreme betas.
  task automatic run_registers();
    vtx_case     beta_min = load_case("beta_min");
    vtx_case     beta_max = load_case("beta_max");
    vtx_settings set;
    logic [31:0] window_before;
    logic [15:0] unmapped [16] = '{16'h0068, 16'h006C, 16'h0038, 16'h003C, 16'h0058,
                                   16'h005C, 16'h0080, 16'h0100, 16'h0800, 16'h0FFC,
                                   16'h1800, 16'h2000, 16'h4000, 16'h8000, 16'h9000,
                                   16'hFFFC};
    watchdog_cycles = 120000;
    start_up();

    // the first event waits on the link until the enable bit is set
    send_event(beta_min, 0);
    expect_event(beta_min, 0, 1);

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 0, "CTRL reset");
    reg_expect(ADDR_STATUS, 0, "STATUS after the bit-31 read");
    reg_expect(ADDR_EVENTS, 0, "EVENTS reset");
    reg_expect(ADDR_TURNAROUND, 0, "TURNAROUND reset");
    reg_expect(ADDR_INTERVAL, 0, "INTERVAL reset");
    reg_expect(ADDR_SHORT_EVENTS, 0, "SHORT_EVENTS reset");
    reg_expect(ADDR_DROPPED_BEATS, 0, "DROPPED_BEATS reset");
    expect_settings(reset_settings(), "settings reset");

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[i]) reg_expect(unmapped[i], 0, "unmapped read");
    foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_expect(unmapped[i], 0, "unmapped read after a write");
    expect_settings(reset_settings(), "settings after unmapped writes");

    // addresses with bits 1:0 set act as unlisted ones, in the window too
    for (int b = 1; b < 4; b++) begin
      reg_expect(ADDR_ID + 16'(b), 0, "unaligned read of ID");
      reg_expect(ADDR_BETA + 16'(b), 0, "unaligned read of BETA[0]");
      reg_expect(ADDR_WSUM_MIN + 16'(b), 0, "unaligned read of WSUM_MIN");
      reg_expect(ADDR_VSTATE + 16'(32 * 3 + b), 0, "unaligned read of the window");
      reg_write(ADDR_BETA + 16'(b), 32'h0000_0BAD);
      reg_write(ADDR_CTRL + 16'(b), 32'h0000_0003);
    end
    reg_expect(ADDR_BETA, setting_reset(0), "BETA[0] after unaligned writes");
    reg_expect(ADDR_CTRL, 0, "CTRL after unaligned writes");
    reg_expect(ADDR_STATUS, 0, "STATUS after unaligned writes");

    // read-only registers ignore writes
    for (int a = 0; a < 8; a++)
      if (16'(4 * a) != ADDR_CTRL) reg_write(16'(4 * a), 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, 0, "STATUS after a write");
    for (int a = 3; a < 8; a++) reg_expect(16'(4 * a), 0, "counter after a write");

    // settings keep their low bits, each at its own address
    set = new;
    foreach (set.value[i]) set.value[i] = 32'hFFFF_FFFF;
    write_settings(set);
    expect_settings(set, "settings all ones");
    foreach (set.value[i]) set.value[i] = 32'h0;
    write_settings(set);
    expect_settings(set, "settings zero");
    foreach (set.value[i]) set.value[i] = 32'hA5C3_0000 | 32'(i * 32'h1111 + 7);
    write_settings(set);
    expect_settings(set, "settings distinct");
    reg_expect(ADDR_STATUS, 0, "STATUS after staged writes");

    // CTRL: only bit 0 is kept and the apply bit reads 0
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    reg_expect(ADDR_CTRL, 0, "CTRL without bits 1:0");
    reg_write(ADDR_CTRL, 32'h2);
    reg_expect(ADDR_CTRL, 0, "CTRL after an apply");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS with an apply pending");

    // a second apply replaces the pending set
    write_settings(case_settings(beta_min));
    reg_write(ADDR_CTRL, 32'h2);
    expect_settings(case_settings(beta_min), "staged beta_min set");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS with the second apply pending");

    // enable: the waiting event is taken and uses the smallest betas
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL enabled");
    for (int e = 1; e < beta_min.trk_head.size(); e++) begin
      send_event(beta_min, e);
      expect_event(beta_min, e, 1);
    end
    wait_results("beta_min");
    expect_idle(1);

    // largest betas with enable and apply in one write
    write_settings(case_settings(beta_max));
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after enable and apply");
    for (int e = 0; e < beta_max.trk_head.size(); e++) begin
      send_event(beta_max, e);
      expect_event(beta_max, e, 2);
    end
    wait_results("beta_max");
    expect_counters(events_expected, 0, 0);
    expect_idle(2);

    // window against the last packet of each parity
    check_final_rows(packet_start.size() - 2, (packet_start.size() - 2) % 2);
    check_final_rows(packet_start.size() - 1, (packet_start.size() - 1) % 2);
    check_step_rows(packet_start.size() - 1);

    // the window ignores writes
    reg_read(ADDR_VSTATE + 16'(32 * 41 + 8), window_before);
    reg_write(ADDR_VSTATE + 16'(32 * 41 + 8), ~window_before);
    reg_expect(ADDR_VSTATE + 16'(32 * 41 + 8), window_before, "window after a write");

    // clearing enable drops trk_ready
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL disabled");
    repeat (20) @(posedge reg_clk);
  endtask

  // Enable cleared in a fit: the running event completes, the loaded one
  // waits in its bank and the third stays on the link until the bit is set.
  task automatic run_enable_clear();
    vtx_case     beta_min = load_case("beta_min");
    logic [31:0] status;
    int          held_beats, held_results;
    longint      start;
    watchdog_cycles = 150000;
    start_up();
    write_settings(case_settings(beta_min));
    reg_write(ADDR_CTRL, 32'h3);
    for (int e = 0; e < beta_min.trk_head.size(); e++) begin
      send_event(beta_min, e);
      expect_event(beta_min, e, 1);
    end

    wait_status(32'h0000_0005, 32'h0000_0005, "one event fitted and one loaded", status);
    reg_write(ADDR_CTRL, 32'h0);
    held_beats   = trk_end(beta_min, 2) - beta_min.trk_head[2];
    held_results = res_end(beta_min, 2) - beta_min.res_head[1];
    start        = cycle;
    while (expect_queue.size() > held_results && cycle - start < 20000) @(posedge clk);
    repeat (200) @(posedge clk);
    if (expect_queue.size() != held_results || trk_queue.size() != held_beats)
      fail($sformatf("enable clear: %0d result beats and %0d track beats left, expected %0d and %0d",
                     expect_queue.size(), trk_queue.size(), held_results, held_beats));
    else
      wait_status(32'hFFFF_FFFF, 32'h0000_0104, "disabled with one event loaded", status);

    reg_write(ADDR_CTRL, 32'h1);
    wait_results("events after the enable bit is set again");
    expect_counters(events_expected, 0, 0);
    expect_idle(1);

    // the cases below hold model results for the reset values
    write_settings(reset_settings());
    reg_write(ADDR_CTRL, 32'h3);
    clear_while_loading(2);
    clear_at_start(2);
  endtask

  // The enable bit cleared with an event partly loaded: the receiver keeps
  // its place, takes nothing while the bit is clear, and the event loads on
  // when it is set again. The link stops after k beats, or, for odd k, goes
  // on offering beats with gaps while the write travels.
  task automatic clear_while_loading(input int generation);
    vtx_case     directed = load_case("directed");
    int          event_17 = event_with_tracks(directed, 17);
    int          beats    = trk_end(directed, event_17) - directed.trk_head[event_17];
    int          stop_at [6] = '{1, 3, 5, 6, 38, 20};
    int          base, taken;
    logic [31:0] status;
    foreach (stop_at[k]) begin
      base      = trk_taken;
      trk_limit = base + stop_at[k];
      send_event(directed, event_17);
      expect_event(directed, event_17, generation);
      while (trk_taken < trk_limit) @(posedge clk);
      if (k % 2 == 1) begin
        trk_gap   = 70;
        trk_limit = 32'h7FFF_FFFF;
      end
      reg_write(ADDR_CTRL, 32'h0);
      trk_limit = 32'h7FFF_FFFF;
      taken     = trk_taken - base;
      repeat (100) @(posedge clk);
      trk_gap = 0;
      reg_read(ADDR_STATUS, status);
      if (k % 2 == 0 && taken != stop_at[k])
        fail($sformatf("enable clear after %0d beats: %0d beats taken", stop_at[k], taken));
      if (trk_taken - base != taken)
        fail($sformatf("enable clear after %0d beats: %0d beats taken while the bit was clear",
                       stop_at[k], trk_taken - base - taken));
      if (taken < beats && (status & 32'h5) != 32'h0)
        fail($sformatf("enable clear after %0d beats: STATUS %08h shows a loaded or running event",
                       taken, status));
      if (taken < beats && expect_queue.size() != res_end(directed, event_17) - directed.res_head[event_17])
        fail($sformatf("enable clear after %0d beats: a packet left before the event was loaded", taken));
      $display("titanite_vtx_tb: enable cleared after %0d of %0d beats", taken, beats);
      reg_write(ADDR_CTRL, 32'h1);
      wait_results($sformatf("event loaded on after an enable clear at beat %0d", taken));
    end
    expect_counters(events_expected, 0, 0);
  endtask

  // The enable bit cleared at the edge where a loaded event would start.
  // The write's request leaves at a fixed point, and the event's last beat
  // is offered from 10 ns before it to 29 ns after it in 1.25 ns steps,
  // across the write's clearing edge. The start
  // takes the bit as it was: the event runs to its end (S), or stays loaded
  // until the bit is set again (L); with the bit already clear, the last
  // beat waits on the link (P). The sweep must see S and L.
  task automatic clear_at_start(input int generation);
    vtx_case     directed = load_case("directed");
    int          event_3  = event_with_tracks(directed, 3);
    int          beats    = trk_end(directed, event_3) - directed.trk_head[event_3];
    int          packet   = res_end(directed, event_3) - directed.res_head[event_3];
    logic [31:0] status, value;
    string       outcome = "";
    for (int step = 0; step < 32; step++) begin
      trk_limit = trk_taken + beats - 1;
      send_event(directed, event_3);
      expect_event(directed, event_3, generation);
      while (trk_taken < trk_limit) @(posedge clk);
      fork
        begin
          @(negedge reg_clk);
          reg_access(1'b1, ADDR_CTRL, 32'h0, value);
        end
        begin
          @(negedge reg_clk);
          #(1.25 * step);
          trk_limit = 32'h7FFF_FFFF;
        end
      join
      repeat (60) @(posedge clk);
      reg_read(ADDR_STATUS, status);
      if (trk_queue.size() > 0) begin
        outcome = {outcome, "P"};
        if ((status & 32'h5) != 32'h0 || expect_queue.size() != packet)
          fail($sformatf("enable clear before the last beat: STATUS %08h, %0d result beats taken",
                         status, packet - expect_queue.size()));
      end else if (status[0] || status[3] || expect_queue.size() < packet) begin
        outcome = {outcome, "S"};
        wait_results("event started at an enable clear");
      end else begin
        outcome = {outcome, "L"};
        repeat (200) @(posedge clk);
        reg_read(ADDR_STATUS, status);
        if ((status & 32'h5) != 32'h4 || expect_queue.size() != packet)
          fail($sformatf("enable clear at a start: event neither started nor loaded, STATUS %08h", status));
      end
      reg_write(ADDR_CTRL, 32'h1);
      wait_results("event after an enable clear at its start");
    end
    $display("titanite_vtx_tb: enable clear, last beat from 10 ns before the request: %s", outcome);
    if (!has_char(outcome, "S") || !has_char(outcome, "L"))
      fail("enable clear at a start: the sweep did not cross the start");
    expect_counters(events_expected, 0, 0);
  endtask

  function automatic bit has_char(string text, string c);
    for (int i = 0; i < text.len(); i++)
      if (text.substr(i, i) == c) return 1'b1;
    return 1'b0;
  endfunction

  // Settings changed under traffic: the running event keeps its set, the
  // next uses the applied one, and staged writes leave the pending set.
  task automatic run_settings();
    vtx_case     work     = load_case("workload");
    vtx_case     settings = load_case("settings");
    vtx_case     directed = load_case("directed");
    vtx_settings second;
    logic [31:0] status;
    int          hold_beats;
    watchdog_cycles = 80000;
    start_up();
    enable_core();

    send_event(work, 0);
    expect_event(work, 0, 0);
    wait_status(32'h0000_0001, 32'h0000_0001, "first event fitted", status);

    // the first settings event is held back by one beat until the writes end
    hold_beats = trk_end(settings, 0) - settings.trk_head[0];
    trk_limit  = trk_taken + trk_queue.size() + hold_beats - 1;
    for (int e = 0; e < settings.trk_head.size(); e++) begin
      send_event(settings, e);
      expect_event(settings, e, 1);
    end

    write_settings(case_settings(settings));
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after staged writes in a fit");
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_STATUS, 32'h3, "STATUS with an apply pending in a fit");

    second = case_settings(settings);
    second.value[0]  = 32'h4000;
    second.value[5]  = 32'h0100;
    second.value[6]  = 32'h0123;
    second.value[12] = 32'h0001_0000;
    second.value[13] = 32'h0000_0020;
    for (int i = 0; i < SETTINGS; i++)
      if (second.value[i] != case_settings(settings).value[i])
        reg_write(setting_address(i), second.value[i]);
    expect_settings(second, "staged second set");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after staged writes with an apply pending");

    // a loaded event waits for the fit, then starts with the new generation
    ready_hold = 1'b1;
    trk_limit  = 32'h7FFF_FFFF;
    wait_status(32'h0000_0007, 32'h0000_0007, "second event loaded", status);
    wait_status(32'h0000_FF00, 32'h0000_0100, "second event started", status);
    if (status[1]) fail($sformatf("apply still pending after the event start (%08h)", status));
    wait_status(32'h0000_0008, 32'h0000_0008, "packet held by res_ready", status);

    // The held packet fills the result link while the second event's fit
    // ends, so that its packet waits behind the first. res_ready then takes
    // one beat in four: the second packet's header follows the first
    // packet's last beats into a nearly full link, and every beat of both
    // must still arrive in order (interface, 3.1 and 3.2).
    wait_status(32'h0000_0001, 32'h0000_0000, "second event fitted behind a held packet", status);
    ready_period = 4;
    ready_hold   = 1'b0;

    // Once the first packet is in, the third event may start. The second
    // packet is held until the third event's fit has ended, so that the
    // third packet meets the second's last beats in the same way.
    while (expect_queue.size() > res_end(settings, settings.res_head.size() - 1)
                                 - settings.res_head[0]) @(posedge clk);
    ready_hold = 1'b1;
    wait_status(32'h0000_0005, 32'h0000_0001, "third event started", status);
    wait_status(32'h0000_0001, 32'h0000_0000, "third event fitted behind a held packet", status);
    ready_hold = 1'b0;
    wait_results("settings");
    ready_period = 0;
    expect_idle(1);

    // back to the reset values, generation 2
    write_settings(reset_settings());
    reg_write(ADDR_CTRL, 32'h3);
    send_event(directed, event_with_tracks(directed, 17));
    expect_event(directed, event_with_tracks(directed, 17), 2);
    wait_results("settings restored");
    expect_counters(events_expected, 0, 0);
    expect_idle(2);
  endtask

  // Core reset alone: during loading, during a packet, during an access.
  task automatic run_core_reset();
    vtx_case     work     = load_case("workload");
    vtx_case     settings = load_case("settings");
    vtx_case     directed = load_case("directed");
    logic [31:0] status, value;
    int          event_n17    = event_with_tracks(directed, 17);
    int          event_n3     = event_with_tracks(directed, 3);
    int          base;
    watchdog_cycles = 60000;
    start_up();
    enable_core();

    // 1. reset while one event is fitted, another loads and a set is pending
    send_event(work, 0);
    wait_status(32'h0000_0001, 32'h0000_0001, "first event fitted", status);
    write_settings(case_settings(settings));
    reg_write(ADDR_CTRL, 32'h3);
    base = trk_taken;
    send_event(work, 1);
    while (trk_taken < base + 300) @(posedge clk);
    core_reset_assert();
    $display("titanite_vtx_tb: core reset with %0d beats of an event loaded", trk_taken - base);
    repeat (2) @(posedge clk);

    // a beat and an access wait in the first cycle after the release
    send_event(directed, event_n3);
    expect_event(directed, event_n3, 0);
    core_reset_release(1);
    enable_core();
    wait_results("event after a reset during loading");
    expect_reset_seen();
    expect_settings(reset_settings(), "settings after a core reset");
    expect_counters(1, 0, 0);

    // 2. reset during a packet: it is cut, the next one starts afresh
    ready_percent = 40;
    send_event(directed, event_n17);
    expect_event(directed, event_n17, 0);
    base = beats_taken;
    while (beats_taken < base + 20) @(posedge clk);
    core_reset_assert();
    $display("titanite_vtx_tb: core reset after %0d beats of a packet", beats_taken - base);
    core_reset_release(6);
    ready_percent = 100;
    expect_reset_seen();
    reg_expect(ADDR_CTRL, 0, "CTRL after a core reset");
    enable_core();
    send_event(directed, event_n3);
    expect_event(directed, event_n3, 0);
    wait_results("event after a reset during a packet");

    // 3. reset while a write waits in the port
    reg_write(ADDR_BETA + 16'd8, 32'h1111);
    fork
      reg_access(1'b1, ADDR_BETA + 16'd8, 32'h0BAD, value, 1'b0);
      begin
        @(posedge reg_clk);
        #1.0;
        core_reset_assert();
        core_reset_release(40);
      end
    join
    reg_read(ADDR_BETA + 16'd8, value);
    if (value != setting_reset(2) && value != 32'h0BAD)
      fail($sformatf("BETA[2] is %08h after a write met a core reset", value));
    expect_reset_seen();
    reg_expect(ADDR_CTRL, 0, "CTRL after a core reset");
    enable_core();
    send_event(directed, event_n17);
    expect_event(directed, event_n17, 0);
    wait_results("event after a reset during an access");
    expect_counters(1, 0, 0);
    expect_idle(0);
  endtask

  // Register-port reset alone, during an access and during traffic.
  task automatic run_port_reset();
    vtx_case     work = load_case("workload");
    logic [31:0] status, value;
    watchdog_cycles = 40000;
    start_up();
    reg_write(ADDR_CUT + 16'd20, 32'h0777);
    enable_core();
    send_event(work, 0);
    expect_event(work, 0, 0);
    send_event(work, 1);
    expect_event(work, 1, 0);
    wait_status(32'h0000_0001, 32'h0000_0001, "first event fitted", status);

    // 1. a write dropped by the reset, then a read in the first cycle after
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = ADDR_CUT + 16'd12;
    reg_wdata = 32'h0123;
    repeat (2) @(posedge reg_clk);
    #2.5;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (6) @(posedge reg_clk);
    #2.5;
    reg_rst_n = 1'b1;
    reg_access(1'b0, ADDR_ID, 32'h0, value, 1'b0);
    if (value !== ID_VALUE)
      fail($sformatf("first read after a port reset gave %08h", value));
    reg_read(ADDR_CUT + 16'd12, value);
    if (value != 576 && value != 32'h0123)
      fail($sformatf("CUT[3] is %08h after a write met a port reset", value));
    reg_expect(ADDR_CUT + 16'd20, 32'h0777, "CUT[5] kept through a port reset");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL kept through a port reset");

    // a port reset alone clears bit 31
    reg_read(ADDR_STATUS, status);
    if (status[31]) fail($sformatf("STATUS bit 31 set after a port reset alone (%08h)", status));
    reg_read(ADDR_STATUS, status);
    if (status[31]) fail("STATUS bit 31 set after a read returned it");
    if (!status[0]) fail($sformatf("STATUS shows no fit after a port reset (%08h)", status));

    // 2. a port reset of three cycles while idle, a write in the first cycle
    @(posedge reg_clk);
    #2.5;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #2.5;
    reg_rst_n = 1'b1;
    reg_access(1'b1, ADDR_CUT + 16'd16, 32'h0444, value, 1'b0);
    reg_expect(ADDR_CUT + 16'd16, 32'h0444, "write in the first cycle after a port reset");
    reg_read(ADDR_STATUS, status);
    if (status[31]) fail($sformatf("STATUS bit 31 set after a port reset alone (%08h)", status));

    wait_results("events across port resets");
    expect_counters(2, 0, 0);
    expect_idle(0);

    // 3. both resets asserted and released together: the core reset is
    // recorded, because the port reset did not come alone
    @(posedge reg_clk);
    core_reset_assert();
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #2.5;
    rst_n              = 1'b1;
    reg_rst_n          = 1'b1;
    enable_clear_known = 1'b1;
    expect_reset_seen();
    reg_expect(ADDR_CUT + 16'd16, 576, "CUT[4] after both resets");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after both resets and a read");

    // 4. a core reset alone sets bit 31; a later port reset alone clears it
    // (interface, 4.2 and 4.4) and leaves the core's registers as they are
    core_reset_assert();
    core_reset_release(6);
    repeat (8) @(posedge reg_clk);
    reg_write(ADDR_CUT + 16'd8, 32'h0666);
    @(posedge reg_clk);
    #2.5;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #2.5;
    reg_rst_n = 1'b1;
    reg_read(ADDR_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS is %08h after a core reset then a port reset alone", status));
    reg_expect(ADDR_CUT + 16'd8, 32'h0666, "CUT[2] kept through a port reset alone");

    // 5. reg_req held through a port reset while its fields change at every
    // cycle: no register changes in the reset, and the request starts one
    // access at edge 4 after the rise, with the fields of that edge
    held_request(1'b0);
    held_request(1'b1);
  endtask

  // With busy set, a write of CUT[0] is in the port when reg_rst_n falls; it
  // may complete in the core or be dropped.
  task automatic held_request(input bit busy);
    vtx_settings set = new;
    logic [31:0] value, final_value;
    realtime     edge_4;
    int          cycles;
    foreach (set.value[i]) set.value[i] = (32'h0310 + 32'h0101 * i + 32'h20 * busy) & setting_mask(i);
    final_value = 32'h2B00 + busy;
    write_settings(set);
    reg_write(ADDR_CTRL, 32'h1);

    @(negedge reg_clk);
    if (busy) begin
      reg_req   = 1'b1;
      reg_we    = 1'b1;
      reg_addr  = ADDR_CUT;
      reg_wdata = 32'h0ABC;
    end
    @(posedge reg_clk);
    #2.5 reg_rst_n = 1'b0;

    // new fields after edge 1, at every falling edge until edge 3 after the rise
    @(posedge reg_clk);
    for (int k = 0; k < 6; k++) begin
      @(negedge reg_clk);
      reg_req   = 1'b1;
      reg_we    = (k == 5) || random32() % 2 == 1;
      reg_addr  = (k == 5) ? ADDR_CUT + 16'd8 : setting_address(random32() % SETTINGS);
      reg_wdata = (k == 5) ? ~final_value : random32();
      if (k == 2) begin
        @(posedge reg_clk);
        #2.5 reg_rst_n = 1'b1;
      end
    end
    @(negedge reg_clk);
    reg_we    = 1'b1;
    reg_addr  = ADDR_CUT + 16'd8;
    reg_wdata = final_value;
    @(posedge reg_clk);
    edge_4 = $realtime;
    #0.1;
    if (port_counting || port_rise_edge != 4)
      fail($sformatf("held request: bench out of step, edge %0d after the rise", port_rise_edge));

    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 400);
    reg_idle();
    @(posedge reg_clk);
    #0.1;
    if (ack_time <= edge_4)
      fail("held request through a port reset never acknowledged");
    else if (cycles > ACCESS_CYCLES)
      fail($sformatf("held request acknowledged %0d reg_clk cycles after the port left reset", cycles));

    set.value[8] = final_value;
    for (int i = 0; i < SETTINGS; i++) begin
      reg_read(setting_address(i), value);
      if (value !== set.value[i] && !(busy && i == 6 && value === 32'h0ABC))
        fail($sformatf("held request through a port reset: %04h reads %08h, expected %08h",
                       setting_address(i), value, set.value[i]));
    end
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after a held request through a port reset");
    expect_status_bit(1'b0, "port reset with a held request");
  endtask

  // Weight scales of 2^0 to 2^-10, d0 weights down to 2^-14 of the z0
  // weights and 2 to 40 tracks per candidate, so that the solver's shifts
  // and lengths take many values and final terms lie near the 24-bit limit.
  // Five more events hold tracks of narrow phi and cot_theta ranges, which
  // give h of 0 with dn positive, and a cofactor shift below 12. A one-track
  // event follows at the reset settings, where the step-5 determinant test
  // fails by one bit at h = 16 on candidate 0 and passes by one bit at a
  // 27-bit dn on candidate 1. The last event puts candidates 17000 u to
  // 30000 u out along x, so that the new vertex x lies in the top bit below
  // its 24-bit limit and must still pass the range check.
  task automatic send_lengths();
    vtx_case lengths = load_case("lengths");
    for (int e = 0; e < lengths.trk_head.size(); e++) begin
      send_event(lengths, e);
      expect_event(lengths, e, 0);
    end
    wait_results("lengths");
    check_step_rows(packet_start.size() - 1);
  endtask

  // A slow res_ready holds each packet while the next, mostly empty, event
  // is solved, so that result reads of the vertex state meet solver writes.
  // The directed case follows twice with random gaps on the track link and
  // a random res_ready, first light and then heavy.
  task automatic run_meet();
    vtx_case meet     = load_case("meet");
    vtx_case directed = load_case("directed");
    int      gap [2]   = '{30, 60};
    int      ready [2] = '{60, 20};
    watchdog_cycles = 250000;
    start_up();
    ready_percent = ready_chance;
    enable_core();
    send_case(meet, 0);
    wait_results("meet");

    foreach (gap[i]) begin
      trk_gap       = gap[i];
      ready_percent = ready[i];
      send_case(directed, 0);
      wait_results($sformatf("back-pressure, %0d%% gaps and %0d%% ready", gap[i], ready[i]));
    end
    trk_gap       = 0;
    ready_percent = 100;
    expect_counters(events_expected, 0, 0);
    expect_idle(0);
  endtask

  // Framing errors: short events, discarded beats and the dropped flag.
  task automatic run_framing();
    vtx_case framing = load_case("framing");
    int      shorts = 0;
    watchdog_cycles = 40000;
    start_up();
    enable_core();
    send_case(framing, 0);
    wait_results("framing");
    foreach (framing.res_head[e]) shorts += framing.res[framing.res_head[e]][25];
    expect_counters(events_expected, shorts, framing.cfg[18]);
    expect_idle(0);
  endtask

  // Core reset in the first edges of a transfer. The reset falls at four clk
  // phases, inside an event's beats and inside a packet, with trk_valid,
  // res_ready and reg_req held. The rest of a cut event stays offered and
  // must be discarded, so that only the next event gives a packet.
  task automatic run_reset_edges();
    vtx_case     directed    = load_case("directed");
    int          long_event  = event_with_tracks(directed, 17);
    int          short_event = event_with_tracks(directed, 3);
    real         phase [4]   = '{0.05, 0.3, 0.55, 0.8};
    int          load_at [3] = '{1, 3, 20};
    int          send_at [3] = '{0, 7, 40};
    int          base, left;
    logic [31:0] status;
    watchdog_cycles = 300000;
    start_up();

    foreach (phase[p])
      for (int at = 0; at < 6; at++) begin
        bit in_load = at < 3;
        enable_core();
        start_traffic();
        send_event(directed, long_event);
        if (in_load) begin
          base = trk_taken;
          while (trk_taken < base + load_at[at]) @(posedge clk);
        end else begin
          expect_event(directed, long_event, 0);
          base = beats_taken;
          while (res_valid !== 1'b1 || beats_taken < base + send_at[at - 3]) @(posedge clk);
        end
        core_reset_assert(phase[p], 1'b0);
        core_reset_release(3);
        repeat (40) @(posedge reg_clk);
        stop_traffic();

        left = trk_queue.size();
        if (in_load)
          $display("titanite_vtx_tb: core reset at phase %0.2f after %0d beats of an event, %0d left",
                   phase[p], trk_taken - base, left);
        else
          $display("titanite_vtx_tb: core reset at phase %0.2f after %0d beats of a packet",
                   phase[p], beats_taken - base);
        expect_reset_seen();
        send_event(directed, short_event);
        expect_event(directed, short_event, 0, left > 0);
        enable_core();
        wait_results("event after a core reset");
        reg_expect(ADDR_EVENTS, 1, "EVENTS after a core reset");
        reg_expect(ADDR_DROPPED_BEATS, left, "DROPPED_BEATS after a core reset");
      end

    // port resets across register traffic, the fall swept over a reg_clk cycle
    start_traffic();
    for (int step = 0; step < 16; step++) begin
      repeat (3 + step % 5) @(posedge reg_clk);
      #(0.3 + 10.0 * step / 16.0);
      reg_rst_n = 1'b0;
      repeat (4) @(posedge reg_clk);
      #2.0;
      reg_rst_n = 1'b1;
    end
    repeat (20) @(posedge reg_clk);
    stop_traffic();
    $display("titanite_vtx_tb: %0d register rounds across resets", traffic_rounds);
    reg_read(ADDR_STATUS, status);
    if (status[31]) fail($sformatf("STATUS bit 31 set after port resets alone (%08h)", status));
  endtask

  // A read of BETA[0] met by a core reset of three clk edges, the fall
  // swept in 1/16 reg_clk steps from 1 to 5 cycles after reg_req rises,
  // 0.1 ns off the reg_clk edges so that no fall lands on one. An
  // acknowledge before edge 2 after the fall must carry the written value;
  // a later one comes from the access repeated after the reset and carries
  // the reset value. Writes are swept the same way: a write acknowledged
  // before edge 2 is undone by the reset.
  task automatic run_read_reset();
    logic [31:0] value;
    logic [31:0] written;
    realtime     fall, delay, judged_time;
    int          judged_edge;
    string       outcome;
    watchdog_cycles = 300000;
    start_up();

    outcome = "";
    for (int step = 0; step < 64; step++) begin
      written = 32'h1200 + step;
      delay   = 10.1 + step * 10.0 / 16.0;
      reg_write(ADDR_BETA, written);
      fork
        reg_access(1'b0, ADDR_BETA, 32'h0, value, 1'b0);
        pulse_core_reset(delay, fall);
      join
      @(posedge reg_clk);
      #0.1;
      outcome = {outcome, judge_reset_access(fall, value, written, setting_reset(0), "read")};
      reg_expect(ADDR_ID, ID_VALUE, "ID after a read met a core reset");
    end
    $display("titanite_vtx_tb: reads met by a core reset, E completed before, L after it: %s", outcome);
    expect_reset_seen();

    outcome = "";
    for (int step = 0; step < 64; step++) begin
      written = 32'h5A00 + step;
      delay   = 10.1 + step * 10.0 / 16.0;
      fork
        reg_access(1'b1, ADDR_BETA, written, value, 1'b0);
        pulse_core_reset(delay, fall);
      join
      @(posedge reg_clk);
      #0.1;
      judged_time = ack_time;
      judged_edge = ack_core_edge;
      reg_read(ADDR_BETA, value);
      ack_time      = judged_time;
      ack_core_edge = judged_edge;
      outcome = {outcome, judge_reset_access(fall, value, setting_reset(0), written, "write")};
      expect_reset_seen();
      reg_expect(ADDR_ID, ID_VALUE, "ID after a write met a core reset");
    end
    $display("titanite_vtx_tb: writes met by a core reset, E completed before, L after it: %s", outcome);
  endtask

  task automatic pulse_core_reset(input realtime delay, output realtime fall);
    @(negedge reg_clk);
    #(delay);
    fall  = $realtime;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(clk_period_ns * 0.25);
    rst_n              = 1'b1;
    enable_clear_known = 1'b1;
  endtask

  // early: the value expected when the acknowledge comes before edge 2
  // after the fall; late: the value after the access repeated after reset.
  // The master sees reg_ack half a cycle before the edge that samples it,
  // so callers wait for that edge first.
  function automatic string judge_reset_access(realtime fall, logic [31:0] value,
                                               logic [31:0] early, logic [31:0] late,
                                               string what);
    bit is_late = ack_time > fall && ack_core_edge >= 2;
    if (is_late && ack_time < core_out_time)
      fail($sformatf("%s met by a core reset acknowledged at %0.3f ns, before the core left reset at %0.3f ns",
                     what, ack_time, core_out_time));
    if (value !== (is_late ? late : early)) begin
      fail($sformatf("%s met by a core reset at %0.3f ns, acknowledged at reg_clk edge %0d after the fall: value %08h, expected %08h",
                     what, fall, ack_core_edge, value, is_late ? late : early));
      return "!";
    end
    return is_late ? "L" : "E";
  endfunction

  // Every order and overlap of the two resets leaves STATUS bit 31 set; only
  // a port reset with no core reset at any time during it clears the bit.
  task automatic run_reset_order();
    watchdog_cycles = 60000;

    // power-up with reg_rst_n released after rst_n
    reg_idle();
    repeat (5) @(posedge reg_clk);
    #2.0 rst_n = 1'b1;
    enable_clear_known = 1'b1;
    checks_on          = 1'b1;
    repeat (3) @(posedge reg_clk);
    #2.0 reg_rst_n = 1'b1;
    reg_checks_on = 1'b1;
    expect_status_bit(1'b1, "power-up with reg_rst_n released after rst_n");

    //              core fall, rise  port fall, rise (ns)
    overlap_resets( 0.0,  40.0,       0.0,  70.0, "both fall, core released first");
    overlap_resets( 0.0,  70.0,       0.0,  40.0, "both fall, port released first");
    overlap_resets( 0.0,  50.0,       0.0,  50.0, "both fall and rise together");
    overlap_resets( 0.0,  40.0,      20.0,  80.0, "port reset starts in the core reset and ends after it");
    overlap_resets( 0.0,  80.0,      20.0,  60.0, "port reset inside the core reset");
    overlap_resets(25.3,  28.9,       0.0,  60.0, "core reset of three clk edges inside a port reset");
    overlap_resets(20.0,  70.0,       0.0,  40.0, "core reset starts in the port reset and ends after it");
    overlap_resets(80.0, 100.0,       0.0,  40.0, "core reset after a port reset has ended");

    // a port reset alone, well after a core reset
    overlap_resets(0.0, 10.0, 200.0, 240.0, "port reset alone after a core reset", 1'b0);
  endtask

  task automatic overlap_resets(input real core_fall, input real core_rise,
                                input real port_fall, input real port_rise,
                                input string what, input bit seen = 1'b1);
    @(posedge reg_clk);
    #2.0;
    fork
      begin
        #(core_fall) rst_n = 1'b0;
        #(core_rise - core_fall) rst_n = 1'b1;
        enable_clear_known = 1'b1;
      end
      begin
        #(port_fall) reg_rst_n = 1'b0;
        #(port_rise - port_fall) reg_rst_n = 1'b1;
      end
    join
    expect_status_bit(seen, what);
  endtask

  task automatic expect_status_bit(input bit seen, input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[31] !== seen)
      fail($sformatf("%s: STATUS is %08h, bit 31 should be %0b", what, status, seen));
    reg_read(ADDR_STATUS, status);
    if (status[31] !== 1'b0)
      fail($sformatf("%s: STATUS bit 31 still set after a read returned it", what));
  endtask

  // --------------------------------------------------------------------------
  // Register traffic across resets
  // --------------------------------------------------------------------------

  // Back-to-back accesses keep reg_req high across every reset edge. Each
  // round writes CUT[1] and reads ID, CUT[1] and an unmapped address. CUT[1]
  // may only have gone back to 576 if a core reset fell since the write.
  bit traffic_on     = 1'b0;
  bit traffic_busy   = 1'b0;
  int traffic_rounds = 0;

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
    wait (traffic_busy);
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (!traffic_busy);
  endtask

  task automatic register_traffic();
    logic [31:0] value, written;
    int          resets_before;
    traffic_busy = 1'b1;
    while (traffic_on) begin
      written       = 32'h8000 | 32'(traffic_rounds % 32768);
      resets_before = core_resets;
      reg_access(1'b1, ADDR_CUT + 16'd4, written, value, 1'b0);
      reg_access(1'b0, ADDR_ID, 32'h0, value, 1'b0);
      if (value !== ID_VALUE) fail($sformatf("ID read as %08h in register traffic", value));
      reg_access(1'b0, ADDR_CUT + 16'd4, 32'h0, value, 1'b0);
      if (value !== written && !(core_resets != resets_before && value === 32'd576))
        fail($sformatf("CUT[1] read as %08h after a write of %08h", value, written));
      reg_access(1'b0, 16'h0068, 32'h0, value, 1'b0);
      if (value !== 32'h0) fail($sformatf("unmapped address read as %08h in register traffic", value));
      traffic_rounds++;
    end
    traffic_busy = 1'b0;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_pct=%d", ready_chance));
    rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 32'h1;
    $display("titanite_vtx_tb: test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload":     run_workload();
      "directed":     run_directed();
      "registers":    run_registers();
      "settings":     run_settings();
      "enable_clear": run_enable_clear();
      "core_reset":   run_core_reset();
      "port_reset":   run_port_reset();
      "framing":      run_framing();
      "meet":         run_meet();
      "reset_edges":  run_reset_edges();
      "read_reset":   run_read_reset();
      "reset_order":  run_reset_order();
      default:        fail({"unknown test ", test_name});
    endcase
    repeat (50) @(posedge clk);
    finish_run();
  end

endmodule
