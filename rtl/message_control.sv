// Check-message loads and stores on the check memory.
module message_control (
  input  logic         clk,
  input  logic         rst,

  // SLOT AND READ STAGE
  input  logic [2:0]   slot_number,
  input  logic [7:0]   entry_valid,
  input  logic         read_active,
  input  logic [3:0]   read_layer,
  input  logic [4:0]   read_edge,
  input  logic         read_layer_valid,

  // LANES
  output logic         msg_load_valid,
  output logic [3:0]   msg_load_index,
  output logic [122:0] msg_load_data,
  input  logic         msg_store_valid,
  input  logic [3:0]   msg_store_index,
  input  logic [122:0] msg_store_data,

  // CHECK MEMORY
  output logic         chk_enable,
  output logic         chk_write,
  output logic [7:0]   chk_address,
  output logic [127:0] chk_write_data,
  input  logic [127:0] chk_read_data
);

  import lawu_jdd_pkg::*;

  localparam logic [3:0] LAST_WORD = 4'(MSG_WORDS - 1);
  localparam logic [4:0] LAST_EDGE = 5'(EDGES - 1);
  localparam logic [3:0] LAST_LAYER = 4'(LAYERS - 1);

  // Layer x of ring slot r starts at word 11 * (2r + x).
  function automatic logic [7:0] layer_base(input logic [2:0] ring, input logic kind);
    logic [7:0] number;
    number = {4'd0, ring, kind};
    return (number << 3) + (number << 1) + number;
  endfunction

  // LOAD TARGET
  // Loads for the next layer start once the current layer has taken its own
  // messages, which the lanes do when edge 0 arrives two cycles after its read.
  logic       trigger;
  logic [3:0] target_layer;
  logic [2:0] target_age;
  logic [2:0] target_ring;
  logic       target_valid;

  assign trigger = read_active && (read_edge == 5'd2);
  assign target_layer = (read_layer == LAST_LAYER) ? 4'd0 : read_layer + 4'd1;
  assign target_age = 3'd6 - target_layer[3:1];

  // Layer 0 of the next slot works on the entry that is P-5 now.
  assign target_ring = (read_layer == LAST_LAYER) ? slot_number - 3'd5 : slot_number - target_age;

  // Layers of P-2 run for the first time and start from zero messages.
  assign target_valid = entry_valid[target_ring] && (target_age != 3'd2);

  // LOADS
  logic       load_pending;
  logic [3:0] load_word;
  logic [3:0] load_layer;
  logic [7:0] load_base;
  logic       load_issue;

  assign load_issue = load_pending && !msg_store_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
      load_word <= 4'd0;
    end else if (trigger) begin
      load_pending <= target_valid;
      load_word <= 4'd0;
    end else if (load_issue) begin
      load_word <= load_word + 4'd1;
      if (load_word == LAST_WORD) begin
        load_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      load_base <= layer_base(target_ring, target_layer[0]);
      load_layer <= target_layer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_load_valid <= 1'b0;
    end else begin
      msg_load_valid <= load_issue;
    end
  end

  always_ff @(posedge clk) begin
    msg_load_index <= load_word;
  end

  assign msg_load_data = chk_read_data[122:0];

  // STORE QUEUE
  // A layer's messages come back during its write-back, after the previous
  // layer's have all been stored, so two queued layers are enough.
  logic [1:0]      queue_count;
  logic [1:0][7:0] queue_base;
  logic [3:0]      store_count;
  logic            push;
  logic            pop;
  logic [2:0]      read_ring;

  assign read_ring = slot_number - (3'd6 - read_layer[3:1]);
  assign push = read_active && read_layer_valid && (read_edge == LAST_EDGE);
  assign pop = msg_store_valid && (store_count == LAST_WORD);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      store_count <= 4'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (pop) begin
        store_count <= 4'd0;
      end else if (msg_store_valid) begin
        store_count <= store_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_base[0] <= queue_base[1];
    end
    if (push) begin
      queue_base[queue_count - 2'(pop)] <= layer_base(read_ring, read_layer[0]);
    end
  end

  // PORT
  assign chk_enable = msg_store_valid || load_issue;
  assign chk_write = msg_store_valid;
  assign chk_address = msg_store_valid ? queue_base[0] + 8'(msg_store_index) : load_base + 8'(load_word);
  assign chk_write_data = {5'd0, msg_store_data};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(trigger && load_pending))
        else $error("message_control: loads of layer %0d still pending at the next trigger", load_layer);
      assert (!(read_active && (read_edge == 5'd0) && (read_layer == load_layer) && load_pending))
        else $error("message_control: loads of layer %0d not done by its first read", load_layer);
      assert (!(msg_store_valid && (queue_count == 2'd0)))
        else $error("message_control: message store with no layer queued");
      assert (!(push && !pop && (queue_count == 2'd2)))
        else $error("message_control: store queue overflow");
    end
  end

endmodule
