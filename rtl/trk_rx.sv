// ============================================================================
// trk_rx.sv: track link receiver, event framing and seed capture
// ============================================================================

module trk_rx
  import titanite_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Track link
  input  logic [95:0]         trk_data,
  input  logic                trk_first,
  input  logic                trk_valid,
  output logic                trk_ready,

  // Control
  input  logic                enable,
  input  logic                bank_free,

  // Entries to the linearizer
  output logic                lin_valid,
  output logic                lin_write,
  output logic                lin_last,
  output logic [TIDX_W-1:0]   lin_index,
  output logic [TRK_W-1:0]    lin_track,

  // Bank claim and the loaded event
  output logic                event_open,
  output logic                event_cancel,
  output logic [15:0]         event_number,
  output logic [8:0]          event_tracks,
  output logic                event_short,
  output logic                event_dropped,
  output logic [383:0]        event_seeds,

  // Counter increments
  output logic                short_pulse,
  output logic [2:0]          dropped_count
);

  typedef enum logic [1:0] {
    HUNT,
    SEED,
    TRACK,
    HOLD
  } state_t;

  state_t        state;
  state_t        state_next;
  logic          accept;
  logic          header_ok;
  logic          last_seed;
  logic          last_track;
  logic          take_header;
  logic          seed_discard;
  logic          partial_discard;
  logic          header_discard;
  logic          hunt_discard;
  logic          discard_any;
  logic          hold_release;
  logic          short_end;
  logic          full_end;
  logic          empty_end;
  logic          ready_next;
  logic          ready;

  logic [1:0]    seed_index;
  logic [8:0]    track_count;
  logic          half;
  logic [31:0]   beat0_low;
  logic [47:0]   beat0_high;
  logic [47:0]   beat1_weights;
  logic [15:0]   current_number;
  logic [8:0]    current_tracks;
  logic          current_dropped;
  logic          dropped_since;
  logic          close_pending;

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------
  // Discarded beats: every beat taken while hunting, a header with N above
  // 256, the header and seed beats of an event cut during its seeds, and
  // the first beat of an incomplete track of a short event.
  assign accept     = trk_valid & ready;
  assign header_ok  = ~(trk_data[8] & (|trk_data[7:0]));
  assign last_seed  = (seed_index == 2'd3);
  assign last_track = (track_count + 9'd1 == current_tracks);

  assign hold_release    = (state == HOLD) & bank_free;
  assign take_header     = (accept & trk_first & header_ok & (state != TRACK)) | hold_release;
  assign header_discard  = accept & trk_first & ~header_ok;
  assign hunt_discard    = accept & ~trk_first & (state == HUNT);
  assign seed_discard    = accept & trk_first & (state == SEED);
  assign partial_discard = accept & trk_first & (state == TRACK) & half;
  assign short_end       = accept & trk_first & (state == TRACK);
  assign full_end        = accept & ~trk_first & (state == TRACK) & half & last_track;
  assign empty_end       = accept & ~trk_first & (state == SEED) & last_seed & (current_tracks == 9'd0);
  assign discard_any     = header_discard | hunt_discard | partial_discard | seed_discard;

  // --------------------------------------------------------------------------
  // Framing state
  // --------------------------------------------------------------------------
  always_comb begin
    state_next = state;
    case (state)
      HUNT: begin
        if (accept & trk_first & header_ok) begin
          state_next = SEED;
        end
      end
      SEED: begin
        if (accept & trk_first) begin
          state_next = header_ok ? SEED : HUNT;
        end else if (accept & last_seed) begin
          state_next = (current_tracks == 9'd0) ? HUNT : TRACK;
        end
      end
      TRACK: begin
        if (accept & trk_first) begin
          state_next = header_ok ? HOLD : HUNT;
        end else if (full_end) begin
          state_next = HUNT;
        end
      end
      HOLD: begin
        if (bank_free) begin
          state_next = SEED;
        end
      end
      default: begin
        state_next = HUNT;
      end
    endcase
  end

  // A bank that this receiver has just left or cancelled shows as free one
  // cycle late, so ready only stays high in the hunt when it already was
  // hunting on a free bank.
  assign ready_next = enable & ((state_next == SEED) | (state_next == TRACK) |
                                ((state_next == HUNT) & (state == HUNT) & bank_free));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HUNT;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      ready <= ready_next;
    end
  end

  // ready can still be high at the second edge of a reset, so the port is
  // masked with the reset itself and takes no beat while the receiver is in
  // reset. Inside, accept uses ready alone to keep the reset out of the
  // beat paths; what it loads then is held only by registers without reset,
  // which the next header reloads.
  assign trk_ready = ready & ~rst;

  // --------------------------------------------------------------------------
  // Beat counters
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_index  <= 2'd0;
      track_count <= 9'd0;
      half        <= 1'b0;
    end else if (take_header) begin
      seed_index  <= 2'd0;
      track_count <= 9'd0;
      half        <= 1'b0;
    end else if (accept & (state == SEED)) begin
      seed_index <= seed_index + 2'd1;
    end else if (accept & (state == TRACK)) begin
      half <= ~half;
      if (half) begin
        track_count <= track_count + 9'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header of the event being loaded
  // --------------------------------------------------------------------------
  // A header that ends a short event is kept here while it waits for a bank,
  // since the short event's fields have already moved to the loaded set.
  always_ff @(posedge clk) begin
    if (accept & trk_first & header_ok) begin
      current_number <= trk_data[31:16];
      current_tracks <= trk_data[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_since   <= 1'b0;
      current_dropped <= 1'b0;
    end else if (accept & trk_first & header_ok) begin
      current_dropped <= dropped_since | discard_any;
      dropped_since   <= 1'b0;
    end else begin
      dropped_since <= dropped_since | discard_any;
    end
  end

  // --------------------------------------------------------------------------
  // Seeds and the first beat of a track
  // --------------------------------------------------------------------------
  // These registers follow the link until their beat is taken, so that their
  // enables do not wait for trk_valid. The seeds are only read at the event
  // start, when no event is in its seed beats.
  //
  // Each seed slot has its own enable. Written as one part-select with a
  // variable base, the flattened netlist reads trk_data at a negative offset,
  // which the simulator evaluates wrongly for every slot but the first.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if ((state == SEED) & (seed_index == 2'(s))) begin
        event_seeds[96*s +: 96] <= trk_data;
      end
    end
  end

  // phi and q_pt are not used by the fit and are not kept
  always_ff @(posedge clk) begin
    if ((state == TRACK) & ~half) begin
      beat0_low  <= trk_data[31:0];
      beat0_high <= trk_data[95:48];
    end
  end

  // --------------------------------------------------------------------------
  // Loaded event
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (short_end) begin
      event_number  <= current_number;
      event_tracks  <= track_count;
      event_short   <= 1'b1;
      event_dropped <= current_dropped;
    end else if (full_end | empty_end) begin
      event_number  <= current_number;
      event_tracks  <= current_tracks;
      event_short   <= 1'b0;
      event_dropped <= current_dropped;
    end
  end

  // --------------------------------------------------------------------------
  // Linearizer entries
  // --------------------------------------------------------------------------
  // The end marker of a short event leaves one cycle after its trk_first
  // beat, so that it never follows a track entry in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_pending <= 1'b0;
      lin_valid     <= 1'b0;
      lin_write     <= 1'b0;
      lin_last      <= 1'b0;
    end else begin
      close_pending <= short_end;
      lin_valid     <= (accept & ~trk_first & (state == TRACK) & half) | empty_end | close_pending;
      lin_write     <= accept & ~trk_first & (state == TRACK) & half;
      lin_last      <= full_end | empty_end | close_pending;
    end
  end

  // The linearizer registers an entry in the cycle after lin_valid, before
  // either beat register can follow the link to the next track.
  always_ff @(posedge clk) begin
    lin_index     <= track_count[TIDX_W-1:0];
    beat1_weights <= trk_data[63:16];
  end

  assign lin_track = {32'd0, beat1_weights, 16'd0, beat0_high, 16'd0, beat0_low};

  // --------------------------------------------------------------------------
  // Bank claim and counter increments
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      event_open    <= 1'b0;
      event_cancel  <= 1'b0;
      short_pulse   <= 1'b0;
      dropped_count <= 3'd0;
    end else begin
      event_open    <= take_header & ~(state == SEED);
      event_cancel  <= seed_discard & ~header_ok;
      short_pulse   <= short_end;
      dropped_count <= 3'(header_discard) + 3'(hunt_discard) + 3'(partial_discard) +
                       (seed_discard ? 3'(seed_index) + 3'd1 : 3'd0);
    end
  end

endmodule
