// Base epoch and live hit counts

module hsw_epoch_base
  import hsw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // Head row of the intake FIFO
  input  logic head_valid,
  input  logic head_first_done,
  input  logic [EPOCH_BITS-1:0] hit0_epoch,
  input  logic [EPOCH_BITS-1:0] hit1_epoch,

  // Hits of the head row dispatched in this cycle
  input  logic dispatch_hit0,
  input  logic dispatch_hit1,

  // Launch record
  input  logic launch_valid,
  input  logic [EPOCH_BITS-1:0] launch_epoch,
  input  logic [QUOTA_BITS-1:0] launch_count,

  // Base epoch and head rank
  output logic [EPOCH_BITS-1:0] base_epoch,
  output logic hit0_in_range,
  output logic hit1_in_range,
  output logic head_waits,

  // Status
  output logic [LIVE_COUNT_BITS-1:0] live_hits,

  // Base register at each partition's pins
  output logic [PARTITIONS-1:0][EPOCH_BITS-1:0] win_base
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

  logic [EPOCH_BITS-1:0] hit0_rank;
  logic [EPOCH_BITS-1:0] hit1_rank;
  logic [EPOCH_BITS-1:0] first_epoch;
  logic first_in_range;
  logic [EPOCH_COUNT-1:0] event0_select;
  logic [EPOCH_COUNT-1:0] event1_select;
  logic [EPOCH_COUNT-1:0] removal_select;
  logic [QUOTA_BITS-1:0] removal_count;
  logic [EPOCH_COUNT-1:0][LIVE_COUNT_BITS-1:0] epoch_count;
  logic [EPOCH_COUNT-1:0] epoch_empty;
  logic base_empty;
  logic base_event;
  logic base_next_in_row;
  logic base_step;

  // Rank the head hits against the base
  // A hit may enter the window only while its rank is at most 3.
  assign hit0_rank = hit0_epoch - base_epoch;
  assign hit1_rank = hit1_epoch - base_epoch;
  assign hit0_in_range = ~hit0_rank[EPOCH_BITS-1];
  assign hit1_in_range = ~hit1_rank[EPOCH_BITS-1];

  assign first_epoch = head_first_done ? hit1_epoch : hit0_epoch;
  assign first_in_range = head_first_done ? hit1_in_range : hit0_in_range;
  assign head_waits = head_valid & ~first_in_range;

  // Register the dispatch events, one bit per epoch
  // The counts lag the dispatch by this register, so the step rule below also
  // looks at the events still in it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event0_select <= '0;
      event1_select <= '0;
    end else begin
      for (int e = 0; e < EPOCH_COUNT; e++) begin
        event0_select[e] <= dispatch_hit0 && hit0_epoch == EPOCH_BITS'(e);
        event1_select[e] <= dispatch_hit1 && hit1_epoch == EPOCH_BITS'(e);
      end
    end
  end

  // Register the launch record, one bit per epoch
  // The launch leaves the counts a cycle later, which only holds the base a
  // cycle longer.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      removal_select <= '0;
    end else begin
      for (int e = 0; e < EPOCH_COUNT; e++) begin
        removal_select[e] <= launch_valid && launch_epoch == EPOCH_BITS'(e);
      end
    end
  end

  always_ff @(posedge clock) begin
    removal_count <= launch_count;
  end

  // Count live hits per epoch
  for (genvar e = 0; e < EPOCH_COUNT; e++) begin : g_epoch
    logic [1:0] added;
    logic [QUOTA_BITS-1:0] removed;

    assign added = 2'(event0_select[e]) + 2'(event1_select[e]);
    assign removed = removal_select[e] ? removal_count : '0;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        epoch_count[e] <= '0;
      end else begin
        epoch_count[e] <= epoch_count[e] + LIVE_COUNT_BITS'(added) - LIVE_COUNT_BITS'(removed);
      end
    end

    assign epoch_empty[e] = epoch_count[e] == '0;

    always_ff @(posedge clock) begin
      if (reset_n && checks_armed) begin
        epoch_count_underflow: assert (epoch_count[e] + LIVE_COUNT_BITS'(added) >= LIVE_COUNT_BITS'(removed));
      end
    end
  end

  // Count all live hits for the status register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      live_hits <= '0;
    end else begin
      live_hits <= live_hits + LIVE_COUNT_BITS'(|event0_select) + LIVE_COUNT_BITS'(|event1_select)
                 - ((|removal_select) ? LIVE_COUNT_BITS'(removal_count) : '0);
    end
  end

  // Step the base past an epoch that no live hit holds
  // The step waits for a head hit, never passes the oldest undispatched hit,
  // and counts a hit of the base epoch that may leave in this cycle as live.
  assign base_empty = epoch_empty[base_epoch];
  assign base_event = event0_select[base_epoch] | event1_select[base_epoch];
  assign base_next_in_row = ~head_first_done & hit0_in_range & (hit1_epoch == base_epoch);
  assign base_step = head_valid & (first_epoch != base_epoch) & base_empty & ~base_event & ~base_next_in_row;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      base_epoch <= '0;
    end else if (base_step) begin
      base_epoch <= base_epoch + EPOCH_BITS'(1);
    end
  end

  // Drive the base to every partition in every cycle
  always_ff @(posedge clock) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      win_base[p] <= base_epoch;
    end
  end

endmodule
