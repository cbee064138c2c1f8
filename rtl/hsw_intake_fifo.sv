// Intake FIFO with head prefetch

module hsw_intake_fifo
  import hsw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // Write side
  input  logic pair_valid,
  input  logic [2*HIT_BITS-1:0] pair_data,
  output logic [7:0] fifo_rows,

  // Head row
  output logic head_valid,
  output logic head_first_done,
  output logic [2*HIT_BITS-1:0] head_data,
  output logic [EPOCH_BITS-1:0] hit0_epoch,
  output logic [EPOCH_BITS-1:0] hit1_epoch,

  // Hits of the head row dispatched in this cycle
  input  logic dispatch_hit0,
  input  logic dispatch_hit1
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

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic read_enable;
  logic read_pending;
  logic read_landing;
  logic [2*HIT_BITS-1:0] read_data;
  logic [1:0] row_valid;
  logic [1:0][2*HIT_BITS-1:0] row_data;
  logic fill_slot;
  logic head_slot;
  logic head_pop;
  logic memory_nonempty;
  logic [1:0] rows_ahead;
  logic [1:0][EPOCH_BITS-1:0] landing_epochs;
  logic [1:0][EPOCH_BITS-1:0] other_epochs;
  logic [1:0][EPOCH_BITS-1:0] head_epochs;

  // Write one pair per row
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (pair_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  assign fifo_rows = write_pointer - read_pointer;
  assign memory_nonempty = write_pointer != read_pointer;

  // Pop the head once its second hit leaves
  assign head_pop = dispatch_hit1;

  // Read ahead while the two prefetch rows have room
  // A read issued now lands in the next cycle, so the rows held after this
  // cycle's pop, plus the read in flight, must leave one of the two free.
  assign rows_ahead = 2'(row_valid[0]) + 2'(row_valid[1]) + 2'(read_pending);
  assign read_enable = memory_nonempty & ((rows_ahead <= 2'd1) | ((rows_ahead == 2'd2) & head_pop));

  // Advance the read pointer
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
      if (read_enable) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  hsw_fifo_ram u_ram (
    .clock         (clock),
    .write_enable  (pair_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (pair_data),
    .read_enable   (read_enable),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data)
  );

  // Hold the prefetched rows in two slots used in turn
  // A landing row always finds its slot free, so the late pop only moves the
  // head pointer and never selects the wide row data.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      row_valid <= '0;
      fill_slot <= 1'b0;
      head_slot <= 1'b0;
      head_first_done <= 1'b0;
    end else begin
      if (read_pending) begin
        row_valid[fill_slot] <= 1'b1;
        fill_slot <= ~fill_slot;
      end
      if (head_pop) begin
        row_valid[head_slot] <= 1'b0;
        head_slot <= ~head_slot;
        head_first_done <= 1'b0;
      end else begin
        head_first_done <= head_first_done | dispatch_hit0;
      end
    end
  end

  // Keep a second pending flag for the wide data enables
  // It has no reset, so synthesis keeps it apart from the control flag.
  always_ff @(posedge clock) begin
    read_landing <= read_enable;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clock) begin
      if (read_landing && fill_slot == 1'(s)) begin
        row_data[s] <= read_data;
      end
    end
  end

  // Present the head row
  assign head_valid = row_valid[head_slot];
  assign head_data = row_data[head_slot];

  // Keep the head epochs in registers of their own
  // They start the dispatch decision, so they must not wait for the head
  // pointer to reach the wide row multiplexer. The next head is the other
  // slot, or the row landing in it.
  assign landing_epochs[0] = read_data[HIT_BITS-1 -: EPOCH_BITS];
  assign landing_epochs[1] = read_data[2*HIT_BITS-1 -: EPOCH_BITS];
  assign other_epochs[0] = head_slot ? row_data[0][HIT_BITS-1 -: EPOCH_BITS] : row_data[1][HIT_BITS-1 -: EPOCH_BITS];
  assign other_epochs[1] = head_slot ? row_data[0][2*HIT_BITS-1 -: EPOCH_BITS] : row_data[1][2*HIT_BITS-1 -: EPOCH_BITS];

  always_ff @(posedge clock) begin
    if (head_pop) begin
      head_epochs <= row_valid[~head_slot] ? other_epochs : landing_epochs;
    end else if (!head_valid) begin
      head_epochs <= landing_epochs;
    end
  end

  assign hit0_epoch = head_epochs[0];
  assign hit1_epoch = head_epochs[1];

  // Check the FIFO invariants
  always_ff @(posedge clock) begin
    if (reset_n && checks_armed) begin
      head_epoch_mismatch: assert (!head_valid || (hit0_epoch == head_data[HIT_BITS-1 -: EPOCH_BITS]
                                                   && hit1_epoch == head_data[2*HIT_BITS-1 -: EPOCH_BITS]));
      slot_overrun: assert (!(read_pending && row_valid[fill_slot]));
      pop_without_head: assert (head_valid || !(dispatch_hit0 || dispatch_hit1));
      memory_overrun: assert (!pair_valid || fifo_rows < 8'(FIFO_ROWS));
    end
  end

endmodule
