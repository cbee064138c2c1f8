// Bank read scheduler

module hsw_read_scheduler #(
  parameter int ROWS = 32
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Grant port register
  input  logic                  grant,

  // Take report of this bank
  input  logic                  take_valid,
  input  logic [5:0]            take_count,
  input  logic [2:0]            take_warp,

  // Slot state of this bank
  input  logic [ROWS-1:0]       row_pending,
  input  logic [ROWS-1:0][2:0]  row_warp,

  // Bank read
  output logic                  read_enable,
  output logic [4:0]            read_row,
  output logic [ROWS-1:0]       read_done,
  input  logic [127:0]          read_data,

  // Read stream port registers
  output logic                  read_valid,
  output logic [127:0]          read_record,
  output logic [2:0]            read_warp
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

  localparam int TAGS = hsw_pkg::WARP_SLOTS;
  localparam int COUNT_BITS = $clog2(TAGS) + 1;

  // Keep the warps with reads left on this bank, oldest in entry 0
  logic [TAGS-1:0][2:0]  fifo_warp;
  logic [TAGS-1:0][5:0]  fifo_left;
  logic [COUNT_BITS-1:0] used;

  // Hold the next read, chosen a cycle ahead
  logic       next_valid;
  logic [4:0] next_row;
  logic [2:0] next_warp;

  // Read the precomputed row on a grant
  logic read_now;
  logic push;
  logic head_last;

  assign read_now = grant & next_valid;
  assign read_enable = read_now;
  assign read_row = next_row;
  assign push = take_valid & (take_count != '0);
  assign head_last = read_now & (fifo_left[0] == 6'd1);

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      read_done[r] = read_now & (next_row == 5'(r));
    end
  end

  // Find the lowest pending row of the head warp, leaving out the row already chosen,
  // and of the warp after it, so that the grant only steers the final choice
  logic [ROWS-1:0] chosen_row;
  logic [ROWS-1:0] first_candidate;
  logic [ROWS-1:0] second_candidate;
  logic            first_found;
  logic            second_found;
  logic [4:0]      first_row;
  logic [4:0]      second_row;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      chosen_row[r] = next_valid & (next_row == 5'(r));
      first_candidate[r] = row_pending[r] & (row_warp[r] == fifo_warp[0]) & ~chosen_row[r];
      second_candidate[r] = row_pending[r] & (row_warp[r] == fifo_warp[1]);
    end
  end

  hsw_priority_encoder #(
    .WIDTH      (ROWS),
    .INDEX_BITS (5)
  ) u_first_encoder (
    .request (first_candidate),
    .found   (first_found),
    .lowest  (),
    .index   (first_row)
  );

  hsw_priority_encoder #(
    .WIDTH      (ROWS),
    .INDEX_BITS (5)
  ) u_second_encoder (
    .request (second_candidate),
    .found   (second_found),
    .lowest  (),
    .index   (second_row)
  );

  // Move on after a read, hold a chosen row, else take the lowest one
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
    end else if (head_last) begin
      next_valid <= second_found & (used > COUNT_BITS'(1));
    end else if (read_now || !next_valid) begin
      next_valid <= first_found & (used != '0);
    end
  end

  always_ff @(posedge clock) begin
    if (head_last) begin
      next_row <= second_row;
      next_warp <= fifo_warp[1];
    end else if (read_now || !next_valid) begin
      next_row <= first_row;
      next_warp <= fifo_warp[0];
    end
  end

  // Shift out finished warps, append take reports and count down the head warp
  logic [COUNT_BITS-1:0] push_entry;

  assign push_entry = used - COUNT_BITS'(head_last);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      used <= '0;
    end else begin
      used <= used + COUNT_BITS'(push) - COUNT_BITS'(head_last);
    end
  end

  always_ff @(posedge clock) begin
    for (int e = 0; e < TAGS; e++) begin
      if (push && push_entry == COUNT_BITS'(e)) begin
        fifo_warp[e] <= take_warp;
        fifo_left[e] <= take_count;
      end else if (head_last) begin
        if (e < TAGS - 1) begin
          fifo_warp[e] <= fifo_warp[e + 1];
          fifo_left[e] <= fifo_left[e + 1];
        end
      end else if (read_now && e == 0) begin
        fifo_left[e] <= fifo_left[e] - 1'b1;
      end
    end
  end

  // Follow the read to the port registers
  logic       data_valid;
  logic [2:0] data_warp;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      data_valid <= read_now;
      read_valid <= data_valid;
    end
  end

  always_ff @(posedge clock) begin
    data_warp <= next_warp;
    read_warp <= data_warp;
  end

  logic record_clock;

  hsw_clock_gate u_record_gate (
    .clock       (clock),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clock (record_clock)
  );

  always_ff @(posedge record_clock) begin
    read_record <= read_data;
  end

  // Check the grants and the warp count
  always_ff @(posedge clock) begin
    if (reset_n && checks_armed) begin
      if (grant) begin
        assert (next_valid)
          else $error("read granted with nothing pending");
      end
      if (push) begin
        assert (used != COUNT_BITS'(TAGS))
          else $error("more warps pending than warp slots");
      end
    end
  end

endmodule
