// Merges the turbo update of P-4 into its APP values through register-file port W1.
module merge_engine (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // SLOT
  input  logic                slot_start,
  input  logic [3:0]          busy_next,          // banks taken next cycle by requests above
  input  logic [2:0]          slot_number,
  input  logic [7:0]          cycle,
  input  logic [7:0]          entry_valid,

  // UPDATE READ, UPPER HALF
  output logic                update_read_request,
  output logic [6:0]          update_read_tag,
  output logic                update_read_after_merge,    // only together with the APP read
  input  logic                update_read_grant,
  input  logic [3:0][223:0]   bank_read_data,

  // APP READ
  output logic                merge_read_request,
  output logic [6:0]          merge_read_tag,
  input  logic                merge_read_grant,
  input  logic                lookup_hit,         // the register file holds the CB
  input  logic [223:0]        lookup_data,        // its copy there
  input  logic [223:0]        lookup_bank_data,   // the bank word

  // W1
  output logic                w1_valid,
  output logic [6:0]          w1_tag,
  output logic [223:0]        w1_data,
  output logic                w1_next_valid,
  output logic [1:0]          w1_next_bank,

  // CBS BETWEEN READ AND WRITE
  output logic [2:0][7:0]     merge_in_flight
);

  localparam logic [4:0] ALL_CB = 5'd16;


  logic         run;
  logic [2:0]   ring;
  logic [15:0]  pending;
  logic [3:0]   current_cb;
  logic         update_decided;
  logic         update_access;
  logic         update_landing;
  logic         merge_access;
  logic         merge_lookup;
  logic [6:0]   merge_access_tag;
  logic [6:0]   merge_lookup_tag;
  logic [1:0]   update_access_bank;
  logic [1:0]   update_bank;
  logic [223:0] update;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (slot_start) begin
      run <= entry_valid[slot_number - 3'd4];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      ring <= slot_number - 3'd4;
    end
  end

  // READS
  // Each CB takes an update read and then an APP read on its own bank. The
  // next CB is one whose bank the requests above leave free in the next
  // cycle. Its update read may go with the APP read of the CB before, never
  // ahead of it: the update then lands at the end of the cycle in which the
  // sum of the CB before is formed, so one update register is enough.
  logic       pick_valid;
  logic [3:0] pick_cb;

  always_comb begin
    pick_valid = 1'b0;
    pick_cb = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (pending[i] && !busy_next[i % 4]) begin
        pick_valid = 1'b1;
        pick_cb = 4'(i);
      end
    end
  end

  assign update_read_request = run && pick_valid;
  assign update_read_after_merge = update_decided;
  assign update_read_tag = {ring, pick_cb};
  assign merge_read_request = run && update_decided;
  assign merge_read_tag = {ring, current_cb};

  always_ff @(posedge clk) begin
    if (rst || slot_start) begin
      pending <= 16'hffff;
      update_decided <= 1'b0;
      update_access <= 1'b0;
      update_landing <= 1'b0;
      merge_access <= 1'b0;
      merge_lookup <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      update_access <= update_read_grant;
      update_landing <= update_access;
      merge_access <= merge_read_grant;
      merge_lookup <= merge_access;
      w1_valid <= merge_lookup;
      if (update_read_grant) begin
        pending[pick_cb] <= 1'b0;
      end
      if (update_read_grant) begin
        update_decided <= 1'b1;
      end else if (merge_read_grant) begin
        update_decided <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_read_grant) begin
      current_cb <= pick_cb;
    end
  end

  always_ff @(posedge clk) begin
    update_access_bank <= update_read_tag[1:0];
    update_bank <= update_access_bank;
    merge_access_tag <= merge_read_tag;
    merge_lookup_tag <= merge_access_tag;
  end

  logic update_clk;

  clock_gate u_update_gate (
    .clk        (clk),
    .enable     (update_landing),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update <= bank_read_data[update_bank];
  end

  assign w1_next_valid = merge_lookup;
  assign w1_next_bank = merge_lookup_tag[1:0];

  // SUM
  function automatic logic [6:0] sat7(input logic [7:0] value);
    if ($signed(value) > 8'sd63) begin
      return 7'd63;
    end else if ($signed(value) < -8'sd63) begin
      return 7'h41;
    end else begin
      return value[6:0];
    end
  endfunction

  // Both sums are formed and the register-file hit picks one, so the wide
  // select stays off the adders.
  logic [223:0] sum_copy;
  logic [223:0] sum_bank;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      sum_copy[7*i +: 7] = sat7(8'(signed'(lookup_data[7*i +: 7])) + 8'(signed'(update[7*i +: 7])));
      sum_bank[7*i +: 7] = sat7(8'(signed'(lookup_bank_data[7*i +: 7])) + 8'(signed'(update[7*i +: 7])));
    end
  end

  logic w1_clk;

  clock_gate u_w1_gate (
    .clk        (clk),
    .enable     (merge_lookup),
    .test_enable(scan_en),
    .gated_clk  (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_data <= lookup_hit ? sum_copy : sum_bank;
    w1_tag <= merge_lookup_tag;
  end

  // SCOREBOARD VIEW
  assign merge_in_flight[0] = {merge_access, merge_access_tag};
  assign merge_in_flight[1] = {merge_lookup, merge_lookup_tag};
  assign merge_in_flight[2] = {w1_valid, w1_tag};

  // CHECKS
  logic [4:0] merged;

  always_ff @(posedge clk) begin
    if (rst || slot_start) begin
      merged <= 5'd0;
    end else if (w1_valid) begin
      merged <= merged + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((cycle == 8'd48) && run && (merged != ALL_CB)))
        else $error("merge_engine: merge of P-4 not done by cycle 47");
    end
  end

endmodule
