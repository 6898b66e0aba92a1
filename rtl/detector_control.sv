// Slot tracking, run contexts and the window timetable of one detector.
module detector_control #(
  parameter int TURBO = 0,
  parameter int PHASE = 1
) (
  input  logic       clk,
  input  logic       gated_clk,
  input  logic       rst,

  input  logic       slot_start,
  input  logic [7:0] cycle,
  input  logic       run_valid,
  input  logic       run_first,
  input  logic       run_tag,
  input  logic [2:0] run_ring,
  input  logic       next_valid,

  output logic       live,
  output logic       gate_enable,

  output logic       sample_request,
  output logic [7:0] sample_address,
  output logic       prior_request,
  output logic [2:0] prior_ring,
  output logic [7:0] prior_index,

  output logic [1:0] warm_element,
  output logic [4:0] forward_tap,
  output logic       warm_tag,
  output logic       forward_tag,
  output logic       backward_tag,

  output logic       prior_pop,
  output logic [4:0] prior_address,

  output logic       warm_valid,
  output logic       warm_load,
  output logic       forward_valid,
  output logic       forward_load,
  output logic [5:0] metric_write_address,
  output logic       backward_valid,
  output logic       backward_first,
  output logic       backward_load,
  output logic       backward_zero,
  output logic       metric_read_enable,
  output logic [5:0] metric_read_address,
  output logic [2:0] window_ring,
  output logic [7:0] window_step
);

  // Times are cycles of the slot. Stage 0 of every recursion selects its
  // sample in cycle SELECT + 32 * period + step, and its add-compare-select
  // runs four cycles later. The turbo detector runs one period later than
  // the first pass, because its priors come from a snapshot taken in cycles
  // 0 to 47.
  localparam int OFFSET = (TURBO != 0) ? 1 : 0;
  localparam int REQUEST = PHASE;
  localparam int PRIOR_REQUEST = PHASE - 1;
  localparam int SELECT = PHASE + 3;
  localparam int POP = SELECT + 1;
  localparam int READ = SELECT + 3;
  localparam int ACS = SELECT + 4;

  // Windows run in three stages one period apart: the read and warm-up
  // stage, the forward stage and the backward stage.
  localparam int WARM_DELAY = OFFSET;
  localparam int FORWARD_DELAY = OFFSET + 1;
  localparam int BACKWARD_DELAY = OFFSET + 2;

  // SLOT TRACKING
  logic in_slot;

  assign live = slot_start | in_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_slot <= 1'b0;
    end else begin
      in_slot <= live && (cycle != 8'd255);
    end
  end

  // RUN CONTEXTS
  logic       current_valid;
  logic       current_first;
  logic       current_tag;
  logic [2:0] current_ring;
  logic       previous_valid;
  logic       previous_first;
  logic       previous_tag;
  logic [2:0] previous_ring;
  logic       previous_next;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else if (slot_start) begin
      current_valid <= run_valid;
      previous_valid <= current_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_start) begin
      current_first <= run_first;
      current_tag <= run_tag;
      current_ring <= run_ring;
      previous_first <= current_first;
      previous_tag <= current_tag;
      previous_ring <= current_ring;
      previous_next <= next_valid;
    end
  end

  assign gate_enable = rst || (live && (slot_start || current_valid || previous_valid));

  // The contexts move at the end of cycle 0, so in cycle 0 the run of this
  // slot is still on the inputs and the run of the last slot is still current.
  logic [6:0] this_run;
  logic [6:0] last_run;

  assign this_run = slot_start ? {run_valid, run_first, run_tag, run_ring, 1'b0}
                               : {current_valid, current_first, current_tag, current_ring, 1'b0};
  assign last_run = slot_start ? {current_valid, current_first, current_tag, current_ring, next_valid}
                               : {previous_valid, previous_first, previous_tag, previous_ring, previous_next};

  // WINDOW LOOKUP
  // A stage that runs DELAY periods behind the reads works on window
  // (period - DELAY) mod 8, of the last slot's run when that wraps. Cycles
  // before the offset still belong to period 7 of the last slot. Every
  // control below is registered, so it is looked up with an offset one less,
  // which in cycle 255 gives the first cycle of the next slot.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       tag;
    logic [2:0] ring;
    logic       next;
    logic [2:0] window;
    logic [4:0] step;
  } place_t;

  function automatic place_t locate(input logic [7:0] now, input int offset, input int delay,
                                    input logic [6:0] this_context, input logic [6:0] last_context);
    logic [7:0] tau;
    logic [2:0] period;
    logic       earlier;
    place_t     place;
    tau = now - 8'(offset);
    period = tau[7:5];
    earlier = (int'(now) < offset) || (int'(period) < delay);
    {place.valid, place.first, place.tag, place.ring, place.next} = earlier ? last_context : this_context;
    place.window = period - 3'(delay);
    place.step = tau[4:0];
    return place;
  endfunction

  place_t request_place;
  place_t prior_place;
  place_t warm_select;
  place_t forward_select;
  place_t warm_tagging;
  place_t forward_tagging;
  place_t backward_tagging;
  place_t forward_pop;
  place_t backward_read;
  place_t warm_acs;
  place_t forward_acs;
  place_t backward_acs;
  place_t warm_start;
  place_t forward_start;
  place_t backward_start;

  assign request_place = locate(cycle, REQUEST - 1, WARM_DELAY, this_run, last_run);
  assign warm_select = locate(cycle, SELECT - 1, WARM_DELAY, this_run, last_run);
  assign forward_select = locate(cycle, SELECT - 1, FORWARD_DELAY, this_run, last_run);
  assign warm_tagging = locate(cycle, SELECT, WARM_DELAY, this_run, last_run);
  assign forward_tagging = locate(cycle, SELECT, FORWARD_DELAY, this_run, last_run);
  assign backward_tagging = locate(cycle, SELECT, BACKWARD_DELAY, this_run, last_run);
  assign forward_pop = locate(cycle, POP - 1, FORWARD_DELAY, this_run, last_run);
  assign backward_read = locate(cycle, READ - 1, BACKWARD_DELAY, this_run, last_run);
  assign warm_acs = locate(cycle, ACS - 1, WARM_DELAY, this_run, last_run);
  assign forward_acs = locate(cycle, ACS - 1, FORWARD_DELAY, this_run, last_run);
  assign backward_acs = locate(cycle, ACS - 1, BACKWARD_DELAY, this_run, last_run);
  assign warm_start = locate(cycle, ACS - 2, WARM_DELAY, this_run, last_run);
  assign forward_start = locate(cycle, ACS - 2, FORWARD_DELAY, this_run, last_run);
  assign backward_start = locate(cycle, ACS - 2, BACKWARD_DELAY, this_run, last_run);

  // INGEST REQUESTS
  // Each window is read last word first to feed the warm-up in its own order.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sample_request <= 1'b0;
    end else begin
      sample_request <= request_place.valid && (request_place.step[1:0] == 2'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    sample_address <= {request_place.ring[1:0], request_place.window, ~request_place.step[4:2]};
  end

  // PRIOR REQUESTS
  // The priors of a forward step are asked for four cycles before its
  // stage 0 and come back in step order. This needs PHASE of 2 or more.
  if (TURBO != 0) begin : g_prior_request
    assign prior_place = locate(cycle, PRIOR_REQUEST - 1, FORWARD_DELAY, this_run, last_run);

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        prior_request <= 1'b0;
      end else begin
        prior_request <= prior_place.valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      prior_ring <= prior_place.ring;
      prior_index <= {prior_place.window, prior_place.step};
    end
  end else begin : g_no_prior_request
    assign prior_place = '0;
    assign prior_request = 1'b0;
    assign prior_ring = '0;
    assign prior_index = '0;
  end

  // STAGE 0 SELECTS
  // The tags go along with the samples into the stage 0 registers.
  always_ff @(posedge gated_clk) begin
    warm_element <= ~warm_select.step[1:0];
    forward_tap <= forward_select.step;
    warm_tag <= warm_tagging.tag;
    forward_tag <= forward_tagging.tag;
    backward_tag <= backward_tagging.tag;
  end

  // PRIOR BUFFER
  // The forward stage writes a window's priors in alternate directions, so
  // the backward stage reads the previous window from the same address.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      prior_pop <= 1'b0;
    end else begin
      prior_pop <= forward_pop.valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    prior_address <= forward_pop.window[0] ? ~forward_pop.step : forward_pop.step;
  end

  // RECURSIONS
  // The loads describe the step after the one in the add-compare-select.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      warm_valid <= 1'b0;
      forward_valid <= 1'b0;
      backward_valid <= 1'b0;
      metric_read_enable <= 1'b0;
    end else begin
      warm_valid <= warm_acs.valid;
      forward_valid <= forward_acs.valid;
      backward_valid <= backward_acs.valid;
      metric_read_enable <= backward_read.valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    warm_load <= (warm_start.step == 5'd0);
    forward_load <= forward_start.valid && forward_start.first && (forward_start.window == 3'd0)
                    && (forward_start.step == 5'd0);
    metric_write_address <= {forward_acs.window[0], forward_acs.step};
    backward_first <= (backward_acs.step == 5'd0);
    backward_load <= (backward_start.step == 5'd0);
    backward_zero <= (backward_start.window == 3'd7) && !backward_start.next;
    window_ring <= backward_acs.ring;
    window_step <= {backward_acs.window, ~backward_acs.step};
    metric_read_address <= {backward_read.window[0], ~backward_read.step};
  end

endmodule
