// Receive alignment buffer with a constant-latency release engine.
module im2c_rx_align
  import im2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        sample_valid,
  input  logic [23:0] sample_data,
  input  logic        d_read_valid,
  input  logic [8:0]  d_read_address,
  input  logic        e_read_valid,
  input  logic [8:0]  e_read_address,
  output logic [31:0] read1_data,
  input  logic        e_write_valid,
  input  logic [8:0]  e_write_address,
  input  logic [31:0] e_write_data,
  output logic [8:0]  rx_count,
  output logic        release_valid,
  output logic [23:0] release_data
);

  // Time offsets against the free-running cycle counter. A stamp matches the
  // release time two cycles before the sample leaves the output register, and
  // an epoch's reads may start ten cycles before its first sample leaves.
  localparam int TIME_BITS = 12;
  localparam logic [TIME_BITS-1:0] RELEASE_LAG = TIME_BITS'(RELEASE_DELAY - 2);
  localparam logic [TIME_BITS-1:0] ELIGIBLE_LAG = TIME_BITS'(RELEASE_DELAY - 10);

  typedef struct packed {
    logic [6:0]  stamp;
    logic [23:0] sample;
  } skid_entry_t;

  typedef struct packed {
    logic        parity;
    logic [6:0]  stamp;
    logic [23:0] sample;
  } queue_entry_t;

  // CLOCK GATES
  // Each register group below loads only under its own load enable, a decode of flops, and is
  // clocked through a gate with that enable: the epoch log once in 128 cycles, the skid, queue and
  // port registers once a sample or read.
  logic log_clk;
  logic skid_clk;
  logic queue_clk;
  logic release_clk;
  logic port_clk;
  logic port1_clk;

  // CYCLE COUNTER
  logic [TIME_BITS-1:0] cycle_count;
  logic [TIME_BITS-1:0] release_time;
  logic [TIME_BITS-1:0] eligible_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  assign release_time = cycle_count - RELEASE_LAG;
  assign eligible_time = cycle_count - ELIGIBLE_LAG;

  // RECEIVE COUNT AND SKID
  logic        accept;
  logic [8:0]  receive_count;
  logic [8:0]  written_count;
  logic [1:0]  skid_count;
  logic [1:0]  skid_slot;
  skid_entry_t skid [2];
  logic        error_write;
  logic        release_read;
  logic        receive_write;

  assign accept = sample_valid & ~clear;
  assign skid_slot = skid_count - {1'b0, receive_write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_count <= '0;
      written_count <= '0;
      skid_count <= '0;
    end else if (clear) begin
      receive_count <= '0;
      written_count <= '0;
      skid_count <= '0;
    end else begin
      receive_count <= receive_count + {8'd0, accept};
      written_count <= written_count + {8'd0, receive_write};
      skid_count <= skid_slot + {1'b0, accept};
    end
  end

  im2c_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (receive_write | accept),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (receive_write) begin
      skid[0] <= skid[1];
    end
    if (accept) begin
      skid[skid_slot[0]] <= '{stamp: cycle_count[6:0], sample: sample_data};
    end
  end

  assign rx_count = receive_count;

  // EPOCH LOG
  logic [8:0]  log_count [32];
  logic [31:0] log_valid;
  logic        epoch_end;

  assign epoch_end = (cycle_count[6:0] == 7'h7f) & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= '0;
    end else if (clear) begin
      log_valid <= '0;
    end else if (epoch_end) begin
      log_valid[cycle_count[11:7]] <= 1'b1;
    end
  end

  im2c_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (epoch_end),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_count[cycle_count[11:7]] <= receive_count + {8'd0, accept};
  end

  // READ WINDOW
  // Samples of the previous epoch that are still unread when a window opens
  // keep that epoch's parity, so they cannot match a stamp one epoch early.
  logic       window_open;
  logic [8:0] read_pointer;
  logic [8:0] next_read_pointer;
  logic [8:0] read_limit;
  logic [8:0] previous_limit;
  logic       window_parity;
  logic       older_pending;
  logic       read_parity;

  assign window_open = (eligible_time[6:0] == 7'd0) & log_valid[eligible_time[11:7]];
  assign read_parity = window_parity ^ older_pending;
  assign next_read_pointer = read_pointer + {8'd0, release_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_limit <= '0;
      previous_limit <= '0;
      window_parity <= 1'b0;
      older_pending <= 1'b0;
    end else if (clear) begin
      read_pointer <= '0;
      read_limit <= '0;
      previous_limit <= '0;
      window_parity <= 1'b0;
      older_pending <= 1'b0;
    end else begin
      read_pointer <= next_read_pointer;
      if (window_open) begin
        read_limit <= log_count[eligible_time[11:7]];
        previous_limit <= read_limit;
        window_parity <= eligible_time[7];
        older_pending <= next_read_pointer != read_limit;
      end else if (next_read_pointer == previous_limit) begin
        older_pending <= 1'b0;
      end
    end
  end

  // RELEASE QUEUE
  logic         port_read;
  logic         read_wait;
  logic         read_arrive;
  logic         port_parity;
  logic         wait_parity;
  logic         arrive_parity;
  logic [1:0]   queue_count;
  logic [1:0]   queue_slot;
  logic [2:0]   occupancy;
  queue_entry_t queue [2];
  logic         due;
  logic [31:0]  read0_data;

  assign occupancy = {1'b0, queue_count} + {2'd0, port_read} + {2'd0, read_wait} + {2'd0, read_arrive};
  assign due = (queue_count != 2'd0)
             & (queue[0].parity == release_time[7])
             & (queue[0].stamp == release_time[6:0]);
  assign queue_slot = queue_count - {1'b0, due};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_arrive <= 1'b0;
      queue_count <= '0;
    end else if (clear) begin
      read_wait <= 1'b0;
      read_arrive <= 1'b0;
      queue_count <= '0;
    end else begin
      read_wait <= port_read;
      read_arrive <= read_wait;
      queue_count <= queue_slot + {1'b0, read_arrive};
    end
  end

  always_ff @(posedge clk) begin
    wait_parity <= port_parity;
    arrive_parity <= wait_parity;
  end

  im2c_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (due | read_arrive),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (due) begin
      queue[0] <= queue[1];
    end
    if (read_arrive) begin
      queue[queue_slot[0]] <= '{parity: arrive_parity, stamp: read0_data[31:25], sample: read0_data[23:0]};
    end
  end

  // RELEASE OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= due & ~clear;
    end
  end

  im2c_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (due),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_data <= queue[0].sample;
  end

  // PORT 0 ARBITRATION
  logic        read_ready;
  logic        port_write;
  logic [8:0]  port_address;
  logic [31:0] port_data;

  assign read_ready = (read_pointer != read_limit) & (occupancy < 3'd2);
  assign error_write = e_write_valid & ~clear;
  assign release_read = read_ready & ~error_write & ~clear;
  assign receive_write = (skid_count != 2'd0) & ~error_write & ~read_ready & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_write <= 1'b0;
      port_read <= 1'b0;
    end else begin
      port_write <= error_write | receive_write;
      port_read <= release_read;
    end
  end

  always_ff @(posedge clk) begin
    port_parity <= read_parity;
  end

  im2c_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (error_write | release_read | receive_write),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (error_write) begin
      port_address <= e_write_address;
      port_data <= e_write_data;
    end else if (release_read) begin
      port_address <= read_pointer;
    end else if (receive_write) begin
      port_address <= written_count;
      port_data <= {skid[0].stamp, 1'b0, skid[0].sample};
    end
  end

  // PORT 1 REGISTERS
  logic       port1_read;
  logic [8:0] port1_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port1_read <= 1'b0;
    end else begin
      port1_read <= d_read_valid | e_read_valid;
    end
  end

  im2c_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (d_read_valid | e_read_valid),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  always_ff @(posedge port1_clk) begin
    port1_address <= d_read_valid ? d_read_address : e_read_address;
  end

  // RECEIVE MEMORY
  im2c_sram_512x32 u_rx_align (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (port_write),
    .read0_enable (port_read),
    .write_mask   (4'hf),
    .address0     (port_address),
    .write_data   (port_data),
    .read0_data   (read0_data),
    .read1_enable (port1_read),
    .address1     (port1_address),
    .read1_data   (read1_data)
  );

  // PROTOCOL CHECKS
  logic [8:0] released_count;
  logic       error_write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_count <= '0;
      error_write_last <= 1'b0;
    end else if (clear) begin
      released_count <= '0;
      error_write_last <= 1'b0;
    end else begin
      released_count <= released_count + {8'd0, due};
      error_write_last <= error_write;
    end
  end

  // An address is unread when it lies between the release reads and the
  // receive writes, counted modulo the memory size.
  function automatic logic unread(input logic [8:0] address, input logic [8:0] first, input logic [8:0] last);
    logic [8:0] offset;
    logic [8:0] span;
    offset = address - first;
    span = last - first;
    return offset < span;
  endfunction

  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(d_read_valid && e_read_valid))
        else $error("%m: subtraction and T3 reads overlap on port 1");
      assert (!(error_write && error_write_last))
        else $error("%m: error writes in consecutive cycles");
      assert (!(accept && skid_count == 2'd2 && !receive_write))
        else $error("%m: receive skid overflow");
      assert (!error_write || unread(e_write_address, read_pointer, written_count))
        else $error("%m: error write to a sample that is not waiting for release");
      assert (!d_read_valid || unread(d_read_address, read_pointer, written_count))
        else $error("%m: subtraction read of a sample that is not waiting for release");
      assert (!release_read || read_pointer != written_count)
        else $error("%m: release read of a sample not yet written");
      assert (!(window_open && older_pending))
        else $error("%m: release reads fell an epoch behind");
      if (release_time[6:0] == 7'h7f && log_valid[release_time[11:7]]) begin
        assert (released_count + {8'd0, due} == log_count[release_time[11:7]])
          else $error("%m: release fell due before its sample was read");
      end
    end
  end

endmodule
