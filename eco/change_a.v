// Victim choice of change A: the unchained candidates, or every candidate when all are chained.
module change_a (candidate, candidate_n, chained_n, state_n, busy_way_n, hit_n, enabled, victim_hit_n, is_evdone,
    error_n, choice, choice_n, sum_choice, sum_choice_n);
  input [15:0] candidate;
  input [15:0] candidate_n;
  input [15:0] chained_n;
  input [47:0] state_n;
  input [15:0] busy_way_n;
  input [15:0] hit_n;
  input [15:0] enabled;
  input [15:0] victim_hit_n;
  input [0:0] is_evdone;
  input [0:0] error_n;
  output [15:0] choice;
  output [15:0] choice_n;
  output [13:0] sum_choice;
  output [13:0] sum_choice_n;
  wire [15:0] valid;
  wire [15:0] ready_other;
  wire [15:0] ready_evdone;
  wire [7:0] other_pair_none;
  wire [3:0] other_quad_any;
  wire [1:0] other_half_none;
  wire [7:0] evdone_pair_none;
  wire [3:0] evdone_quad_any;
  wire [1:0] evdone_half_none;
  wire evict_freed;
  wire evict_freed_n;
  wire [3:0] none;
  wire [15:0] drop;

  // UNCHAINED CANDIDATES OF EITHER KIND OF PASS
  // The candidate set of an EVDONE pass that frees the victim leaves out the victim's ways. Both
  // sets come from registers alone, so the late pass kind only selects between their two summaries.
  NAND3x2_ASAP7_75t_SL valid0 (.A(state_n[0]), .B(state_n[1]), .C(state_n[2]), .Y(valid[0]));
  NAND3x2_ASAP7_75t_SL valid1 (.A(state_n[3]), .B(state_n[4]), .C(state_n[5]), .Y(valid[1]));
  NAND3x2_ASAP7_75t_SL valid2 (.A(state_n[6]), .B(state_n[7]), .C(state_n[8]), .Y(valid[2]));
  NAND3x2_ASAP7_75t_SL valid3 (.A(state_n[9]), .B(state_n[10]), .C(state_n[11]), .Y(valid[3]));
  NAND3x2_ASAP7_75t_SL valid4 (.A(state_n[12]), .B(state_n[13]), .C(state_n[14]), .Y(valid[4]));
  NAND3x2_ASAP7_75t_SL valid5 (.A(state_n[15]), .B(state_n[16]), .C(state_n[17]), .Y(valid[5]));
  NAND3x2_ASAP7_75t_SL valid6 (.A(state_n[18]), .B(state_n[19]), .C(state_n[20]), .Y(valid[6]));
  NAND3x2_ASAP7_75t_SL valid7 (.A(state_n[21]), .B(state_n[22]), .C(state_n[23]), .Y(valid[7]));
  NAND3x2_ASAP7_75t_SL valid8 (.A(state_n[24]), .B(state_n[25]), .C(state_n[26]), .Y(valid[8]));
  NAND3x2_ASAP7_75t_SL valid9 (.A(state_n[27]), .B(state_n[28]), .C(state_n[29]), .Y(valid[9]));
  NAND3x2_ASAP7_75t_SL valid10 (.A(state_n[30]), .B(state_n[31]), .C(state_n[32]), .Y(valid[10]));
  NAND3x2_ASAP7_75t_SL valid11 (.A(state_n[33]), .B(state_n[34]), .C(state_n[35]), .Y(valid[11]));
  NAND3x2_ASAP7_75t_SL valid12 (.A(state_n[36]), .B(state_n[37]), .C(state_n[38]), .Y(valid[12]));
  NAND3x2_ASAP7_75t_SL valid13 (.A(state_n[39]), .B(state_n[40]), .C(state_n[41]), .Y(valid[13]));
  NAND3x2_ASAP7_75t_SL valid14 (.A(state_n[42]), .B(state_n[43]), .C(state_n[44]), .Y(valid[14]));
  NAND3x2_ASAP7_75t_SL valid15 (.A(state_n[45]), .B(state_n[46]), .C(state_n[47]), .Y(valid[15]));
  AND4x2_ASAP7_75t_SL ready_other0 (.A(busy_way_n[0]), .B(hit_n[0]), .C(enabled[0]), .D(chained_n[0]), .Y(ready_other[0]));
  AND4x2_ASAP7_75t_SL ready_other1 (.A(busy_way_n[1]), .B(hit_n[1]), .C(enabled[1]), .D(chained_n[1]), .Y(ready_other[1]));
  AND4x2_ASAP7_75t_SL ready_other2 (.A(busy_way_n[2]), .B(hit_n[2]), .C(enabled[2]), .D(chained_n[2]), .Y(ready_other[2]));
  AND4x2_ASAP7_75t_SL ready_other3 (.A(busy_way_n[3]), .B(hit_n[3]), .C(enabled[3]), .D(chained_n[3]), .Y(ready_other[3]));
  AND4x2_ASAP7_75t_SL ready_other4 (.A(busy_way_n[4]), .B(hit_n[4]), .C(enabled[4]), .D(chained_n[4]), .Y(ready_other[4]));
  AND4x2_ASAP7_75t_SL ready_other5 (.A(busy_way_n[5]), .B(hit_n[5]), .C(enabled[5]), .D(chained_n[5]), .Y(ready_other[5]));
  AND4x2_ASAP7_75t_SL ready_other6 (.A(busy_way_n[6]), .B(hit_n[6]), .C(enabled[6]), .D(chained_n[6]), .Y(ready_other[6]));
  AND4x2_ASAP7_75t_SL ready_other7 (.A(busy_way_n[7]), .B(hit_n[7]), .C(enabled[7]), .D(chained_n[7]), .Y(ready_other[7]));
  AND4x2_ASAP7_75t_SL ready_other8 (.A(busy_way_n[8]), .B(hit_n[8]), .C(enabled[8]), .D(chained_n[8]), .Y(ready_other[8]));
  AND4x2_ASAP7_75t_SL ready_other9 (.A(busy_way_n[9]), .B(hit_n[9]), .C(enabled[9]), .D(chained_n[9]), .Y(ready_other[9]));
  AND4x2_ASAP7_75t_SL ready_other10 (.A(busy_way_n[10]), .B(hit_n[10]), .C(enabled[10]), .D(chained_n[10]), .Y(ready_other[10]));
  AND4x2_ASAP7_75t_SL ready_other11 (.A(busy_way_n[11]), .B(hit_n[11]), .C(enabled[11]), .D(chained_n[11]), .Y(ready_other[11]));
  AND4x2_ASAP7_75t_SL ready_other12 (.A(busy_way_n[12]), .B(hit_n[12]), .C(enabled[12]), .D(chained_n[12]), .Y(ready_other[12]));
  AND4x2_ASAP7_75t_SL ready_other13 (.A(busy_way_n[13]), .B(hit_n[13]), .C(enabled[13]), .D(chained_n[13]), .Y(ready_other[13]));
  AND4x2_ASAP7_75t_SL ready_other14 (.A(busy_way_n[14]), .B(hit_n[14]), .C(enabled[14]), .D(chained_n[14]), .Y(ready_other[14]));
  AND4x2_ASAP7_75t_SL ready_other15 (.A(busy_way_n[15]), .B(hit_n[15]), .C(enabled[15]), .D(chained_n[15]), .Y(ready_other[15]));
  AND5x2_ASAP7_75t_SL ready_evdone0 (.A(busy_way_n[0]), .B(hit_n[0]), .C(enabled[0]), .D(chained_n[0]), .E(victim_hit_n[0]), .Y(ready_evdone[0]));
  AND5x2_ASAP7_75t_SL ready_evdone1 (.A(busy_way_n[1]), .B(hit_n[1]), .C(enabled[1]), .D(chained_n[1]), .E(victim_hit_n[1]), .Y(ready_evdone[1]));
  AND5x2_ASAP7_75t_SL ready_evdone2 (.A(busy_way_n[2]), .B(hit_n[2]), .C(enabled[2]), .D(chained_n[2]), .E(victim_hit_n[2]), .Y(ready_evdone[2]));
  AND5x2_ASAP7_75t_SL ready_evdone3 (.A(busy_way_n[3]), .B(hit_n[3]), .C(enabled[3]), .D(chained_n[3]), .E(victim_hit_n[3]), .Y(ready_evdone[3]));
  AND5x2_ASAP7_75t_SL ready_evdone4 (.A(busy_way_n[4]), .B(hit_n[4]), .C(enabled[4]), .D(chained_n[4]), .E(victim_hit_n[4]), .Y(ready_evdone[4]));
  AND5x2_ASAP7_75t_SL ready_evdone5 (.A(busy_way_n[5]), .B(hit_n[5]), .C(enabled[5]), .D(chained_n[5]), .E(victim_hit_n[5]), .Y(ready_evdone[5]));
  AND5x2_ASAP7_75t_SL ready_evdone6 (.A(busy_way_n[6]), .B(hit_n[6]), .C(enabled[6]), .D(chained_n[6]), .E(victim_hit_n[6]), .Y(ready_evdone[6]));
  AND5x2_ASAP7_75t_SL ready_evdone7 (.A(busy_way_n[7]), .B(hit_n[7]), .C(enabled[7]), .D(chained_n[7]), .E(victim_hit_n[7]), .Y(ready_evdone[7]));
  AND5x2_ASAP7_75t_SL ready_evdone8 (.A(busy_way_n[8]), .B(hit_n[8]), .C(enabled[8]), .D(chained_n[8]), .E(victim_hit_n[8]), .Y(ready_evdone[8]));
  AND5x2_ASAP7_75t_SL ready_evdone9 (.A(busy_way_n[9]), .B(hit_n[9]), .C(enabled[9]), .D(chained_n[9]), .E(victim_hit_n[9]), .Y(ready_evdone[9]));
  AND5x2_ASAP7_75t_SL ready_evdone10 (.A(busy_way_n[10]), .B(hit_n[10]), .C(enabled[10]), .D(chained_n[10]), .E(victim_hit_n[10]), .Y(ready_evdone[10]));
  AND5x2_ASAP7_75t_SL ready_evdone11 (.A(busy_way_n[11]), .B(hit_n[11]), .C(enabled[11]), .D(chained_n[11]), .E(victim_hit_n[11]), .Y(ready_evdone[11]));
  AND5x2_ASAP7_75t_SL ready_evdone12 (.A(busy_way_n[12]), .B(hit_n[12]), .C(enabled[12]), .D(chained_n[12]), .E(victim_hit_n[12]), .Y(ready_evdone[12]));
  AND5x2_ASAP7_75t_SL ready_evdone13 (.A(busy_way_n[13]), .B(hit_n[13]), .C(enabled[13]), .D(chained_n[13]), .E(victim_hit_n[13]), .Y(ready_evdone[13]));
  AND5x2_ASAP7_75t_SL ready_evdone14 (.A(busy_way_n[14]), .B(hit_n[14]), .C(enabled[14]), .D(chained_n[14]), .E(victim_hit_n[14]), .Y(ready_evdone[14]));
  AND5x2_ASAP7_75t_SL ready_evdone15 (.A(busy_way_n[15]), .B(hit_n[15]), .C(enabled[15]), .D(chained_n[15]), .E(victim_hit_n[15]), .Y(ready_evdone[15]));

  // NO UNCHAINED CANDIDATE IN EITHER HALF, OTHER PASSES
  AOI22x1_ASAP7_75t_SL other_pair0 (.A1(valid[0]), .A2(ready_other[0]), .B1(valid[1]), .B2(ready_other[1]), .Y(other_pair_none[0]));
  AOI22x1_ASAP7_75t_SL other_pair1 (.A1(valid[2]), .A2(ready_other[2]), .B1(valid[3]), .B2(ready_other[3]), .Y(other_pair_none[1]));
  AOI22x1_ASAP7_75t_SL other_pair2 (.A1(valid[4]), .A2(ready_other[4]), .B1(valid[5]), .B2(ready_other[5]), .Y(other_pair_none[2]));
  AOI22x1_ASAP7_75t_SL other_pair3 (.A1(valid[6]), .A2(ready_other[6]), .B1(valid[7]), .B2(ready_other[7]), .Y(other_pair_none[3]));
  AOI22x1_ASAP7_75t_SL other_pair4 (.A1(valid[8]), .A2(ready_other[8]), .B1(valid[9]), .B2(ready_other[9]), .Y(other_pair_none[4]));
  AOI22x1_ASAP7_75t_SL other_pair5 (.A1(valid[10]), .A2(ready_other[10]), .B1(valid[11]), .B2(ready_other[11]), .Y(other_pair_none[5]));
  AOI22x1_ASAP7_75t_SL other_pair6 (.A1(valid[12]), .A2(ready_other[12]), .B1(valid[13]), .B2(ready_other[13]), .Y(other_pair_none[6]));
  AOI22x1_ASAP7_75t_SL other_pair7 (.A1(valid[14]), .A2(ready_other[14]), .B1(valid[15]), .B2(ready_other[15]), .Y(other_pair_none[7]));
  NAND2x2_ASAP7_75t_SL other_quad0 (.A(other_pair_none[0]), .B(other_pair_none[1]), .Y(other_quad_any[0]));
  NAND2x2_ASAP7_75t_SL other_quad1 (.A(other_pair_none[2]), .B(other_pair_none[3]), .Y(other_quad_any[1]));
  NAND2x2_ASAP7_75t_SL other_quad2 (.A(other_pair_none[4]), .B(other_pair_none[5]), .Y(other_quad_any[2]));
  NAND2x2_ASAP7_75t_SL other_quad3 (.A(other_pair_none[6]), .B(other_pair_none[7]), .Y(other_quad_any[3]));
  NOR2x2_ASAP7_75t_SL other_half0 (.A(other_quad_any[0]), .B(other_quad_any[1]), .Y(other_half_none[0]));
  NOR2x2_ASAP7_75t_SL other_half1 (.A(other_quad_any[2]), .B(other_quad_any[3]), .Y(other_half_none[1]));

  // NO UNCHAINED CANDIDATE IN EITHER HALF, EVDONE PASS
  AOI22x1_ASAP7_75t_SL evdone_pair0 (.A1(valid[0]), .A2(ready_evdone[0]), .B1(valid[1]), .B2(ready_evdone[1]), .Y(evdone_pair_none[0]));
  AOI22x1_ASAP7_75t_SL evdone_pair1 (.A1(valid[2]), .A2(ready_evdone[2]), .B1(valid[3]), .B2(ready_evdone[3]), .Y(evdone_pair_none[1]));
  AOI22x1_ASAP7_75t_SL evdone_pair2 (.A1(valid[4]), .A2(ready_evdone[4]), .B1(valid[5]), .B2(ready_evdone[5]), .Y(evdone_pair_none[2]));
  AOI22x1_ASAP7_75t_SL evdone_pair3 (.A1(valid[6]), .A2(ready_evdone[6]), .B1(valid[7]), .B2(ready_evdone[7]), .Y(evdone_pair_none[3]));
  AOI22x1_ASAP7_75t_SL evdone_pair4 (.A1(valid[8]), .A2(ready_evdone[8]), .B1(valid[9]), .B2(ready_evdone[9]), .Y(evdone_pair_none[4]));
  AOI22x1_ASAP7_75t_SL evdone_pair5 (.A1(valid[10]), .A2(ready_evdone[10]), .B1(valid[11]), .B2(ready_evdone[11]), .Y(evdone_pair_none[5]));
  AOI22x1_ASAP7_75t_SL evdone_pair6 (.A1(valid[12]), .A2(ready_evdone[12]), .B1(valid[13]), .B2(ready_evdone[13]), .Y(evdone_pair_none[6]));
  AOI22x1_ASAP7_75t_SL evdone_pair7 (.A1(valid[14]), .A2(ready_evdone[14]), .B1(valid[15]), .B2(ready_evdone[15]), .Y(evdone_pair_none[7]));
  NAND2x2_ASAP7_75t_SL evdone_quad0 (.A(evdone_pair_none[0]), .B(evdone_pair_none[1]), .Y(evdone_quad_any[0]));
  NAND2x2_ASAP7_75t_SL evdone_quad1 (.A(evdone_pair_none[2]), .B(evdone_pair_none[3]), .Y(evdone_quad_any[1]));
  NAND2x2_ASAP7_75t_SL evdone_quad2 (.A(evdone_pair_none[4]), .B(evdone_pair_none[5]), .Y(evdone_quad_any[2]));
  NAND2x2_ASAP7_75t_SL evdone_quad3 (.A(evdone_pair_none[6]), .B(evdone_pair_none[7]), .Y(evdone_quad_any[3]));
  NOR2x2_ASAP7_75t_SL evdone_half0 (.A(evdone_quad_any[0]), .B(evdone_quad_any[1]), .Y(evdone_half_none[0]));
  NOR2x2_ASAP7_75t_SL evdone_half1 (.A(evdone_quad_any[2]), .B(evdone_quad_any[3]), .Y(evdone_half_none[1]));

  // VICTIM FREED
  // An EVDONE pass in error keeps the victim's entries.
  AND2x2_ASAP7_75t_SL freed (.A(is_evdone[0]), .B(error_n[0]), .Y(evict_freed));
  NAND2x1_ASAP7_75t_SL kept (.A(is_evdone[0]), .B(error_n[0]), .Y(evict_freed_n));

  // NO UNCHAINED CANDIDATE
  // One copy for each four ways, since the halves' summaries come early and the choice late.
  AO33x2_ASAP7_75t_SL none0 (.A1(evict_freed), .A2(evdone_half_none[0]), .A3(evdone_half_none[1]), .B1(evict_freed_n), .B2(other_half_none[0]), .B3(other_half_none[1]), .Y(none[0]));
  AO33x2_ASAP7_75t_SL none1 (.A1(evict_freed), .A2(evdone_half_none[0]), .A3(evdone_half_none[1]), .B1(evict_freed_n), .B2(other_half_none[0]), .B3(other_half_none[1]), .Y(none[1]));
  AO33x2_ASAP7_75t_SL none2 (.A1(evict_freed), .A2(evdone_half_none[0]), .A3(evdone_half_none[1]), .B1(evict_freed_n), .B2(other_half_none[0]), .B3(other_half_none[1]), .Y(none[2]));
  AO33x2_ASAP7_75t_SL none3 (.A1(evict_freed), .A2(evdone_half_none[0]), .A3(evdone_half_none[1]), .B1(evict_freed_n), .B2(other_half_none[0]), .B3(other_half_none[1]), .Y(none[3]));

  // CHOICE
  // Either polarity, to match the base's candidate net that it replaces.
  OA21x2_ASAP7_75t_SL choice0 (.A1(chained_n[0]), .A2(none[0]), .B(candidate[0]), .Y(choice[0]));
  OA21x2_ASAP7_75t_SL choice1 (.A1(chained_n[1]), .A2(none[0]), .B(candidate[1]), .Y(choice[1]));
  OA21x2_ASAP7_75t_SL choice2 (.A1(chained_n[2]), .A2(none[0]), .B(candidate[2]), .Y(choice[2]));
  OA21x2_ASAP7_75t_SL choice3 (.A1(chained_n[3]), .A2(none[0]), .B(candidate[3]), .Y(choice[3]));
  OA21x2_ASAP7_75t_SL choice4 (.A1(chained_n[4]), .A2(none[1]), .B(candidate[4]), .Y(choice[4]));
  OA21x2_ASAP7_75t_SL choice5 (.A1(chained_n[5]), .A2(none[1]), .B(candidate[5]), .Y(choice[5]));
  OA21x2_ASAP7_75t_SL choice6 (.A1(chained_n[6]), .A2(none[1]), .B(candidate[6]), .Y(choice[6]));
  OA21x2_ASAP7_75t_SL choice7 (.A1(chained_n[7]), .A2(none[1]), .B(candidate[7]), .Y(choice[7]));
  OA21x2_ASAP7_75t_SL choice8 (.A1(chained_n[8]), .A2(none[2]), .B(candidate[8]), .Y(choice[8]));
  OA21x2_ASAP7_75t_SL choice9 (.A1(chained_n[9]), .A2(none[2]), .B(candidate[9]), .Y(choice[9]));
  OA21x2_ASAP7_75t_SL choice10 (.A1(chained_n[10]), .A2(none[2]), .B(candidate[10]), .Y(choice[10]));
  OA21x2_ASAP7_75t_SL choice11 (.A1(chained_n[11]), .A2(none[2]), .B(candidate[11]), .Y(choice[11]));
  OA21x2_ASAP7_75t_SL choice12 (.A1(chained_n[12]), .A2(none[3]), .B(candidate[12]), .Y(choice[12]));
  OA21x2_ASAP7_75t_SL choice13 (.A1(chained_n[13]), .A2(none[3]), .B(candidate[13]), .Y(choice[13]));
  OA21x2_ASAP7_75t_SL choice14 (.A1(chained_n[14]), .A2(none[3]), .B(candidate[14]), .Y(choice[14]));
  OA21x2_ASAP7_75t_SL choice15 (.A1(chained_n[15]), .A2(none[3]), .B(candidate[15]), .Y(choice[15]));
  NOR2x2_ASAP7_75t_SL drop0 (.A(chained_n[0]), .B(none[0]), .Y(drop[0]));
  NOR2x2_ASAP7_75t_SL drop1 (.A(chained_n[1]), .B(none[0]), .Y(drop[1]));
  NOR2x2_ASAP7_75t_SL drop2 (.A(chained_n[2]), .B(none[0]), .Y(drop[2]));
  NOR2x2_ASAP7_75t_SL drop3 (.A(chained_n[3]), .B(none[0]), .Y(drop[3]));
  NOR2x2_ASAP7_75t_SL drop4 (.A(chained_n[4]), .B(none[1]), .Y(drop[4]));
  NOR2x2_ASAP7_75t_SL drop5 (.A(chained_n[5]), .B(none[1]), .Y(drop[5]));
  NOR2x2_ASAP7_75t_SL drop6 (.A(chained_n[6]), .B(none[1]), .Y(drop[6]));
  NOR2x2_ASAP7_75t_SL drop7 (.A(chained_n[7]), .B(none[1]), .Y(drop[7]));
  NOR2x2_ASAP7_75t_SL drop8 (.A(chained_n[8]), .B(none[2]), .Y(drop[8]));
  NOR2x2_ASAP7_75t_SL drop9 (.A(chained_n[9]), .B(none[2]), .Y(drop[9]));
  NOR2x2_ASAP7_75t_SL drop10 (.A(chained_n[10]), .B(none[2]), .Y(drop[10]));
  NOR2x2_ASAP7_75t_SL drop11 (.A(chained_n[11]), .B(none[2]), .Y(drop[11]));
  NOR2x2_ASAP7_75t_SL drop12 (.A(chained_n[12]), .B(none[3]), .Y(drop[12]));
  NOR2x2_ASAP7_75t_SL drop13 (.A(chained_n[13]), .B(none[3]), .Y(drop[13]));
  NOR2x2_ASAP7_75t_SL drop14 (.A(chained_n[14]), .B(none[3]), .Y(drop[14]));
  NOR2x2_ASAP7_75t_SL drop15 (.A(chained_n[15]), .B(none[3]), .Y(drop[15]));
  OR2x4_ASAP7_75t_SL choice_n0 (.A(candidate_n[0]), .B(drop[0]), .Y(choice_n[0]));
  OR2x4_ASAP7_75t_SL choice_n1 (.A(candidate_n[1]), .B(drop[1]), .Y(choice_n[1]));
  OR2x4_ASAP7_75t_SL choice_n2 (.A(candidate_n[2]), .B(drop[2]), .Y(choice_n[2]));
  OR2x4_ASAP7_75t_SL choice_n3 (.A(candidate_n[3]), .B(drop[3]), .Y(choice_n[3]));
  OR2x4_ASAP7_75t_SL choice_n4 (.A(candidate_n[4]), .B(drop[4]), .Y(choice_n[4]));
  OR2x4_ASAP7_75t_SL choice_n5 (.A(candidate_n[5]), .B(drop[5]), .Y(choice_n[5]));
  OR2x4_ASAP7_75t_SL choice_n6 (.A(candidate_n[6]), .B(drop[6]), .Y(choice_n[6]));
  OR2x4_ASAP7_75t_SL choice_n7 (.A(candidate_n[7]), .B(drop[7]), .Y(choice_n[7]));
  OR2x4_ASAP7_75t_SL choice_n8 (.A(candidate_n[8]), .B(drop[8]), .Y(choice_n[8]));
  OR2x4_ASAP7_75t_SL choice_n9 (.A(candidate_n[9]), .B(drop[9]), .Y(choice_n[9]));
  OR2x4_ASAP7_75t_SL choice_n10 (.A(candidate_n[10]), .B(drop[10]), .Y(choice_n[10]));
  OR2x4_ASAP7_75t_SL choice_n11 (.A(candidate_n[11]), .B(drop[11]), .Y(choice_n[11]));
  OR2x4_ASAP7_75t_SL choice_n12 (.A(candidate_n[12]), .B(drop[12]), .Y(choice_n[12]));
  OR2x4_ASAP7_75t_SL choice_n13 (.A(candidate_n[13]), .B(drop[13]), .Y(choice_n[13]));
  OR2x4_ASAP7_75t_SL choice_n14 (.A(candidate_n[14]), .B(drop[14]), .Y(choice_n[14]));
  OR2x4_ASAP7_75t_SL choice_n15 (.A(candidate_n[15]), .B(drop[15]), .Y(choice_n[15]));

  // SUBTREE SUMS OF THE CHOICE
  // The base builds some of the pick's subtree sums from the candidate's terms, beside the candidate nets.
  OR2x2_ASAP7_75t_SL sum0 (.A(choice[0]), .B(choice[1]), .Y(sum_choice[0]));
  NOR2x1_ASAP7_75t_SL sum_n0 (.A(choice[0]), .B(choice[1]), .Y(sum_choice_n[0]));
  OR2x2_ASAP7_75t_SL sum1 (.A(choice[2]), .B(choice[3]), .Y(sum_choice[1]));
  NOR2x1_ASAP7_75t_SL sum_n1 (.A(choice[2]), .B(choice[3]), .Y(sum_choice_n[1]));
  OR2x2_ASAP7_75t_SL sum2 (.A(choice[4]), .B(choice[5]), .Y(sum_choice[2]));
  NOR2x1_ASAP7_75t_SL sum_n2 (.A(choice[4]), .B(choice[5]), .Y(sum_choice_n[2]));
  OR2x2_ASAP7_75t_SL sum3 (.A(choice[6]), .B(choice[7]), .Y(sum_choice[3]));
  NOR2x1_ASAP7_75t_SL sum_n3 (.A(choice[6]), .B(choice[7]), .Y(sum_choice_n[3]));
  OR2x2_ASAP7_75t_SL sum4 (.A(choice[8]), .B(choice[9]), .Y(sum_choice[4]));
  NOR2x1_ASAP7_75t_SL sum_n4 (.A(choice[8]), .B(choice[9]), .Y(sum_choice_n[4]));
  OR2x2_ASAP7_75t_SL sum5 (.A(choice[10]), .B(choice[11]), .Y(sum_choice[5]));
  NOR2x1_ASAP7_75t_SL sum_n5 (.A(choice[10]), .B(choice[11]), .Y(sum_choice_n[5]));
  OR2x2_ASAP7_75t_SL sum6 (.A(choice[12]), .B(choice[13]), .Y(sum_choice[6]));
  NOR2x1_ASAP7_75t_SL sum_n6 (.A(choice[12]), .B(choice[13]), .Y(sum_choice_n[6]));
  OR2x2_ASAP7_75t_SL sum7 (.A(choice[14]), .B(choice[15]), .Y(sum_choice[7]));
  NOR2x1_ASAP7_75t_SL sum_n7 (.A(choice[14]), .B(choice[15]), .Y(sum_choice_n[7]));
  OR4x2_ASAP7_75t_SL sum8 (.A(choice[0]), .B(choice[1]), .C(choice[2]), .D(choice[3]), .Y(sum_choice[8]));
  NOR4xp25_ASAP7_75t_SL sum_n8 (.A(choice[0]), .B(choice[1]), .C(choice[2]), .D(choice[3]), .Y(sum_choice_n[8]));
  OR4x2_ASAP7_75t_SL sum9 (.A(choice[4]), .B(choice[5]), .C(choice[6]), .D(choice[7]), .Y(sum_choice[9]));
  NOR4xp25_ASAP7_75t_SL sum_n9 (.A(choice[4]), .B(choice[5]), .C(choice[6]), .D(choice[7]), .Y(sum_choice_n[9]));
  OR4x2_ASAP7_75t_SL sum10 (.A(choice[8]), .B(choice[9]), .C(choice[10]), .D(choice[11]), .Y(sum_choice[10]));
  NOR4xp25_ASAP7_75t_SL sum_n10 (.A(choice[8]), .B(choice[9]), .C(choice[10]), .D(choice[11]), .Y(sum_choice_n[10]));
  OR4x2_ASAP7_75t_SL sum11 (.A(choice[12]), .B(choice[13]), .C(choice[14]), .D(choice[15]), .Y(sum_choice[11]));
  NOR4xp25_ASAP7_75t_SL sum_n11 (.A(choice[12]), .B(choice[13]), .C(choice[14]), .D(choice[15]), .Y(sum_choice_n[11]));
  OR2x2_ASAP7_75t_SL sum12 (.A(sum_choice[8]), .B(sum_choice[9]), .Y(sum_choice[12]));
  NOR2x1_ASAP7_75t_SL sum_n12 (.A(sum_choice[8]), .B(sum_choice[9]), .Y(sum_choice_n[12]));
  OR2x2_ASAP7_75t_SL sum13 (.A(sum_choice[10]), .B(sum_choice[11]), .Y(sum_choice[13]));
  NOR2x1_ASAP7_75t_SL sum_n13 (.A(sum_choice[10]), .B(sum_choice[11]), .Y(sum_choice_n[13]));
endmodule
