// Checks that no APP read meets a CB that is read and not yet written back.
module scoreboard (
  input  logic             clk,
  input  logic             rst,

  // CBS IN FLIGHT
  input  logic [30:0][7:0] layer_in_flight,   // {write-back expected, tag} of the last 31 layer reads
  input  logic [2:0][7:0]  merge_in_flight,

  // READS THIS CYCLE
  input  logic             layer_read,
  input  logic [6:0]       layer_read_tag,
  input  logic             merge_read,
  input  logic [6:0]       merge_read_tag,
  input  logic             snapshot_read,
  input  logic [6:0]       snapshot_read_tag,
  input  logic             output_read,
  input  logic [6:0]       output_read_tag
);

  function automatic logic meets_layer(input logic [6:0] tag, input logic [30:0][7:0] flight);
    logic hit;
    hit = 1'b0;
    for (int stage = 0; stage < 31; stage++) begin
      hit = hit || (flight[stage][7] && (flight[stage][6:0] == tag));
    end
    return hit;
  endfunction

  function automatic logic meets_merge(input logic [6:0] tag, input logic [2:0][7:0] flight);
    logic hit;
    hit = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      hit = hit || (flight[stage][7] && (flight[stage][6:0] == tag));
    end
    return hit;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(layer_read && meets_layer(layer_read_tag, layer_in_flight)))
        else $error("scoreboard: layer read of CB %02h meets its own write-back in flight", layer_read_tag);
      assert (!(layer_read && meets_merge(layer_read_tag, merge_in_flight)))
        else $error("scoreboard: layer read of CB %02h meets a merge in flight", layer_read_tag);
      assert (!(merge_read && meets_layer(merge_read_tag, layer_in_flight)))
        else $error("scoreboard: merge read of CB %02h meets a layer write-back in flight", merge_read_tag);
      assert (!(snapshot_read && (meets_layer(snapshot_read_tag, layer_in_flight) || meets_merge(snapshot_read_tag, merge_in_flight))))
        else $error("scoreboard: snapshot read of CB %02h meets a CB in flight", snapshot_read_tag);
      assert (!(output_read && (meets_layer(output_read_tag, layer_in_flight) || meets_merge(output_read_tag, merge_in_flight))))
        else $error("scoreboard: output read of CB %02h meets a CB in flight", output_read_tag);
    end
  end

endmodule
