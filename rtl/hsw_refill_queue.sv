// Refill queue and bank write choice

module hsw_refill_queue #(
  parameter int WINDOW_ENTRIES = hsw_pkg::WINDOW_ENTRIES
) (
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // Refill port registers
  input  logic                       fill_valid,
  input  logic [15:0]                fill_key,
  input  logic [127:0]               fill_record,

  // Slot state and bank reads this cycle
  input  logic [WINDOW_ENTRIES-1:0]  slot_valid,
  input  logic [WINDOW_ENTRIES-1:0]  slot_pending,
  input  logic [1:0]                 bank_busy,
  input  logic [WINDOW_ENTRIES-1:0]  read_slot,

  // Write of the queue head
  output logic [WINDOW_ENTRIES-1:0]  write_slot,
  output logic [15:0]                write_key,
  output logic [127:0]               write_record,
  output logic [1:0]                 bank_write,
  output logic [1:0][4:0]            bank_write_row,

  // Credit port register
  output logic                       fill_credit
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

  localparam int DEPTH = hsw_pkg::FILL_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ROWS = (WINDOW_ENTRIES + 1) / 2;

  // Track the queue pointers and occupancy
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   used;
  logic                    pop;

  // Store each entry behind its own clock gate
  logic [DEPTH-1:0][15:0]  entry_key;
  logic [DEPTH-1:0][127:0] entry_record;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [15:0]  key_register;
    logic [127:0] record_register;

    hsw_clock_gate u_gate (
      .clock       (clock),
      .enable      (fill_valid & (write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      key_register <= fill_key;
      record_register <= fill_record;
    end

    assign entry_key[e] = key_register;
    assign entry_record[e] = record_register;
  end

  assign write_key = entry_key[read_pointer];
  assign write_record = entry_record[read_pointer];

  // Find the free rows of each bank after this edge
  logic [1:0][ROWS-1:0] free_row;
  logic [1:0][ROWS-1:0] next_free_row;

  for (genvar b = 0; b < 2; b++) begin : g_free
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      if (2*r + b < WINDOW_ENTRIES) begin : g_slot
        assign free_row[b][r] = ~slot_valid[2*r + b] & ~slot_pending[2*r + b];
        assign next_free_row[b][r] = (free_row[b][r] & ~write_slot[2*r + b]) | read_slot[2*r + b];
      end else begin : g_none
        assign free_row[b][r] = 1'b0;
        assign next_free_row[b][r] = 1'b0;
      end
    end
  end

  // Precompute the lowest free row of each bank for the next cycle
  logic [1:0][ROWS-1:0] next_lowest_row;
  logic [1:0][4:0]      next_write_row;
  logic [1:0]           next_bank_free;
  logic [1:0][ROWS-1:0] lowest_row;
  logic [1:0]           bank_free;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    hsw_priority_encoder #(
      .WIDTH      (ROWS),
      .INDEX_BITS (5)
    ) u_free_encoder (
      .request (next_free_row[b]),
      .found   (next_bank_free[b]),
      .lowest  (next_lowest_row[b]),
      .index   (next_write_row[b])
    );
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lowest_row <= {2{ROWS'(1)}};
      bank_write_row <= '0;
      bank_free <= 2'b11;
    end else begin
      lowest_row <= next_lowest_row;
      bank_write_row <= next_write_row;
      bank_free <= next_bank_free;
    end
  end

  // Choose the preferred bank, else the other, else wait
  logic       prefer_bank1;
  logic [1:0] bank_ready;
  logic       head_present;

  assign head_present = (used != '0);
  assign bank_ready = bank_free & ~bank_busy;
  assign bank_write[0] = head_present & bank_ready[0] & (~prefer_bank1 | ~bank_ready[1]);
  assign bank_write[1] = head_present & bank_ready[1] & (prefer_bank1 | ~bank_ready[0]);
  assign pop = |bank_write;

  for (genvar i = 0; i < WINDOW_ENTRIES; i++) begin : g_write
    assign write_slot[i] = bank_write[i % 2] & lowest_row[i % 2][i / 2];
  end

  // Advance the queue and alternate the banks
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
      prefer_bank1 <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      if (fill_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        prefer_bank1 <= bank_write[0];
      end
      used <= used + (POINTER_BITS + 1)'(fill_valid) - (POINTER_BITS + 1)'(pop);
      fill_credit <= pop;
    end
  end

  // Check that the top respects its credits and that the free rows hold
  always_ff @(posedge clock) begin
    if (reset_n && checks_armed) begin
      if (fill_valid) begin
        assert (used != (POINTER_BITS + 1)'(DEPTH))
          else $error("refill arrived with the queue full");
      end
      for (int b = 0; b < 2; b++) begin
        assert (lowest_row[b] == (free_row[b] & (~free_row[b] + 1'b1)))
          else $error("bank %0d lowest free row is out of step with its slots", b);
      end
    end
  end

endmodule
