// Transform engine: slot sequencer, input select and radix-2^2 SDF pipeline.
module im2c_fft
  import im2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        period_start,
  input  logic        block_paired,
  input  logic        adapt_enable,
  input  logic        adapt_reset,
  input  logic        disturb,
  input  logic [15:0] env_re,
  input  logic [15:0] t2_re,
  input  logic [15:0] t2_im,
  input  logic [15:0] t3_re,
  input  logic [15:0] t3_im,
  input  logic [15:0] t4_re,
  input  logic [15:0] t4_im,
  input  logic [15:0] t5_re,
  input  logic [15:0] t5_im,
  output logic        issue_valid,
  output logic [2:0]  issue_slot,
  output logic [7:0]  issue_index,
  output logic        issue_block_ok,
  output logic        issue_clear,
  output logic        issue_parity,
  output logic        out_valid,
  output logic [2:0]  out_slot,
  output logic [7:0]  out_index,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        out_block_ok,
  output logic        out_clear,
  output logic        out_parity,
  output logic        period_overrun,
  output logic        period_parity
);

  // SLOT SEQUENCER
  im2c_fft_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .period_start   (period_start),
    .block_paired   (block_paired),
    .adapt_enable   (adapt_enable),
    .adapt_reset    (adapt_reset),
    .disturb        (disturb),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_index    (issue_index),
    .issue_block_ok (issue_block_ok),
    .issue_clear    (issue_clear),
    .issue_parity   (issue_parity),
    .period_overrun (period_overrun),
    .period_parity  (period_parity)
  );

  // ISSUE TO SOURCE DELAY
  logic             issue_first;
  logic [P_IN-1:0]  delayed_valid;
  logic [P_IN-1:0]  delayed_first;
  logic [2:0]       delayed_slot [P_IN];

  assign issue_first = issue_valid && issue_index == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid <= '0;
      delayed_first <= '0;
      for (int i = 0; i < P_IN; i++) begin
        delayed_slot[i] <= SLOT_NONE;
      end
    end else begin
      delayed_valid <= {delayed_valid[P_IN-2:0], issue_valid};
      delayed_first <= {delayed_first[P_IN-2:0], issue_first};
      delayed_slot[0] <= issue_slot;
      for (int i = 1; i < P_IN; i++) begin
        delayed_slot[i] <= delayed_slot[i-1];
      end
    end
  end

  // INPUT SELECT
  logic               stage_valid [9];
  logic               stage_first [9];
  logic signed [15:0] stage_re [9];
  logic signed [15:0] stage_im [9];

  im2c_fft_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .source_valid (delayed_valid[P_IN-1]),
    .source_first (delayed_first[P_IN-1]),
    .source_slot  (delayed_slot[P_IN-1]),
    .env_re       (env_re),
    .t2_re        (t2_re),
    .t2_im        (t2_im),
    .t3_re        (t3_re),
    .t3_im        (t3_im),
    .t4_re        (t4_re),
    .t4_im        (t4_im),
    .t5_re        (t5_re),
    .t5_im        (t5_im),
    .out_valid    (stage_valid[0]),
    .out_first    (stage_first[0]),
    .out_re       (stage_re[0]),
    .out_im       (stage_im[0])
  );

  // STAGE 1 AND ITS DELAY LINE
  logic        delay_write_enable;
  logic [7:0]  delay_write_address;
  logic [31:0] delay_write_data;
  logic        delay_read_enable;
  logic [7:0]  delay_read_address;
  logic [31:0] delay_read_data;

  im2c_fft_memory_stage u_stage1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .in_valid             (stage_valid[0]),
    .in_first             (stage_first[0]),
    .in_re                (stage_re[0]),
    .in_im                (stage_im[0]),
    .out_valid            (stage_valid[1]),
    .out_first            (stage_first[1]),
    .out_re               (stage_re[1]),
    .out_im               (stage_im[1]),
    .memory_write_enable  (delay_write_enable),
    .memory_write_address (delay_write_address),
    .memory_write_data    (delay_write_data),
    .memory_read_enable   (delay_read_enable),
    .memory_read_address  (delay_read_address),
    .memory_read_data     (delay_read_data)
  );

  im2c_sram_256x32 #(
    .READ0        (1'b0)
  ) u_fft_delay (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (delay_write_enable),
    .read0_enable (1'b0),
    .write_mask   (4'b1111),
    .address0     (delay_write_address),
    .write_data   (delay_write_data),
    .read0_data   (),
    .read1_enable (delay_read_enable),
    .address1     (delay_read_address),
    .read1_data   (delay_read_data)
  );

  // STAGES 2 TO 8
  // Stage k has a span of 256 >> k. Even stages turn the partner, and stages 2, 4 and 6 carry a twiddle multiplier.
  for (genvar k = 2; k <= LOG2N; k++) begin : g_stage
    im2c_fft_stage #(
      .SPAN    (POINTS >> k),
      .ROTATE  (k % 2 == 0),
      .TWIDDLE (k % 2 == 0 && k < LOG2N)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (stage_valid[k-1]),
      .in_first  (stage_first[k-1]),
      .in_re     (stage_re[k-1]),
      .in_im     (stage_im[k-1]),
      .out_valid (stage_valid[k]),
      .out_first (stage_first[k]),
      .out_re    (stage_re[k]),
      .out_im    (stage_im[k])
    );
  end

  // FRAME TAGS
  // Tags are written when point 0 is issued and read when output 0 leaves stage 8. Early period starts
  // can put three frames between those two points, and four entries are kept for that case.
  localparam int TAG_DEPTH = 4;

  typedef struct packed {
    logic [2:0] slot;
    logic       block_ok;
    logic       clear;
    logic       parity;
  } frame_tag_t;

  frame_tag_t tag_entry [TAG_DEPTH];
  frame_tag_t tag_head;
  logic [2:0] tag_write_pointer;
  logic [2:0] tag_read_pointer;
  logic       tag_push;
  logic       tag_pop;
  logic       tag_full;
  logic       tag_empty;

  assign tag_push = issue_first;
  assign tag_pop = stage_valid[LOG2N] && stage_first[LOG2N];
  assign tag_full = tag_write_pointer == {~tag_read_pointer[2], tag_read_pointer[1:0]};
  assign tag_empty = tag_write_pointer == tag_read_pointer;
  assign tag_head = tag_entry[tag_read_pointer[1:0]];

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_entry[tag_write_pointer[1:0]] <= {issue_slot, issue_block_ok, issue_clear, issue_parity};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
    end else begin
      if (tag_push) begin
        tag_write_pointer <= tag_write_pointer + 1'b1;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tag_push && tag_full && !tag_pop))
        else $error("%m: frame tag memory overflow");
      assert (!(tag_pop && tag_empty))
        else $error("%m: engine output without frame tags");
    end
  end

  // OUTPUT REGISTER
  im2c_fft_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (stage_valid[LOG2N]),
    .in_first       (stage_first[LOG2N]),
    .in_re          (stage_re[LOG2N]),
    .in_im          (stage_im[LOG2N]),
    .frame_slot     (tag_head.slot),
    .frame_block_ok (tag_head.block_ok),
    .frame_clear    (tag_head.clear),
    .frame_parity   (tag_head.parity),
    .out_valid      (out_valid),
    .out_slot       (out_slot),
    .out_index      (out_index),
    .out_re         (out_re),
    .out_im         (out_im),
    .out_block_ok   (out_block_ok),
    .out_clear      (out_clear),
    .out_parity     (out_parity)
  );

endmodule
