// Slot sequencer of the transform engine, anchored to the period start.
module im2c_fft_sequencer
  import im2c_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       period_start,
  input  logic       block_paired,
  input  logic       adapt_enable,
  input  logic       adapt_reset,
  input  logic       disturb,
  output logic       issue_valid,
  output logic [2:0] issue_slot,
  output logic [7:0] issue_index,
  output logic       issue_block_ok,
  output logic       issue_clear,
  output logic       issue_parity,
  output logic       period_overrun,
  output logic       period_parity
);

  localparam int CYCLE_WIDTH = 11;
  localparam logic [CYCLE_WIDTH-1:0] CYCLE_IDLE = '1;

  // PERIOD COUNTER
  // The counter holds at CYCLE_IDLE to avoid replaying the table when a period start is missing.
  logic [CYCLE_WIDTH-1:0] period_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_cycle <= CYCLE_IDLE;
    end else if (period_start) begin
      period_cycle <= '0;
    end else if (period_cycle != CYCLE_IDLE) begin
      period_cycle <= period_cycle + 1'b1;
    end
  end

  // OVERRUN AND PARITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_overrun <= 1'b0;
      period_parity <= 1'b0;
    end else begin
      period_overrun <= period_start && period_cycle < CYCLE_WIDTH'(PERIOD_MIN);
      period_parity <= period_parity ^ period_start;
    end
  end

  // SLOT STARTS
  function automatic logic slot_starts(input int start, input logic pulse, input logic [CYCLE_WIDTH-1:0] cycle);
    if (start == 0) begin
      return pulse;
    end
    return !pulse && cycle == CYCLE_WIDTH'(start - 1);
  endfunction

  logic start_t1;
  logic start_t2;
  logic start_t3;
  logic start_t4;
  logic start_t5;
  logic start_any;

  assign start_t1 = slot_starts(START_T1, period_start, period_cycle);
  assign start_t2 = slot_starts(START_T2, period_start, period_cycle);
  assign start_t3 = slot_starts(START_T3, period_start, period_cycle);
  assign start_t4 = slot_starts(START_T4, period_start, period_cycle);
  assign start_t5 = slot_starts(START_T5, period_start, period_cycle);
  assign start_any = start_t1 | start_t2 | start_t3 | start_t4 | start_t5;

  // BLOCK FLAGS
  // block_paired carries the new period's value only from period cycle 0, one cycle after the start pulse.
  // An adaptation reset drops the updates of blocks whose T2 has started, and keeps that of the running
  // block before its T2, which then reads zero weights. A reset in a period start cycle counts as before it.
  logic period_begun;
  logic t2_started;
  logic ok_n;
  logic ok_n1;
  logic ok_n2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_begun <= 1'b0;
      t2_started <= 1'b0;
      ok_n <= 1'b0;
      ok_n1 <= 1'b0;
      ok_n2 <= 1'b0;
    end else begin
      period_begun <= period_start;
      if (period_start) begin
        t2_started <= 1'b0;
      end else if (start_t2) begin
        t2_started <= 1'b1;
      end

      if (disturb) begin
        ok_n <= 1'b0;
        ok_n1 <= 1'b0;
        ok_n2 <= 1'b0;
      end else if (period_start) begin
        ok_n <= 1'b0;
        ok_n1 <= ok_n & ~adapt_reset;
        ok_n2 <= ok_n1 & ~adapt_reset;
      end else begin
        if (period_begun) begin
          ok_n <= block_paired;
        end else if (adapt_reset && t2_started) begin
          ok_n <= 1'b0;
        end
        if (adapt_reset) begin
          ok_n1 <= 1'b0;
          ok_n2 <= 1'b0;
        end
      end
    end
  end

  // CLEAR
  // T1 and T5 of the first period after an adaptation reset reload the power and clear the weights.
  // T2 reads zero weights while the clear is pending.
  logic clear_pending;
  logic clear_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_now <= 1'b0;
    end else if (period_start) begin
      clear_pending <= 1'b0;
      clear_now <= clear_pending | adapt_reset;
    end else if (adapt_reset) begin
      clear_pending <= 1'b1;
    end
  end

  // TAGS OF A STARTING FRAME
  // An adaptation reset counts as before a frame that starts in its cycle.
  logic       clear_next;
  logic       parity_next;
  logic [2:0] start_slot;
  logic       start_block_ok;
  logic       start_clear;

  assign clear_next = period_start ? (clear_pending | adapt_reset) : clear_now;
  assign parity_next = period_parity ^ period_start;

  always_comb begin
    start_slot = SLOT_NONE;
    start_block_ok = 1'b0;
    start_clear = 1'b0;
    if (start_t1) begin
      start_slot = SLOT_T1;
      start_block_ok = 1'b1;
      start_clear = clear_next;
    end else if (start_t2) begin
      start_slot = SLOT_T2;
      start_block_ok = ok_n;
      start_clear = clear_pending | adapt_reset;
    end else if (start_t3) begin
      start_slot = SLOT_T3;
      start_block_ok = ok_n & ~adapt_reset;
    end else if (start_t4) begin
      start_slot = SLOT_T4;
      start_block_ok = ok_n1 & adapt_enable & ~adapt_reset;
    end else if (start_t5) begin
      start_slot = SLOT_T5;
      start_block_ok = ok_n2 & adapt_enable & ~adapt_reset;
      start_clear = clear_next;
    end
  end

  // ISSUE REGISTERS
  // A period start cuts a running slot short to keep T1 of the new period on time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_slot <= SLOT_NONE;
      issue_index <= '0;
      issue_block_ok <= 1'b0;
      issue_clear <= 1'b0;
      issue_parity <= 1'b0;
    end else if (start_any) begin
      issue_valid <= 1'b1;
      issue_slot <= start_slot;
      issue_index <= '0;
      issue_block_ok <= start_block_ok;
      issue_clear <= start_clear;
      issue_parity <= parity_next;
    end else if (issue_valid && issue_index != 8'd255) begin
      issue_index <= issue_index + 1'b1;
    end else begin
      issue_valid <= 1'b0;
      issue_slot <= SLOT_NONE;
      issue_index <= '0;
      issue_block_ok <= 1'b0;
      issue_clear <= 1'b0;
      issue_parity <= 1'b0;
    end
  end

endmodule
