// Final tournament and launch control

module hsw_warp_control
  import hsw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // Partition roots, index p = 0 sw, 1 se, 2 nw, 3 ne
  input  logic [PARTITIONS-1:0] root_valid,
  input  logic [PARTITIONS-1:0][KEY_BITS-1:0] root_key,
  input  logic [PARTITIONS-1:0][ROOT_COUNT_BITS-1:0] root_count,

  // Launch conditions
  input  logic [EPOCH_BITS-1:0] base_epoch,
  input  logic window_full,
  input  logic [QUOTA_BITS-1:0] threshold,
  input  logic [15:0] timeout,
  input  logic config_valid,
  input  logic warp_release,

  // Broadcast registers, one copy per partition
  output logic [PARTITIONS-1:0] win_valid,
  output logic [PARTITIONS-1:0][KEY_BITS-1:0] win_key,
  output logic [PARTITIONS-1:0][QUOTA_BITS-1:0] win_quota,
  output logic [PARTITIONS-1:0][WARP_TAG_BITS-1:0] win_warp,

  // Launch record
  output logic launch_valid,
  output logic [EPOCH_BITS-1:0] launch_epoch,
  output logic [QUOTA_BITS-1:0] launch_count,
  output logic [1:0] launch_reason,
  output logic [WARP_TAG_BITS-1:0] launch_warp,
  output logic [KEY_BITS-1:0] launch_key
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

  localparam int SUM_BITS = ROOT_COUNT_BITS + 2;
  localparam int HOLD_BITS = 4;
  localparam int OCCUPANCY_BITS = 4;

  // The next launch may only use roots that left the partitions after the
  // previous extraction, so launches are at least WINNER_LOOP_CYCLES apart.
  // The reset value holds launches off for the same time after a reset.
  localparam logic [HOLD_BITS-1:0] HOLD_CYCLES = HOLD_BITS'(WINNER_LOOP_CYCLES - 1);

  // Saturate a count at one warp
  function automatic logic [QUOTA_BITS-1:0] saturate_warp(input logic [SUM_BITS-1:0] value);
    if (value >= SUM_BITS'(WARP_HITS)) begin
      return QUOTA_BITS'(WARP_HITS);
    end
    return value[QUOTA_BITS-1:0];
  endfunction

  // Register the roots at the partition pins
  logic [PARTITIONS-1:0] root_valid_q;
  logic [PARTITIONS-1:0][KEY_BITS-1:0] root_key_q;
  logic [PARTITIONS-1:0][ROOT_COUNT_BITS-1:0] root_count_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      root_valid_q <= '0;
    end else begin
      root_valid_q <= root_valid;
    end
  end

  always_ff @(posedge clock) begin
    root_key_q <= root_key;
    root_count_q <= root_count;
  end

  // Order each root by rank of its epoch, then by sort value
  logic [PARTITIONS-1:0][KEY_BITS-1:0] order;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_order
    assign order[p][KEY_BITS-1:SORT_BITS] = root_key_q[p][KEY_BITS-1:SORT_BITS] - base_epoch;
    assign order[p][SORT_BITS-1:0] = root_key_q[p][SORT_BITS-1:0];
  end

  // Compare every pair of roots
  logic [PARTITIONS-1:0][PARTITIONS-1:0] not_after;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] same_key;

  for (genvar i = 0; i < PARTITIONS; i++) begin : g_compare
    for (genvar j = 0; j < PARTITIONS; j++) begin : g_pair
      assign not_after[i][j] = order[i] <= order[j];
      assign same_key[i][j] = root_key_q[i] == root_key_q[j];
    end
  end

  // Pick the least root, lowest partition on a tie
  logic [PARTITIONS-1:0] winner;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_winner
    logic [PARTITIONS-1:0] not_beaten;

    for (genvar j = 0; j < PARTITIONS; j++) begin : g_rival
      if (j > p) begin : g_later
        assign not_beaten[j] = !root_valid_q[j] | not_after[p][j];
      end else if (j < p) begin : g_earlier
        assign not_beaten[j] = !root_valid_q[j] | !not_after[j][p];
      end else begin : g_self
        assign not_beaten[j] = root_valid_q[p];
      end
    end

    assign winner[p] = &not_beaten;
  end

  // Mask the counts of roots equal to the winner
  logic [KEY_BITS-1:0] candidate_key;
  logic [PARTITIONS-1:0][ROOT_COUNT_BITS-1:0] masked_count;

  always_comb begin
    candidate_key = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (winner[p]) begin
        candidate_key = candidate_key | root_key_q[p];
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_mask
    always_comb begin
      masked_count[p] = '0;
      for (int j = 0; j < PARTITIONS; j++) begin
        if (root_valid_q[p] && winner[j] && same_key[p][j]) begin
          masked_count[p] = root_count_q[p];
        end
      end
    end
  end

  // Register the tournament result
  logic candidate_valid_q;
  logic [KEY_BITS-1:0] candidate_key_q;
  logic [PARTITIONS-1:0][ROOT_COUNT_BITS-1:0] masked_count_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= |root_valid_q;
    end
  end

  always_ff @(posedge clock) begin
    candidate_key_q <= candidate_key;
    masked_count_q <= masked_count;
  end

  // Hold the launch state
  logic [1:0] rotation_q;
  logic [WARP_TAG_BITS-1:0] next_warp_q;
  logic [HOLD_BITS-1:0] hold_q;
  logic [OCCUPANCY_BITS-1:0] occupancy_q;
  logic [15:0] wait_q;

  // Sum the equal counts
  logic [SUM_BITS-1:0] count_sum;
  logic [QUOTA_BITS-1:0] warp_size;

  always_comb begin
    count_sum = (SUM_BITS'(masked_count_q[0]) + SUM_BITS'(masked_count_q[1])) + (SUM_BITS'(masked_count_q[2]) + SUM_BITS'(masked_count_q[3]));
    warp_size = saturate_warp(count_sum);
  end

  // Split the warp in rotating partition order. A partition gets the room
  // left in the warp after the partitions before it, up to its own count.
  // The sums before each partition are found for every rotation in
  // parallel, pairs first, and the rotation register selects one.
  logic [PARTITIONS-1:0][PARTITIONS-1:0][SUM_BITS-1:0] sum_before_at;
  logic [PARTITIONS-1:0][SUM_BITS-1:0] sum_before;
  logic [PARTITIONS-1:0][QUOTA_BITS-1:0] room;
  logic [PARTITIONS-1:0][QUOTA_BITS-1:0] quota;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_split
    logic [SUM_BITS-1:0] previous1;
    logic [SUM_BITS-1:0] previous2;
    logic [SUM_BITS-1:0] previous3;

    assign previous1 = SUM_BITS'(masked_count_q[(p + 3) % PARTITIONS]);
    assign previous2 = SUM_BITS'(masked_count_q[(p + 2) % PARTITIONS]);
    assign previous3 = SUM_BITS'(masked_count_q[(p + 1) % PARTITIONS]);
    assign sum_before_at[p][0] = '0;
    assign sum_before_at[p][1] = previous1;
    assign sum_before_at[p][2] = previous1 + previous2;
    assign sum_before_at[p][3] = (previous1 + previous2) + previous3;

    always_comb begin
      sum_before[p] = '0;
      for (int d = 0; d < PARTITIONS; d++) begin
        if (2'(p - d) == rotation_q) begin
          sum_before[p] = sum_before_at[p][d];
        end
      end
      room[p] = QUOTA_BITS'(WARP_HITS) - saturate_warp(sum_before[p]);
      if (SUM_BITS'(masked_count_q[p]) < SUM_BITS'(room[p])) begin
        quota[p] = QUOTA_BITS'(masked_count_q[p]);
      end else begin
        quota[p] = room[p];
      end
    end
  end

  // Check the launch conditions
  logic threshold_met;
  logic timeout_met;
  logic launch;
  logic [1:0] reason;

  assign threshold_met = count_sum >= SUM_BITS'(threshold);
  assign timeout_met = wait_q >= timeout;

  always_comb begin
    launch = candidate_valid_q;
    launch = launch & config_valid;
    launch = launch & (occupancy_q != OCCUPANCY_BITS'(WARP_SLOTS));
    launch = launch & (hold_q == '0);
    launch = launch & (threshold_met | timeout_met | window_full);
  end

  always_comb begin
    if (threshold_met) begin
      reason = REASON_THRESHOLD;
    end else if (timeout_met) begin
      reason = REASON_TIMEOUT;
    end else begin
      reason = REASON_FULL;
    end
  end

  // Load the broadcast registers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      win_valid <= '0;
    end else begin
      win_valid <= {PARTITIONS{launch}};
    end
  end

  always_ff @(posedge clock) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      win_key[p] <= candidate_key_q;
      win_quota[p] <= quota[p];
      win_warp[p] <= next_warp_q;
    end
  end

  // Register the launch record
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= launch;
    end
  end

  always_ff @(posedge clock) begin
    launch_epoch <= candidate_key_q[KEY_BITS-1:SORT_BITS];
    launch_count <= warp_size;
    launch_reason <= reason;
    launch_warp <= next_warp_q;
    launch_key <= candidate_key_q;
  end

  // Advance the rotation and the warp tag at each launch
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rotation_q <= '0;
      next_warp_q <= '0;
    end else if (launch) begin
      rotation_q <= rotation_q + 2'd1;
      next_warp_q <= next_warp_q + 1'b1;
    end
  end

  // Count down the loop time after each launch
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hold_q <= HOLD_CYCLES;
    end else if (launch) begin
      hold_q <= HOLD_CYCLES;
    end else if (hold_q != '0) begin
      hold_q <= hold_q - 1'b1;
    end
  end

  // Count occupied warp slots
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      occupancy_q <= '0;
    end else if (launch && !warp_release) begin
      occupancy_q <= occupancy_q + 1'b1;
    end else if (!launch && warp_release) begin
      occupancy_q <= occupancy_q - 1'b1;
    end
  end

  // Count the cycles a candidate has waited since the last launch
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      wait_q <= '0;
    end else if (launch || !candidate_valid_q) begin
      wait_q <= '0;
    end else if (wait_q != '1) begin
      wait_q <= wait_q + 1'b1;
    end
  end

  // Check slot accounting
  always_ff @(posedge clock) begin
    if (reset_n && checks_armed) begin
      release_without_warp: assert (!(warp_release && occupancy_q == '0));
    end
  end

endmodule
