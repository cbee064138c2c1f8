// Broadcast match and extraction select

module hsw_match_select #(
  parameter int WINDOW_ENTRIES = hsw_pkg::WINDOW_ENTRIES
) (
  input  logic                             clock,
  input  logic                             reset_n,

  // Broadcast port registers
  input  logic                             win_valid,
  input  logic [15:0]                      win_key,
  input  logic [5:0]                       win_quota,
  input  logic [2:0]                       win_warp,

  // Slot state
  input  logic [WINDOW_ENTRIES-1:0]        slot_valid,
  input  logic [WINDOW_ENTRIES-1:0][15:0]  slot_key,

  // Selected slots, applied at the fourth edge
  output logic [WINDOW_ENTRIES-1:0]        take_slot,
  output logic [2:0]                       take_slot_warp,

  // Take report port registers
  output logic                             take_valid,
  output logic [5:0]                       take_bank0,
  output logic [5:0]                       take_bank1,
  output logic [2:0]                       take_warp
);

  // Arm the checks after eight cycles of reset
  // Registers start from a random state in gate-level simulation, the reset
  // synchronizer's plain stages and the reset registers behind them too, so
  // reset can read as applied for a cycle or two before it ever was. A true
  // reset lasts longer. Only the assertions read these flags, so synthesis
  // removes them.
  logic checks_armed;
  logic [2:0] reset_cycles;

  initial begin
    checks_armed = 1'b0;
    reset_cycles = 3'd0;
  end

  always @(posedge clock) begin
    if (reset_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  localparam int GROUP_SLOTS = 8;
  localparam int GROUPS = (WINDOW_ENTRIES + GROUP_SLOTS - 1) / GROUP_SLOTS;
  localparam int PADDED_SLOTS = GROUPS * GROUP_SLOTS;

  // Add three bits
  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // Count the ones of a group with carry-save adders
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    logic [1:0] ones;
    logic [1:0] twos;
    logic [1:0] twos_again;
    first = full_add(bits[0], bits[1], bits[2]);
    second = full_add(bits[3], bits[4], bits[5]);
    third = full_add(bits[6], bits[7], 1'b0);
    ones = full_add(first[0], second[0], third[0]);
    twos = full_add(first[1], second[1], third[1]);
    twos_again = full_add(twos[0], ones[1], 1'b0);
    return {twos[1] & twos_again[1], twos[1] ^ twos_again[1], twos_again[0], ones[0]};
  endfunction

  // Limit what is left of the quota to the eight slots of a group
  function automatic logic [3:0] limit_budget(input logic signed [7:0] remaining);
    if (remaining <= 0) begin
      return 4'd0;
    end else if (remaining >= 8) begin
      return 4'd8;
    end else begin
      return 4'(remaining);
    end
  endfunction

  // Compare every slot with the winner key
  logic [PADDED_SLOTS-1:0] match;

  for (genvar i = 0; i < PADDED_SLOTS; i++) begin : g_match
    if (i < WINDOW_ENTRIES) begin : g_slot
      assign match[i] = slot_valid[i] & (slot_key[i] == win_key);
    end else begin : g_pad
      assign match[i] = 1'b0;
    end
  end

  // Register the match stage
  logic                    match_valid;
  logic [PADDED_SLOTS-1:0] match_vector;
  logic [GROUPS-1:0][3:0]  match_group_count;
  logic [5:0]              match_quota;
  logic [2:0]              match_warp;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= win_valid;
    end
  end

  always_ff @(posedge clock) begin
    match_vector <= match;
    match_quota <= win_quota;
    match_warp <= win_warp;
  end

  // Count the matches of each group of eight slots
  for (genvar g = 0; g < GROUPS; g++) begin : g_count
    always_ff @(posedge clock) begin
      match_group_count[g] <= count_ones(match[g*GROUP_SLOTS +: GROUP_SLOTS]);
    end
  end

  // Register the budget stage
  logic                    budget_valid;
  logic [PADDED_SLOTS-1:0] select;
  logic [GROUPS-1:0][2:0]  group_even;
  logic [GROUPS-1:0][2:0]  group_odd;
  logic [2:0]              budget_warp;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      budget_valid <= 1'b0;
    end else begin
      budget_valid <= match_valid;
    end
  end

  always_ff @(posedge clock) begin
    budget_warp <= match_warp;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int PREVIOUS = (g + GROUPS - 1) % GROUPS;

    // Mark the groups ahead of this one, rotating the start by one group per broadcast
    logic [GROUPS-1:0] ahead;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        ahead <= GROUPS'((1 << g) - 1);
      end else if (match_valid) begin
        ahead <= {g_group[PREVIOUS].ahead[GROUPS-2:0], g_group[PREVIOUS].ahead[GROUPS-1]};
      end
    end

    // Add the matches ahead in a balanced tree
    logic [7:0][3:0] masked;

    for (genvar h = 0; h < 8; h++) begin : g_masked
      if (h < GROUPS && h != g) begin : g_ahead
        assign masked[h] = match_group_count[h] & {4{ahead[h]}};
      end else begin : g_none
        assign masked[h] = '0;
      end
    end

    logic [3:0][4:0] pair;
    logic [1:0][5:0] quad;
    logic [6:0]      ahead_count;

    for (genvar k = 0; k < 4; k++) begin : g_pair
      assign pair[k] = 5'(masked[2*k]) + 5'(masked[2*k + 1]);
    end

    for (genvar k = 0; k < 2; k++) begin : g_quad
      assign quad[k] = 6'(pair[2*k]) + 6'(pair[2*k + 1]);
    end

    assign ahead_count = 7'(quad[0]) + 7'(quad[1]);

    // Subtract them from the quota and limit the budget to one group
    logic signed [7:0] remaining;
    logic [3:0]        budget;

    assign remaining = $signed({2'b00, match_quota}) - $signed({1'b0, ahead_count});
    assign budget = limit_budget(remaining);

    // Number each match within the group
    logic [GROUP_SLOTS-1:0]      group_match;
    logic [GROUP_SLOTS-1:0][2:0] ordinal;

    assign group_match = match_vector[g*GROUP_SLOTS +: GROUP_SLOTS];

    for (genvar k = 0; k < GROUP_SLOTS; k++) begin : g_ordinal
      assign ordinal[k] = 3'(count_ones(group_match & 8'((1 << k) - 1)));
    end

    // Count the even and odd matches among the first t matches, for every budget t
    logic [GROUP_SLOTS*3-1:0] even_ahead;
    logic [GROUP_SLOTS*3-1:0] odd_ahead;

    for (genvar t = 1; t <= GROUP_SLOTS; t++) begin : g_table
      logic [GROUP_SLOTS-1:0] first_matches;

      for (genvar k = 0; k < GROUP_SLOTS; k++) begin : g_slot
        assign first_matches[k] = group_match[k] & ({1'b0, ordinal[k]} < 4'(t));
      end

      assign even_ahead[3*(t - 1) +: 3] = 3'(count_ones(first_matches & 8'b0101_0101));
      assign odd_ahead[3*(t - 1) +: 3] = 3'(count_ones(first_matches & 8'b1010_1010));
    end

    // Register the budget stage of the group
    logic [GROUP_SLOTS-1:0]      budget_match;
    logic [3:0]                  budget_group;
    logic [GROUP_SLOTS*3-1:0]    budget_even_ahead;
    logic [GROUP_SLOTS*3-1:0]    budget_odd_ahead;

    always_ff @(posedge clock) begin
      budget_match <= group_match;
      budget_even_ahead <= even_ahead;
      budget_odd_ahead <= odd_ahead;
      budget_group <= match_valid ? budget : '0;
    end

    // Number the matches again and take those below the budget
    logic [GROUP_SLOTS-1:0][2:0] budget_ordinal;

    for (genvar k = 0; k < GROUP_SLOTS; k++) begin : g_select
      assign budget_ordinal[k] = 3'(count_ones(budget_match & 8'((1 << k) - 1)));
      assign select[g*GROUP_SLOTS + k] = budget_match[k] & ({1'b0, budget_ordinal[k]} < budget_group);
    end

    // Look up the slots taken from each bank
    logic [2:0] even;
    logic [2:0] odd;

    always_comb begin
      even = '0;
      odd = '0;
      for (int t = 1; t <= GROUP_SLOTS; t++) begin
        if (budget_group == 4'(t)) begin
          even = budget_even_ahead[3*(t - 1) +: 3];
          odd = budget_odd_ahead[3*(t - 1) +: 3];
        end
      end
    end

    assign group_even[g] = even;
    assign group_odd[g] = odd;
  end

  assign take_slot = select[WINDOW_ENTRIES-1:0];
  assign take_slot_warp = budget_warp;

  // Add the groups in a balanced tree
  logic [7:0][2:0] padded_even;
  logic [7:0][2:0] padded_odd;
  logic [3:0][3:0] quarter_even;
  logic [3:0][3:0] quarter_odd;
  logic [1:0][4:0] half_even;
  logic [1:0][4:0] half_odd;
  logic [5:0]      even_count;
  logic [5:0]      odd_count;

  assign padded_even = 24'(group_even);
  assign padded_odd = 24'(group_odd);

  for (genvar k = 0; k < 4; k++) begin : g_quarter
    assign quarter_even[k] = 4'(padded_even[2*k]) + 4'(padded_even[2*k + 1]);
    assign quarter_odd[k] = 4'(padded_odd[2*k]) + 4'(padded_odd[2*k + 1]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_half
    assign half_even[k] = 5'(quarter_even[2*k]) + 5'(quarter_even[2*k + 1]);
    assign half_odd[k] = 5'(quarter_odd[2*k]) + 5'(quarter_odd[2*k + 1]);
  end

  assign even_count = 6'(half_even[0]) + 6'(half_even[1]);
  assign odd_count = 6'(half_odd[0]) + 6'(half_odd[1]);

  // Register the take report at the pins
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= budget_valid;
    end
  end

  always_ff @(posedge clock) begin
    take_bank0 <= even_count;
    take_bank1 <= odd_count;
    take_warp <= budget_warp;
  end

  // Check that the quota never exceeds the matches
  logic [6:0] match_total;

  always_comb begin
    match_total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      match_total = match_total + 7'(match_group_count[g]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && checks_armed && match_valid) begin
      assert ({1'b0, match_quota} <= match_total)
        else $error("quota %0d exceeds the %0d matching slots", match_quota, match_total);
    end
  end

endmodule
