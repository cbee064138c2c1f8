// Gather crossbar and read grant scheduler

module hsw_gather
  import hsw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // Launch record
  input  logic launch_valid,
  input  logic [WARP_TAG_BITS-1:0] launch_warp,
  input  logic [QUOTA_BITS-1:0] launch_count,

  // Take reports, index p = partition
  input  logic [PARTITIONS-1:0] take_valid,
  input  logic [PARTITIONS-1:0][QUOTA_BITS-1:0] take_bank0,
  input  logic [PARTITIONS-1:0][QUOTA_BITS-1:0] take_bank1,

  // Read streams, index 2p+b = partition p bank b
  output logic [2*PARTITIONS-1:0] read_grant,
  input  logic [2*PARTITIONS-1:0] read_valid,
  input  logic [2*PARTITIONS-1:0][RECORD_BITS-1:0] read_record,
  input  logic [2*PARTITIONS-1:0][WARP_TAG_BITS-1:0] read_warp,
  output logic [2*PARTITIONS-1:0] record_returned,

  // Lane writes into the warp buffer
  output logic [LANES-1:0] lane_write_enable,
  output logic [LANES-1:0][5:0] lane_write_address,
  output logic [LANES-1:0][RECORD_BITS-1:0] lane_write_data,

  // Warps whose records are all in the buffer
  output logic [WARP_SLOTS-1:0] warp_complete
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

  localparam int BANK_COUNT = 2 * PARTITIONS;
  localparam int POSITION_BITS = 5;
  localparam int ROW_BITS = WARP_TAG_BITS + POSITION_BITS - 2;
  localparam int OFFSET_BITS = 2;

  // Count the set banks below each bank
  function automatic logic [BANK_COUNT-1:0][2:0] prefix_count(input logic [BANK_COUNT-1:0] bits);
    for (int k = 0; k < BANK_COUNT; k++) begin
      prefix_count[k] = '0;
      for (int i = 0; i < k; i++) begin
        prefix_count[k] = prefix_count[k] + 3'(bits[i]);
      end
    end
  endfunction

  // Count the set banks, saturating at one row of lanes
  function automatic logic [2:0] lane_count(input logic [BANK_COUNT-1:0] bits);
    logic [3:0] count;
    count = '0;
    for (int k = 0; k < BANK_COUNT; k++) begin
      count = count + 4'(bits[k]);
    end
    if (count > 4'(LANES)) begin
      return 3'(LANES);
    end
    return count[2:0];
  endfunction

  // Register the take reports at the pins
  logic [PARTITIONS-1:0] take_valid_q;
  logic [PARTITIONS-1:0][QUOTA_BITS-1:0] take_bank0_q;
  logic [PARTITIONS-1:0][QUOTA_BITS-1:0] take_bank1_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      take_valid_q <= '0;
    end else begin
      take_valid_q <= take_valid;
    end
  end

  always_ff @(posedge clock) begin
    take_bank0_q <= take_bank0;
    take_bank1_q <= take_bank1;
  end

  // Hold the tag of the latest launch for its take report. Take reports come
  // five cycles after their broadcast and launches at least eleven apart.
  logic [WARP_TAG_BITS-1:0] take_warp_q;
  logic [QUOTA_BITS-1:0] take_count_q;

  always_ff @(posedge clock) begin
    if (launch_valid) begin
      take_warp_q <= launch_warp;
      take_count_q <= launch_count;
    end
  end

  // Store each take report as the warp's remaining reads per bank
  logic [WARP_SLOTS-1:0][BANK_COUNT-1:0][QUOTA_BITS-1:0] stored_remaining;
  logic [WARP_SLOTS-1:0] waiting_q;
  logic [WARP_TAG_BITS-1:0] load_warp_q;
  logic [BANK_COUNT-1:0][QUOTA_BITS-1:0] take_row;
  logic load;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_take_row
    assign take_row[2*p] = take_bank0_q[p];
    assign take_row[2*p+1] = take_bank1_q[p];
  end

  always_ff @(posedge clock) begin
    if (take_valid_q[0]) begin
      stored_remaining[take_warp_q] <= take_row;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      waiting_q <= '0;
    end else begin
      for (int w = 0; w < WARP_SLOTS; w++) begin
        if (take_valid_q[0] && take_warp_q == WARP_TAG_BITS'(w)) begin
          waiting_q[w] <= 1'b1;
        end else if (load && load_warp_q == WARP_TAG_BITS'(w)) begin
          waiting_q[w] <= 1'b0;
        end
      end
    end
  end

  // Read the next waiting warp
  logic [BANK_COUNT-1:0][QUOTA_BITS-1:0] head_remaining;
  logic [BANK_COUNT-1:0] head_nonzero;
  logic [BANK_COUNT-1:0] head_one;
  logic head_waiting;

  always_comb begin
    head_remaining = stored_remaining[load_warp_q];
    head_waiting = waiting_q[load_warp_q];
    for (int k = 0; k < BANK_COUNT; k++) begin
      head_nonzero[k] = head_remaining[k] != '0;
      head_one[k] = head_remaining[k] == QUOTA_BITS'(1);
    end
  end

  // Scheduling window of two warps, the older in slot 0. Per bank, the
  // remaining count and flags for "not zero", "exactly one" and "exactly
  // two" are kept so that the grant loop reads flags only. A warp's next
  // position is its base plus the grants of the previous cycle, which keeps
  // the adder out of the loop.
  logic [1:0][BANK_COUNT-1:0][QUOTA_BITS-1:0] remaining_q;
  logic [1:0][BANK_COUNT-1:0] nonzero_q;
  logic [1:0][BANK_COUNT-1:0] one_q;
  logic [1:0][BANK_COUNT-1:0] two_q;
  logic [1:0][POSITION_BITS-1:0] base_q;
  logic [1:0][2:0] step_q;
  logic [1:0][WARP_TAG_BITS-1:0] window_warp_q;
  logic [1:0][POSITION_BITS-1:0] position;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      position[s] = base_q[s] + POSITION_BITS'(step_q[s]);
    end
  end

  // Track the recent grants of each bank
  logic [BANK_COUNT-1:0] granted1_q;
  logic [BANK_COUNT-1:0] granted2_q;
  logic [BANK_COUNT-1:0] blocked_q;

  // Offer the older warp its banks
  logic [BANK_COUNT-1:0] eligible0;
  logic [BANK_COUNT-1:0][2:0] prefix0;
  logic [BANK_COUNT-1:0] grant0;
  logic [2:0] grants0;

  always_comb begin
    eligible0 = nonzero_q[0] & ~blocked_q;
    prefix0 = prefix_count(eligible0);
    grants0 = lane_count(eligible0);
    for (int k = 0; k < BANK_COUNT; k++) begin
      grant0[k] = eligible0[k] & (prefix0[k] < 3'(LANES));
    end
  end

  // Give the younger warp the lanes that follow its position and that the
  // older warp leaves free, and only banks where the older has no reads
  // left. The lane limit is found for every possible older grant count in
  // parallel with the count itself.
  logic [1:0] lane_distance;
  logic [LANES:0][2:0] lanes_after;
  logic [BANK_COUNT-1:0] eligible1;
  logic [BANK_COUNT-1:0][2:0] prefix1;
  logic [BANK_COUNT-1:0] grant1;
  logic [2:0] available1;
  logic [2:0] grants1;

  assign lane_distance = position[1][1:0] - position[0][1:0];

  always_comb begin
    lanes_after[0] = 3'(LANES);
    for (int g = 1; g <= LANES; g++) begin
      if ({1'b0, lane_distance} >= 3'(g)) begin
        lanes_after[g] = 3'(LANES) - {1'b0, lane_distance};
      end else begin
        lanes_after[g] = 3'd0;
      end
    end
  end

  always_comb begin
    eligible1 = nonzero_q[1] & ~nonzero_q[0] & ~blocked_q;
    prefix1 = prefix_count(eligible1);
    available1 = lane_count(eligible1);
    grant1 = '0;
    grants1 = '0;
    for (int g = 0; g <= LANES; g++) begin
      if (grants0 == 3'(g)) begin
        for (int k = 0; k < BANK_COUNT; k++) begin
          grant1[k] = eligible1[k] & (prefix1[k] < lanes_after[g]);
        end
        grants1 = (available1 < lanes_after[g]) ? available1 : lanes_after[g];
      end
    end
  end

  // Update both warps after their grants
  logic [1:0][BANK_COUNT-1:0][QUOTA_BITS-1:0] remaining_next;
  logic [1:0][BANK_COUNT-1:0] nonzero_next;
  logic [1:0][BANK_COUNT-1:0] one_next;
  logic [1:0][BANK_COUNT-1:0] two_next;
  logic [1:0][BANK_COUNT-1:0] window_grant;
  logic [1:0][2:0] window_grants;

  assign window_grant[0] = grant0;
  assign window_grant[1] = grant1;
  assign window_grants[0] = grants0;
  assign window_grants[1] = grants1;

  for (genvar s = 0; s < 2; s++) begin : g_window_next
    for (genvar k = 0; k < BANK_COUNT; k++) begin : g_bank
      always_comb begin
        if (window_grant[s][k]) begin
          remaining_next[s][k] = remaining_q[s][k] - 1'b1;
          nonzero_next[s][k] = !one_q[s][k];
          one_next[s][k] = two_q[s][k];
          two_next[s][k] = remaining_q[s][k] == QUOTA_BITS'(3);
        end else begin
          remaining_next[s][k] = remaining_q[s][k];
          nonzero_next[s][k] = nonzero_q[s][k];
          one_next[s][k] = one_q[s][k];
          two_next[s][k] = two_q[s][k];
        end
      end
    end
  end

  // Refill the window. A warp whose reads were all granted leaves it one
  // cycle later, which costs nothing because the other warp gets every lane.
  logic empty0;
  logic empty1;

  assign empty0 = nonzero_q[0] == '0;
  assign empty1 = nonzero_q[1] == '0;
  assign load = head_waiting & (empty0 | empty1);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      nonzero_q <= '0;
    end else if (empty0) begin
      nonzero_q[0] <= nonzero_next[1];
      nonzero_q[1] <= head_waiting ? head_nonzero : '0;
    end else if (empty1) begin
      nonzero_q[0] <= nonzero_next[0];
      nonzero_q[1] <= head_waiting ? head_nonzero : '0;
    end else begin
      nonzero_q <= nonzero_next;
    end
  end

  always_ff @(posedge clock) begin
    if (empty0) begin
      remaining_q[0] <= remaining_next[1];
      one_q[0] <= one_next[1];
      two_q[0] <= two_next[1];
      base_q[0] <= position[1];
      step_q[0] <= window_grants[1];
      window_warp_q[0] <= window_warp_q[1];
    end else begin
      remaining_q[0] <= remaining_next[0];
      one_q[0] <= one_next[0];
      two_q[0] <= two_next[0];
      base_q[0] <= position[0];
      step_q[0] <= window_grants[0];
    end
  end

  always_ff @(posedge clock) begin
    if (empty0 || empty1) begin
      remaining_q[1] <= head_remaining;
      one_q[1] <= head_one;
      for (int k = 0; k < BANK_COUNT; k++) begin
        two_q[1][k] <= head_remaining[k] == QUOTA_BITS'(2);
      end
      base_q[1] <= '0;
      step_q[1] <= '0;
      window_warp_q[1] <= load_warp_q;
    end else begin
      remaining_q[1] <= remaining_next[1];
      one_q[1] <= one_next[1];
      two_q[1] <= two_next[1];
      base_q[1] <= position[1];
      step_q[1] <= window_grants[1];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      load_warp_q <= '0;
    end else if (load) begin
      load_warp_q <= load_warp_q + 1'b1;
    end
  end

  // Keep every bank free in at least one cycle of any four
  logic [BANK_COUNT-1:0] bank_grant;

  assign bank_grant = grant0 | grant1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      granted1_q <= '0;
      granted2_q <= '0;
      blocked_q <= '0;
    end else begin
      granted1_q <= bank_grant;
      granted2_q <= granted1_q;
      blocked_q <= bank_grant & granted1_q & granted2_q;
    end
  end

  // Register the grant decision
  logic [BANK_COUNT-1:0] decision_valid_q;
  logic [BANK_COUNT-1:0] decision_younger_q;
  logic [BANK_COUNT-1:0][OFFSET_BITS-1:0] decision_offset_q;
  logic [1:0][POSITION_BITS-1:0] decision_position_q;
  logic [1:0][WARP_TAG_BITS-1:0] decision_warp_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      decision_valid_q <= '0;
    end else begin
      decision_valid_q <= bank_grant;
    end
  end

  always_ff @(posedge clock) begin
    decision_younger_q <= grant1;
    decision_position_q <= position;
    decision_warp_q <= window_warp_q;
  end

  for (genvar k = 0; k < BANK_COUNT; k++) begin : g_decision_offset
    always_ff @(posedge clock) begin
      decision_offset_q[k] <= grant1[k] ? prefix1[k][OFFSET_BITS-1:0] : prefix0[k][OFFSET_BITS-1:0];
    end
  end

  // Find each granted record's lane and buffer row
  logic [BANK_COUNT-1:0][1:0] place_lane;
  logic [BANK_COUNT-1:0][ROW_BITS-1:0] place_row;

  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++) begin
      logic [POSITION_BITS-1:0] placed;
      logic [WARP_TAG_BITS-1:0] warp;
      placed = decision_position_q[decision_younger_q[k]] + POSITION_BITS'(decision_offset_q[k]);
      warp = decision_warp_q[decision_younger_q[k]];
      place_lane[k] = placed[1:0];
      place_row[k] = {warp, placed[POSITION_BITS-1:2]};
    end
  end

  // Grant output registers and the matching delay line. The record reaches
  // the read input register READ_LATENCY edges after the grant register.
  logic [READ_LATENCY-1:0][BANK_COUNT-1:0] delay_valid_q;
  logic [READ_LATENCY-1:0][BANK_COUNT-1:0][1:0] delay_lane_q;
  logic [READ_LATENCY-1:0][BANK_COUNT-1:0][ROW_BITS-1:0] delay_row_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_grant <= '0;
      delay_valid_q <= '0;
    end else begin
      read_grant <= decision_valid_q;
      delay_valid_q[0] <= decision_valid_q;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        delay_valid_q[stage] <= delay_valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clock) begin
    delay_lane_q[0] <= place_lane;
    delay_row_q[0] <= place_row;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      delay_lane_q[stage] <= delay_lane_q[stage-1];
      delay_row_q[stage] <= delay_row_q[stage-1];
    end
  end

  // Register the read streams at the pins
  logic [BANK_COUNT-1:0] read_valid_q;
  logic [BANK_COUNT-1:0][RECORD_BITS-1:0] read_record_q;
  logic [BANK_COUNT-1:0][WARP_TAG_BITS-1:0] read_warp_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clock) begin
    read_record_q <= read_record;
    read_warp_q <= read_warp;
  end

  assign record_returned = read_valid_q;

  // Turn the delayed placements into lane selects, loaded with the records.
  // Each lane also keeps its write enable and its warp as one-hot flags, so
  // that the completion counts need no decoding.
  logic [LANES-1:0][BANK_COUNT-1:0] lane_select;
  logic [LANES-1:0][BANK_COUNT-1:0] lane_select_q;
  logic [LANES-1:0] lane_enable_q;
  logic [LANES-1:0][WARP_SLOTS-1:0] lane_warp_q;
  logic [LANES-1:0][5:0] lane_address_q;
  logic [BANK_COUNT-1:0] expect_valid_q;
  logic [BANK_COUNT-1:0][WARP_TAG_BITS-1:0] expect_warp_q;

  logic [BANK_COUNT-1:0][1:0] arrive_lane;
  logic [BANK_COUNT-1:0][ROW_BITS-1:0] arrive_row;
  logic [BANK_COUNT-1:0][WARP_TAG_BITS-1:0] arrive_warp;

  assign arrive_lane = delay_lane_q[READ_LATENCY-1];
  assign arrive_row = delay_row_q[READ_LATENCY-1];

  for (genvar k = 0; k < BANK_COUNT; k++) begin : g_arrive
    assign arrive_warp[k] = arrive_row[k][ROW_BITS-1:ROW_BITS-WARP_TAG_BITS];
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_select
    for (genvar k = 0; k < BANK_COUNT; k++) begin : g_bank
      assign lane_select[j][k] = delay_valid_q[READ_LATENCY-1][k] && arrive_lane[k] == 2'(j);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lane_select_q <= '0;
      lane_enable_q <= '0;
      expect_valid_q <= '0;
    end else begin
      lane_select_q <= lane_select;
      for (int j = 0; j < LANES; j++) begin
        lane_enable_q[j] <= lane_select[j] != '0;
      end
      expect_valid_q <= delay_valid_q[READ_LATENCY-1];
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_warp
    for (genvar w = 0; w < WARP_SLOTS; w++) begin : g_warp
      always_ff @(posedge clock) begin
        if (!reset_n) begin
          lane_warp_q[j][w] <= 1'b0;
        end else begin
          lane_warp_q[j][w] <= 1'b0;
          for (int k = 0; k < BANK_COUNT; k++) begin
            if (lane_select[j][k] && arrive_warp[k] == WARP_TAG_BITS'(w)) begin
              lane_warp_q[j][w] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int j = 0; j < LANES; j++) begin
      lane_address_q[j] <= '0;
      for (int k = 0; k < BANK_COUNT; k++) begin
        if (arrive_lane[k] == 2'(j) && delay_valid_q[READ_LATENCY-1][k]) begin
          lane_address_q[j] <= arrive_row[k];
        end
      end
    end
    expect_warp_q <= arrive_warp;
  end

  // Steer each selected record into its lane
  for (genvar j = 0; j < LANES; j++) begin : g_lane_write
    always_comb begin
      lane_write_enable[j] = lane_enable_q[j];
      lane_write_address[j] = lane_address_q[j];
      lane_write_data[j] = '0;
      for (int k = 0; k < BANK_COUNT; k++) begin
        if (lane_select_q[j][k]) begin
          lane_write_data[j] = lane_write_data[j] | read_record_q[k];
        end
      end
    end
  end

  // Count down each warp's records still to be written
  logic [WARP_SLOTS-1:0][QUOTA_BITS-1:0] outstanding_q;
  logic [WARP_SLOTS-1:0][2:0] written;

  for (genvar w = 0; w < WARP_SLOTS; w++) begin : g_written
    logic [LANES-1:0] lane_hit;

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      assign lane_hit[j] = lane_warp_q[j][w];
    end

    always_comb begin
      written[w] = '0;
      for (int j = 0; j < LANES; j++) begin
        written[w] = written[w] + 3'(lane_hit[j]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      outstanding_q <= '0;
    end else begin
      for (int w = 0; w < WARP_SLOTS; w++) begin
        if (launch_valid && launch_warp == WARP_TAG_BITS'(w)) begin
          outstanding_q[w] <= launch_count;
        end else begin
          outstanding_q[w] <= outstanding_q[w] - QUOTA_BITS'(written[w]);
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WARP_SLOTS; w++) begin
      warp_complete[w] = outstanding_q[w] == '0;
    end
  end

  // Check grants, lane writes and returned records
  logic [QUOTA_BITS+2:0] take_total;

  always_comb begin
    take_total = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      take_total = take_total + (QUOTA_BITS+3)'(take_bank0_q[p]) + (QUOTA_BITS+3)'(take_bank1_q[p]);
    end
  end

  for (genvar k = 0; k < BANK_COUNT; k++) begin : g_bank_check
    always_ff @(posedge clock) begin
      if (reset_n && checks_armed) begin
        grant_without_reads: assert (!grant0[k] || remaining_q[0][k] != '0);
        younger_grant_without_reads: assert (!grant1[k] || (remaining_q[1][k] != '0 && !nonzero_q[0][k]));
        older_count_mismatch: assert (!nonzero_q[0][k] || (remaining_q[0][k] != '0 && one_q[0][k] == (remaining_q[0][k] == 1) && two_q[0][k] == (remaining_q[0][k] == 2)));
        younger_count_mismatch: assert (!nonzero_q[1][k] || (remaining_q[1][k] != '0 && one_q[1][k] == (remaining_q[1][k] == 1) && two_q[1][k] == (remaining_q[1][k] == 2)));
        record_without_grant: assert (read_valid_q[k] == expect_valid_q[k]);
        record_warp_mismatch: assert (!read_valid_q[k] || read_warp_q[k] == expect_warp_q[k]);
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_check
    always_ff @(posedge clock) begin
      if (reset_n && checks_armed) begin
        lane_double_write: assert ((lane_select_q[j] & (lane_select_q[j] - 1'b1)) == '0);
        lane_enable_mismatch: assert (lane_enable_q[j] == (lane_select_q[j] != '0));
        lane_warp_mismatch: assert (lane_warp_q[j] == (lane_enable_q[j] ? WARP_SLOTS'(1) << lane_address_q[j][ROW_BITS-1:ROW_BITS-WARP_TAG_BITS] : '0));
      end
    end
  end

  for (genvar w = 0; w < WARP_SLOTS; w++) begin : g_warp_check
    always_ff @(posedge clock) begin
      if (reset_n && checks_armed) begin
        written_beyond_warp: assert (outstanding_q[w] >= QUOTA_BITS'(written[w]));
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && checks_armed) begin
      take_reports_apart: assert (take_valid_q == '0 || take_valid_q == '1);
      take_total_mismatch: assert (!take_valid_q[0] || take_total == (QUOTA_BITS+3)'(take_count_q));
      take_overwrites_warp: assert (!take_valid_q[0] || !waiting_q[take_warp_q]);
    end
  end

endmodule
