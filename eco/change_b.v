// Stray ack status of change B: a sticky bit set by an ack of an entry that waits for none.
module change_b (any_hit_n, hit_n, waiting, entry_state, entry_state_n, entry_kind, entry_kind_n, access, access_write, access_reg_n, reset_n, cfg_data, reply_value_n,
    clock, scan_en, reply_n);
  input [63:0] any_hit_n;
  input [159:156] hit_n;
  input [63:0] waiting;
  input [191:0] entry_state;
  input [191:0] entry_state_n;
  input [191:0] entry_kind;
  input [191:0] entry_kind_n;
  input [0:0] access;
  input [0:0] access_write;
  input [3:0] access_reg_n;
  input [0:0] reset_n;
  input [0:0] cfg_data;
  input [0:0] reply_value_n;
  input clock;
  input scan_en;
  output [0:0] reply_n;
  wire [63:0] open;
  wire [63:0] counted;
  wire [63:0] waiting_built;
  wire [39:39] any_hit_built_n;
  wire [31:0] pair_stray;
  wire [7:0] group_stray;
  wire [1:0] half_stray;
  wire stray_n;
  wire seen_n;
  wire seen;
  wire clear_n;
  wire clear;
  wire status;
  wire status_write;
  wire clear_stray_n;
  wire keep;
  wire seen_next;
  wire select_n;

  // WAITING FLAGS
  // Where the base has no net of an entry's flag, it is built from the entry's state and kind:
  // open, and an invalidation, eviction or flush. The generator keeps only the copies it uses.
  AND3x1_ASAP7_75t_R open0 (.A(entry_state[0]), .B(entry_state_n[1]), .C(entry_state_n[2]), .Y(open[0]));
  AND3x1_ASAP7_75t_R open1 (.A(entry_state[3]), .B(entry_state_n[4]), .C(entry_state_n[5]), .Y(open[1]));
  AND3x1_ASAP7_75t_R open2 (.A(entry_state[6]), .B(entry_state_n[7]), .C(entry_state_n[8]), .Y(open[2]));
  AND3x1_ASAP7_75t_R open3 (.A(entry_state[9]), .B(entry_state_n[10]), .C(entry_state_n[11]), .Y(open[3]));
  AND3x1_ASAP7_75t_R open4 (.A(entry_state[12]), .B(entry_state_n[13]), .C(entry_state_n[14]), .Y(open[4]));
  AND3x1_ASAP7_75t_R open5 (.A(entry_state[15]), .B(entry_state_n[16]), .C(entry_state_n[17]), .Y(open[5]));
  AND3x1_ASAP7_75t_R open6 (.A(entry_state[18]), .B(entry_state_n[19]), .C(entry_state_n[20]), .Y(open[6]));
  AND3x1_ASAP7_75t_R open7 (.A(entry_state[21]), .B(entry_state_n[22]), .C(entry_state_n[23]), .Y(open[7]));
  AND3x1_ASAP7_75t_R open8 (.A(entry_state[24]), .B(entry_state_n[25]), .C(entry_state_n[26]), .Y(open[8]));
  AND3x1_ASAP7_75t_R open9 (.A(entry_state[27]), .B(entry_state_n[28]), .C(entry_state_n[29]), .Y(open[9]));
  AND3x1_ASAP7_75t_R open10 (.A(entry_state[30]), .B(entry_state_n[31]), .C(entry_state_n[32]), .Y(open[10]));
  AND3x1_ASAP7_75t_R open11 (.A(entry_state[33]), .B(entry_state_n[34]), .C(entry_state_n[35]), .Y(open[11]));
  AND3x1_ASAP7_75t_R open12 (.A(entry_state[36]), .B(entry_state_n[37]), .C(entry_state_n[38]), .Y(open[12]));
  AND3x1_ASAP7_75t_R open13 (.A(entry_state[39]), .B(entry_state_n[40]), .C(entry_state_n[41]), .Y(open[13]));
  AND3x1_ASAP7_75t_R open14 (.A(entry_state[42]), .B(entry_state_n[43]), .C(entry_state_n[44]), .Y(open[14]));
  AND3x1_ASAP7_75t_R open15 (.A(entry_state[45]), .B(entry_state_n[46]), .C(entry_state_n[47]), .Y(open[15]));
  AND3x1_ASAP7_75t_R open16 (.A(entry_state[48]), .B(entry_state_n[49]), .C(entry_state_n[50]), .Y(open[16]));
  AND3x1_ASAP7_75t_R open17 (.A(entry_state[51]), .B(entry_state_n[52]), .C(entry_state_n[53]), .Y(open[17]));
  AND3x1_ASAP7_75t_R open18 (.A(entry_state[54]), .B(entry_state_n[55]), .C(entry_state_n[56]), .Y(open[18]));
  AND3x1_ASAP7_75t_R open19 (.A(entry_state[57]), .B(entry_state_n[58]), .C(entry_state_n[59]), .Y(open[19]));
  AND3x1_ASAP7_75t_R open20 (.A(entry_state[60]), .B(entry_state_n[61]), .C(entry_state_n[62]), .Y(open[20]));
  AND3x1_ASAP7_75t_R open21 (.A(entry_state[63]), .B(entry_state_n[64]), .C(entry_state_n[65]), .Y(open[21]));
  AND3x1_ASAP7_75t_R open22 (.A(entry_state[66]), .B(entry_state_n[67]), .C(entry_state_n[68]), .Y(open[22]));
  AND3x1_ASAP7_75t_R open23 (.A(entry_state[69]), .B(entry_state_n[70]), .C(entry_state_n[71]), .Y(open[23]));
  AND3x1_ASAP7_75t_R open24 (.A(entry_state[72]), .B(entry_state_n[73]), .C(entry_state_n[74]), .Y(open[24]));
  AND3x1_ASAP7_75t_R open25 (.A(entry_state[75]), .B(entry_state_n[76]), .C(entry_state_n[77]), .Y(open[25]));
  AND3x1_ASAP7_75t_R open26 (.A(entry_state[78]), .B(entry_state_n[79]), .C(entry_state_n[80]), .Y(open[26]));
  AND3x1_ASAP7_75t_R open27 (.A(entry_state[81]), .B(entry_state_n[82]), .C(entry_state_n[83]), .Y(open[27]));
  AND3x1_ASAP7_75t_R open28 (.A(entry_state[84]), .B(entry_state_n[85]), .C(entry_state_n[86]), .Y(open[28]));
  AND3x1_ASAP7_75t_R open29 (.A(entry_state[87]), .B(entry_state_n[88]), .C(entry_state_n[89]), .Y(open[29]));
  AND3x1_ASAP7_75t_R open30 (.A(entry_state[90]), .B(entry_state_n[91]), .C(entry_state_n[92]), .Y(open[30]));
  AND3x1_ASAP7_75t_R open31 (.A(entry_state[93]), .B(entry_state_n[94]), .C(entry_state_n[95]), .Y(open[31]));
  AND3x1_ASAP7_75t_R open32 (.A(entry_state[96]), .B(entry_state_n[97]), .C(entry_state_n[98]), .Y(open[32]));
  AND3x1_ASAP7_75t_R open33 (.A(entry_state[99]), .B(entry_state_n[100]), .C(entry_state_n[101]), .Y(open[33]));
  AND3x1_ASAP7_75t_R open34 (.A(entry_state[102]), .B(entry_state_n[103]), .C(entry_state_n[104]), .Y(open[34]));
  AND3x1_ASAP7_75t_R open35 (.A(entry_state[105]), .B(entry_state_n[106]), .C(entry_state_n[107]), .Y(open[35]));
  AND3x1_ASAP7_75t_R open36 (.A(entry_state[108]), .B(entry_state_n[109]), .C(entry_state_n[110]), .Y(open[36]));
  AND3x1_ASAP7_75t_R open37 (.A(entry_state[111]), .B(entry_state_n[112]), .C(entry_state_n[113]), .Y(open[37]));
  AND3x1_ASAP7_75t_R open38 (.A(entry_state[114]), .B(entry_state_n[115]), .C(entry_state_n[116]), .Y(open[38]));
  AND3x1_ASAP7_75t_R open39 (.A(entry_state[117]), .B(entry_state_n[118]), .C(entry_state_n[119]), .Y(open[39]));
  AND3x1_ASAP7_75t_R open40 (.A(entry_state[120]), .B(entry_state_n[121]), .C(entry_state_n[122]), .Y(open[40]));
  AND3x1_ASAP7_75t_R open41 (.A(entry_state[123]), .B(entry_state_n[124]), .C(entry_state_n[125]), .Y(open[41]));
  AND3x1_ASAP7_75t_R open42 (.A(entry_state[126]), .B(entry_state_n[127]), .C(entry_state_n[128]), .Y(open[42]));
  AND3x1_ASAP7_75t_R open43 (.A(entry_state[129]), .B(entry_state_n[130]), .C(entry_state_n[131]), .Y(open[43]));
  AND3x1_ASAP7_75t_R open44 (.A(entry_state[132]), .B(entry_state_n[133]), .C(entry_state_n[134]), .Y(open[44]));
  AND3x1_ASAP7_75t_R open45 (.A(entry_state[135]), .B(entry_state_n[136]), .C(entry_state_n[137]), .Y(open[45]));
  AND3x1_ASAP7_75t_R open46 (.A(entry_state[138]), .B(entry_state_n[139]), .C(entry_state_n[140]), .Y(open[46]));
  AND3x1_ASAP7_75t_R open47 (.A(entry_state[141]), .B(entry_state_n[142]), .C(entry_state_n[143]), .Y(open[47]));
  AND3x1_ASAP7_75t_R open48 (.A(entry_state[144]), .B(entry_state_n[145]), .C(entry_state_n[146]), .Y(open[48]));
  AND3x1_ASAP7_75t_R open49 (.A(entry_state[147]), .B(entry_state_n[148]), .C(entry_state_n[149]), .Y(open[49]));
  AND3x1_ASAP7_75t_R open50 (.A(entry_state[150]), .B(entry_state_n[151]), .C(entry_state_n[152]), .Y(open[50]));
  AND3x1_ASAP7_75t_R open51 (.A(entry_state[153]), .B(entry_state_n[154]), .C(entry_state_n[155]), .Y(open[51]));
  AND3x1_ASAP7_75t_R open52 (.A(entry_state[156]), .B(entry_state_n[157]), .C(entry_state_n[158]), .Y(open[52]));
  AND3x1_ASAP7_75t_R open53 (.A(entry_state[159]), .B(entry_state_n[160]), .C(entry_state_n[161]), .Y(open[53]));
  AND3x1_ASAP7_75t_R open54 (.A(entry_state[162]), .B(entry_state_n[163]), .C(entry_state_n[164]), .Y(open[54]));
  AND3x1_ASAP7_75t_R open55 (.A(entry_state[165]), .B(entry_state_n[166]), .C(entry_state_n[167]), .Y(open[55]));
  AND3x1_ASAP7_75t_R open56 (.A(entry_state[168]), .B(entry_state_n[169]), .C(entry_state_n[170]), .Y(open[56]));
  AND3x1_ASAP7_75t_R open57 (.A(entry_state[171]), .B(entry_state_n[172]), .C(entry_state_n[173]), .Y(open[57]));
  AND3x1_ASAP7_75t_R open58 (.A(entry_state[174]), .B(entry_state_n[175]), .C(entry_state_n[176]), .Y(open[58]));
  AND3x1_ASAP7_75t_R open59 (.A(entry_state[177]), .B(entry_state_n[178]), .C(entry_state_n[179]), .Y(open[59]));
  AND3x1_ASAP7_75t_R open60 (.A(entry_state[180]), .B(entry_state_n[181]), .C(entry_state_n[182]), .Y(open[60]));
  AND3x1_ASAP7_75t_R open61 (.A(entry_state[183]), .B(entry_state_n[184]), .C(entry_state_n[185]), .Y(open[61]));
  AND3x1_ASAP7_75t_R open62 (.A(entry_state[186]), .B(entry_state_n[187]), .C(entry_state_n[188]), .Y(open[62]));
  AND3x1_ASAP7_75t_R open63 (.A(entry_state[189]), .B(entry_state_n[190]), .C(entry_state_n[191]), .Y(open[63]));
  AO32x1_ASAP7_75t_R counted0 (.A1(entry_kind[2]), .A2(entry_kind_n[1]), .A3(entry_kind_n[0]), .B1(entry_kind[0]), .B2(entry_kind_n[2]), .Y(counted[0]));
  AO32x1_ASAP7_75t_R counted1 (.A1(entry_kind[5]), .A2(entry_kind_n[4]), .A3(entry_kind_n[3]), .B1(entry_kind[3]), .B2(entry_kind_n[5]), .Y(counted[1]));
  AO32x1_ASAP7_75t_R counted2 (.A1(entry_kind[8]), .A2(entry_kind_n[7]), .A3(entry_kind_n[6]), .B1(entry_kind[6]), .B2(entry_kind_n[8]), .Y(counted[2]));
  AO32x1_ASAP7_75t_R counted3 (.A1(entry_kind[11]), .A2(entry_kind_n[10]), .A3(entry_kind_n[9]), .B1(entry_kind[9]), .B2(entry_kind_n[11]), .Y(counted[3]));
  AO32x1_ASAP7_75t_R counted4 (.A1(entry_kind[14]), .A2(entry_kind_n[13]), .A3(entry_kind_n[12]), .B1(entry_kind[12]), .B2(entry_kind_n[14]), .Y(counted[4]));
  AO32x1_ASAP7_75t_R counted5 (.A1(entry_kind[17]), .A2(entry_kind_n[16]), .A3(entry_kind_n[15]), .B1(entry_kind[15]), .B2(entry_kind_n[17]), .Y(counted[5]));
  AO32x1_ASAP7_75t_R counted6 (.A1(entry_kind[20]), .A2(entry_kind_n[19]), .A3(entry_kind_n[18]), .B1(entry_kind[18]), .B2(entry_kind_n[20]), .Y(counted[6]));
  AO32x1_ASAP7_75t_R counted7 (.A1(entry_kind[23]), .A2(entry_kind_n[22]), .A3(entry_kind_n[21]), .B1(entry_kind[21]), .B2(entry_kind_n[23]), .Y(counted[7]));
  AO32x1_ASAP7_75t_R counted8 (.A1(entry_kind[26]), .A2(entry_kind_n[25]), .A3(entry_kind_n[24]), .B1(entry_kind[24]), .B2(entry_kind_n[26]), .Y(counted[8]));
  AO32x1_ASAP7_75t_R counted9 (.A1(entry_kind[29]), .A2(entry_kind_n[28]), .A3(entry_kind_n[27]), .B1(entry_kind[27]), .B2(entry_kind_n[29]), .Y(counted[9]));
  AO32x1_ASAP7_75t_R counted10 (.A1(entry_kind[32]), .A2(entry_kind_n[31]), .A3(entry_kind_n[30]), .B1(entry_kind[30]), .B2(entry_kind_n[32]), .Y(counted[10]));
  AO32x1_ASAP7_75t_R counted11 (.A1(entry_kind[35]), .A2(entry_kind_n[34]), .A3(entry_kind_n[33]), .B1(entry_kind[33]), .B2(entry_kind_n[35]), .Y(counted[11]));
  AO32x1_ASAP7_75t_R counted12 (.A1(entry_kind[38]), .A2(entry_kind_n[37]), .A3(entry_kind_n[36]), .B1(entry_kind[36]), .B2(entry_kind_n[38]), .Y(counted[12]));
  AO32x1_ASAP7_75t_R counted13 (.A1(entry_kind[41]), .A2(entry_kind_n[40]), .A3(entry_kind_n[39]), .B1(entry_kind[39]), .B2(entry_kind_n[41]), .Y(counted[13]));
  AO32x1_ASAP7_75t_R counted14 (.A1(entry_kind[44]), .A2(entry_kind_n[43]), .A3(entry_kind_n[42]), .B1(entry_kind[42]), .B2(entry_kind_n[44]), .Y(counted[14]));
  AO32x1_ASAP7_75t_R counted15 (.A1(entry_kind[47]), .A2(entry_kind_n[46]), .A3(entry_kind_n[45]), .B1(entry_kind[45]), .B2(entry_kind_n[47]), .Y(counted[15]));
  AO32x1_ASAP7_75t_R counted16 (.A1(entry_kind[50]), .A2(entry_kind_n[49]), .A3(entry_kind_n[48]), .B1(entry_kind[48]), .B2(entry_kind_n[50]), .Y(counted[16]));
  AO32x1_ASAP7_75t_R counted17 (.A1(entry_kind[53]), .A2(entry_kind_n[52]), .A3(entry_kind_n[51]), .B1(entry_kind[51]), .B2(entry_kind_n[53]), .Y(counted[17]));
  AO32x1_ASAP7_75t_R counted18 (.A1(entry_kind[56]), .A2(entry_kind_n[55]), .A3(entry_kind_n[54]), .B1(entry_kind[54]), .B2(entry_kind_n[56]), .Y(counted[18]));
  AO32x1_ASAP7_75t_R counted19 (.A1(entry_kind[59]), .A2(entry_kind_n[58]), .A3(entry_kind_n[57]), .B1(entry_kind[57]), .B2(entry_kind_n[59]), .Y(counted[19]));
  AO32x1_ASAP7_75t_R counted20 (.A1(entry_kind[62]), .A2(entry_kind_n[61]), .A3(entry_kind_n[60]), .B1(entry_kind[60]), .B2(entry_kind_n[62]), .Y(counted[20]));
  AO32x1_ASAP7_75t_R counted21 (.A1(entry_kind[65]), .A2(entry_kind_n[64]), .A3(entry_kind_n[63]), .B1(entry_kind[63]), .B2(entry_kind_n[65]), .Y(counted[21]));
  AO32x1_ASAP7_75t_R counted22 (.A1(entry_kind[68]), .A2(entry_kind_n[67]), .A3(entry_kind_n[66]), .B1(entry_kind[66]), .B2(entry_kind_n[68]), .Y(counted[22]));
  AO32x1_ASAP7_75t_R counted23 (.A1(entry_kind[71]), .A2(entry_kind_n[70]), .A3(entry_kind_n[69]), .B1(entry_kind[69]), .B2(entry_kind_n[71]), .Y(counted[23]));
  AO32x1_ASAP7_75t_R counted24 (.A1(entry_kind[74]), .A2(entry_kind_n[73]), .A3(entry_kind_n[72]), .B1(entry_kind[72]), .B2(entry_kind_n[74]), .Y(counted[24]));
  AO32x1_ASAP7_75t_R counted25 (.A1(entry_kind[77]), .A2(entry_kind_n[76]), .A3(entry_kind_n[75]), .B1(entry_kind[75]), .B2(entry_kind_n[77]), .Y(counted[25]));
  AO32x1_ASAP7_75t_R counted26 (.A1(entry_kind[80]), .A2(entry_kind_n[79]), .A3(entry_kind_n[78]), .B1(entry_kind[78]), .B2(entry_kind_n[80]), .Y(counted[26]));
  AO32x1_ASAP7_75t_R counted27 (.A1(entry_kind[83]), .A2(entry_kind_n[82]), .A3(entry_kind_n[81]), .B1(entry_kind[81]), .B2(entry_kind_n[83]), .Y(counted[27]));
  AO32x1_ASAP7_75t_R counted28 (.A1(entry_kind[86]), .A2(entry_kind_n[85]), .A3(entry_kind_n[84]), .B1(entry_kind[84]), .B2(entry_kind_n[86]), .Y(counted[28]));
  AO32x1_ASAP7_75t_R counted29 (.A1(entry_kind[89]), .A2(entry_kind_n[88]), .A3(entry_kind_n[87]), .B1(entry_kind[87]), .B2(entry_kind_n[89]), .Y(counted[29]));
  AO32x1_ASAP7_75t_R counted30 (.A1(entry_kind[92]), .A2(entry_kind_n[91]), .A3(entry_kind_n[90]), .B1(entry_kind[90]), .B2(entry_kind_n[92]), .Y(counted[30]));
  AO32x1_ASAP7_75t_R counted31 (.A1(entry_kind[95]), .A2(entry_kind_n[94]), .A3(entry_kind_n[93]), .B1(entry_kind[93]), .B2(entry_kind_n[95]), .Y(counted[31]));
  AO32x1_ASAP7_75t_R counted32 (.A1(entry_kind[98]), .A2(entry_kind_n[97]), .A3(entry_kind_n[96]), .B1(entry_kind[96]), .B2(entry_kind_n[98]), .Y(counted[32]));
  AO32x1_ASAP7_75t_R counted33 (.A1(entry_kind[101]), .A2(entry_kind_n[100]), .A3(entry_kind_n[99]), .B1(entry_kind[99]), .B2(entry_kind_n[101]), .Y(counted[33]));
  AO32x1_ASAP7_75t_R counted34 (.A1(entry_kind[104]), .A2(entry_kind_n[103]), .A3(entry_kind_n[102]), .B1(entry_kind[102]), .B2(entry_kind_n[104]), .Y(counted[34]));
  AO32x1_ASAP7_75t_R counted35 (.A1(entry_kind[107]), .A2(entry_kind_n[106]), .A3(entry_kind_n[105]), .B1(entry_kind[105]), .B2(entry_kind_n[107]), .Y(counted[35]));
  AO32x1_ASAP7_75t_R counted36 (.A1(entry_kind[110]), .A2(entry_kind_n[109]), .A3(entry_kind_n[108]), .B1(entry_kind[108]), .B2(entry_kind_n[110]), .Y(counted[36]));
  AO32x1_ASAP7_75t_R counted37 (.A1(entry_kind[113]), .A2(entry_kind_n[112]), .A3(entry_kind_n[111]), .B1(entry_kind[111]), .B2(entry_kind_n[113]), .Y(counted[37]));
  AO32x1_ASAP7_75t_R counted38 (.A1(entry_kind[116]), .A2(entry_kind_n[115]), .A3(entry_kind_n[114]), .B1(entry_kind[114]), .B2(entry_kind_n[116]), .Y(counted[38]));
  AO32x1_ASAP7_75t_R counted39 (.A1(entry_kind[119]), .A2(entry_kind_n[118]), .A3(entry_kind_n[117]), .B1(entry_kind[117]), .B2(entry_kind_n[119]), .Y(counted[39]));
  AO32x1_ASAP7_75t_R counted40 (.A1(entry_kind[122]), .A2(entry_kind_n[121]), .A3(entry_kind_n[120]), .B1(entry_kind[120]), .B2(entry_kind_n[122]), .Y(counted[40]));
  AO32x1_ASAP7_75t_R counted41 (.A1(entry_kind[125]), .A2(entry_kind_n[124]), .A3(entry_kind_n[123]), .B1(entry_kind[123]), .B2(entry_kind_n[125]), .Y(counted[41]));
  AO32x1_ASAP7_75t_R counted42 (.A1(entry_kind[128]), .A2(entry_kind_n[127]), .A3(entry_kind_n[126]), .B1(entry_kind[126]), .B2(entry_kind_n[128]), .Y(counted[42]));
  AO32x1_ASAP7_75t_R counted43 (.A1(entry_kind[131]), .A2(entry_kind_n[130]), .A3(entry_kind_n[129]), .B1(entry_kind[129]), .B2(entry_kind_n[131]), .Y(counted[43]));
  AO32x1_ASAP7_75t_R counted44 (.A1(entry_kind[134]), .A2(entry_kind_n[133]), .A3(entry_kind_n[132]), .B1(entry_kind[132]), .B2(entry_kind_n[134]), .Y(counted[44]));
  AO32x1_ASAP7_75t_R counted45 (.A1(entry_kind[137]), .A2(entry_kind_n[136]), .A3(entry_kind_n[135]), .B1(entry_kind[135]), .B2(entry_kind_n[137]), .Y(counted[45]));
  AO32x1_ASAP7_75t_R counted46 (.A1(entry_kind[140]), .A2(entry_kind_n[139]), .A3(entry_kind_n[138]), .B1(entry_kind[138]), .B2(entry_kind_n[140]), .Y(counted[46]));
  AO32x1_ASAP7_75t_R counted47 (.A1(entry_kind[143]), .A2(entry_kind_n[142]), .A3(entry_kind_n[141]), .B1(entry_kind[141]), .B2(entry_kind_n[143]), .Y(counted[47]));
  AO32x1_ASAP7_75t_R counted48 (.A1(entry_kind[146]), .A2(entry_kind_n[145]), .A3(entry_kind_n[144]), .B1(entry_kind[144]), .B2(entry_kind_n[146]), .Y(counted[48]));
  AO32x1_ASAP7_75t_R counted49 (.A1(entry_kind[149]), .A2(entry_kind_n[148]), .A3(entry_kind_n[147]), .B1(entry_kind[147]), .B2(entry_kind_n[149]), .Y(counted[49]));
  AO32x1_ASAP7_75t_R counted50 (.A1(entry_kind[152]), .A2(entry_kind_n[151]), .A3(entry_kind_n[150]), .B1(entry_kind[150]), .B2(entry_kind_n[152]), .Y(counted[50]));
  AO32x1_ASAP7_75t_R counted51 (.A1(entry_kind[155]), .A2(entry_kind_n[154]), .A3(entry_kind_n[153]), .B1(entry_kind[153]), .B2(entry_kind_n[155]), .Y(counted[51]));
  AO32x1_ASAP7_75t_R counted52 (.A1(entry_kind[158]), .A2(entry_kind_n[157]), .A3(entry_kind_n[156]), .B1(entry_kind[156]), .B2(entry_kind_n[158]), .Y(counted[52]));
  AO32x1_ASAP7_75t_R counted53 (.A1(entry_kind[161]), .A2(entry_kind_n[160]), .A3(entry_kind_n[159]), .B1(entry_kind[159]), .B2(entry_kind_n[161]), .Y(counted[53]));
  AO32x1_ASAP7_75t_R counted54 (.A1(entry_kind[164]), .A2(entry_kind_n[163]), .A3(entry_kind_n[162]), .B1(entry_kind[162]), .B2(entry_kind_n[164]), .Y(counted[54]));
  AO32x1_ASAP7_75t_R counted55 (.A1(entry_kind[167]), .A2(entry_kind_n[166]), .A3(entry_kind_n[165]), .B1(entry_kind[165]), .B2(entry_kind_n[167]), .Y(counted[55]));
  AO32x1_ASAP7_75t_R counted56 (.A1(entry_kind[170]), .A2(entry_kind_n[169]), .A3(entry_kind_n[168]), .B1(entry_kind[168]), .B2(entry_kind_n[170]), .Y(counted[56]));
  AO32x1_ASAP7_75t_R counted57 (.A1(entry_kind[173]), .A2(entry_kind_n[172]), .A3(entry_kind_n[171]), .B1(entry_kind[171]), .B2(entry_kind_n[173]), .Y(counted[57]));
  AO32x1_ASAP7_75t_R counted58 (.A1(entry_kind[176]), .A2(entry_kind_n[175]), .A3(entry_kind_n[174]), .B1(entry_kind[174]), .B2(entry_kind_n[176]), .Y(counted[58]));
  AO32x1_ASAP7_75t_R counted59 (.A1(entry_kind[179]), .A2(entry_kind_n[178]), .A3(entry_kind_n[177]), .B1(entry_kind[177]), .B2(entry_kind_n[179]), .Y(counted[59]));
  AO32x1_ASAP7_75t_R counted60 (.A1(entry_kind[182]), .A2(entry_kind_n[181]), .A3(entry_kind_n[180]), .B1(entry_kind[180]), .B2(entry_kind_n[182]), .Y(counted[60]));
  AO32x1_ASAP7_75t_R counted61 (.A1(entry_kind[185]), .A2(entry_kind_n[184]), .A3(entry_kind_n[183]), .B1(entry_kind[183]), .B2(entry_kind_n[185]), .Y(counted[61]));
  AO32x1_ASAP7_75t_R counted62 (.A1(entry_kind[188]), .A2(entry_kind_n[187]), .A3(entry_kind_n[186]), .B1(entry_kind[186]), .B2(entry_kind_n[188]), .Y(counted[62]));
  AO32x1_ASAP7_75t_R counted63 (.A1(entry_kind[191]), .A2(entry_kind_n[190]), .A3(entry_kind_n[189]), .B1(entry_kind[189]), .B2(entry_kind_n[191]), .Y(counted[63]));
  AND2x2_ASAP7_75t_R waiting0 (.A(open[0]), .B(counted[0]), .Y(waiting_built[0]));
  AND2x2_ASAP7_75t_R waiting1 (.A(open[1]), .B(counted[1]), .Y(waiting_built[1]));
  AND2x2_ASAP7_75t_R waiting2 (.A(open[2]), .B(counted[2]), .Y(waiting_built[2]));
  AND2x2_ASAP7_75t_R waiting3 (.A(open[3]), .B(counted[3]), .Y(waiting_built[3]));
  AND2x2_ASAP7_75t_R waiting4 (.A(open[4]), .B(counted[4]), .Y(waiting_built[4]));
  AND2x2_ASAP7_75t_R waiting5 (.A(open[5]), .B(counted[5]), .Y(waiting_built[5]));
  AND2x2_ASAP7_75t_R waiting6 (.A(open[6]), .B(counted[6]), .Y(waiting_built[6]));
  AND2x2_ASAP7_75t_R waiting7 (.A(open[7]), .B(counted[7]), .Y(waiting_built[7]));
  AND2x2_ASAP7_75t_R waiting8 (.A(open[8]), .B(counted[8]), .Y(waiting_built[8]));
  AND2x2_ASAP7_75t_R waiting9 (.A(open[9]), .B(counted[9]), .Y(waiting_built[9]));
  AND2x2_ASAP7_75t_R waiting10 (.A(open[10]), .B(counted[10]), .Y(waiting_built[10]));
  AND2x2_ASAP7_75t_R waiting11 (.A(open[11]), .B(counted[11]), .Y(waiting_built[11]));
  AND2x2_ASAP7_75t_R waiting12 (.A(open[12]), .B(counted[12]), .Y(waiting_built[12]));
  AND2x2_ASAP7_75t_R waiting13 (.A(open[13]), .B(counted[13]), .Y(waiting_built[13]));
  AND2x2_ASAP7_75t_R waiting14 (.A(open[14]), .B(counted[14]), .Y(waiting_built[14]));
  AND2x2_ASAP7_75t_R waiting15 (.A(open[15]), .B(counted[15]), .Y(waiting_built[15]));
  AND2x2_ASAP7_75t_R waiting16 (.A(open[16]), .B(counted[16]), .Y(waiting_built[16]));
  AND2x2_ASAP7_75t_R waiting17 (.A(open[17]), .B(counted[17]), .Y(waiting_built[17]));
  AND2x2_ASAP7_75t_R waiting18 (.A(open[18]), .B(counted[18]), .Y(waiting_built[18]));
  AND2x2_ASAP7_75t_R waiting19 (.A(open[19]), .B(counted[19]), .Y(waiting_built[19]));
  AND2x2_ASAP7_75t_R waiting20 (.A(open[20]), .B(counted[20]), .Y(waiting_built[20]));
  AND2x2_ASAP7_75t_R waiting21 (.A(open[21]), .B(counted[21]), .Y(waiting_built[21]));
  AND2x2_ASAP7_75t_R waiting22 (.A(open[22]), .B(counted[22]), .Y(waiting_built[22]));
  AND2x2_ASAP7_75t_R waiting23 (.A(open[23]), .B(counted[23]), .Y(waiting_built[23]));
  AND2x2_ASAP7_75t_R waiting24 (.A(open[24]), .B(counted[24]), .Y(waiting_built[24]));
  AND2x2_ASAP7_75t_R waiting25 (.A(open[25]), .B(counted[25]), .Y(waiting_built[25]));
  AND2x2_ASAP7_75t_R waiting26 (.A(open[26]), .B(counted[26]), .Y(waiting_built[26]));
  AND2x2_ASAP7_75t_R waiting27 (.A(open[27]), .B(counted[27]), .Y(waiting_built[27]));
  AND2x2_ASAP7_75t_R waiting28 (.A(open[28]), .B(counted[28]), .Y(waiting_built[28]));
  AND2x2_ASAP7_75t_R waiting29 (.A(open[29]), .B(counted[29]), .Y(waiting_built[29]));
  AND2x2_ASAP7_75t_R waiting30 (.A(open[30]), .B(counted[30]), .Y(waiting_built[30]));
  AND2x2_ASAP7_75t_R waiting31 (.A(open[31]), .B(counted[31]), .Y(waiting_built[31]));
  AND2x2_ASAP7_75t_R waiting32 (.A(open[32]), .B(counted[32]), .Y(waiting_built[32]));
  AND2x2_ASAP7_75t_R waiting33 (.A(open[33]), .B(counted[33]), .Y(waiting_built[33]));
  AND2x2_ASAP7_75t_R waiting34 (.A(open[34]), .B(counted[34]), .Y(waiting_built[34]));
  AND2x2_ASAP7_75t_R waiting35 (.A(open[35]), .B(counted[35]), .Y(waiting_built[35]));
  AND2x2_ASAP7_75t_R waiting36 (.A(open[36]), .B(counted[36]), .Y(waiting_built[36]));
  AND2x2_ASAP7_75t_R waiting37 (.A(open[37]), .B(counted[37]), .Y(waiting_built[37]));
  AND2x2_ASAP7_75t_R waiting38 (.A(open[38]), .B(counted[38]), .Y(waiting_built[38]));
  AND2x2_ASAP7_75t_R waiting39 (.A(open[39]), .B(counted[39]), .Y(waiting_built[39]));
  AND2x2_ASAP7_75t_R waiting40 (.A(open[40]), .B(counted[40]), .Y(waiting_built[40]));
  AND2x2_ASAP7_75t_R waiting41 (.A(open[41]), .B(counted[41]), .Y(waiting_built[41]));
  AND2x2_ASAP7_75t_R waiting42 (.A(open[42]), .B(counted[42]), .Y(waiting_built[42]));
  AND2x2_ASAP7_75t_R waiting43 (.A(open[43]), .B(counted[43]), .Y(waiting_built[43]));
  AND2x2_ASAP7_75t_R waiting44 (.A(open[44]), .B(counted[44]), .Y(waiting_built[44]));
  AND2x2_ASAP7_75t_R waiting45 (.A(open[45]), .B(counted[45]), .Y(waiting_built[45]));
  AND2x2_ASAP7_75t_R waiting46 (.A(open[46]), .B(counted[46]), .Y(waiting_built[46]));
  AND2x2_ASAP7_75t_R waiting47 (.A(open[47]), .B(counted[47]), .Y(waiting_built[47]));
  AND2x2_ASAP7_75t_R waiting48 (.A(open[48]), .B(counted[48]), .Y(waiting_built[48]));
  AND2x2_ASAP7_75t_R waiting49 (.A(open[49]), .B(counted[49]), .Y(waiting_built[49]));
  AND2x2_ASAP7_75t_R waiting50 (.A(open[50]), .B(counted[50]), .Y(waiting_built[50]));
  AND2x2_ASAP7_75t_R waiting51 (.A(open[51]), .B(counted[51]), .Y(waiting_built[51]));
  AND2x2_ASAP7_75t_R waiting52 (.A(open[52]), .B(counted[52]), .Y(waiting_built[52]));
  AND2x2_ASAP7_75t_R waiting53 (.A(open[53]), .B(counted[53]), .Y(waiting_built[53]));
  AND2x2_ASAP7_75t_R waiting54 (.A(open[54]), .B(counted[54]), .Y(waiting_built[54]));
  AND2x2_ASAP7_75t_R waiting55 (.A(open[55]), .B(counted[55]), .Y(waiting_built[55]));
  AND2x2_ASAP7_75t_R waiting56 (.A(open[56]), .B(counted[56]), .Y(waiting_built[56]));
  AND2x2_ASAP7_75t_R waiting57 (.A(open[57]), .B(counted[57]), .Y(waiting_built[57]));
  AND2x2_ASAP7_75t_R waiting58 (.A(open[58]), .B(counted[58]), .Y(waiting_built[58]));
  AND2x2_ASAP7_75t_R waiting59 (.A(open[59]), .B(counted[59]), .Y(waiting_built[59]));
  AND2x2_ASAP7_75t_R waiting60 (.A(open[60]), .B(counted[60]), .Y(waiting_built[60]));
  AND2x2_ASAP7_75t_R waiting61 (.A(open[61]), .B(counted[61]), .Y(waiting_built[61]));
  AND2x2_ASAP7_75t_R waiting62 (.A(open[62]), .B(counted[62]), .Y(waiting_built[62]));
  AND2x2_ASAP7_75t_R waiting63 (.A(open[63]), .B(counted[63]), .Y(waiting_built[63]));

  // ACK MATCH OF ENTRY 39
  // The base keeps no net of this entry's match, so it is formed again from the entry's four
  // channel hit registers.
  AND4x1_ASAP7_75t_R any_hit39 (.A(hit_n[156]), .B(hit_n[157]), .C(hit_n[158]), .D(hit_n[159]), .Y(any_hit_built_n[39]));

  // STRAY ACKS
  // An entry's ack is unexpected when the entry waits for none.
  OAI22x1_ASAP7_75t_R pair0 (.A1(any_hit_n[0]), .A2(waiting[0]), .B1(any_hit_n[1]), .B2(waiting[1]), .Y(pair_stray[0]));
  OAI22x1_ASAP7_75t_R pair1 (.A1(any_hit_n[2]), .A2(waiting[2]), .B1(any_hit_n[3]), .B2(waiting[3]), .Y(pair_stray[1]));
  OAI22x1_ASAP7_75t_R pair2 (.A1(any_hit_n[4]), .A2(waiting[4]), .B1(any_hit_n[5]), .B2(waiting[5]), .Y(pair_stray[2]));
  OAI22x1_ASAP7_75t_R pair3 (.A1(any_hit_n[6]), .A2(waiting[6]), .B1(any_hit_n[7]), .B2(waiting[7]), .Y(pair_stray[3]));
  OAI22x1_ASAP7_75t_R pair4 (.A1(any_hit_n[8]), .A2(waiting[8]), .B1(any_hit_n[9]), .B2(waiting[9]), .Y(pair_stray[4]));
  OAI22x1_ASAP7_75t_R pair5 (.A1(any_hit_n[10]), .A2(waiting[10]), .B1(any_hit_n[11]), .B2(waiting[11]), .Y(pair_stray[5]));
  OAI22x1_ASAP7_75t_R pair6 (.A1(any_hit_n[12]), .A2(waiting[12]), .B1(any_hit_n[13]), .B2(waiting[13]), .Y(pair_stray[6]));
  OAI22x1_ASAP7_75t_R pair7 (.A1(any_hit_n[14]), .A2(waiting[14]), .B1(any_hit_n[15]), .B2(waiting[15]), .Y(pair_stray[7]));
  OAI22x1_ASAP7_75t_R pair8 (.A1(any_hit_n[16]), .A2(waiting[16]), .B1(any_hit_n[17]), .B2(waiting[17]), .Y(pair_stray[8]));
  OAI22x1_ASAP7_75t_R pair9 (.A1(any_hit_n[18]), .A2(waiting[18]), .B1(any_hit_n[19]), .B2(waiting[19]), .Y(pair_stray[9]));
  OAI22x1_ASAP7_75t_R pair10 (.A1(any_hit_n[20]), .A2(waiting[20]), .B1(any_hit_n[21]), .B2(waiting[21]), .Y(pair_stray[10]));
  OAI22x1_ASAP7_75t_R pair11 (.A1(any_hit_n[22]), .A2(waiting[22]), .B1(any_hit_n[23]), .B2(waiting[23]), .Y(pair_stray[11]));
  OAI22x1_ASAP7_75t_R pair12 (.A1(any_hit_n[24]), .A2(waiting[24]), .B1(any_hit_n[25]), .B2(waiting[25]), .Y(pair_stray[12]));
  OAI22x1_ASAP7_75t_R pair13 (.A1(any_hit_n[26]), .A2(waiting[26]), .B1(any_hit_n[27]), .B2(waiting[27]), .Y(pair_stray[13]));
  OAI22x1_ASAP7_75t_R pair14 (.A1(any_hit_n[28]), .A2(waiting[28]), .B1(any_hit_n[29]), .B2(waiting[29]), .Y(pair_stray[14]));
  OAI22x1_ASAP7_75t_R pair15 (.A1(any_hit_n[30]), .A2(waiting[30]), .B1(any_hit_n[31]), .B2(waiting[31]), .Y(pair_stray[15]));
  OAI22x1_ASAP7_75t_R pair16 (.A1(any_hit_n[32]), .A2(waiting[32]), .B1(any_hit_n[33]), .B2(waiting[33]), .Y(pair_stray[16]));
  OAI22x1_ASAP7_75t_R pair17 (.A1(any_hit_n[34]), .A2(waiting[34]), .B1(any_hit_n[35]), .B2(waiting[35]), .Y(pair_stray[17]));
  OAI22x1_ASAP7_75t_R pair18 (.A1(any_hit_n[36]), .A2(waiting[36]), .B1(any_hit_n[37]), .B2(waiting[37]), .Y(pair_stray[18]));
  OAI22x1_ASAP7_75t_R pair19 (.A1(any_hit_n[38]), .A2(waiting[38]), .B1(any_hit_n[39]), .B2(waiting[39]), .Y(pair_stray[19]));
  OAI22x1_ASAP7_75t_R pair20 (.A1(any_hit_n[40]), .A2(waiting[40]), .B1(any_hit_n[41]), .B2(waiting[41]), .Y(pair_stray[20]));
  OAI22x1_ASAP7_75t_R pair21 (.A1(any_hit_n[42]), .A2(waiting[42]), .B1(any_hit_n[43]), .B2(waiting[43]), .Y(pair_stray[21]));
  OAI22x1_ASAP7_75t_R pair22 (.A1(any_hit_n[44]), .A2(waiting[44]), .B1(any_hit_n[45]), .B2(waiting[45]), .Y(pair_stray[22]));
  OAI22x1_ASAP7_75t_R pair23 (.A1(any_hit_n[46]), .A2(waiting[46]), .B1(any_hit_n[47]), .B2(waiting[47]), .Y(pair_stray[23]));
  OAI22x1_ASAP7_75t_R pair24 (.A1(any_hit_n[48]), .A2(waiting[48]), .B1(any_hit_n[49]), .B2(waiting[49]), .Y(pair_stray[24]));
  OAI22x1_ASAP7_75t_R pair25 (.A1(any_hit_n[50]), .A2(waiting[50]), .B1(any_hit_n[51]), .B2(waiting[51]), .Y(pair_stray[25]));
  OAI22x1_ASAP7_75t_R pair26 (.A1(any_hit_n[52]), .A2(waiting[52]), .B1(any_hit_n[53]), .B2(waiting[53]), .Y(pair_stray[26]));
  OAI22x1_ASAP7_75t_R pair27 (.A1(any_hit_n[54]), .A2(waiting[54]), .B1(any_hit_n[55]), .B2(waiting[55]), .Y(pair_stray[27]));
  OAI22x1_ASAP7_75t_R pair28 (.A1(any_hit_n[56]), .A2(waiting[56]), .B1(any_hit_n[57]), .B2(waiting[57]), .Y(pair_stray[28]));
  OAI22x1_ASAP7_75t_R pair29 (.A1(any_hit_n[58]), .A2(waiting[58]), .B1(any_hit_n[59]), .B2(waiting[59]), .Y(pair_stray[29]));
  OAI22x1_ASAP7_75t_R pair30 (.A1(any_hit_n[60]), .A2(waiting[60]), .B1(any_hit_n[61]), .B2(waiting[61]), .Y(pair_stray[30]));
  OAI22x1_ASAP7_75t_R pair31 (.A1(any_hit_n[62]), .A2(waiting[62]), .B1(any_hit_n[63]), .B2(waiting[63]), .Y(pair_stray[31]));
  OR4x2_ASAP7_75t_R group0 (.A(pair_stray[0]), .B(pair_stray[1]), .C(pair_stray[2]), .D(pair_stray[3]), .Y(group_stray[0]));
  OR4x2_ASAP7_75t_R group1 (.A(pair_stray[4]), .B(pair_stray[5]), .C(pair_stray[6]), .D(pair_stray[7]), .Y(group_stray[1]));
  OR4x2_ASAP7_75t_R group2 (.A(pair_stray[8]), .B(pair_stray[9]), .C(pair_stray[10]), .D(pair_stray[11]), .Y(group_stray[2]));
  OR4x2_ASAP7_75t_R group3 (.A(pair_stray[12]), .B(pair_stray[13]), .C(pair_stray[14]), .D(pair_stray[15]), .Y(group_stray[3]));
  OR4x2_ASAP7_75t_R group4 (.A(pair_stray[16]), .B(pair_stray[17]), .C(pair_stray[18]), .D(pair_stray[19]), .Y(group_stray[4]));
  OR4x2_ASAP7_75t_R group5 (.A(pair_stray[20]), .B(pair_stray[21]), .C(pair_stray[22]), .D(pair_stray[23]), .Y(group_stray[5]));
  OR4x2_ASAP7_75t_R group6 (.A(pair_stray[24]), .B(pair_stray[25]), .C(pair_stray[26]), .D(pair_stray[27]), .Y(group_stray[6]));
  OR4x2_ASAP7_75t_R group7 (.A(pair_stray[28]), .B(pair_stray[29]), .C(pair_stray[30]), .D(pair_stray[31]), .Y(group_stray[7]));
  OR4x2_ASAP7_75t_R half0 (.A(group_stray[0]), .B(group_stray[1]), .C(group_stray[2]), .D(group_stray[3]), .Y(half_stray[0]));
  OR4x2_ASAP7_75t_R half1 (.A(group_stray[4]), .B(group_stray[5]), .C(group_stray[6]), .D(group_stray[7]), .Y(half_stray[1]));
  NOR2x1_ASAP7_75t_R stray (.A(half_stray[0]), .B(half_stray[1]), .Y(stray_n));

  // CLEAR
  // Bit 1 of a write to the status register clears the bit, as bit 0 clears the fabric error.
  SDFHx1_ASAP7_75t_R clear_bit (.D(cfg_data[0]), .CLK(clock), .SE(scan_en), .QN(clear_n));
  INVx1_ASAP7_75t_R clear_inv (.A(clear_n), .Y(clear));
  AND4x1_ASAP7_75t_R status (.A(access_reg_n[0]), .B(access_reg_n[1]), .C(access_reg_n[2]), .D(access_reg_n[3]), .Y(status));
  AND3x1_ASAP7_75t_R status_write (.A(access[0]), .B(access_write[0]), .C(status), .Y(status_write));
  NAND2x1_ASAP7_75t_R clear_stray (.A(status_write), .B(clear), .Y(clear_stray_n));

  // STICKY BIT
  SDFHx1_ASAP7_75t_R seen_bit (.D(seen_next), .CLK(clock), .SE(scan_en), .QN(seen_n));
  NAND2x1_ASAP7_75t_R keep_bit (.A(stray_n), .B(seen_n), .Y(keep));
  AND3x1_ASAP7_75t_R next (.A(reset_n[0]), .B(clear_stray_n), .C(keep), .Y(seen_next));

  // READ PATH
  // The status register reads the bit, and a write that clears it reads it clear.
  INVx1_ASAP7_75t_R seen_inv (.A(seen_n), .Y(seen));
  NAND3x1_ASAP7_75t_R select (.A(status), .B(seen), .C(clear_stray_n), .Y(select_n));
  AND2x2_ASAP7_75t_R reply (.A(reply_value_n[0]), .B(select_n), .Y(reply_n[0]));
endmodule
