// Prior landing queue and one-window prior buffer of the turbo detector.
module prior_window (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,

  input  logic        push,
  input  logic [11:0] push_data,

  input  logic        pop,
  input  logic [4:0]  address,
  output logic [11:0] forward_prior,
  output logic [11:0] backward_prior
);

  // LANDING QUEUE
  // Priors return four clock cycles after the request, possibly while the
  // slot timetable is paused, so they land on the free clock and leave in
  // step time.
  localparam int DEPTH = 8;

  logic [11:0] queue [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [11:0] head;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer[2:0]] <= push_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  assign head = queue[read_pointer[2:0]];

  // WINDOW BUFFER
  // The backward stage reads each entry in the cycle that the forward stage
  // overwrites it with the next window.
  logic [11:0] buffer [32];

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      buffer[address] <= head;
    end
    forward_prior <= head;
    backward_prior <= buffer[address];
  end

  // CHECKS
  logic [3:0] occupancy;

  assign occupancy = write_pointer - read_pointer;

  assert property (@(posedge gated_clk) disable iff (rst) pop |-> (occupancy != 4'd0))
    else $error("prior popped from an empty queue");
  assert property (@(posedge clk) disable iff (rst) push |-> (occupancy < 4'(DEPTH)))
    else $error("prior queue overflow");

endmodule
