// Hit dispatch to the partitions

module hsw_dispatch
  import hsw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // Head row of the intake FIFO
  input  logic head_valid,
  input  logic head_first_done,
  input  logic [2*HIT_BITS-1:0] head_data,
  input  logic hit0_in_range,
  input  logic hit1_in_range,
  input  logic head_waits,

  // Hits of the head row dispatched in this cycle
  output logic dispatch_hit0,
  output logic dispatch_hit1,

  // Slot and credit returns
  input  logic [PARTITIONS-1:0] fill_credit,
  input  logic [2*PARTITIONS-1:0] record_returned,

  // Fill port registers, one set per partition
  output logic [PARTITIONS-1:0] fill_valid,
  output logic [PARTITIONS-1:0][KEY_BITS-1:0] fill_key,
  output logic [PARTITIONS-1:0][RECORD_BITS-1:0] fill_record,

  // Launch condition
  output logic window_full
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

  localparam int FREE_BITS = 7;
  localparam int CREDIT_BITS = 3;
  localparam int FULL_LIMIT = 8;

  logic [PARTITIONS-1:0] credit_returned;
  logic [PARTITIONS-1:0][FREE_BITS-1:0] free_slots;
  logic [PARTITIONS-1:0][CREDIT_BITS-1:0] credits;
  logic [PARTITIONS-1:0][FREE_BITS-1:0] free_kept;
  logic [PARTITIONS-1:0][CREDIT_BITS-1:0] credit_kept;
  logic [PARTITIONS-1:0] available;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] more_free;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] same_free;
  logic [1:0] priority_start;
  logic [PARTITIONS-1:0][1:0] priority_rank;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] beats;
  logic [PARTITIONS-1:0] first_choice;
  logic [PARTITIONS-1:0] second_choice;
  logic any_available;
  logic two_available;
  logic hit0_remains;
  logic first_go;
  logic second_go;
  logic [PARTITIONS-1:0] fill_next;
  logic [PARTITIONS-1:0] takes_hit0;
  logic [HIT_BITS-1:0] hit0;
  logic [HIT_BITS-1:0] hit1;
  logic [PARTITIONS-1:0] low_free;

  // Register the credit pulses at the pins
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= fill_credit;
    end
  end

  // Count the partitions that can take a hit
  assign any_available = |available;
  assign two_available = (available[0] & (available[1] | available[2] | available[3]))
                       | (available[1] & (available[2] | available[3]))
                       | (available[2] & available[3]);

  // Decide how many head hits leave
  // Hits leave in order, so hit 1 goes only with or after hit 0.
  assign hit0_remains = ~head_first_done;
  assign first_go = head_valid & (hit0_remains ? hit0_in_range : hit1_in_range) & any_available;
  assign second_go = first_go & hit0_remains & hit1_in_range & two_available;
  assign dispatch_hit0 = first_go & hit0_remains;
  assign dispatch_hit1 = hit0_remains ? second_go : first_go;

  // Rank the partitions by free slots, ties by rotating priority
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_priority
    assign priority_rank[p] = 2'(p) - priority_start;
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_rank_row
    for (genvar q = 0; q < PARTITIONS; q++) begin : g_rank_column
      if (p == q) begin : g_self
        assign beats[p][q] = 1'b0;
      end else begin : g_other
        assign beats[p][q] = available[p]
                           & (~available[q]
                              | more_free[p][q]
                              | (same_free[p][q] & (priority_rank[p] < priority_rank[q])));
      end
    end
  end

  // Pick the best and the second best
  // Among the partitions that can take a hit the order is total, so the best
  // beats all three others and the second best exactly two.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_choice
    logic [1:0] wins;
    assign wins = 2'(beats[p][(p+1)%4]) + 2'(beats[p][(p+2)%4]) + 2'(beats[p][(p+3)%4]);
    assign first_choice[p] = beats[p][(p+1)%4] & beats[p][(p+2)%4] & beats[p][(p+3)%4];
    assign second_choice[p] = wins == 2'd2;
  end

  assign fill_next = ({PARTITIONS{first_go}} & first_choice) | ({PARTITIONS{second_go}} & second_choice);
  assign takes_hit0 = {PARTITIONS{hit0_remains}} & first_choice;

  // Rotate the tie priority after every dispatch
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      priority_start <= '0;
    end else if (first_go) begin
      priority_start <= priority_start + 2'd1;
    end
  end

  // Load the fill port registers
  assign hit0 = head_data[HIT_BITS-1:0];
  assign hit1 = head_data[2*HIT_BITS-1:HIT_BITS];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fill_next;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_fill
    always_ff @(posedge clock) begin
      if (fill_next[p]) begin
        fill_key[p] <= takes_hit0[p] ? hit0[HIT_BITS-1:RECORD_BITS] : hit1[HIT_BITS-1:RECORD_BITS];
        fill_record[p] <= takes_hit0[p] ? hit0[RECORD_BITS-1:0] : hit1[RECORD_BITS-1:0];
      end
    end
  end

  // Track free slots and refill credits
  // Both sums are formed before the dispatch decision, which then only selects.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_count
    logic [FREE_BITS-1:0] free_taken;
    logic [CREDIT_BITS-1:0] credit_taken;
    logic available_kept;
    logic available_taken;

    assign free_kept[p] = free_slots[p] + FREE_BITS'(record_returned[2*p]) + FREE_BITS'(record_returned[2*p+1]);
    assign free_taken = free_kept[p] - FREE_BITS'(1);
    assign credit_kept[p] = credits[p] + CREDIT_BITS'(credit_returned[p]);
    assign credit_taken = credit_kept[p] - CREDIT_BITS'(1);
    assign available_kept = (free_kept[p] != '0) & (credit_kept[p] != '0);
    assign available_taken = (free_kept[p] > FREE_BITS'(1)) & (credit_kept[p] > CREDIT_BITS'(1));

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        free_slots[p] <= FREE_BITS'(WINDOW_ENTRIES);
        credits[p] <= CREDIT_BITS'(FILL_QUEUE_DEPTH);
        available[p] <= 1'b1;
      end else begin
        free_slots[p] <= fill_next[p] ? free_taken : free_kept[p];
        credits[p] <= fill_next[p] ? credit_taken : credit_kept[p];
        available[p] <= fill_next[p] ? available_taken : available_kept;
      end
    end

    assign low_free[p] = free_slots[p] < FREE_BITS'(FULL_LIMIT);

    always_ff @(posedge clock) begin
      if (reset_n && checks_armed) begin
        free_overflow: assert (free_kept[p] <= FREE_BITS'(WINDOW_ENTRIES));
        credit_overflow: assert (credit_kept[p] <= CREDIT_BITS'(FILL_QUEUE_DEPTH));
        available_mismatch: assert (available[p] == ((free_slots[p] != '0) && (credits[p] != '0)));
      end
    end
  end

  // Compare free slots for the next cycle
  // The comparison of every pair is registered. Its next value is formed
  // from the difference of the sums before this cycle's dispatch, and the
  // late dispatch decision only picks the case: neither or both partitions
  // take a hit, or only one of them.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_compare_row
    assign more_free[p][p] = 1'b0;
    assign same_free[p][p] = 1'b1;

    for (genvar q = p + 1; q < PARTITIONS; q++) begin : g_compare_column
      logic [FREE_BITS:0] difference;
      logic more_kept;
      logic same_kept;
      logic more_first_taken;
      logic same_first_taken;
      logic more_second_taken;
      logic same_second_taken;
      logic more_register;
      logic same_register;

      assign difference = {1'b0, free_kept[p]} - {1'b0, free_kept[q]};
      assign more_kept = ~difference[FREE_BITS] & (difference != '0);
      assign same_kept = difference == '0;
      assign more_first_taken = ~difference[FREE_BITS] & (difference > (FREE_BITS+1)'(1));
      assign same_first_taken = difference == (FREE_BITS+1)'(1);
      assign more_second_taken = ~difference[FREE_BITS];
      assign same_second_taken = difference == '1;

      always_ff @(posedge clock) begin
        if (!reset_n) begin
          more_register <= 1'b0;
          same_register <= 1'b1;
        end else begin
          case ({fill_next[p], fill_next[q]})
            2'b10: begin
              more_register <= more_first_taken;
              same_register <= same_first_taken;
            end
            2'b01: begin
              more_register <= more_second_taken;
              same_register <= same_second_taken;
            end
            default: begin
              more_register <= more_kept;
              same_register <= same_kept;
            end
          endcase
        end
      end

      assign more_free[p][q] = more_register;
      assign same_free[p][q] = same_register;
      assign more_free[q][p] = ~more_register & ~same_register;
      assign same_free[q][p] = same_register;

      always_ff @(posedge clock) begin
        if (reset_n && checks_armed) begin
          more_mismatch: assert (more_register == (free_slots[p] > free_slots[q]));
          same_mismatch: assert (same_register == (free_slots[p] == free_slots[q]));
        end
      end
    end
  end

  // Flag a full window for the launch decision
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      window_full <= 1'b0;
    end else begin
      window_full <= (|low_free) | head_waits;
    end
  end

endmodule
