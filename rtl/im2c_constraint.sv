// Replica subtraction, T3 error source and output lane.
module im2c_constraint
  import im2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        issue_valid,
  input  logic [2:0]  issue_slot,
  input  logic [7:0]  issue_index,
  input  logic        engine_valid,
  input  logic [2:0]  engine_slot,
  input  logic [7:0]  engine_index,
  input  logic [15:0] engine_re,
  input  logic [15:0] engine_im,
  input  logic        engine_block_ok,
  input  logic [8:0]  block_base,
  output logic        d_read_valid,
  output logic [8:0]  d_read_address,
  output logic        e_read_valid,
  output logic [8:0]  e_read_address,
  input  logic [31:0] read1_data,
  output logic        e_write_valid,
  output logic [8:0]  e_write_address,
  output logic [31:0] e_write_data,
  output logic [15:0] t3_re,
  output logic [15:0] t3_im,
  input  logic        release_valid,
  input  logic [23:0] release_data,
  input  logic        readback_valid,
  input  logic [23:0] readback_data,
  output logic        readback_ready,
  output logic [23:0] out_data,
  output logic        out_valid,
  output logic        out_flag,
  output logic        out_fclk
);

  // Read data of port 1 arrives three cycles after a request leaves here,
  // because the receive buffer registers every request before its macro.
  localparam int READ_STAGES = 3;
  localparam int SUBTRACT_STAGES = READ_STAGES + 1;
  localparam int T3_REQUEST_STAGE = P_IN - READ_STAGES - 1;

  // FRAME STATE
  logic       t2_start;
  logic [8:0] frame_base;
  logic       subtract_enable;
  logic       frame_paired;

  assign t2_start = issue_valid & (issue_slot == SLOT_T2) & (issue_index == 8'd0);

  // The frame base, the subtraction pipe and the error write registers are clocked
  // through gates of their own. Each gate's enable is the group's load enable or the pipe's valid
  // bits, so a pipe runs while a point is in it and no point is frozen in flight. The output launch
  // flops stay on the free clock beside the forwarded clock's delay cell.
  logic frame_clk;

  im2c_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (t2_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_base <= block_base;
  end

  // A receive lane clear drops the samples that a frame already in the
  // engine would overwrite, so its writes and the T3 check stay off until
  // the next T2 frame is issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract_enable <= 1'b0;
      frame_paired <= 1'b0;
    end else begin
      if (clear) begin
        subtract_enable <= 1'b0;
      end else if (t2_start) begin
        subtract_enable <= 1'b1;
      end
      if (engine_valid && engine_slot == SLOT_T2 && engine_index == 8'd0) begin
        frame_paired <= engine_block_ok;
      end
    end
  end

  // SUBTRACTION READS
  logic       error_point;
  logic [7:0] reversed_index;
  logic [12:0] replica_re;
  logic [12:0] replica_im;

  assign error_point = engine_valid & (engine_slot == SLOT_T2) & engine_index[0] & engine_block_ok & subtract_enable & ~clear;
  assign reversed_index = bitrev8(engine_index);

  // Clamp the replica to 13 bits, which leaves sat12(d - y) unchanged
  // for every 12-bit d and keeps the delay line narrow.
  function automatic logic [12:0] clamp13(input logic [15:0] value);
    if (value[15:12] == {4{value[15]}}) begin
      return value[12:0];
    end
    return value[15] ? 13'h1000 : 13'h0fff;
  endfunction

  assign replica_re = clamp13(engine_re);
  assign replica_im = clamp13(engine_im);

  logic [SUBTRACT_STAGES:1] subtract_valid;
  logic [8:0]  subtract_address [SUBTRACT_STAGES];
  logic [12:0] subtract_re [SUBTRACT_STAGES];
  logic [12:0] subtract_im [SUBTRACT_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract_valid <= '0;
    end else if (clear) begin
      subtract_valid <= '0;
    end else begin
      subtract_valid <= {subtract_valid[SUBTRACT_STAGES-1:1], error_point};
    end
  end

  logic subtract_clk;

  im2c_clock_gate u_subtract_gate (
    .clk         (clk),
    .enable      (error_point | (|subtract_valid[SUBTRACT_STAGES-1:1])),
    .test_enable (scan_en),
    .gated_clk   (subtract_clk)
  );

  always_ff @(posedge subtract_clk) begin
    subtract_address[0] <= frame_base + {2'd0, reversed_index[6:0]};
    subtract_re[0] <= replica_re;
    subtract_im[0] <= replica_im;
    for (int stage = 1; stage < SUBTRACT_STAGES; stage++) begin
      subtract_address[stage] <= subtract_address[stage-1];
      subtract_re[stage] <= subtract_re[stage-1];
      subtract_im[stage] <= subtract_im[stage-1];
    end
  end

  assign d_read_valid = subtract_valid[1];
  assign d_read_address = subtract_address[0];

  // ERROR WRITES
  function automatic logic [11:0] sat12_difference(input logic [11:0] sample, input logic [12:0] replica);
    logic [13:0] difference;
    difference = {{2{sample[11]}}, sample} - {replica[12], replica};
    if (difference[13:11] == {3{difference[13]}}) begin
      return difference[11:0];
    end
    return difference[13] ? 12'h800 : 12'h7ff;
  endfunction

  logic [11:0] error_re;
  logic [11:0] error_im;

  assign error_re = sat12_difference(read1_data[23:12], subtract_re[SUBTRACT_STAGES-1]);
  assign error_im = sat12_difference(read1_data[11:0], subtract_im[SUBTRACT_STAGES-1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_write_valid <= 1'b0;
    end else begin
      e_write_valid <= subtract_valid[SUBTRACT_STAGES] & subtract_enable & ~clear;
    end
  end

  logic error_clk;

  im2c_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (subtract_valid[SUBTRACT_STAGES]),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    e_write_address <= subtract_address[SUBTRACT_STAGES-1];
    e_write_data <= {read1_data[31:25], 1'b1, error_re, error_im};
  end

  // T3 SOURCE
  logic                  t3_point;
  logic [P_IN-1:1]       t3_read;
  logic [6:0]            t3_offset [T3_REQUEST_STAGE-1];
  logic                  t3_check;

  assign t3_point = issue_valid & (issue_slot == SLOT_T3) & issue_index[7];
  assign t3_check = frame_paired & subtract_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t3_read <= '0;
    end else begin
      t3_read <= {t3_read[P_IN-2:1], t3_point};
    end
  end

  // The T3 offset pipe stays on the free clock: synthesis shares its flops with an equal pipe of the
  // issue index elsewhere, and a gate of its own would split them.
  always_ff @(posedge clk) begin
    t3_offset[0] <= issue_index[6:0];
    for (int stage = 1; stage < T3_REQUEST_STAGE - 1; stage++) begin
      t3_offset[stage] <= t3_offset[stage-1];
    end
    e_read_address <= frame_base + {2'd0, t3_offset[T3_REQUEST_STAGE-2]};
  end

  assign e_read_valid = t3_read[T3_REQUEST_STAGE];

  always_ff @(posedge clk) begin
    if (t3_read[P_IN-1]) begin
      t3_re <= {{4{read1_data[23]}}, read1_data[23:12]} <<< E_SHIFT;
      t3_im <= {{4{read1_data[11]}}, read1_data[11:0]} <<< E_SHIFT;
    end else begin
      t3_re <= '0;
      t3_im <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear && t3_read[P_IN-1] && t3_check) begin
      assert (read1_data[24])
        else $error("%m: T3 read an error that the subtraction did not write");
    end
  end

  // OUTPUT LANE
  assign readback_ready = ~release_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_flag <= 1'b0;
      out_data <= '0;
    end else if (release_valid) begin
      out_valid <= 1'b1;
      out_flag <= 1'b0;
      out_data <= release_data;
    end else if (readback_valid) begin
      out_valid <= 1'b0;
      out_flag <= 1'b1;
      out_data <= readback_data;
    end else begin
      out_valid <= 1'b0;
      out_flag <= 1'b0;
      out_data <= '0;
    end
  end

  im2c_clock_forward u_clock_forward (
    .clk     (clk),
    .clk_out (out_fclk)
  );

endmodule
