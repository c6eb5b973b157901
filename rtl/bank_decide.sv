// Outcome of one directory pass and the new contents of its set.
module bank_decide
  import dir_pkg::*;
#(
  parameter int WAY_COUNT = WAYS
) (
  // PASS
  input  logic [2:0]                    kind,
  input  logic [2:0]                    op,
  input  logic [CORE_W-1:0]             core,
  input  logic [TAG_W-1:0]              tag,
  input  logic                          has_txn,
  input  logic [1:0]                    grants,
  input  logic [23:0]                   grant_cores,
  input  logic                          error,

  // SET CONTENTS
  input  logic [15:0][ENTRY_DATA_W-1:0] entry,
  input  logic [15:0]                   hit,
  input  logic [15:0]                   victim_hit,
  input  logic [15:0][15:0]             same_line,   // entries i and j hold one line
  input  logic [14:0]                   plru,
  input  logic                          set_waiting, // requests of this set wait for the bank
  input  logic                          waiter_replay, // this replay is of such a request
  input  logic                          spare_entry,   // the request holds one of the bank's spare entries

  // BANK STATE
  input  logic [15:0]                   way_disable,
  input  logic                          evict_busy,

  // RESPONSE RECORD
  output logic                          rsp_valid,
  output logic [3:0]                    rsp_type,
  output logic [2:0]                    rsp_count,
  output logic [31:0]                   rsp_cores,
  output logic                          rsp_version, // rsp_data carries the pass's data

  // TRACKER MESSAGE OR RELEASE
  output logic                          msg_valid,
  output logic [3:0]                    msg_kind,
  output logic                          msg_has_txn,
  output logic                          msg_recall,
  output logic [3:0]                    msg_granted,
  output logic [TAG_W-1:0]              msg_victim_tag,
  output logic [127:0]                  msg_set_low,
  output logic [15:0]                   set_ways,    // entries that form the message's set
  output logic                          set_less_requester,
  output logic                          rel_valid,
  output logic                          waits,       // stays a waiter of the bank, counted in its set
  output logic                          evicts,

  // NEW SET CONTENTS
  output logic [15:0][ENTRY_DATA_W-1:0] next_entry,
  output logic [15:0]                   write,
  output logic [15:0]                   member,      // the requested line's entries after the pass
  output logic [15:0]                   freed,
  output logic                          touch_valid,
  output logic [15:0]                   touch,
  output logic                          evict_next
);

  // ENTRY FIELDS
  logic [15:0][TAG_W-1:0] entry_tag;
  logic [15:0][2:0]       state;
  logic [15:0][3:0]       segment;
  logic [15:0][15:0]      presence;
  logic [15:0]            busy_way;
  logic [15:0]            owned_way;
  logic [15:0]            present;
  logic [15:0]            enabled;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      entry_tag[way] = entry[way][E_TAG_LSB +: TAG_W];
      state[way]     = entry[way][E_STATE_LSB +: 3];
      segment[way]   = entry[way][E_SEG_LSB +: 4];
      presence[way]  = entry[way][E_PRES_LSB +: 16];
      busy_way[way]  = state[way][2];
      owned_way[way] = state[way][1:0] == 2'b10;
      enabled[way]   = (way < WAY_COUNT) && !way_disable[way];
    end
  end

  // PASS DECODE
  logic              is_core;
  logic              is_update;
  logic              is_replay;
  logic              is_evdone;
  logic              is_request;
  logic              held;
  logic              is_rds;
  logic              is_rdx;
  logic              is_read;
  logic              is_wb;
  logic              is_evs;
  logic              bad_op;
  logic [3:0]        requester_segment;
  logic [15:0]       requester_bit;

  assign is_core           = kind == PASS_CORE;
  assign is_update         = kind == PASS_UPDATE;
  assign is_replay         = kind == PASS_REPLAY;
  assign is_evdone         = kind == PASS_EVDONE;
  assign is_request        = !is_update;
  assign held              = !is_core || has_txn;
  assign is_rds            = op == OP_RDS;
  assign is_rdx            = op == OP_RDX;
  assign is_read           = is_rds || is_rdx;
  assign is_wb             = op == OP_WB;
  assign is_evs            = op == OP_EVS;
  assign bad_op            = !(is_read || is_wb || is_evs);
  assign requester_segment = core[7:4];
  assign requester_bit     = 16'd1 << core[3:0];

  // An EVDONE pass frees the victim's entries before it decides. One in error
  // keeps them, because the matched writer still holds the data.
  logic evict_freed;
  logic evict_kept;

  assign evict_freed = is_evdone && !error;
  assign evict_kept  = is_evdone && error;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      present[way] = (state[way] != ST_INVALID) && !(evict_freed && victim_hit[way]);
    end
  end

  // LINE SUMMARY
  logic [15:0]       segment_hit;
  logic [15:0][15:0] own_bits;
  logic [15:0]       other;
  logic [15:0]       listed;
  logic [15:0]       lowest_hit;
  logic [15:0]       owner_way;
  logic              any_hit;
  logic              any_segment_hit;
  logic              line_busy;
  logic              line_owned;
  logic              requester_listed;
  logic              others;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      segment_hit[way] = hit[way] && (segment[way] == requester_segment);
      own_bits[way]    = segment_hit[way] ? requester_bit : 16'd0;
      other[way]       = |(presence[way] & ~own_bits[way]);
      listed[way]      = |(presence[way] & own_bits[way]);
      lowest_hit[way]  = hit[way] && !(|(hit & ((16'd1 << way) - 16'd1)));
    end
  end

  assign any_hit          = |hit;
  assign any_segment_hit  = |segment_hit;
  assign line_busy        = |(hit & busy_way);
  assign line_owned       = |(hit & owned_way);
  assign requester_listed = |listed;
  assign others           = |(hit & other);
  assign owner_way        = any_segment_hit ? segment_hit : lowest_hit;

  // FREE WAYS
  logic [15:0]       free;
  logic [3:0][15:0]  first_free;
  logic [3:0]        free_at_least;

  assign free = ~present & enabled;

  bank_alloc u_alloc (
    .free     (free),
    .first    (first_free),
    .at_least (free_at_least)
  );

  // VICTIM
  logic [15:0]       candidate;
  logic [15:0]       victim;
  logic              victim_found;
  logic [15:0]       victim_line;
  logic              victim_owned;

  assign candidate = present & ~busy_way & ~hit & enabled;

  bank_victim u_victim (
    .plru      (plru),
    .candidate (candidate),
    .victim    (victim),
    .found     (victim_found)
  );

  always_comb begin
    victim_line    = 16'd0;
    msg_victim_tag = '0;
    for (int way = 0; way < 16; way++) begin
      victim_line    = victim_line | (victim[way] ? same_line[way] : 16'd0);
      msg_victim_tag = msg_victim_tag | (victim[way] ? entry_tag[way] : '0);
    end
  end

  assign victim_owned = |(victim & owned_way);

  // REQUEST OUTCOME
  // Outcomes of CORE, REPLAY and EVDONE passes, one-hot once retry is applied.
  logic open_line;
  logic own_by_requester;
  logic read_shared;
  logic read_recall;
  logic read_miss;
  logic need_way;
  logic no_way;
  logic no_candidate;
  logic can_evict;
  logic needs_entry;
  logic retry;

  // While requests of the set wait for the bank or an eviction, a read of the
  // set whose line is not busy waits behind them, unless it is one of them or
  // the request of an EVDONE. A read of a busy line waits behind the line's
  // transaction in every case, and moves behind the bank's list when it ends.
  logic held_back;

  assign held_back        = set_waiting && is_read && !line_busy && (is_core || (is_replay && !waiter_replay));
  assign open_line        = is_request && !line_busy && !held_back;
  assign own_by_requester = line_owned && requester_listed;
  assign read_shared      = open_line && is_rds && any_hit && !line_owned;
  assign read_recall      = open_line && is_rds && line_owned && !requester_listed;
  assign read_miss        = open_line && is_read && !any_hit;
  assign need_way         = !any_segment_hit && (read_miss || read_shared || read_recall);
  assign no_way           = need_way && !free_at_least[0];

  // A set whose every way is disabled or the line's own can never give one.
  assign no_candidate     = need_way && !(|(enabled & ~hit));
  assign can_evict        = victim_found && !(evict_busy && !is_evdone);

  logic out_grant_s;
  logic out_grant_x;
  logic out_take;
  logic out_evs_clear;
  logic out_evs_ack;
  logic out_bad;
  logic out_retry;
  logic out_refuse;
  logic want_defer;
  logic want_miss;
  logic want_inval;
  logic want_wb;
  logic want_evict;
  logic want_wait;
  logic out_defer;
  logic out_wb_match;
  logic out_miss;
  logic out_inval;
  logic out_wb;
  logic out_evict;
  logic out_wait;

  assign out_grant_s   = read_shared && !no_way;
  assign out_grant_x   = open_line && is_read && own_by_requester;
  assign out_take      = open_line && is_rdx && any_hit && !line_owned && !others;
  assign out_evs_clear = open_line && is_evs && any_hit;
  assign out_evs_ack   = is_request && is_evs && !(open_line && any_hit);
  assign out_bad       = is_request && bad_op;
  assign want_defer    = is_request && line_busy && is_read;
  assign want_miss     = read_miss && !no_way;
  assign want_inval    = (read_recall && !no_way) || (open_line && is_rdx && !own_by_requester && (line_owned || others));
  assign want_wb       = open_line && is_wb;
  assign want_evict    = no_way && can_evict;
  assign want_wait     = (no_way && !can_evict && !no_candidate) || (is_request && held_back);
  assign out_refuse    = no_candidate;
  assign needs_entry   = want_defer || want_miss || want_inval || want_wb || want_evict || want_wait;
  assign retry         = (!held && needs_entry) || (is_core && spare_entry && (want_defer || want_wait));
  assign out_retry     = retry;
  assign out_defer     = want_defer && !retry;
  assign out_wb_match  = is_request && line_busy && is_wb;
  assign out_miss      = want_miss && !retry;
  assign out_inval     = want_inval && !retry;
  assign out_wb        = want_wb && !retry;
  assign out_evict     = want_evict && !retry;
  assign out_wait      = want_wait && !retry;

  // UPDATE OUTCOME
  // The final update of a listed owner's writeback frees its entry, or after
  // an error response gives it back as owned.
  logic update_error;
  logic update_x;
  logic update_s;
  logic update_wb;

  assign update_error = is_update && error && !is_wb;
  assign update_x     = is_update && !error && is_rdx;
  assign update_s     = is_update && !error && !is_rdx && !is_wb;
  assign update_wb    = is_update && is_wb;

  // GRANTEES OF A SHARED UPDATE
  // Grantee 0 is the requester. A grantee shares the entry of its segment, or
  // the new entry of an earlier grantee in its segment, or needs a free way.
  logic [3:0]             grantee_valid;
  logic [3:0][CORE_W-1:0] grantee_core;
  logic [3:0][3:0]        grantee_segment;
  logic [3:0][15:0]       grantee_bit;
  logic [3:0]             grantee_exist;
  logic [3:0]             grantee_follows;
  logic [3:0]             grantee_need;
  logic [3:0][1:0]        grantee_slot;
  logic [3:0]             grantee_placed;
  logic [3:0]             grantee_shares;
  logic [3:0]             granted;
  logic [3:0][15:0]       grantee_presence;
  logic [15:0][15:0]      add_bits;

  always_comb begin
    for (int grantee = 0; grantee < 4; grantee++) begin
      if (grantee == 0) begin
        grantee_valid[grantee] = 1'b1;
        grantee_core[grantee]  = core;
      end else begin
        grantee_valid[grantee] = 2'(grantee) <= grants;
        grantee_core[grantee]  = grant_cores[8 * grantee - 8 +: 8];
      end
      grantee_segment[grantee] = grantee_core[grantee][7:4];
      grantee_bit[grantee]     = 16'd1 << grantee_core[grantee][3:0];
      grantee_exist[grantee]   = 1'b0;
      for (int way = 0; way < 16; way++) begin
        grantee_exist[grantee] = grantee_exist[grantee] || (hit[way] && segment[way] == grantee_segment[grantee]);
      end
    end
  end

  always_comb begin
    for (int grantee = 0; grantee < 4; grantee++) begin
      grantee_follows[grantee]      = 1'b0;
      grantee_shares[grantee]   = 1'b0;
      grantee_presence[grantee] = 16'd0;
      for (int earlier = 0; earlier < grantee; earlier++) begin
        grantee_follows[grantee] = grantee_follows[grantee] || (grantee_valid[earlier] && grantee_segment[earlier] == grantee_segment[grantee]);
      end
      for (int other_grantee = 0; other_grantee < 4; other_grantee++) begin
        if (grantee_valid[other_grantee] && grantee_segment[other_grantee] == grantee_segment[grantee]) begin
          grantee_presence[grantee] = grantee_presence[grantee] | grantee_bit[other_grantee];
        end
      end
      grantee_need[grantee] = grantee_valid[grantee] && !grantee_exist[grantee] && !grantee_follows[grantee];
    end
    grantee_slot[0] = 2'd0;
    grantee_slot[1] = {1'b0, grantee_need[0]};
    grantee_slot[2] = {1'b0, grantee_need[0]} + {1'b0, grantee_need[1]};
    grantee_slot[3] = {1'b0, grantee_need[0]} + {1'b0, grantee_need[1]} + {1'b0, grantee_need[2]};
    for (int grantee = 0; grantee < 4; grantee++) begin
      grantee_placed[grantee] = grantee_need[grantee] && free_at_least[grantee_slot[grantee]];
    end
    for (int grantee = 0; grantee < 4; grantee++) begin
      for (int earlier = 0; earlier < grantee; earlier++) begin
        grantee_shares[grantee] = grantee_shares[grantee] || (grantee_placed[earlier] && grantee_segment[earlier] == grantee_segment[grantee]);
      end
      granted[grantee] = grantee_valid[grantee] && (grantee_exist[grantee] || grantee_placed[grantee] || grantee_shares[grantee]);
    end
    granted[0] = 1'b1;
  end

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      add_bits[way] = 16'd0;
      for (int grantee = 0; grantee < 4; grantee++) begin
        if (grantee_valid[grantee] && grantee_segment[grantee] == segment[way]) begin
          add_bits[way] = add_bits[way] | grantee_bit[grantee];
        end
      end
    end
  end

  // ALLOCATION
  // The requester's new entry takes the first free way. A shared update places
  // its other grantees in the next free ways.
  logic              requester_alloc;
  logic [2:0]        requester_alloc_state;
  logic [15:0]       requester_alloc_presence;
  logic [15:0]       alloc;
  logic [15:0][2:0]  alloc_state;
  logic [15:0][3:0]  alloc_segment;
  logic [15:0][15:0] alloc_presence;

  assign requester_alloc          = (need_way && (out_miss || out_inval || out_grant_s)) || (update_s && !any_segment_hit) || (update_x && !any_hit);
  assign requester_alloc_state    = (out_miss || out_inval) ? ST_BUSY_NEW : (update_x ? ST_OWNED : ST_SHARED);
  assign requester_alloc_presence = update_s ? grantee_presence[0] : requester_bit;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      alloc[way]          = requester_alloc && first_free[0][way];
      alloc_state[way]    = requester_alloc_state;
      alloc_segment[way]  = requester_segment;
      alloc_presence[way] = requester_alloc_presence;
      for (int grantee = 1; grantee < 4; grantee++) begin
        if (update_s && grantee_need[grantee] && grantee_placed[grantee] && first_free[grantee_slot[grantee]][way]) begin
          alloc[way]          = 1'b1;
          alloc_state[way]    = ST_SHARED;
          alloc_segment[way]  = grantee_segment[grantee];
          alloc_presence[way] = grantee_presence[grantee];
        end
      end
    end
  end

  // ENTRY CHANGES
  logic              make_owner;
  logic              line_update;
  logic [15:0]       owner_here;
  logic [15:0][2:0]  next_state;
  logic [15:0][3:0]  next_segment;
  logic [15:0][15:0] next_presence;

  assign make_owner  = out_take || update_x;
  assign line_update = out_grant_s || out_take || out_miss || out_inval || (out_wb && own_by_requester) || out_evs_clear || is_update;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      owner_here[way] = make_owner && hit[way] && owner_way[way];
      freed[way] = (evict_freed && victim_hit[way])
                || (hit[way] && make_owner && !owner_way[way])
                || (update_wb && !error && listed[way])
                || (hit[way] && out_evs_clear && !other[way])
                || (hit[way] && update_error && (!other[way] || state[way][1:0] == 2'b00));
      member[way] = (hit[way] && !freed[way]) || alloc[way];
      write[way]  = (line_update && (hit[way] || alloc[way]))
                 || (out_evict && victim_line[way])
                 || (is_evdone && victim_hit[way]);

      if (alloc[way]) begin
        next_state[way] = alloc_state[way];
      end else if (owner_here[way]) begin
        next_state[way] = ST_OWNED;
      end else if (hit[way] && update_s) begin
        next_state[way] = ST_SHARED;
      end else if ((hit[way] && (update_error || update_wb)) || (evict_kept && victim_hit[way])) begin
        next_state[way] = {1'b0, state[way][1:0]};
      end else if ((hit[way] && (out_inval || (out_wb && own_by_requester))) || (victim_line[way] && out_evict)) begin
        next_state[way] = {1'b1, state[way][1:0]};
      end else begin
        next_state[way] = state[way];
      end

      if (alloc[way]) begin
        next_segment[way] = alloc_segment[way];
      end else if (owner_here[way]) begin
        next_segment[way] = requester_segment;
      end else begin
        next_segment[way] = segment[way];
      end

      if (alloc[way]) begin
        next_presence[way] = alloc_presence[way];
      end else if (owner_here[way]) begin
        next_presence[way] = requester_bit;
      end else if (hit[way] && out_grant_s) begin
        next_presence[way] = presence[way] | own_bits[way];
      end else if (hit[way] && update_s) begin
        next_presence[way] = presence[way] | add_bits[way];
      end else if (hit[way] && (out_evs_clear || update_error)) begin
        next_presence[way] = presence[way] & ~own_bits[way];
      end else begin
        next_presence[way] = presence[way];
      end

      next_entry[way] = entry[way];
      next_entry[way][E_TAG_LSB +: TAG_W] = alloc[way] ? tag : entry_tag[way];
      next_entry[way][E_STATE_LSB +: 3]   = next_state[way];
      next_entry[way][E_SEG_LSB +: 4]     = next_segment[way];
      next_entry[way][E_PRES_LSB +: 16]   = next_presence[way];
      if (alloc[way]) begin
        next_entry[way][ENTRY_DATA_W-1:E_LINKV_BIT] = '0;
      end
      if (freed[way] && !alloc[way]) begin
        next_entry[way] = '0;
      end
    end
  end

  // PSEUDO-LRU TOUCH
  assign touch_valid = out_grant_s || out_grant_x || out_take || out_miss || out_inval || update_s || update_x;
  assign touch       = any_segment_hit ? segment_hit : (requester_alloc ? first_free[0] : lowest_hit);

  // EVICTION ENTRY
  assign evict_next = (evict_busy && !is_evdone) || out_evict;

  // RESPONSE RECORD
  logic completed;
  logic [2:0] grant_count;
  logic [31:0] grant_list;

  assign completed = out_grant_s || out_grant_x || out_take || out_evs_clear || out_evs_ack || out_bad || out_retry || out_refuse;

  always_comb begin
    grant_count = 3'd0;
    grant_list  = 32'd0;
    for (int grantee = 0; grantee < 4; grantee++) begin
      if (granted[grantee]) begin
        // Shift and mask, not a part-select at a variable position: one mutant flow read that
        // form unshifted, and every reader reads this one alike.
        grant_list = (grant_list & ~(32'hff << (8 * grant_count[1:0])))
                   | (32'(grantee_core[grantee]) << (8 * grant_count[1:0]));
        grant_count = grant_count + 3'd1;
      end
    end
  end

  always_comb begin
    if (update_s) begin
      rsp_type = RSP_GNT_S;
    end else if (update_x) begin
      rsp_type = RSP_GNT_X;
    end else if (update_error || out_bad || (update_wb && error)) begin
      rsp_type = RSP_ERR;
    end else if (update_wb) begin
      rsp_type = RSP_WB_ACK;
    end else if (out_retry || out_refuse) begin
      rsp_type = RSP_RETRY;
    end else if (out_grant_s) begin
      rsp_type = RSP_GNT_S;
    end else if (out_grant_x || out_take) begin
      rsp_type = RSP_GNT_X;
    end else begin
      rsp_type = RSP_EVS_ACK;
    end
  end

  assign rsp_valid   = completed || is_update;
  assign rsp_count   = update_s ? grant_count : 3'd1;
  assign rsp_cores   = update_s ? grant_list : {24'd0, core};
  assign rsp_version = update_s || update_x;

  // TRACKER MESSAGE
  always_comb begin
    if (out_miss) begin
      msg_kind = MSG_MISS;
    end else if (out_inval) begin
      msg_kind = MSG_INVAL;
    end else if (out_wb) begin
      msg_kind = MSG_WB;
    end else if (out_wb_match) begin
      msg_kind = MSG_WB_MATCH;
    end else if (out_defer) begin
      msg_kind = MSG_DEFER;
    end else if (out_evict) begin
      msg_kind = MSG_EVICT;
    end else if (out_wait) begin
      msg_kind = MSG_WAIT;
    end else begin
      msg_kind = MSG_DONE;
    end
  end

  assign msg_valid          = !is_core || !completed;
  assign rel_valid          = is_core && completed;
  assign waits              = out_wait || (out_defer && waiter_replay);
  assign evicts             = out_evict;
  assign msg_has_txn        = held;
  assign msg_recall         = no_way ? victim_owned : (is_wb ? own_by_requester : line_owned);
  assign msg_granted        = update_s ? granted : {3'b000, update_x};
  assign set_ways           = no_way ? victim_line : hit;
  assign set_less_requester = !no_way;

  // LOWER HALF OF THE SET
  // Both candidate sets are merged at once and chosen late, because the
  // victim's chain is known only after victim choice. The choice follows the
  // need for a way rather than the final outcome, to keep it shallow, so the
  // set and the recall flag are meaningful for INVAL and EVICT alone.
  logic [127:0] line_low;
  logic [127:0] victim_low;
  logic [127:0] requester_low;

  bank_sharers #(.FIRST_SEGMENT(0)) u_line_low (
    .ways     (hit),
    .segment  (segment),
    .presence (presence),
    .cores    (line_low)
  );

  bank_sharers #(.FIRST_SEGMENT(0)) u_victim_low (
    .ways     (victim_line),
    .segment  (segment),
    .presence (presence),
    .cores    (victim_low)
  );

  assign requester_low = core[7] ? 128'd0 : (128'd1 << core[6:0]);
  assign msg_set_low   = no_way ? victim_low : (line_low & ~requester_low);

endmodule
