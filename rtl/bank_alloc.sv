// First four free ways of a set, one-hot, and how many are free up to four.
module bank_alloc (
  input  logic [15:0]       free,
  output logic [3:0][15:0]  first,      // first[k]: the free way with k free ways below it
  output logic [3:0]        at_least    // at_least[k]: more than k ways are free
);

  // Counts are thermometer codes saturating at four (bit k: more than k), so
  // the prefix sums are two gate levels per step instead of adders.
  function automatic logic [3:0] add(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  function automatic logic [3:0] single(input logic value);
    return {3'b000, value};
  endfunction

  // GROUP COUNTS
  logic [3:0][3:0]  group_count;
  logic [3:0][3:0]  group_below;
  logic [15:0][3:0] inside_below;
  logic [15:0][3:0] rank;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      inside_below[4 * group]     = 4'b0000;
      inside_below[4 * group + 1] = single(free[4 * group]);
      inside_below[4 * group + 2] = add(single(free[4 * group]), single(free[4 * group + 1]));
      inside_below[4 * group + 3] = add(inside_below[4 * group + 2], single(free[4 * group + 2]));
      group_count[group]          = add(inside_below[4 * group + 2], add(single(free[4 * group + 2]), single(free[4 * group + 3])));
    end
  end

  // PREFIX OVER GROUPS
  logic [3:0] first_half;

  assign first_half  = add(group_count[0], group_count[1]);
  assign group_below = {add(first_half, group_count[2]), first_half, group_count[0], 4'b0000};
  assign at_least    = add(first_half, add(group_count[2], group_count[3]));

  // RANK OF EACH WAY
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      rank[way]     = add(group_below[way / 4], inside_below[way]);
      first[0][way] = free[way] && !rank[way][0];
      first[1][way] = free[way] && rank[way][0] && !rank[way][1];
      first[2][way] = free[way] && rank[way][1] && !rank[way][2];
      first[3][way] = free[way] && rank[way][2] && !rank[way][3];
    end
  end

endmodule
