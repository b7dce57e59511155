// Bin processor: spectra, power, weight and gradient storage with the T2, T4 and T5 sources.
module im2c_bin_proc
  import im2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic [2:0]  issue_slot,
  input  logic [7:0]  issue_index,
  input  logic        issue_clear,
  input  logic        issue_parity,

  input  logic        out_valid,
  input  logic [2:0]  out_slot,
  input  logic [7:0]  out_index,
  input  logic [15:0] out_re,
  input  logic [15:0] out_im,
  input  logic        out_block_ok,
  input  logic        out_clear,
  input  logic        out_parity,

  input  logic [15:0] mu0,
  input  logic [15:0] delta,
  input  logic [2:0]  power_shift,

  output logic [15:0] t2_re,
  output logic [15:0] t2_im,
  output logic [15:0] t4_re,
  output logic [15:0] t4_im,
  output logic [15:0] t5_re,
  output logic [15:0] t5_im
);

  // SATURATION

  function automatic logic [15:0] saturate16(input logic signed [32:0] value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [17:0] saturate18(input logic signed [32:0] value);
    if (value > 131071) begin
      return 18'h1ffff;
    end
    if (value < -131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  function automatic logic [15:0] add_saturate16(input logic [15:0] first, input logic [15:0] second);
    logic signed [16:0] sum;
    sum = 17'($signed(first)) + 17'($signed(second));
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7fff;
    end
    return sum[15:0];
  endfunction

  // ISSUE DECODE

  logic       issue_t2;
  logic       issue_t4;
  logic       issue_t5;
  logic       issue_t5_zero;
  logic       issue_t2_zero;
  logic [7:0] issue_bin;

  assign issue_t2 = issue_valid & (issue_slot == SLOT_T2);
  assign issue_t4 = issue_valid & (issue_slot == SLOT_T4);
  assign issue_t5 = issue_valid & (issue_slot == SLOT_T5);
  assign issue_t5_zero = issue_t5 & issue_index[7];
  assign issue_t2_zero = issue_t2 & issue_clear;
  assign issue_bin = bitrev8(issue_index);

  // ENGINE OUTPUT DECODE

  logic out_t1;
  logic out_t3;
  logic out_t4;
  logic out_t5;
  logic power_update_read;
  logic power_update_read_late;
  logic weight_update_read;
  logic weight_update_write;

  // Index k of an update vector belongs to the engine output of k cycles earlier.
  logic [6:1] update_power;
  logic [3:1] update_weight;
  logic [6:1] update_parity;
  logic [4:1] update_clear;
  logic [7:0] update_index [1:6];

  assign out_t1 = out_valid & (out_slot == SLOT_T1);
  assign out_t3 = out_valid & (out_slot == SLOT_T3);
  assign out_t4 = out_valid & (out_slot == SLOT_T4);
  assign out_t5 = out_valid & (out_slot == SLOT_T5);
  assign power_update_read = out_t1 & ~out_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_update_read_late <= 1'b0;
    end else begin
      power_update_read_late <= power_update_read;
    end
  end
  assign weight_update_read = out_t5 & out_block_ok & ~out_clear;
  assign weight_update_write = out_t5 & (out_block_ok | out_clear);

  // READ PORT CHECKS

  // The slot table keeps these requests apart. A clash would mean a wrong table or engine latency.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(weight_update_read && issue_t2))
        else $error("%m: u_weights port 1 requested by the T5 update and the T2 source in one cycle");
      assert (!(power_update_read_late && issue_t4))
        else $error("%m: u_bin_power port 1 requested by the T1 update and the T4 source in one cycle");
    end
  end

  // CLOCK GATES

  // Most registers here load in the issue slots T2, T4 and T5 and in the engine's output slots T1,
  // T3, T4 and T5, about half of a period. Each group of them is clocked through a gate of its own,
  // by the engine's rule: the enable is a decode of flops or a flop, and a gate stays open from a
  // group's first point until its last point has left it, so no group is frozen with a point in
  // flight. A window counter reloads on each point and holds its group's gate open for that many
  // cycles after it, a cycle or two beyond the group's depth.
  localparam int SOURCE_SPAN = P_IN + 2;     // source product, step, scale and pipe to the engine
  localparam int POWER_SPAN = 8;             // square, smoothing and the write of the new power
  localparam int WEIGHT_SPAN = 5;            // gradient pipe and the weight write

  logic       issue_source;
  logic       address_enable;
  logic       word_enable;
  logic       source_enable;
  logic       power_enable;
  logic       weight_enable;
  logic       tag_enable;
  logic [3:0] source_window;
  logic [3:0] power_window;
  logic [2:0] weight_window;
  logic       address_clk;
  logic       word_clk;
  logic       source_clk;
  logic       power_clk;
  logic       weight_clk;
  logic       tag_clk;

  assign issue_source = issue_t2 | issue_t4 | issue_t5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_window <= '0;
      power_window <= '0;
      weight_window <= '0;
    end else begin
      if (issue_source) begin
        source_window <= 4'(SOURCE_SPAN);
      end else if (source_window != '0) begin
        source_window <= source_window - 1'b1;
      end
      if (out_t1) begin
        power_window <= 4'(POWER_SPAN);
      end else if (power_window != '0) begin
        power_window <= power_window - 1'b1;
      end
      if (weight_update_write) begin
        weight_window <= 3'(WEIGHT_SPAN);
      end else if (weight_window != '0) begin
        weight_window <= weight_window - 1'b1;
      end
    end
  end

  // The read addresses load with any read request, the engine output word and the write addresses
  // with a write request of the next cycle; both are read only under the request's flop.
  assign address_enable = issue_source | weight_update_read | power_update_read_late;
  assign word_enable = out_t1 | out_t3 | out_t4;
  assign source_enable = issue_source | (source_window != '0);
  assign power_enable = out_t1 | (power_window != '0);
  assign weight_enable = weight_update_write | (weight_window != '0);
  assign tag_enable = power_enable | weight_enable;

  im2c_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  im2c_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  im2c_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (source_enable),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  im2c_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (power_enable),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  im2c_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  im2c_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  // READ REQUESTS

  logic       spectra_read_enable;
  logic [8:0] spectra_read_address;
  logic       reorder_read_enable;
  logic [7:0] reorder_read_address;
  logic       weights_read_enable;
  logic [7:0] weights_read_address;
  logic       power_read_enable;
  logic [7:0] power_read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectra_read_enable <= 1'b0;
      reorder_read_enable <= 1'b0;
      weights_read_enable <= 1'b0;
      power_read_enable <= 1'b0;
    end else begin
      spectra_read_enable <= issue_t2 | issue_t4 | (issue_t5 & ~issue_index[7]);
      reorder_read_enable <= issue_t4;
      weights_read_enable <= issue_t2 | weight_update_read;
      power_read_enable <= issue_t4 | power_update_read_late;
    end
  end

  always_ff @(posedge address_clk) begin
    if (issue_t5) begin
      spectra_read_address <= {issue_parity, issue_index};
    end else if (issue_t4) begin
      spectra_read_address <= {~issue_parity, issue_bin};
    end else begin
      spectra_read_address <= {issue_parity, issue_bin};
    end

    reorder_read_address <= issue_bin;

    if (weight_update_read) begin
      weights_read_address <= out_index;
    end else begin
      weights_read_address <= issue_bin;
    end

    if (power_update_read_late) begin
      power_read_address <= update_index[1];
    end else begin
      power_read_address <= issue_bin;
    end
  end

  // SPECTRUM AND ERROR SPECTRUM WRITES

  logic        spectra_write_enable;
  logic [8:0]  spectra_write_address;
  logic [31:0] spectra_write_data;
  logic        reorder_write_enable;
  logic [7:0]  reorder_write_address;
  logic [31:0] reorder_write_data;

  // phi of a T4 frame goes over the X that the frame read, in bank ~parity.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectra_write_enable <= 1'b0;
      reorder_write_enable <= 1'b0;
    end else begin
      spectra_write_enable <= out_t1 | (out_t4 & ~out_index[0]);
      reorder_write_enable <= out_t3;
    end
  end

  always_ff @(posedge word_clk) begin
    if (out_t1) begin
      spectra_write_address <= {out_parity, out_index};
    end else begin
      spectra_write_address <= {~out_parity, bitrev8(out_index)};
    end
    spectra_write_data <= {out_re, out_im};
    reorder_write_address <= out_index;
    reorder_write_data <= {out_re, out_im};
  end

  // MEMORIES

  logic [31:0] spectra_read_data;
  logic [31:0] reorder_read_data;
  logic [31:0] weights_read_data;
  logic [31:0] power_read_data;
  logic        weights_write_enable;
  logic [7:0]  weights_write_address;
  logic [31:0] weights_write_data;
  logic        power_write_enable;
  logic [7:0]  power_write_address;
  logic [3:0]  power_write_mask;
  logic [15:0] new_power;

  im2c_sram_512x32 #(
    .READ0        (1'b0)
  ) u_tx_spectra (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (spectra_write_enable),
    .read0_enable (1'b0),
    .write_mask   (4'hf),
    .address0     (spectra_write_address),
    .write_data   (spectra_write_data),
    .read0_data   (),
    .read1_enable (spectra_read_enable),
    .address1     (spectra_read_address),
    .read1_data   (spectra_read_data)
  );

  im2c_sram_256x32 #(
    .READ0        (1'b0)
  ) u_fft_reorder (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (reorder_write_enable),
    .read0_enable (1'b0),
    .write_mask   (4'hf),
    .address0     (reorder_write_address),
    .write_data   (reorder_write_data),
    .read0_data   (),
    .read1_enable (reorder_read_enable),
    .address1     (reorder_read_address),
    .read1_data   (reorder_read_data)
  );

  im2c_sram_256x32 #(
    .READ0        (1'b0)
  ) u_weights (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (weights_write_enable),
    .read0_enable (1'b0),
    .write_mask   (4'hf),
    .address0     (weights_write_address),
    .write_data   (weights_write_data),
    .read0_data   (),
    .read1_enable (weights_read_enable),
    .address1     (weights_read_address),
    .read1_data   (weights_read_data)
  );

  im2c_sram_256x32 #(
    .READ0        (1'b0)
  ) u_bin_power (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (power_write_enable),
    .read0_enable (1'b0),
    .write_mask   (power_write_mask),
    .address0     (power_write_address),
    .write_data   ({new_power, new_power}),
    .read0_data   (),
    .read1_enable (power_read_enable),
    .address1     (power_read_address),
    .read1_data   (power_read_data)
  );

  // SOURCE TAGS

  // Bit k of a tag vector belongs to the point issued k cycles earlier.
  logic [7:1] source_t2;
  logic [3:1] source_t4;
  logic [3:1] source_t5_zero;
  logic [3:1] source_t2_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_t2 <= '0;
      source_t4 <= '0;
      source_t5_zero <= '0;
      source_t2_zero <= '0;
    end else begin
      source_t2 <= {source_t2[6:1], issue_t2};
      source_t4 <= {source_t4[2:1], issue_t4};
      source_t5_zero <= {source_t5_zero[2:1], issue_t5_zero};
      source_t2_zero <= {source_t2_zero[2:1], issue_t2_zero};
    end
  end

  // POWER READ HALF

  // Both readers of u_bin_power port 1 want half ~parity, bits 31:16 for an even parity.
  logic [3:1]  power_read_upper;
  logic [15:0] previous_power;

  always_ff @(posedge clk) begin
    if (power_update_read_late) begin
      power_read_upper[1] <= ~update_parity[1];
    end else begin
      power_read_upper[1] <= ~issue_parity;
    end
    power_read_upper[3:2] <= power_read_upper[2:1];
  end

  assign previous_power = power_read_upper[3] ? power_read_data[31:16] : power_read_data[15:0];

  // SOURCE PRODUCT

  // T2 multiplies X by W, or by zero while an adaptation reset waits for the weights to be cleared.
  // T4 multiplies X by E with its components swapped, which gives Im(conj(X) E) on p_re and
  // Re(conj(X) E) on p_im without negating X.im (no 16-bit -(-32768)).
  // The operands are registered after the select, because E comes from the north macro row and
  // the select with its fanout left no time for the first partial products.
  logic [15:0]        product_a_re;
  logic [15:0]        product_a_im;
  logic [15:0]        product_b_re;
  logic [15:0]        product_b_im;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  always_ff @(posedge source_clk) begin
    product_a_re <= spectra_read_data[31:16];
    product_a_im <= spectra_read_data[15:0];
    if (source_t4[3]) begin
      product_b_re <= reorder_read_data[15:0];
      product_b_im <= reorder_read_data[31:16];
    end else if (source_t2_zero[3]) begin
      product_b_re <= '0;
      product_b_im <= '0;
    end else begin
      product_b_re <= weights_read_data[31:16];
      product_b_im <= weights_read_data[15:0];
    end
  end

  im2c_cmul #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_source_product (
    .clk  (source_clk),
    .a_re (product_a_re),
    .a_im (product_a_im),
    .b_re (product_b_re),
    .b_im (product_b_im),
    .p_re (product_re),
    .p_im (product_im)
  );

  // T4 STEP

  logic [15:0] step;
  logic [4:0]  step_exponent;

  logic [15:0] step_early;
  logic [4:0]  step_exponent_early;

  im2c_recip u_recip (
    .clk      (source_clk),
    .power    (previous_power),
    .delta    (delta),
    .mu0      (mu0),
    .step     (step_early),
    .exponent (step_exponent_early)
  );

  // The step waits one cycle for the registered product operands.
  always_ff @(posedge source_clk) begin
    step <= step_early;
    step_exponent <= step_exponent_early;
  end

  // T4 SOURCE

  logic signed [17:0] correlation_re;
  logic signed [17:0] correlation_im;

  always_ff @(posedge source_clk) begin
    correlation_re <= saturate18(product_im >>> C_SHIFT);
    correlation_im <= saturate18(product_re >>> C_SHIFT);
  end

  im2c_bin_scale u_scale (
    .clk       (source_clk),
    .value_re  (correlation_re),
    .value_im  (correlation_im),
    .step      (step),
    .exponent  (step_exponent),
    .scaled_re (t4_re),
    .scaled_im (t4_im)
  );

  // T2 AND T5 SOURCES

  // T5 reads phi right after the issue and is padded afterwards, because T1 of the same period
  // writes X into that bank only LAMBDA - 256 cycles behind the T5 reads. T2 joins at stage 7.
  logic [31:0] source_pipe [4:P_IN];

  always_ff @(posedge source_clk) begin
    if (source_t5_zero[3]) begin
      source_pipe[4] <= '0;
    end else begin
      source_pipe[4] <= spectra_read_data;
    end
    source_pipe[5] <= source_pipe[4];
    source_pipe[6] <= source_pipe[5];
    source_pipe[7] <= source_pipe[6];
    if (source_t2[7]) begin
      source_pipe[8] <= {saturate16(product_re >>> WX_SHIFT), saturate16(product_im >>> WX_SHIFT)};
    end else begin
      source_pipe[8] <= source_pipe[7];
    end
    source_pipe[9] <= source_pipe[8];
    source_pipe[10] <= source_pipe[9];
    source_pipe[11] <= source_pipe[10];
  end

  assign t2_re = source_pipe[P_IN][31:16];
  assign t2_im = source_pipe[P_IN][15:0];
  assign t5_re = source_pipe[P_IN][31:16];
  assign t5_im = source_pipe[P_IN][15:0];

  // UPDATE TAGS


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_power <= '0;
      update_weight <= '0;
    end else begin
      update_power <= {update_power[5:1], out_t1};
      update_weight <= {update_weight[2:1], weight_update_write};
    end
  end

  always_ff @(posedge tag_clk) begin
    update_parity <= {update_parity[5:1], out_parity};
    update_clear <= {update_clear[3:1], out_clear};
    update_index[1] <= out_index;
    for (int k = 2; k <= 6; k++) begin
      update_index[k] <= update_index[k - 1];
    end
  end

  // POWER UPDATE

  logic signed [32:0] energy;
  logic [15:0]        power_point_re;
  logic [15:0]        power_point_im;

  // The engine output is registered here first, since its register sits across the die.
  always_ff @(posedge word_clk) begin
    power_point_re <= out_re;
    power_point_im <= out_im;
  end

  // With b = (im, re) the multiplier gives re^2 + im^2 on p_im. p_re is zero and unused.
  im2c_cmul #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_power_square (
    .clk  (power_clk),
    .a_re (power_point_re),
    .a_im (power_point_im),
    .b_re (power_point_im),
    .b_im (power_point_re),
    .p_re (),
    .p_im (energy)
  );

  im2c_bin_smooth u_smooth (
    .clk         (power_clk),
    .energy      (energy),
    .previous    (previous_power),
    .clear       (update_clear[4]),
    .power_shift (power_shift),
    .power       (new_power)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_write_enable <= 1'b0;
    end else begin
      power_write_enable <= update_power[6];
    end
  end

  always_ff @(posedge power_clk) begin
    power_write_address <= update_index[6];
    power_write_mask <= update_parity[6] ? 4'b1100 : 4'b0011;
  end

  // BIN 0 GRADIENT

  // Bin 0 skips the gradient constraint. The constraint leaks the other bins' updates into W(0),
  // which multiplies the large envelope mean, so W(0) takes T4's own input point 0 instead. T4 of
  // block n loads it one period before T5 of block n uses it, and T4 of block n + 1 loads the next
  // value only after that use.
  logic [P_IN:1] source_t4_first;
  logic signed [15:0] dc_gradient_re;
  logic signed [15:0] dc_gradient_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_t4_first <= '0;
    end else begin
      source_t4_first <= {source_t4_first[P_IN-1:1], issue_t4 & (issue_index == 8'd0)};
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_t4_first[P_IN]) begin
      dc_gradient_re <= t4_re;
      dc_gradient_im <= t4_im;
    end
  end

  // WEIGHT UPDATE

  logic [31:0] gradient_word [1:3];

  always_ff @(posedge weight_clk) begin
    if (out_index == 8'd0) begin
      gradient_word[1] <= {16'(dc_gradient_re >>> DC_SHIFT), 16'(dc_gradient_im >>> DC_SHIFT)};
    end else begin
      gradient_word[1] <= {out_re, out_im};
    end
    gradient_word[2] <= gradient_word[1];
    gradient_word[3] <= gradient_word[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_write_enable <= 1'b0;
    end else begin
      weights_write_enable <= update_weight[3];
    end
  end

  always_ff @(posedge weight_clk) begin
    weights_write_address <= update_index[3];
    if (update_clear[3]) begin
      weights_write_data <= '0;
    end else begin
      weights_write_data[31:16] <= add_saturate16(weights_read_data[31:16], gradient_word[3][31:16]);
      weights_write_data[15:0] <= add_saturate16(weights_read_data[15:0], gradient_word[3][15:0]);
    end
  end

endmodule
