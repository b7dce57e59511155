// Transmit envelope, its window memory, the period start and the block pairing.
module im2c_envelope
  import im2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [3:0]  env_shift,

  input  logic [8:0]  rx_count,
  input  logic [6:0]  rx_lag,
  input  logic        disturb,

  input  logic        issue_valid,
  input  logic [2:0]  issue_slot,
  input  logic [7:0]  issue_index,

  output logic        period_start,
  output logic [15:0] env_re,
  output logic [15:0] block_count,
  output logic        block_paired,
  output logic [8:0]  block_base
);

  localparam logic [15:0] ENVELOPE_MAX = 16'd32767;
  localparam int READ_LEAD = 3;            // issue to the T1 read, less one
  localparam int READ_HOLD = P_IN - 4 - READ_LEAD;

  // SAMPLE VALID PIPELINE
  logic sample_accept;
  logic square_valid;
  logic half_valid;
  logic product_valid;
  logic sum_valid;
  logic write_valid;

  assign sample_accept = sample_valid & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      half_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (clear) begin
      square_valid <= 1'b0;
      half_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      square_valid <= sample_accept;
      half_valid <= square_valid;
      product_valid <= half_valid;
      sum_valid <= product_valid;
      write_valid <= sum_valid;
    end
  end

  // CLOCK GATE
  logic envelope_clk;
  logic envelope_enable;

  assign envelope_enable = sample_accept | square_valid | half_valid | product_valid | sum_valid;

  im2c_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (envelope_enable),
    .test_enable (scan_en),
    .gated_clk   (envelope_clk)
  );

  // INPUT REGISTER
  logic signed [11:0] value_i;
  logic signed [11:0] value_q;

  always_ff @(posedge envelope_clk) begin
    value_i <= sample_i;
    value_q <= sample_q;
  end

  // HALF PRODUCTS
  logic signed [17:0] i_high_product;
  logic signed [17:0] i_low_product;
  logic signed [17:0] q_high_product;
  logic signed [17:0] q_low_product;

  always_ff @(posedge envelope_clk) begin
    i_high_product <= value_i * $signed(value_i[11:6]);
    i_low_product <= value_i * $signed({1'b0, value_i[5:0]});
    q_high_product <= value_q * $signed(value_q[11:6]);
    q_low_product <= value_q * $signed({1'b0, value_q[5:0]});
  end

  // SQUARES
  logic [22:0] i_square;
  logic [22:0] q_square;

  always_ff @(posedge envelope_clk) begin
    i_square <= 23'((24'(i_high_product) <<< 6) + 24'(i_low_product));
    q_square <= 23'((24'(q_high_product) <<< 6) + 24'(q_low_product));
  end

  // POWER
  logic [23:0] power;

  always_ff @(posedge envelope_clk) begin
    power <= 24'(i_square) + 24'(q_square);
  end

  // SHIFT AND SATURATE
  logic [23:0] power_shifted;
  logic [15:0] envelope;

  assign power_shifted = power >> env_shift;
  assign envelope = (power_shifted > 24'(ENVELOPE_MAX)) ? ENVELOPE_MAX : power_shifted[15:0];

  // WINDOW WRITE
  logic [31:0] write_data;
  logic [7:0]  write_address;
  logic        block_complete;

  always_ff @(posedge envelope_clk) begin
    if (sum_valid) begin
      write_data <= {16'd0, envelope};
    end
  end

  assign block_complete = write_valid & (write_address[6:0] == 7'd127);

  // A clear keeps the half that a running T1 reads first, and T1 reads each point there before a new
  // sample can reach it. The other half holds the block that T1 reads last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (clear) begin
      write_address <= {write_address[7], 7'd0};
    end else if (write_valid) begin
      write_address <= write_address + 1'b1;
    end
  end

  // BLOCK SNAPSHOT
  // The first sample of a block notes the receive count. A disturbance in the same cycle makes
  // the block unclean, as does any later one before its period start.
  logic [6:0] block_sample_count;
  logic       block_first_sample;
  logic [8:0] rx_snapshot;
  logic       block_clean;
  logic       block_closing;

  assign block_first_sample = sample_accept & (block_sample_count == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sample_count <= '0;
      block_clean <= 1'b0;
      block_closing <= 1'b0;
      rx_snapshot <= '0;
    end else if (clear) begin
      block_sample_count <= '0;
      block_clean <= 1'b0;
      block_closing <= 1'b0;
      rx_snapshot <= '0;
    end else begin
      if (sample_accept) begin
        block_sample_count <= block_sample_count + 1'b1;
      end

      if (block_first_sample) begin
        rx_snapshot <= rx_count;
        block_clean <= ~disturb;
      end else if (disturb) begin
        block_clean <= 1'b0;
      end

      if (sample_accept && block_sample_count == 7'd127) begin
        block_closing <= 1'b1;
      end else if (block_complete) begin
        block_closing <= 1'b0;
      end
    end
  end

  // PERIOD START AND PAIRING
  // Block 0 after a reset holds stale samples in the older half of its window, so pairing waits
  // for window_filled, which the first period start sets.
  logic pairing_pending;
  logic window_filled;
  logic pair_now;

  assign pair_now = pairing_pending & block_clean & window_filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_start <= 1'b0;
      block_count <= '0;
      block_paired <= 1'b0;
      block_base <= '0;
      pairing_pending <= 1'b1;
      window_filled <= 1'b0;
    end else if (clear) begin
      period_start <= 1'b0;
      block_count <= '0;
      block_paired <= 1'b0;
      block_base <= '0;
      pairing_pending <= 1'b1;
      window_filled <= 1'b0;
    end else begin
      period_start <= block_complete;

      if (block_complete) begin
        block_count <= block_count + 1'b1;
        window_filled <= 1'b1;
        if (pair_now) begin
          block_base <= rx_snapshot + 9'(rx_lag);
        end else if (!pairing_pending) begin
          block_base <= block_base + 9'd128;
        end
      end

      if (disturb) begin
        pairing_pending <= 1'b1;
        block_paired <= 1'b0;
      end else if (block_complete) begin
        pairing_pending <= pairing_pending & ~pair_now;
        block_paired <= pair_now | ~pairing_pending;
      end
    end
  end

  // T1 READ ISSUE
  // The window's oldest sample sits where the next block's first sample will be written. T1 reads
  // it six cycles after the last window write and holds the words for the engine, because the next
  // block's first sample can be written ten cycles after that write.
  logic [7:0] window_oldest;
  logic       read_request [READ_LEAD];
  logic [7:0] read_offset [READ_LEAD];

  always_ff @(posedge clk) begin
    if (block_complete) begin
      window_oldest <= write_address + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < READ_LEAD; stage++) begin
        read_request[stage] <= 1'b0;
      end
    end else begin
      read_request[0] <= issue_valid & (issue_slot == SLOT_T1);
      for (int stage = 1; stage < READ_LEAD; stage++) begin
        read_request[stage] <= read_request[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_offset[0] <= issue_index;
    for (int stage = 1; stage < READ_LEAD; stage++) begin
      read_offset[stage] <= read_offset[stage - 1];
    end
  end

  // T1 READ
  logic       read_enable;
  logic [7:0] read_address;
  logic [7:0] read_index;
  logic       read_landing [READ_HOLD + 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      for (int stage = 0; stage < READ_HOLD + 2; stage++) begin
        read_landing[stage] <= 1'b0;
      end
    end else begin
      read_enable <= read_request[READ_LEAD - 1];
      read_landing[0] <= read_enable;
      for (int stage = 1; stage < READ_HOLD + 2; stage++) begin
        read_landing[stage] <= read_landing[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= window_oldest + read_offset[READ_LEAD - 1];
    read_index <= read_offset[READ_LEAD - 1];
  end

  // WINDOW MEMORY
  logic [31:0] read_data;
  logic [31:0] unused_read0_data;

  im2c_sram_256x32 #(
    .READ0        (1'b0)
  ) u_env_window (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_valid),
    .read0_enable (1'b0),
    .write_mask   (4'b1111),
    .address0     (write_address),
    .write_data   (write_data),
    .read0_data   (unused_read0_data),
    .read1_enable (read_enable),
    .address1     (read_address),
    .read1_data   (read_data)
  );

  // FIRST WINDOW
  // Block 0 after a reset or clear reads zeros for its older half, because those words were
  // written before the reset or never, and the bin power would carry them for many blocks. A clear
  // leaves the flag to the T1 that is running and takes effect at the next block.
  logic first_window;
  logic zero_point [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_window <= 1'b0;
    end else if (block_complete) begin
      first_window <= ~window_filled;
    end
  end

  always_ff @(posedge clk) begin
    zero_point[0] <= first_window & ~read_offset[READ_LEAD - 1][7];
    zero_point[1] <= zero_point[0];
    zero_point[2] <= zero_point[1];
  end

  // READ HOLD
  logic [15:0] read_word [READ_HOLD + 1];

  always_ff @(posedge clk) begin
    if (read_landing[1]) begin
      if (zero_point[2]) begin
        read_word[0] <= '0;
      end else begin
        read_word[0] <= read_data[15:0];
      end
    end
    for (int stage = 1; stage <= READ_HOLD; stage++) begin
      if (read_landing[stage + 1]) begin
        read_word[stage] <= read_word[stage - 1];
      end
    end
  end

  assign env_re = read_word[READ_HOLD];

  // WINDOW HAZARD CHECKS
  // Samples that arrive during T1 overwrite the oldest window points, each after T1 has read it.
  // A clear restarts the count, since the next writes go to point 0 again.
  logic [7:0] writes_since_start;
  logic       hazard_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_since_start <= '0;
      hazard_check <= 1'b0;
    end else if (clear) begin
      writes_since_start <= '0;
    end else if (period_start) begin
      writes_since_start <= 8'(write_valid);
      hazard_check <= 1'b1;
    end else if (write_valid && writes_since_start != 8'hff) begin
      writes_since_start <= writes_since_start + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && hazard_check && read_enable) begin
      assert (9'(writes_since_start) + 9'(write_valid) <= 9'(read_index))
        else $error("%m: T1 read of point %0d after a new sample overwrote it", read_index);
    end
    if (rst_n && sample_accept) begin
      assert (!block_closing)
        else $error("%m: first sample of a block arrived before the previous block was written");
    end
  end

endmodule
