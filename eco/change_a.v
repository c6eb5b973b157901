// Victim choice of change A: a second pseudo-LRU pick among the unchained candidates, which takes the
// base's victim's place whenever one of the candidates is unchained.
module change_a (candidate_n, state_n, busy_n, hit_n, enabled, victim_hit_n, evict_freed_n, chained, plru, plru_n, victim,
    victim_new_n);
  input [15:0] candidate_n;
  input [28:27] state_n;
  input [9:9] busy_n;
  input [9:9] hit_n;
  input [9:9] enabled;
  input [9:9] victim_hit_n;
  input [0:0] evict_freed_n;
  input [15:0] chained;
  input [14:0] plru;
  input [14:0] plru_n;
  input [15:0] victim;
  output [15:0] victim_new_n;
  wire [15:0] candidate_copy_n;
  wire [9:9] valid_low;
  wire [9:9] eligible;
  wire [9:9] candidate_built_n;
  wire [15:0] unchained;
  wire [15:0] leaf_open;
  wire [15:0] pair_term;
  wire [15:0] quad_term;
  wire [15:0] half_term;
  wire [7:0] pair_open;
  wire [7:0] quad_part;
  wire [3:0] quad_open;
  wire [7:0] half_part;
  wire [3:0] half_open;
  wire [15:0] upper;
  wire [7:0] pair_none;
  wire [1:0] half_none;
  wire [3:0] none;

  // CANDIDATE OF WAY 9
  // The base keeps no net of this candidate, so it is formed again and takes the tap's place. A way
  // that is valid, not busy, not hit and enabled comes from registers alone. Only the EVDONE pass
  // that frees the victim's entries comes late, and it enters the last gate.
  NAND2x1_ASAP7_75t_SL valid_low9 (.A(state_n[27]), .B(state_n[28]), .Y(valid_low[9]));
  AND4x1_ASAP7_75t_SL eligible9 (.A(valid_low[9]), .B(busy_n[9]), .C(hit_n[9]), .D(enabled[9]), .Y(eligible[9]));
  OAI21x1_ASAP7_75t_SL candidate_built9 (.A1(evict_freed_n[0]), .A2(victim_hit_n[9]), .B(eligible[9]), .Y(candidate_built_n[9]));

  // CANDIDATE COPIES
  // The parts of the new logic that come early load a copy of each candidate net, and only the sums
  // that decide late read the candidate nets themselves, so that the base's pick keeps most of its own
  // timing.
  BUFx4f_ASAP7_75t_SL candidate_copy0 (.A(candidate_n[0]), .Y(candidate_copy_n[0]));
  BUFx4f_ASAP7_75t_SL candidate_copy1 (.A(candidate_n[1]), .Y(candidate_copy_n[1]));
  BUFx4f_ASAP7_75t_SL candidate_copy2 (.A(candidate_n[2]), .Y(candidate_copy_n[2]));
  BUFx4f_ASAP7_75t_SL candidate_copy3 (.A(candidate_n[3]), .Y(candidate_copy_n[3]));
  BUFx4f_ASAP7_75t_SL candidate_copy4 (.A(candidate_n[4]), .Y(candidate_copy_n[4]));
  BUFx4f_ASAP7_75t_SL candidate_copy5 (.A(candidate_n[5]), .Y(candidate_copy_n[5]));
  BUFx4f_ASAP7_75t_SL candidate_copy6 (.A(candidate_n[6]), .Y(candidate_copy_n[6]));
  BUFx4f_ASAP7_75t_SL candidate_copy7 (.A(candidate_n[7]), .Y(candidate_copy_n[7]));
  BUFx4f_ASAP7_75t_SL candidate_copy8 (.A(candidate_n[8]), .Y(candidate_copy_n[8]));
  BUFx4f_ASAP7_75t_SL candidate_copy9 (.A(candidate_n[9]), .Y(candidate_copy_n[9]));
  BUFx4f_ASAP7_75t_SL candidate_copy10 (.A(candidate_n[10]), .Y(candidate_copy_n[10]));
  BUFx4f_ASAP7_75t_SL candidate_copy11 (.A(candidate_n[11]), .Y(candidate_copy_n[11]));
  BUFx4f_ASAP7_75t_SL candidate_copy12 (.A(candidate_n[12]), .Y(candidate_copy_n[12]));
  BUFx4f_ASAP7_75t_SL candidate_copy13 (.A(candidate_n[13]), .Y(candidate_copy_n[13]));
  BUFx4f_ASAP7_75t_SL candidate_copy14 (.A(candidate_n[14]), .Y(candidate_copy_n[14]));
  BUFx4f_ASAP7_75t_SL candidate_copy15 (.A(candidate_n[15]), .Y(candidate_copy_n[15]));

  // UNCHAINED CANDIDATES
  NOR2x2_ASAP7_75t_SL unchained0 (.A(candidate_copy_n[0]), .B(chained[0]), .Y(unchained[0]));
  NOR2x2_ASAP7_75t_SL unchained1 (.A(candidate_copy_n[1]), .B(chained[1]), .Y(unchained[1]));
  NOR2x2_ASAP7_75t_SL unchained2 (.A(candidate_copy_n[2]), .B(chained[2]), .Y(unchained[2]));
  NOR2x2_ASAP7_75t_SL unchained3 (.A(candidate_copy_n[3]), .B(chained[3]), .Y(unchained[3]));
  NOR2x2_ASAP7_75t_SL unchained4 (.A(candidate_copy_n[4]), .B(chained[4]), .Y(unchained[4]));
  NOR2x2_ASAP7_75t_SL unchained5 (.A(candidate_copy_n[5]), .B(chained[5]), .Y(unchained[5]));
  NOR2x2_ASAP7_75t_SL unchained6 (.A(candidate_copy_n[6]), .B(chained[6]), .Y(unchained[6]));
  NOR2x2_ASAP7_75t_SL unchained7 (.A(candidate_copy_n[7]), .B(chained[7]), .Y(unchained[7]));
  NOR2x2_ASAP7_75t_SL unchained8 (.A(candidate_copy_n[8]), .B(chained[8]), .Y(unchained[8]));
  NOR2x2_ASAP7_75t_SL unchained9 (.A(candidate_copy_n[9]), .B(chained[9]), .Y(unchained[9]));
  NOR2x2_ASAP7_75t_SL unchained10 (.A(candidate_copy_n[10]), .B(chained[10]), .Y(unchained[10]));
  NOR2x2_ASAP7_75t_SL unchained11 (.A(candidate_copy_n[11]), .B(chained[11]), .Y(unchained[11]));
  NOR2x2_ASAP7_75t_SL unchained12 (.A(candidate_copy_n[12]), .B(chained[12]), .Y(unchained[12]));
  NOR2x2_ASAP7_75t_SL unchained13 (.A(candidate_copy_n[13]), .B(chained[13]), .Y(unchained[13]));
  NOR2x2_ASAP7_75t_SL unchained14 (.A(candidate_copy_n[14]), .B(chained[14]), .Y(unchained[14]));
  NOR2x2_ASAP7_75t_SL unchained15 (.A(candidate_copy_n[15]), .B(chained[15]), .Y(unchained[15]));

  // EARLY TERMS
  // A term is high when its way is chained or when the node points away from the way's side, so that
  // the way cannot turn the walk. The terms come from the check register alone, ahead of the candidates.
  OR2x2_ASAP7_75t_SL pair_term0 (.A(chained[0]), .B(plru[3]), .Y(pair_term[0]));
  OR2x2_ASAP7_75t_SL quad_term0 (.A(chained[0]), .B(plru[1]), .Y(quad_term[0]));
  OR2x2_ASAP7_75t_SL half_term0 (.A(chained[0]), .B(plru[0]), .Y(half_term[0]));
  OR2x2_ASAP7_75t_SL pair_term1 (.A(chained[1]), .B(plru[3]), .Y(pair_term[1]));
  OR2x2_ASAP7_75t_SL quad_term1 (.A(chained[1]), .B(plru[1]), .Y(quad_term[1]));
  OR2x2_ASAP7_75t_SL half_term1 (.A(chained[1]), .B(plru[0]), .Y(half_term[1]));
  OR2x2_ASAP7_75t_SL pair_term2 (.A(chained[2]), .B(plru_n[3]), .Y(pair_term[2]));
  OR2x2_ASAP7_75t_SL quad_term2 (.A(chained[2]), .B(plru[1]), .Y(quad_term[2]));
  OR2x2_ASAP7_75t_SL half_term2 (.A(chained[2]), .B(plru[0]), .Y(half_term[2]));
  OR2x2_ASAP7_75t_SL pair_term3 (.A(chained[3]), .B(plru_n[3]), .Y(pair_term[3]));
  OR2x2_ASAP7_75t_SL quad_term3 (.A(chained[3]), .B(plru[1]), .Y(quad_term[3]));
  OR2x2_ASAP7_75t_SL half_term3 (.A(chained[3]), .B(plru[0]), .Y(half_term[3]));
  OR2x2_ASAP7_75t_SL pair_term4 (.A(chained[4]), .B(plru[4]), .Y(pair_term[4]));
  OR2x2_ASAP7_75t_SL quad_term4 (.A(chained[4]), .B(plru_n[1]), .Y(quad_term[4]));
  OR2x2_ASAP7_75t_SL half_term4 (.A(chained[4]), .B(plru[0]), .Y(half_term[4]));
  OR2x2_ASAP7_75t_SL pair_term5 (.A(chained[5]), .B(plru[4]), .Y(pair_term[5]));
  OR2x2_ASAP7_75t_SL quad_term5 (.A(chained[5]), .B(plru_n[1]), .Y(quad_term[5]));
  OR2x2_ASAP7_75t_SL half_term5 (.A(chained[5]), .B(plru[0]), .Y(half_term[5]));
  OR2x2_ASAP7_75t_SL pair_term6 (.A(chained[6]), .B(plru_n[4]), .Y(pair_term[6]));
  OR2x2_ASAP7_75t_SL quad_term6 (.A(chained[6]), .B(plru_n[1]), .Y(quad_term[6]));
  OR2x2_ASAP7_75t_SL half_term6 (.A(chained[6]), .B(plru[0]), .Y(half_term[6]));
  OR2x2_ASAP7_75t_SL pair_term7 (.A(chained[7]), .B(plru_n[4]), .Y(pair_term[7]));
  OR2x2_ASAP7_75t_SL quad_term7 (.A(chained[7]), .B(plru_n[1]), .Y(quad_term[7]));
  OR2x2_ASAP7_75t_SL half_term7 (.A(chained[7]), .B(plru[0]), .Y(half_term[7]));
  OR2x2_ASAP7_75t_SL pair_term8 (.A(chained[8]), .B(plru[5]), .Y(pair_term[8]));
  OR2x2_ASAP7_75t_SL quad_term8 (.A(chained[8]), .B(plru[2]), .Y(quad_term[8]));
  OR2x2_ASAP7_75t_SL half_term8 (.A(chained[8]), .B(plru_n[0]), .Y(half_term[8]));
  OR2x2_ASAP7_75t_SL pair_term9 (.A(chained[9]), .B(plru[5]), .Y(pair_term[9]));
  OR2x2_ASAP7_75t_SL quad_term9 (.A(chained[9]), .B(plru[2]), .Y(quad_term[9]));
  OR2x2_ASAP7_75t_SL half_term9 (.A(chained[9]), .B(plru_n[0]), .Y(half_term[9]));
  OR2x2_ASAP7_75t_SL pair_term10 (.A(chained[10]), .B(plru_n[5]), .Y(pair_term[10]));
  OR2x2_ASAP7_75t_SL quad_term10 (.A(chained[10]), .B(plru[2]), .Y(quad_term[10]));
  OR2x2_ASAP7_75t_SL half_term10 (.A(chained[10]), .B(plru_n[0]), .Y(half_term[10]));
  OR2x2_ASAP7_75t_SL pair_term11 (.A(chained[11]), .B(plru_n[5]), .Y(pair_term[11]));
  OR2x2_ASAP7_75t_SL quad_term11 (.A(chained[11]), .B(plru[2]), .Y(quad_term[11]));
  OR2x2_ASAP7_75t_SL half_term11 (.A(chained[11]), .B(plru_n[0]), .Y(half_term[11]));
  OR2x2_ASAP7_75t_SL pair_term12 (.A(chained[12]), .B(plru[6]), .Y(pair_term[12]));
  OR2x2_ASAP7_75t_SL quad_term12 (.A(chained[12]), .B(plru_n[2]), .Y(quad_term[12]));
  OR2x2_ASAP7_75t_SL half_term12 (.A(chained[12]), .B(plru_n[0]), .Y(half_term[12]));
  OR2x2_ASAP7_75t_SL pair_term13 (.A(chained[13]), .B(plru[6]), .Y(pair_term[13]));
  OR2x2_ASAP7_75t_SL quad_term13 (.A(chained[13]), .B(plru_n[2]), .Y(quad_term[13]));
  OR2x2_ASAP7_75t_SL half_term13 (.A(chained[13]), .B(plru_n[0]), .Y(half_term[13]));
  OR2x2_ASAP7_75t_SL pair_term14 (.A(chained[14]), .B(plru_n[6]), .Y(pair_term[14]));
  OR2x2_ASAP7_75t_SL quad_term14 (.A(chained[14]), .B(plru_n[2]), .Y(quad_term[14]));
  OR2x2_ASAP7_75t_SL half_term14 (.A(chained[14]), .B(plru_n[0]), .Y(half_term[14]));
  OR2x2_ASAP7_75t_SL pair_term15 (.A(chained[15]), .B(plru_n[6]), .Y(pair_term[15]));
  OR2x2_ASAP7_75t_SL quad_term15 (.A(chained[15]), .B(plru_n[2]), .Y(quad_term[15]));
  OR2x2_ASAP7_75t_SL half_term15 (.A(chained[15]), .B(plru_n[0]), .Y(half_term[15]));

  // OPEN SIDES
  // A side stays open when its node points to it or the other side holds no unchained candidate.
  OR3x2_ASAP7_75t_SL leaf_open0 (.A(candidate_copy_n[1]), .B(chained[1]), .C(plru_n[7]), .Y(leaf_open[0]));
  OR3x2_ASAP7_75t_SL leaf_open1 (.A(candidate_copy_n[0]), .B(chained[0]), .C(plru[7]), .Y(leaf_open[1]));
  OR3x2_ASAP7_75t_SL leaf_open2 (.A(candidate_copy_n[3]), .B(chained[3]), .C(plru_n[8]), .Y(leaf_open[2]));
  OR3x2_ASAP7_75t_SL leaf_open3 (.A(candidate_copy_n[2]), .B(chained[2]), .C(plru[8]), .Y(leaf_open[3]));
  OR3x2_ASAP7_75t_SL leaf_open4 (.A(candidate_copy_n[5]), .B(chained[5]), .C(plru_n[9]), .Y(leaf_open[4]));
  OR3x2_ASAP7_75t_SL leaf_open5 (.A(candidate_copy_n[4]), .B(chained[4]), .C(plru[9]), .Y(leaf_open[5]));
  OR3x2_ASAP7_75t_SL leaf_open6 (.A(candidate_copy_n[7]), .B(chained[7]), .C(plru_n[10]), .Y(leaf_open[6]));
  OR3x2_ASAP7_75t_SL leaf_open7 (.A(candidate_copy_n[6]), .B(chained[6]), .C(plru[10]), .Y(leaf_open[7]));
  OR3x2_ASAP7_75t_SL leaf_open8 (.A(candidate_copy_n[9]), .B(chained[9]), .C(plru_n[11]), .Y(leaf_open[8]));
  OR3x2_ASAP7_75t_SL leaf_open9 (.A(candidate_copy_n[8]), .B(chained[8]), .C(plru[11]), .Y(leaf_open[9]));
  OR3x2_ASAP7_75t_SL leaf_open10 (.A(candidate_copy_n[11]), .B(chained[11]), .C(plru_n[12]), .Y(leaf_open[10]));
  OR3x2_ASAP7_75t_SL leaf_open11 (.A(candidate_copy_n[10]), .B(chained[10]), .C(plru[12]), .Y(leaf_open[11]));
  OR3x2_ASAP7_75t_SL leaf_open12 (.A(candidate_copy_n[13]), .B(chained[13]), .C(plru_n[13]), .Y(leaf_open[12]));
  OR3x2_ASAP7_75t_SL leaf_open13 (.A(candidate_copy_n[12]), .B(chained[12]), .C(plru[13]), .Y(leaf_open[13]));
  OR3x2_ASAP7_75t_SL leaf_open14 (.A(candidate_copy_n[15]), .B(chained[15]), .C(plru_n[14]), .Y(leaf_open[14]));
  OR3x2_ASAP7_75t_SL leaf_open15 (.A(candidate_copy_n[14]), .B(chained[14]), .C(plru[14]), .Y(leaf_open[15]));
  OA22x2_ASAP7_75t_SL pair_open0 (.A1(candidate_copy_n[2]), .A2(pair_term[2]), .B1(candidate_copy_n[3]), .B2(pair_term[3]), .Y(pair_open[0]));
  OA22x2_ASAP7_75t_SL pair_open1 (.A1(candidate_copy_n[0]), .A2(pair_term[0]), .B1(candidate_copy_n[1]), .B2(pair_term[1]), .Y(pair_open[1]));
  OA22x2_ASAP7_75t_SL pair_open2 (.A1(candidate_copy_n[6]), .A2(pair_term[6]), .B1(candidate_copy_n[7]), .B2(pair_term[7]), .Y(pair_open[2]));
  OA22x2_ASAP7_75t_SL pair_open3 (.A1(candidate_copy_n[4]), .A2(pair_term[4]), .B1(candidate_copy_n[5]), .B2(pair_term[5]), .Y(pair_open[3]));
  OA22x2_ASAP7_75t_SL pair_open4 (.A1(candidate_copy_n[10]), .A2(pair_term[10]), .B1(candidate_copy_n[11]), .B2(pair_term[11]), .Y(pair_open[4]));
  OA22x2_ASAP7_75t_SL pair_open5 (.A1(candidate_copy_n[8]), .A2(pair_term[8]), .B1(candidate_copy_n[9]), .B2(pair_term[9]), .Y(pair_open[5]));
  OA22x2_ASAP7_75t_SL pair_open6 (.A1(candidate_copy_n[14]), .A2(pair_term[14]), .B1(candidate_copy_n[15]), .B2(pair_term[15]), .Y(pair_open[6]));
  OA22x2_ASAP7_75t_SL pair_open7 (.A1(candidate_copy_n[12]), .A2(pair_term[12]), .B1(candidate_copy_n[13]), .B2(pair_term[13]), .Y(pair_open[7]));
  OA22x2_ASAP7_75t_SL quad_part0 (.A1(candidate_n[4]), .A2(quad_term[4]), .B1(candidate_n[5]), .B2(quad_term[5]), .Y(quad_part[0]));
  OA22x2_ASAP7_75t_SL quad_part1 (.A1(candidate_n[6]), .A2(quad_term[6]), .B1(candidate_n[7]), .B2(quad_term[7]), .Y(quad_part[1]));
  AND2x2_ASAP7_75t_SL quad_open0 (.A(quad_part[0]), .B(quad_part[1]), .Y(quad_open[0]));
  OA22x2_ASAP7_75t_SL quad_part2 (.A1(candidate_n[0]), .A2(quad_term[0]), .B1(candidate_n[1]), .B2(quad_term[1]), .Y(quad_part[2]));
  OA22x2_ASAP7_75t_SL quad_part3 (.A1(candidate_n[2]), .A2(quad_term[2]), .B1(candidate_n[3]), .B2(quad_term[3]), .Y(quad_part[3]));
  AND2x2_ASAP7_75t_SL quad_open1 (.A(quad_part[2]), .B(quad_part[3]), .Y(quad_open[1]));
  OA22x2_ASAP7_75t_SL quad_part4 (.A1(candidate_n[12]), .A2(quad_term[12]), .B1(candidate_n[13]), .B2(quad_term[13]), .Y(quad_part[4]));
  OA22x2_ASAP7_75t_SL quad_part5 (.A1(candidate_n[14]), .A2(quad_term[14]), .B1(candidate_n[15]), .B2(quad_term[15]), .Y(quad_part[5]));
  AND2x2_ASAP7_75t_SL quad_open2 (.A(quad_part[4]), .B(quad_part[5]), .Y(quad_open[2]));
  OA22x2_ASAP7_75t_SL quad_part6 (.A1(candidate_n[8]), .A2(quad_term[8]), .B1(candidate_n[9]), .B2(quad_term[9]), .Y(quad_part[6]));
  OA22x2_ASAP7_75t_SL quad_part7 (.A1(candidate_n[10]), .A2(quad_term[10]), .B1(candidate_n[11]), .B2(quad_term[11]), .Y(quad_part[7]));
  AND2x2_ASAP7_75t_SL quad_open3 (.A(quad_part[6]), .B(quad_part[7]), .Y(quad_open[3]));
  OA22x2_ASAP7_75t_SL half_part0 (.A1(candidate_n[8]), .A2(half_term[8]), .B1(candidate_n[9]), .B2(half_term[9]), .Y(half_part[0]));
  OA22x2_ASAP7_75t_SL half_part1 (.A1(candidate_n[10]), .A2(half_term[10]), .B1(candidate_n[11]), .B2(half_term[11]), .Y(half_part[1]));
  OA22x2_ASAP7_75t_SL half_part2 (.A1(candidate_n[12]), .A2(half_term[12]), .B1(candidate_n[13]), .B2(half_term[13]), .Y(half_part[2]));
  OA22x2_ASAP7_75t_SL half_part3 (.A1(candidate_n[14]), .A2(half_term[14]), .B1(candidate_n[15]), .B2(half_term[15]), .Y(half_part[3]));
  OA22x2_ASAP7_75t_SL half_part4 (.A1(candidate_n[0]), .A2(half_term[0]), .B1(candidate_n[1]), .B2(half_term[1]), .Y(half_part[4]));
  OA22x2_ASAP7_75t_SL half_part5 (.A1(candidate_n[2]), .A2(half_term[2]), .B1(candidate_n[3]), .B2(half_term[3]), .Y(half_part[5]));
  OA22x2_ASAP7_75t_SL half_part6 (.A1(candidate_n[4]), .A2(half_term[4]), .B1(candidate_n[5]), .B2(half_term[5]), .Y(half_part[6]));
  OA22x2_ASAP7_75t_SL half_part7 (.A1(candidate_n[6]), .A2(half_term[6]), .B1(candidate_n[7]), .B2(half_term[7]), .Y(half_part[7]));
  // One copy for each four ways.
  AND4x2_ASAP7_75t_SL half_open0 (.A(half_part[0]), .B(half_part[1]), .C(half_part[2]), .D(half_part[3]), .Y(half_open[0]));
  AND4x2_ASAP7_75t_SL half_open1 (.A(half_part[0]), .B(half_part[1]), .C(half_part[2]), .D(half_part[3]), .Y(half_open[1]));
  AND4x2_ASAP7_75t_SL half_open2 (.A(half_part[4]), .B(half_part[5]), .C(half_part[6]), .D(half_part[7]), .Y(half_open[2]));
  AND4x2_ASAP7_75t_SL half_open3 (.A(half_part[4]), .B(half_part[5]), .C(half_part[6]), .D(half_part[7]), .Y(half_open[3]));

  // SECOND PICK BELOW THE ROOT
  AND4x2_ASAP7_75t_SL upper0 (.A(unchained[0]), .B(leaf_open[0]), .C(pair_open[0]), .D(quad_open[0]), .Y(upper[0]));
  AND4x2_ASAP7_75t_SL upper1 (.A(unchained[1]), .B(leaf_open[1]), .C(pair_open[0]), .D(quad_open[0]), .Y(upper[1]));
  AND4x2_ASAP7_75t_SL upper2 (.A(unchained[2]), .B(leaf_open[2]), .C(pair_open[1]), .D(quad_open[0]), .Y(upper[2]));
  AND4x2_ASAP7_75t_SL upper3 (.A(unchained[3]), .B(leaf_open[3]), .C(pair_open[1]), .D(quad_open[0]), .Y(upper[3]));
  AND4x2_ASAP7_75t_SL upper4 (.A(unchained[4]), .B(leaf_open[4]), .C(pair_open[2]), .D(quad_open[1]), .Y(upper[4]));
  AND4x2_ASAP7_75t_SL upper5 (.A(unchained[5]), .B(leaf_open[5]), .C(pair_open[2]), .D(quad_open[1]), .Y(upper[5]));
  AND4x2_ASAP7_75t_SL upper6 (.A(unchained[6]), .B(leaf_open[6]), .C(pair_open[3]), .D(quad_open[1]), .Y(upper[6]));
  AND4x2_ASAP7_75t_SL upper7 (.A(unchained[7]), .B(leaf_open[7]), .C(pair_open[3]), .D(quad_open[1]), .Y(upper[7]));
  AND4x2_ASAP7_75t_SL upper8 (.A(unchained[8]), .B(leaf_open[8]), .C(pair_open[4]), .D(quad_open[2]), .Y(upper[8]));
  AND4x2_ASAP7_75t_SL upper9 (.A(unchained[9]), .B(leaf_open[9]), .C(pair_open[4]), .D(quad_open[2]), .Y(upper[9]));
  AND4x2_ASAP7_75t_SL upper10 (.A(unchained[10]), .B(leaf_open[10]), .C(pair_open[5]), .D(quad_open[2]), .Y(upper[10]));
  AND4x2_ASAP7_75t_SL upper11 (.A(unchained[11]), .B(leaf_open[11]), .C(pair_open[5]), .D(quad_open[2]), .Y(upper[11]));
  AND4x2_ASAP7_75t_SL upper12 (.A(unchained[12]), .B(leaf_open[12]), .C(pair_open[6]), .D(quad_open[3]), .Y(upper[12]));
  AND4x2_ASAP7_75t_SL upper13 (.A(unchained[13]), .B(leaf_open[13]), .C(pair_open[6]), .D(quad_open[3]), .Y(upper[13]));
  AND4x2_ASAP7_75t_SL upper14 (.A(unchained[14]), .B(leaf_open[14]), .C(pair_open[7]), .D(quad_open[3]), .Y(upper[14]));
  AND4x2_ASAP7_75t_SL upper15 (.A(unchained[15]), .B(leaf_open[15]), .C(pair_open[7]), .D(quad_open[3]), .Y(upper[15]));

  // NO UNCHAINED CANDIDATE
  // One copy for each four ways.
  OA22x2_ASAP7_75t_SL pair_none0 (.A1(candidate_n[0]), .A2(chained[0]), .B1(candidate_n[1]), .B2(chained[1]), .Y(pair_none[0]));
  OA22x2_ASAP7_75t_SL pair_none1 (.A1(candidate_n[2]), .A2(chained[2]), .B1(candidate_n[3]), .B2(chained[3]), .Y(pair_none[1]));
  OA22x2_ASAP7_75t_SL pair_none2 (.A1(candidate_n[4]), .A2(chained[4]), .B1(candidate_n[5]), .B2(chained[5]), .Y(pair_none[2]));
  OA22x2_ASAP7_75t_SL pair_none3 (.A1(candidate_n[6]), .A2(chained[6]), .B1(candidate_n[7]), .B2(chained[7]), .Y(pair_none[3]));
  OA22x2_ASAP7_75t_SL pair_none4 (.A1(candidate_n[8]), .A2(chained[8]), .B1(candidate_n[9]), .B2(chained[9]), .Y(pair_none[4]));
  OA22x2_ASAP7_75t_SL pair_none5 (.A1(candidate_n[10]), .A2(chained[10]), .B1(candidate_n[11]), .B2(chained[11]), .Y(pair_none[5]));
  OA22x2_ASAP7_75t_SL pair_none6 (.A1(candidate_n[12]), .A2(chained[12]), .B1(candidate_n[13]), .B2(chained[13]), .Y(pair_none[6]));
  OA22x2_ASAP7_75t_SL pair_none7 (.A1(candidate_n[14]), .A2(chained[14]), .B1(candidate_n[15]), .B2(chained[15]), .Y(pair_none[7]));
  AND4x2_ASAP7_75t_SL half_none0 (.A(pair_none[0]), .B(pair_none[1]), .C(pair_none[2]), .D(pair_none[3]), .Y(half_none[0]));
  AND4x2_ASAP7_75t_SL half_none1 (.A(pair_none[4]), .B(pair_none[5]), .C(pair_none[6]), .D(pair_none[7]), .Y(half_none[1]));
  AND2x2_ASAP7_75t_SL none0 (.A(half_none[0]), .B(half_none[1]), .Y(none[0]));
  AND2x2_ASAP7_75t_SL none1 (.A(half_none[0]), .B(half_none[1]), .Y(none[1]));
  AND2x2_ASAP7_75t_SL none2 (.A(half_none[0]), .B(half_none[1]), .Y(none[2]));
  AND2x2_ASAP7_75t_SL none3 (.A(half_none[0]), .B(half_none[1]), .Y(none[3]));

  // CHOICE
  // The base's victim when no candidate is unchained, else the second pick. The choice is low-active.
  // Twelve of the base's victim nets are high-active, and the generator puts an inverter behind the
  // choice for those.
  AOI22x1_ASAP7_75t_SL victim_new0 (.A1(victim[0]), .A2(none[0]), .B1(upper[0]), .B2(half_open[0]), .Y(victim_new_n[0]));
  AOI22x1_ASAP7_75t_SL victim_new1 (.A1(victim[1]), .A2(none[0]), .B1(upper[1]), .B2(half_open[0]), .Y(victim_new_n[1]));
  AOI22x1_ASAP7_75t_SL victim_new2 (.A1(victim[2]), .A2(none[0]), .B1(upper[2]), .B2(half_open[0]), .Y(victim_new_n[2]));
  AOI22x1_ASAP7_75t_SL victim_new3 (.A1(victim[3]), .A2(none[0]), .B1(upper[3]), .B2(half_open[0]), .Y(victim_new_n[3]));
  AOI22x1_ASAP7_75t_SL victim_new4 (.A1(victim[4]), .A2(none[1]), .B1(upper[4]), .B2(half_open[1]), .Y(victim_new_n[4]));
  AOI22x1_ASAP7_75t_SL victim_new5 (.A1(victim[5]), .A2(none[1]), .B1(upper[5]), .B2(half_open[1]), .Y(victim_new_n[5]));
  AOI22x1_ASAP7_75t_SL victim_new6 (.A1(victim[6]), .A2(none[1]), .B1(upper[6]), .B2(half_open[1]), .Y(victim_new_n[6]));
  AOI22x1_ASAP7_75t_SL victim_new7 (.A1(victim[7]), .A2(none[1]), .B1(upper[7]), .B2(half_open[1]), .Y(victim_new_n[7]));
  AOI22x1_ASAP7_75t_SL victim_new8 (.A1(victim[8]), .A2(none[2]), .B1(upper[8]), .B2(half_open[2]), .Y(victim_new_n[8]));
  AOI22x1_ASAP7_75t_SL victim_new9 (.A1(victim[9]), .A2(none[2]), .B1(upper[9]), .B2(half_open[2]), .Y(victim_new_n[9]));
  AOI22x1_ASAP7_75t_SL victim_new10 (.A1(victim[10]), .A2(none[2]), .B1(upper[10]), .B2(half_open[2]), .Y(victim_new_n[10]));
  AOI22x1_ASAP7_75t_SL victim_new11 (.A1(victim[11]), .A2(none[2]), .B1(upper[11]), .B2(half_open[2]), .Y(victim_new_n[11]));
  AOI22x1_ASAP7_75t_SL victim_new12 (.A1(victim[12]), .A2(none[3]), .B1(upper[12]), .B2(half_open[3]), .Y(victim_new_n[12]));
  AOI22x1_ASAP7_75t_SL victim_new13 (.A1(victim[13]), .A2(none[3]), .B1(upper[13]), .B2(half_open[3]), .Y(victim_new_n[13]));
  AOI22x1_ASAP7_75t_SL victim_new14 (.A1(victim[14]), .A2(none[3]), .B1(upper[14]), .B2(half_open[3]), .Y(victim_new_n[14]));
  AOI22x1_ASAP7_75t_SL victim_new15 (.A1(victim[15]), .A2(none[3]), .B1(upper[15]), .B2(half_open[3]), .Y(victim_new_n[15]));
endmodule
