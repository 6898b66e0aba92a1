// Sample ingest with position framing and one sample ring per reader.
module ingest (
  input  logic        clk,
  input  logic        rst,

  // SAMPLE PORT
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [11:0] smp_r0,
  input  logic [11:0] smp_r1,

  // SLOT TIMING
  input  logic [1:0]  cycle_phase,           // cycle[1:0] of the slot
  input  logic [1:0]  arrive_ring,           // ring slot of a position that starts now

  // EVENTS TO THE SCHEDULER
  output logic        pair_taken,
  output logic        sof_taken,
  output logic        position_done,
  output logic        position_sof,
  output logic        partial,
  output logic        discard,

  // DETECTOR READ PORTS
  input  logic        first_sample_read,
  input  logic [7:0]  first_sample_address,
  input  logic        turbo_sample_read,
  input  logic [7:0]  turbo_sample_address,
  output logic [63:0] sample_data0,
  output logic [63:0] sample_data1
);

  localparam logic [1:0] FIRST_PHASE = 2'd1;
  localparam logic [1:0] TURBO_PHASE = 2'd2;

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_sof;
  logic [11:0] in_r0;
  logic [11:0] in_r1;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_sof <= smp_valid && smp_sof;
    end
  end

  always_ff @(posedge clk) begin
    in_r0 <= smp_r0;
    in_r1 <= smp_r1;
  end

  // FRAMING
  logic [7:0] pair_count;                    // pairs taken of the position in progress
  logic [7:0] pair_count_next;
  logic [7:0] idle_count;                    // cycles without a pair inside a position
  logic       sector_start;
  logic [1:0] position_ring;
  logic [7:0] pair_index;
  logic       restart;
  logic       timeout;

  assign pair_index = in_sof ? 8'd0 : pair_count;
  assign restart = in_valid && in_sof && pair_count != 8'd0;
  assign timeout = !in_valid && pair_count != 8'd0 && idle_count == 8'd255;

  always_comb begin
    if (in_valid) begin
      pair_count_next = pair_index + 8'd1;
    end else if (timeout) begin
      pair_count_next = 8'd0;
    end else begin
      pair_count_next = pair_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_count <= 8'd0;
    end else begin
      pair_count <= pair_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || in_valid || pair_count == 8'd0) begin
      idle_count <= 8'd0;
    end else begin
      idle_count <= idle_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sector_start <= 1'b0;
    end else if (in_valid && pair_index == 8'd0) begin
      sector_start <= in_sof;
    end
  end

  // EVENTS
  // The events leave from flops one cycle after the framing, and partial
  // counts the pairs up to the previous cycle. pair_taken is the input
  // register itself, so a flush slot is held off by a pair taken in the cycle
  // in which that slot would start, which the registered events do not show
  // yet.
  logic first_taken;

  assign pair_taken = in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sof_taken <= 1'b0;
      position_done <= 1'b0;
      position_sof <= 1'b0;
      partial <= 1'b0;
      discard <= 1'b0;
      first_taken <= 1'b0;
    end else begin
      sof_taken <= in_sof;
      position_done <= in_valid && pair_index == 8'd255;
      position_sof <= in_valid && pair_index == 8'd255 && sector_start;
      partial <= pair_count_next != 8'd0;
      discard <= restart || timeout;
      first_taken <= in_valid && pair_index == 8'd0;
    end
  end

  // The scheduler drives arrive_ring as (slot_number + 1) mod 4, counting a
  // slot that starts in this same cycle, and it is sampled one cycle after
  // the first pair of a position is registered. No slot starts from then
  // until the position completes, so this is the ring slot of the slot that
  // the position will start. Word 0 needs it three cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      position_ring <= 2'd0;
    end else if (first_taken) begin
      position_ring <= arrive_ring;
    end
  end

  // PACKING
  logic [11:0] pack0 [3];                    // first three pairs of a word
  logic [11:0] pack1 [3];
  logic        buffer_load;
  logic        buffer_valid;
  logic [7:0]  buffer_address;
  logic [47:0] buffer0;
  logic [47:0] buffer1;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (in_valid && pair_index[1:0] == 2'(j)) begin
        pack0[j] <= in_r0;
        pack1[j] <= in_r1;
      end
    end
  end

  assign buffer_load = in_valid && pair_index[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer0 <= {in_r0, pack0[2], pack0[1], pack0[0]};
      buffer1 <= {in_r1, pack1[2], pack1[1], pack1[0]};
      buffer_address <= {position_ring, pair_index[7:2]};
    end
  end

  // WRITE BUFFER
  // A write is issued in phase 3 or 0 and reaches the macro in the next
  // cycle, as the detectors' requests of phases 1 and 2 do. Any three
  // consecutive cycles hold one such phase, so one buffered word is enough.
  logic write_issue;
  logic write_phase;

  assign write_phase = cycle_phase == 2'd3 || cycle_phase == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_issue <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      write_issue <= buffer_valid && !write_issue && write_phase;
      if (buffer_load) begin
        buffer_valid <= 1'b1;
      end else if (write_issue) begin
        buffer_valid <= 1'b0;
      end
    end
  end

  // READ REQUESTS
  logic       first_read;
  logic       turbo_read;
  logic [7:0] first_address;
  logic [7:0] turbo_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_read <= 1'b0;
      turbo_read <= 1'b0;
    end else begin
      first_read <= first_sample_read && cycle_phase == FIRST_PHASE;
      turbo_read <= turbo_sample_read && cycle_phase == TURBO_PHASE;
    end
  end

  always_ff @(posedge clk) begin
    first_address <= first_sample_address;
    turbo_address <= turbo_sample_address;
  end

  // SAMPLE RINGS
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data0;
  logic [63:0] ram_write_data1;

  assign ram_enable = write_issue || first_read || turbo_read;

  always_comb begin
    if (write_issue) begin
      ram_address = buffer_address;
    end else if (first_read) begin
      ram_address = first_address;
    end else begin
      ram_address = turbo_address;
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      ram_write_data0[8*n +: 8] = {2'b00, buffer0[6*n +: 6]};
      ram_write_data1[8*n +: 8] = {2'b00, buffer1[6*n +: 6]};
    end
  end

  sram_1rw #(
    .DEPTH(256),
    .WIDTH(64)
  ) u_ring0 (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (write_issue),
    .address   (ram_address),
    .write_data(ram_write_data0),
    .read_data (sample_data0)
  );

  sram_1rw #(
    .DEPTH(256),
    .WIDTH(64)
  ) u_ring1 (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (write_issue),
    .address   (ram_address),
    .write_data(ram_write_data1),
    .read_data (sample_data1)
  );

  // ASSERTIONS
  // Checks stay off until rst is known, because the reset synchronizer holds X
  // until its first edges.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(buffer_load && buffer_valid && !write_issue))
    else $error("ingest: sample word overwritten before its write");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(first_sample_read && cycle_phase != FIRST_PHASE))
    else $error("ingest: first-pass sample request outside its phase");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(turbo_sample_read && cycle_phase != TURBO_PHASE))
    else $error("ingest: turbo sample request outside its phase");

endmodule
