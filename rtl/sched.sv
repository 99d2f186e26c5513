// ============================================================================
// sched.sv: event start, annealing steps, hand-over and counters
// ============================================================================

module sched
  import titanite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Control and shadow settings
  input  logic                  enable,
  input  logic [STEPS*BETA_W-1:0] shadow_beta,
  input  logic [STEPS*CUT_W-1:0]  shadow_cut,
  input  logic [7:0]            generation,
  output logic                  ev_start,

  // Receiver
  input  logic                  event_open,
  input  logic                  event_cancel,
  input  logic [15:0]           event_number,
  input  logic [8:0]            event_tracks,
  input  logic                  event_short,
  input  logic                  event_dropped,
  input  logic [383:0]          event_seeds,
  input  logic                  short_pulse,
  input  logic [2:0]            dropped_count,
  output logic                  bank_free,

  // Linearizer
  input  logic                  fill_done,

  // Track store
  output logic                  fill_bank,
  output logic                  fit_bank,
  output logic                  fit_re,
  output logic [TIDX_W-1:0]     fit_addr,

  // Lanes and weight stores
  output logic                  fit_parity,
  output logic                  vtx_we,
  output logic [CAND_W-1:0]     vtx_cand,
  output logic [VTX3_W-1:0]     vtx_data,
  output logic                  acc_clear,
  input  logic                  lane_busy,
  output logic                  lane_clock_enable,

  // Normalization
  output logic [BETA_W-1:0]     step_beta,
  output logic [CUT_W-1:0]      step_cut,

  // Solver
  output logic                  sol_start,
  output logic [2:0]            sol_step,
  output logic                  sol_parity,
  input  logic                  sol_done,

  // Result transmitter
  output logic                  rd_start,
  output logic                  rd_parity,
  output logic [15:0]           rd_number,
  output logic [8:0]            rd_tracks,
  output logic                  rd_short,
  output logic                  rd_dropped,
  output logic [7:0]            rd_generation,
  input  logic                  rd_done,

  // Status and counters
  output logic                  status_fitting,
  output logic                  status_loaded,
  output logic [31:0]           count_events,
  output logic [31:0]           count_turnaround,
  output logic [31:0]           count_interval,
  output logic [31:0]           count_short,
  output logic [31:0]           count_dropped
);

  typedef enum logic [2:0] {
    IDLE,
    SEED,
    ISSUE,
    DRAIN,
    SOLVE
  } state_t;

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    LOADED
  } fill_t;

  // Cycles after the last read before lane_busy is trusted: two in the track
  // store, one in the lane's row register and a margin of two.
  localparam logic [2:0] DRAIN_GUARD = 3'd5;
  // Cycles that the lane clocks run on after the last vertex load
  localparam logic [2:0] GATE_TAIL = 3'd4;

  state_t            state;
  fill_t             fill_state;
  logic              start;
  logic              step_enter;
  logic              step_last;
  logic              handover;
  logic              event_end;
  logic [1:0]        buffer_busy;
  logic              done_parity;
  logic              interval_armed;

  logic [2:0]        seed_index;
  logic [8:0]        track_index;
  logic [1:0]        phase;
  logic [2:0]        guard;
  logic [2:0]        gate_tail;
  logic              gate_on;
  logic [2:0]        step;
  logic [15:0]       turnaround;
  logic [15:0]       turnaround_end;
  logic [15:0]       turnaround_max;
  logic [31:0]       interval_count;
  logic [32:0]       dropped_sum;

  logic [15:0]       current_number;
  logic [8:0]        current_tracks;
  logic              current_short;
  logic              current_dropped;
  logic [7:0]        current_generation;
  logic [47:0]       seed;
  logic [47:0]       seed_load;

  // --------------------------------------------------------------------------
  // Event start
  // --------------------------------------------------------------------------
  // The bank and the parity alternate together from bank 0 and parity 0, so
  // one register gives both.
  assign fit_bank  = fit_parity;
  assign fill_bank = ~fit_parity;

  assign start = (state == IDLE) & enable & (fill_state == LOADED) & ~buffer_busy[~fit_parity];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state <= FREE;
    end else if (start) begin
      fill_state <= FREE;
    end else if (event_open) begin
      fill_state <= FILLING;
    end else if (event_cancel) begin
      fill_state <= FREE;
    end else if (fill_done) begin
      fill_state <= LOADED;
    end
  end

  // The receiver may claim the free bank only once the seeds are in the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_free <= 1'b0;
    end else begin
      bank_free <= (fill_state == FREE) & ~start & ~event_open & (state != SEED);
    end
  end

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------
  assign step_enter = ((state == SEED) & (seed_index == 3'd7)) | ((state == SOLVE) & sol_done & ~step_last);
  assign step_last  = (step == 3'(STEPS - 1));
  assign handover   = (state == DRAIN) & (guard == 3'd0) & ~lane_busy;
  assign event_end  = (state == SOLVE) & sol_done & step_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      fit_parity <= 1'b1;
      seed_index <= 3'd0;
      step       <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= SEED;
            fit_parity <= ~fit_parity;
            seed_index <= 3'd0;
          end
        end
        SEED: begin
          seed_index <= seed_index + 3'd1;
          if (seed_index == 3'd7) begin
            state <= (current_tracks == 9'd0) ? DRAIN : ISSUE;
            step  <= 3'd0;
          end
        end
        ISSUE: begin
          if ((phase == 2'd3) & (track_index == current_tracks)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (handover) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          if (sol_done) begin
            if (step_last) begin
              state <= IDLE;
            end else begin
              state <= (current_tracks == 9'd0) ? DRAIN : ISSUE;
              step  <= step + 3'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Track reads, one every four cycles
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_re      <= 1'b0;
      track_index <= 9'd0;
      phase       <= 2'd0;
      guard       <= 3'd0;
    end else if (step_enter) begin
      fit_re      <= (current_tracks != 9'd0);
      track_index <= 9'd1;
      phase       <= 2'd0;
      guard       <= 3'd0;
    end else if (state == ISSUE) begin
      phase  <= phase + 2'd1;
      fit_re <= (phase == 2'd3) & (track_index != current_tracks);
      if (phase == 2'd3) begin
        track_index <= track_index + 9'd1;
      end
      guard <= DRAIN_GUARD;
    end else begin
      fit_re <= 1'b0;
      if (guard != 3'd0) begin
        guard <= guard - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_enter) begin
      fit_addr <= '0;
    end else if ((state == ISSUE) & (phase == 2'd3)) begin
      fit_addr <= track_index[TIDX_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Seed loads and accumulator clears
  // --------------------------------------------------------------------------
  assign seed = event_seeds[48*seed_index +: 48];

  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_we    <= 1'b0;
      acc_clear <= 1'b0;
    end else begin
      vtx_we    <= (state == SEED);
      acc_clear <= step_enter;
    end
  end

  // A seed becomes a vertex with eight zero fraction bits
  always_ff @(posedge clk) begin
    vtx_cand  <= seed_index[CAND_W-1:0];
    seed_load <= seed;
  end

  assign vtx_data = {seed_load[47:32], 8'h00, seed_load[31:16], 8'h00, seed_load[15:0], 8'h00};

  // --------------------------------------------------------------------------
  // Hand-over to the solver
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      sol_start <= 1'b0;
    end else begin
      sol_start <= handover;
    end
  end

  // Both hold from the hand-over to the solver's last write
  assign sol_step   = step;
  assign sol_parity = fit_parity;

  // --------------------------------------------------------------------------
  // Step settings
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int s = 0; s < STEPS; s++) begin
      if (step == 3'(s)) begin
        step_beta <= shadow_beta[BETA_W*s +: BETA_W];
        step_cut  <= shadow_cut[CUT_W*s +: CUT_W];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event fields
  // --------------------------------------------------------------------------
  // The receiver keeps the loaded fields until the seeds are in the lanes.
  always_ff @(posedge clk) begin
    if (start) begin
      current_number  <= event_number;
      current_tracks  <= event_tracks;
      current_short   <= event_short;
      current_dropped <= event_dropped;
    end
  end

  // The generation is taken after the seed load, when the shadow set of the
  // start is in place.
  always_ff @(posedge clk) begin
    if ((state == SEED) & (seed_index == 3'd7)) begin
      current_generation <= generation;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_start <= 1'b0;
      rd_start <= 1'b0;
    end else begin
      ev_start <= start;
      rd_start <= event_end;
    end
  end

  // The fields change at the next event start at the earliest, which is no
  // earlier than the edge where the transmitter takes them.
  assign rd_parity     = fit_parity;
  assign rd_number     = current_number;
  assign rd_tracks     = current_tracks;
  assign rd_short      = current_short;
  assign rd_dropped    = current_dropped;
  assign rd_generation = current_generation;

  // --------------------------------------------------------------------------
  // Weight buffers waiting for readout
  // --------------------------------------------------------------------------
  // Packets leave in event order and the parity alternates, so each done
  // frees the buffer after the one freed before.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= 2'b00;
      done_parity <= 1'b0;
    end else begin
      if (event_end) begin
        buffer_busy[fit_parity] <= 1'b1;
      end
      if (rd_done) begin
        buffer_busy[done_parity] <= 1'b0;
        done_parity              <= ~done_parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane clock gates
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_on   <= 1'b0;
      gate_tail <= 3'd0;
    end else begin
      if (event_end) begin
        gate_tail <= GATE_TAIL;
      end else if (gate_tail != 3'd0) begin
        gate_tail <= gate_tail - 3'd1;
      end
      gate_on <= start | (state != IDLE) | (gate_tail != 3'd0);
    end
  end

  assign lane_clock_enable = gate_on | rst;

  // --------------------------------------------------------------------------
  // Turnaround
  // --------------------------------------------------------------------------
  // Counted from the cycle after the last accumulation, which is the first
  // cycle that shows the lanes idle, to the next step's first read or, after
  // the sixth step, to the solver's last write.
  always_ff @(posedge clk) begin
    if (rst) begin
      turnaround <= 16'd0;
    end else if (handover) begin
      turnaround <= 16'd1;
    end else if ((state == SOLVE) & (turnaround != 16'hFFFF)) begin
      turnaround <= turnaround + 16'd1;
    end
  end

  assign turnaround_end = step_last ? turnaround : turnaround + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      turnaround_max <= 16'd0;
    end else if ((state == SOLVE) & sol_done & (turnaround_end > turnaround_max)) begin
      turnaround_max <= turnaround_end;
    end
  end

  assign count_turnaround = {16'd0, turnaround_max};

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      count_events <= 32'd0;
    end else if (event_end) begin
      count_events <= count_events + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      interval_count <= 32'd0;
      interval_armed <= 1'b0;
      count_interval <= 32'd0;
    end else if (start) begin
      interval_count <= 32'd1;
      interval_armed <= 1'b1;
      if (interval_armed) begin
        count_interval <= interval_count;
      end
    end else if (interval_count != 32'hFFFF_FFFF) begin
      interval_count <= interval_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_short <= 32'd0;
    end else if (short_pulse & (count_short != 32'hFFFF_FFFF)) begin
      count_short <= count_short + 32'd1;
    end
  end

  assign dropped_sum = {1'b0, count_dropped} + {30'd0, dropped_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_dropped <= 32'd0;
    end else if (dropped_sum[32]) begin
      count_dropped <= 32'hFFFF_FFFF;
    end else begin
      count_dropped <= dropped_sum[31:0];
    end
  end

  assign status_fitting = (state != IDLE);
  assign status_loaded  = (fill_state == LOADED);

endmodule
