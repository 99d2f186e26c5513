// ===========================================================================
// lane_hold.sv: lane registers at the edges a gate holds back
// ===========================================================================

// Bound into each lane of a build whose clock gates pass every edge. The
// gate's decision is rebuilt here from lane_clock_enable as the latch takes
// it, in the low phase previous the edge, and every lane register is compared
// across each edge that the gate would have held back.
module lane_hold_monitor (
  input logic          clk,
  input logic [4095:0] inputs,
  input logic [4095:0] sequencer,
  input logic [4095:0] early,
  input logic [4095:0] late,
  input logic [4095:0] accumulator
);

  localparam int GROUPS = 5;

  logic [4095:0] previous [GROUPS];
  logic [4095:0] current [GROUPS];
  logic          open_edge = 1'b1;
  logic          spoil = 1'b0;
  int            held = 0;
  int            changed [GROUPS] = '{default: 0};
  string         group [GROUPS] = '{"inputs", "sequencer", "early", "late", "accumulator"};

  // +lane_hold_spoil leaves the core reset out of the decision
  initial spoil = $test$plusargs("lane_hold_spoil");

  always @(negedge clk) begin
    current = '{inputs, sequencer, early, late, accumulator};
    if (!open_edge) begin
      held++;
      for (int g = 0; g < GROUPS; g++) begin
        if (current[g] !== previous[g]) begin
          changed[g]++;
          if (changed[g] <= 3)
            $display("LANE HOLD %m: %s changed at a held edge, %0t", group[g], $realtime);
        end
      end
    end
    previous = current;
    open_edge = spoil ? $root.titanite_vtx_tb.dut.u_sched.gate_on
                      : $root.titanite_vtx_tb.dut.lane_clock_enable;
  end

  final begin
    $display("LANE HOLD %m: %0d held edges, changed %0d %0d %0d %0d %0d",
             held, changed[0], changed[1], changed[2], changed[3], changed[4]);
  end

endmodule

// Lane registers by group: loaded from inputs, sequencer and valid chain,
// chi-square stages 2 to 5, chi-square stages 6 to 7 with the hand-over,
// accumulator and weight store port
bind lane lane_hold_monitor u_lane_hold (
  .clk         (clk),
  .inputs      ({vertex[0], vertex[1], vertex[2], vertex[3], row_j[0],
                 row_j[1], row_j[2], row_j[3], row_d0, row_z0, row_w[0],
                 row_w[1], row_w[2], row_excl, fifo_mem[0], fifo_mem[1],
                 fifo_mem[2], fifo_mem[3], fifo_mem[4], fifo_mem[5],
                 fifo_mem[6]}),
  .sequencer   ({seq_cand, seq_active, operand_x, operand_y, operand_z,
                 cand_1, valid_1, valid_2, valid_3, valid_4, valid_5,
                 valid_6, chi_valid}),
  .early       ({j_product[0], j_product[1], j_product[2], j_product[3],
                 d0_2, z0_2, z_2, w_2[0], w_2[1], w_2[2], excl_2, cand_2,
                 res0_3, res1_3, w_3[0], w_3[1], w_3[2], excl_3, cand_3,
                 w_product[0], w_product[1], w_product[2], w_product[3],
                 res0_4, res1_4, excl_4, cand_4, t_5[0], t_5[1], res0_5,
                 res1_5, excl_5, cand_5}),
  .late        ({chi_product[0], chi_product[1], excl_6, cand_6, chi_value,
                 chi_cand, ho_sa, ho_sb, ho_sw, ho_vtx}),
  .accumulator ({fifo_wr, fifo_rd, fifo_count, acc_step, mult_weight,
                 mult_term[0], mult_term[1], mult_term[2], mult_term[3],
                 mult_term[4], mult_term[5], mult_term[6], mult_term[7],
                 mult_term[8], acc_product[0], acc_product[1],
                 acc_product[2], acc_product[3], acc_product[4],
                 acc_product[5], acc_product[6], acc_product[7],
                 acc_product[8], acc_weight, ring_ab[0][0], ring_ab[0][1],
                 ring_ab[0][2], ring_ab[0][3], ring_ab[0][4], ring_ab[0][5],
                 ring_ab[0][6], ring_ab[0][7], ring_ab[0][8], ring_ab[1][0],
                 ring_ab[1][1], ring_ab[1][2], ring_ab[1][3], ring_ab[1][4],
                 ring_ab[1][5], ring_ab[1][6], ring_ab[1][7], ring_ab[1][8],
                 ring_ab[2][0], ring_ab[2][1], ring_ab[2][2], ring_ab[2][3],
                 ring_ab[2][4], ring_ab[2][5], ring_ab[2][6], ring_ab[2][7],
                 ring_ab[2][8], ring_ab[3][0], ring_ab[3][1], ring_ab[3][2],
                 ring_ab[3][3], ring_ab[3][4], ring_ab[3][5], ring_ab[3][6],
                 ring_ab[3][7], ring_ab[3][8], ring_w[0], ring_w[1],
                 ring_w[2], ring_w[3], ring_turn, wst_data, wst_we, wst_addr})
);
