// ============================================================================
// titanite_pkg.sv: shared sizes, formats, row layout and tables
// ============================================================================

package titanite_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES   = 2;
  localparam int CANDS   = 8;
  localparam int CPL     = CANDS / LANES;
  localparam int CAND_W  = $clog2(CANDS);
  localparam int LCAND_W = (CPL > 1) ? $clog2(CPL) : 1;
  localparam int TRACKS  = 256;
  localparam int TIDX_W  = 8;
  localparam int STEPS   = 6;

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------
  localparam int FIELD_W = 16;
  localparam int J_W     = 16;
  localparam int A_W     = 20;
  localparam int B_W     = 20;
  localparam int VTX_W   = 24;
  localparam int VTX3_W  = 3 * VTX_W;
  localparam int RES_W   = 20;
  localparam int T_W     = 24;
  localparam int CHI_W   = 16;
  localparam int WT_W    = 16;
  localparam int ACC_W   = 48;
  localparam int SW_W    = 24;
  localparam int COV_W   = 24;
  localparam int BETA_W  = 16;
  localparam int CUT_W   = 16;
  localparam int WSUM_W  = 24;
  localparam int DETSH_W = 6;
  localparam logic [CHI_W-1:0] CHI_SAT = 16'hFFFF;

  // --------------------------------------------------------------------------
  // Unit interfaces
  // --------------------------------------------------------------------------
  localparam int TRK_W  = 192;
  localparam int ROW_W  = 328;
  localparam int SA_W   = 6 * ACC_W;
  localparam int SB_W   = 3 * ACC_W;
  localparam int WROW_W = CPL * WT_W;
  localparam int VS_W   = 256;
  localparam int VSA_W  = 6;

  // Unit latencies
  // LIN_LAT counts from the edge that registers lin_valid to the edge after
  // which fill_* are valid.
  localparam int LIN_LAT  = 9;
  // NORM_LAT counts from the edge that registers the last chi-square of a
  // track (local candidate CPL-1) to the edge that raises wt_valid.
  localparam int NORM_LAT = 14;

  // --------------------------------------------------------------------------
  // Track-store row layout (low bit of each field)
  // --------------------------------------------------------------------------
  localparam int ROW_J0    = 0;
  localparam int ROW_J1    = 16;
  localparam int ROW_J2    = 32;
  localparam int ROW_J3    = 48;
  localparam int ROW_D0    = 64;
  localparam int ROW_Z0    = 80;
  localparam int ROW_W00   = 96;
  localparam int ROW_W01   = 112;
  localparam int ROW_W11   = 128;
  localparam int ROW_A     = 144;
  localparam int ROW_B     = 264;
  localparam int ROW_FLAGS = 324;

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  // E[j] = round(65536 * 2^(-j/32))
  localparam logic [16:0] E_TABLE [0:32] = '{
    17'd65536, 17'd64132, 17'd62757, 17'd61413, 17'd60097, 17'd58809,
    17'd57549, 17'd56316, 17'd55109, 17'd53928, 17'd52773, 17'd51642,
    17'd50535, 17'd49452, 17'd48393, 17'd47356, 17'd46341, 17'd45348,
    17'd44376, 17'd43425, 17'd42495, 17'd41584, 17'd40693, 17'd39821,
    17'd38968, 17'd38133, 17'd37316, 17'd36516, 17'd35734, 17'd34968,
    17'd34219, 17'd33486, 17'd32768
  };

  // R1[i] = (2^36 + h / 2) / h, h = 2^19 + i * 2^13 + 2^12
  function automatic logic [16:0] r1_seed(input int index);
    longint h;
    h = (longint'(1) << 19) + longint'(index) * (longint'(1) << 13) + (longint'(1) << 12);
    return 17'(((longint'(1) << 36) + h / 2) / h);
  endfunction

  // R2[i] = (2^47 + h / 2) / h, h = 2^23 + i * 2^17 + 2^16
  function automatic logic [23:0] r2_seed(input int index);
    longint h;
    h = (longint'(1) << 23) + longint'(index) * (longint'(1) << 17) + (longint'(1) << 16);
    return 24'(((longint'(1) << 47) + h / 2) / h);
  endfunction

endpackage
