// ============================================================================
// res_tx.sv: result packet reader and link transmitter
// ============================================================================

module res_tx
  import titanite_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Packet requests from the scheduler
  input  logic                    rd_start,
  input  logic                    rd_parity,
  input  logic [15:0]             rd_number,
  input  logic [8:0]              rd_tracks,
  input  logic                    rd_short,
  input  logic                    rd_dropped,
  input  logic [7:0]              rd_generation,
  output logic                    rd_done,
  output logic                    sending,

  // Vertex-state reads
  output logic                    vs_req,
  output logic [VSA_W-1:0]        vs_addr,
  input  logic                    vs_gnt,
  input  logic [VS_W-1:0]         vs_rdata,

  // Weight-store reads, all lanes at once
  output logic                    wst_re,
  output logic [TIDX_W-1:0]       wst_addr,
  output logic                    wst_parity,
  input  logic [LANES*WROW_W-1:0] wst_rdata,

  // Result link
  output logic [63:0]             res_data,
  output logic                    res_first,
  output logic                    res_last,
  output logic                    res_valid,
  input  logic                    res_ready
);

  // Beats are read in chunks: the header (one beat), a vertex record (four)
  // and a track's weights (two). A chunk is only read when the queue has
  // room for it, counting the chunks still in the read pipeline.
  localparam int DEPTH = 8;

  typedef enum logic [1:0] {
    HEADER,
    VERTEX,
    WEIGHT
  } chunk_t;

  // Packet waiting for the reader
  logic        pending;
  logic        pending_parity;
  logic [15:0] pending_number;
  logic [8:0]  pending_tracks;
  logic        pending_short;
  logic        pending_dropped;
  logic [7:0]  pending_generation;

  // Packet being read
  logic        active;
  logic        active_parity;
  logic [15:0] active_number;
  logic [8:0]  active_tracks;
  logic        active_short;
  logic        active_dropped;
  logic [7:0]  active_generation;
  chunk_t      kind;
  logic [2:0]  row;
  logic [8:0]  track;

  // Read pipeline and queue
  logic        issue;
  logic        issue_last;
  logic [2:0]  issue_size;
  logic        stage1_valid;
  chunk_t      stage1_kind;
  logic        stage1_last;
  logic        stage2_valid;
  chunk_t      stage2_kind;
  logic        stage2_last;
  logic [2:0]  stage2_size;
  logic [3:0]  reserved;
  logic [3:0]  queued;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        pop;
  logic        beat_valid;
  logic [63:0] header_beat;
  logic [63:0] queue_data  [DEPTH];
  logic        queue_first [DEPTH];
  logic        queue_last  [DEPTH];

  // --------------------------------------------------------------------------
  // Packet requests
  // --------------------------------------------------------------------------
  // A packet is requested at the end of its event. The next event of the
  // same parity cannot end before this packet has left, so one waiting
  // packet is enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (rd_start) begin
      pending <= 1'b1;
    end else if (~active) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_start) begin
      pending_parity     <= rd_parity;
      pending_number     <= rd_number;
      pending_tracks     <= rd_tracks;
      pending_short      <= rd_short;
      pending_dropped    <= rd_dropped;
      pending_generation <= rd_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (~active & pending) begin
      active_parity     <= pending_parity;
      active_number     <= pending_number;
      active_tracks     <= pending_tracks;
      active_short      <= pending_short;
      active_dropped    <= pending_dropped;
      active_generation <= pending_generation;
    end
  end

  // --------------------------------------------------------------------------
  // Chunk reads
  // --------------------------------------------------------------------------
  assign vs_req     = active & (kind == VERTEX) & (reserved <= 4'(DEPTH - 4));
  assign vs_addr    = {active_parity ? 3'b110 : 3'b101, row};
  assign wst_re     = active & (kind == WEIGHT) & (reserved <= 4'(DEPTH - 2));
  assign wst_addr   = track[TIDX_W-1:0];
  assign wst_parity = active_parity;

  always_comb begin
    issue      = 1'b0;
    issue_size = 3'd0;
    issue_last = 1'b0;
    case (kind)
      HEADER: begin
        issue      = active & (reserved <= 4'(DEPTH - 1));
        issue_size = 3'd1;
      end
      VERTEX: begin
        issue      = vs_gnt;
        issue_size = 3'd4;
        issue_last = (row == 3'd7) & (active_tracks == 9'd0);
      end
      WEIGHT: begin
        issue      = wst_re;
        issue_size = 3'd2;
        issue_last = (track + 9'd1 == active_tracks);
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      kind   <= HEADER;
      row    <= 3'd0;
      track  <= 9'd0;
    end else if (~active) begin
      active <= pending;
      kind   <= HEADER;
      row    <= 3'd0;
      track  <= 9'd0;
    end else if (issue) begin
      case (kind)
        HEADER: begin
          kind <= VERTEX;
        end
        VERTEX: begin
          row <= row + 3'd1;
          if (row == 3'd7) begin
            kind <= WEIGHT;
          end
        end
        default: begin
          track <= track + 9'd1;
        end
      endcase
      if (issue_last) begin
        active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  // The memories give their data two cycles after the read, where the queue
  // registers it.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind <= kind;
    stage1_last <= issue_last;
    stage2_kind <= stage1_kind;
    stage2_last <= stage1_last;
  end

  always_comb begin
    case (stage2_kind)
      HEADER:  stage2_size = 3'd1;
      VERTEX:  stage2_size = 3'd4;
      default: stage2_size = 3'd2;
    endcase
  end

  assign header_beat = {24'd0, active_generation, 5'd0, active_dropped, active_short, active_tracks, active_number};

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [2:0] offset;
      offset = 3'(entry) - write_pointer;
      if (stage2_valid & (offset < stage2_size)) begin
        case (stage2_kind)
          HEADER:  queue_data[entry] <= header_beat;
          VERTEX:  queue_data[entry] <= vs_rdata[64*offset[1:0] +: 64];
          default: queue_data[entry] <= wst_rdata[64*offset[0] +: 64];
        endcase
        queue_first[entry] <= (stage2_kind == HEADER);
        queue_last[entry]  <= stage2_last & (offset == stage2_size - 3'd1);
      end
    end
  end

  assign pop = (queued != 4'd0) & (~beat_valid | res_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      queued        <= 4'd0;
      reserved      <= 4'd0;
    end else begin
      if (stage2_valid) begin
        write_pointer <= write_pointer + stage2_size;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queued   <= queued + (stage2_valid ? {1'b0, stage2_size} : 4'd0) - {3'd0, pop};
      reserved <= reserved + (issue ? {1'b0, issue_size} : 4'd0) - {3'd0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (pop) begin
      beat_valid <= 1'b1;
    end else if (res_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // beat_valid can still be high at the second edge of a reset, so the port
  // is masked with the reset itself and no beat leaves while the
  // transmitter is in reset.
  assign res_valid = beat_valid & ~rst;

  // The flags are reset so that no control output is unknown after reset;
  // the data bits need no reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      res_first <= 1'b0;
      res_last  <= 1'b0;
    end else if (pop) begin
      res_first <= queue_first[read_pointer];
      res_last  <= queue_last[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res_data <= queue_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_done <= 1'b0;
    end else begin
      rd_done <= beat_valid & res_ready & res_last;
    end
  end

  assign sending = pending | active | (reserved != 4'd0) | beat_valid;

endmodule
