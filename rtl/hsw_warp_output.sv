// Warp output port

module hsw_warp_output
  import hsw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic scan_en,

  // Launch record
  input  logic launch_valid,
  input  logic [WARP_TAG_BITS-1:0] launch_warp,
  input  logic [KEY_BITS-1:0] launch_key,
  input  logic [QUOTA_BITS-1:0] launch_count,
  input  logic [1:0] launch_reason,

  // Completion from the gather
  input  logic [WARP_SLOTS-1:0] warp_complete,

  // Warp buffer row read
  output logic buffer_read_enable,
  output logic [5:0] buffer_read_address,
  input  logic [LANES-1:0][RECORD_BITS-1:0] buffer_read_data,

  // Warp port
  output logic warp_out_valid,
  input  logic warp_out_ready,
  output logic [LANES*RECORD_BITS-1:0] warp_out_data,
  output logic [31:0] warp_out_header,

  // Slot release to warp control
  output logic warp_release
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

  localparam int ROW_NUMBER_BITS = 3;

  // Record each warp at launch
  logic [WARP_SLOTS-1:0] launched_q;
  logic [WARP_SLOTS-1:0][KEY_BITS-1:0] warp_key_q;
  logic [WARP_SLOTS-1:0][QUOTA_BITS-1:0] warp_count_q;
  logic [WARP_SLOTS-1:0][1:0] warp_reason_q;

  always_ff @(posedge clock) begin
    if (launch_valid) begin
      warp_key_q[launch_warp] <= launch_key;
      warp_count_q[launch_warp] <= launch_count;
      warp_reason_q[launch_warp] <= launch_reason;
    end
  end

  // Select the oldest warp still to be read
  logic [WARP_TAG_BITS-1:0] issue_warp_q;
  logic [ROW_NUMBER_BITS-1:0] issue_row_q;
  logic [QUOTA_BITS-1:0] issue_count;
  logic [ROW_NUMBER_BITS-1:0] issue_last_row;
  logic issue_ready;

  always_comb begin
    issue_count = warp_count_q[issue_warp_q];
    issue_last_row = issue_count[4:2] - ROW_NUMBER_BITS'(issue_count[1:0] == 2'd0);
    issue_ready = launched_q[issue_warp_q] & warp_complete[issue_warp_q];
  end

  // Build the header of the row to read
  logic [31:0] issue_header;
  logic [LANES-1:0] issue_lanes;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      issue_lanes[j] = {issue_row_q, 2'(j)} < issue_count[4:0] || issue_count[5];
    end
    issue_header = '0;
    issue_header[HEADER_KEY_LSB +: KEY_BITS] = warp_key_q[issue_warp_q];
    issue_header[HEADER_COUNT_LSB +: QUOTA_BITS] = issue_count;
    issue_header[HEADER_ROW_LSB +: ROW_NUMBER_BITS] = issue_row_q;
    issue_header[HEADER_LAST_BIT] = issue_row_q == issue_last_row;
    issue_header[HEADER_LANES_LSB +: LANES] = issue_lanes;
    issue_header[HEADER_REASON_LSB +: 2] = warp_reason_q[issue_warp_q];
  end

  // Read a row when the macro output register is free or moves on this
  // cycle. The macro holds its output while not read, so it serves as the
  // stage before the port register. The ready input enters the read enable
  // through one gate only.
  logic read_pending_q;
  logic [31:0] read_header_q;
  logic port_load;
  logic issue_anyway;
  logic issue;
  logic [ROW_NUMBER_BITS-1:0] next_row;
  logic [WARP_TAG_BITS-1:0] next_warp;
  logic header_clock;

  assign port_load = !warp_out_valid || warp_out_ready;
  assign issue_anyway = issue_ready && (!read_pending_q || !warp_out_valid);
  assign issue = issue_anyway || (issue_ready && warp_out_ready);
  assign buffer_read_enable = issue;
  assign buffer_read_address = {issue_warp_q, issue_row_q};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pending_q <= 1'b0;
    end else if (issue) begin
      read_pending_q <= 1'b1;
    end else if (port_load) begin
      read_pending_q <= 1'b0;
    end
  end

  // Hold the header of the row in the macro output register. Reset clears it,
  // so that the header port is never unknown once the reset has acted.
  logic header_enable;

  assign header_enable = issue || !reset_n;

  hsw_clock_gate u_header_gate (
    .clock(clock),
    .enable(header_enable),
    .test_enable(scan_en),
    .gated_clock(header_clock)
  );

  always_ff @(posedge header_clock) begin
    if (!reset_n) begin
      read_header_q <= '0;
    end else begin
      read_header_q <= issue_header;
    end
  end

  // Step to the next row, or the first row of the next warp
  always_comb begin
    if (issue_header[HEADER_LAST_BIT]) begin
      next_warp = issue_warp_q + 1'b1;
      next_row = '0;
    end else begin
      next_warp = issue_warp_q;
      next_row = issue_row_q + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      issue_warp_q <= '0;
      issue_row_q <= '0;
    end else if (issue) begin
      issue_warp_q <= next_warp;
      issue_row_q <= next_row;
    end
  end

  // Load the port registers. The ready input reaches only the valid flop and the
  // enables of five clock gates, not the 544 data and header flops, so that
  // it fits in what its input delay leaves of the cycle.
  logic [LANES:0] port_clock;

  for (genvar g = 0; g <= LANES; g++) begin : g_port_gate
    hsw_clock_gate u_gate (
      .clock(clock),
      .enable(port_load),
      .test_enable(scan_en),
      .gated_clock(port_clock[g])
    );
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      warp_out_valid <= 1'b0;
    end else if (port_load) begin
      warp_out_valid <= read_pending_q;
    end
  end

  // Drive lanes beyond the warp's last hit to zero
  for (genvar j = 0; j < LANES; j++) begin : g_port_lane
    logic [RECORD_BITS-1:0] lane_q;

    always_ff @(posedge port_clock[j]) begin
      lane_q <= read_header_q[HEADER_LANES_LSB + j] ? buffer_read_data[j] : '0;
    end

    assign warp_out_data[RECORD_BITS*j +: RECORD_BITS] = lane_q;
  end

  always_ff @(posedge port_clock[LANES]) begin
    warp_out_header <= read_header_q;
  end

  // Release the slot when the warp's last row is taken
  logic [WARP_TAG_BITS-1:0] release_warp_q;
  logic row_taken;
  logic warp_taken;

  assign row_taken = warp_out_valid && warp_out_ready;
  assign warp_taken = row_taken && warp_out_header[HEADER_LAST_BIT];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      warp_release <= 1'b0;
      release_warp_q <= '0;
    end else begin
      warp_release <= warp_taken;
      if (warp_taken) begin
        release_warp_q <= release_warp_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      launched_q <= '0;
    end else begin
      for (int w = 0; w < WARP_SLOTS; w++) begin
        if (launch_valid && launch_warp == WARP_TAG_BITS'(w)) begin
          launched_q[w] <= 1'b1;
        end else if (warp_taken && release_warp_q == WARP_TAG_BITS'(w)) begin
          launched_q[w] <= 1'b0;
        end
      end
    end
  end

  // Check launch order and slot use
  always_ff @(posedge clock) begin
    if (reset_n && checks_armed) begin
      launch_into_busy_slot: assert (!launch_valid || !launched_q[launch_warp]);
      release_of_idle_slot: assert (!warp_taken || launched_q[release_warp_q]);
    end
  end

endmodule
