// Release 1.0's bank arbiter beside ECO 1's, with the properties that the change must keep.
module miter (
  input logic  clk,
  input logic  rst,
  input logic  layer_next_valid,
  input logic [1:0] layer_next_bank,
  input logic [6:2] layer_tag,
  input logic  w0_next_valid,
  input logic [1:0] w0_next_bank,
  input logic [6:2] w0_tag,
  input logic [223:0] w0_data,
  input logic  w1_next_valid,
  input logic [1:0] w1_next_bank,
  input logic [6:2] w1_tag,
  input logic [223:0] w1_data,
  input logic [3:0] drain_reserve,
  input logic  r1_valid,
  input logic [6:0] r1_tag,
  input logic  r2_drain_valid,
  input logic [6:0] r2_drain_tag,
  input logic [3:0] drain_bank,
  input logic [3:0][6:0] drain_tag,
  input logic [3:0][223:0] drain_data,
  input logic  first_request,
  input logic [6:0] first_tag,
  input logic  snapshot_write_request,
  input logic [6:0] snapshot_write_tag,
  input logic  merge_read_request,
  input logic [6:0] merge_read_tag,
  input logic  snapshot_read_request,
  input logic  snapshot_read_after_write,
  input logic [6:0] snapshot_read_tag,
  input logic  output_read_request,
  input logic [6:0] output_read_tag,
  input logic  prior_read_request,
  input logic [6:0] prior_read_tag,
  input logic  update_read_request,
  input logic [6:0] update_read_tag,
  input logic  update_read_after_merge,
  input logic  update_write_request,
  input logic [6:0] update_write_tag,
  input logic [223:0] first_data,
  input logic [223:0] snapshot_write_data,
  input logic [223:0] update_write_data,
  output logic low_equal,     // requesters above the snapshot are granted as before
  output logic one_owner,     // no two grants share a bank
  output logic only_target    // the snapshot and output grants change only as ECO 1 intends
);
  logic [10:0] g_old;
  logic [10:0] g_new;
  logic [21:0] b_old;
  logic [21:0] b_new;

  bank_arbiter_old u_old (.*, .grant_probe(g_old), .bank_probe(b_old), .w0_clean(), .w1_clean(), .bank_free(), .r1_accept(), .r2_drain_accept(), .first_grant(), .snapshot_write_grant(), .merge_read_grant(), .snapshot_read_grant(), .prior_read_grant(), .update_read_grant(), .update_write_grant(), .merge_read_access(), .snapshot_read_access(), .output_read_access(), .bank_enable(), .bank_write(), .bank_address(), .bank_write_data());
  bank_arbiter_new u_new (.*, .grant_probe(g_new), .bank_probe(b_new), .w0_clean(), .w1_clean(), .bank_free(), .r1_accept(), .r2_drain_accept(), .first_grant(), .snapshot_write_grant(), .merge_read_grant(), .snapshot_read_grant(), .prior_read_grant(), .update_read_grant(), .update_write_grant(), .merge_read_access(), .snapshot_read_access(), .output_read_access(), .bank_enable(), .bank_write(), .bank_address(), .bank_write_data());
  assign low_equal = g_old[7:0] == g_new[7:0];
  // PROPERTIES
  always_comb begin
    one_owner = 1'b1;
    for (int i = 0; i < 11; i++) begin
      for (int j = i + 1; j < 11; j++) begin
        if (g_new[i] && g_new[j] && (b_new[2*i +: 2] == b_new[2*j +: 2])) begin
          one_owner = 1'b0;
        end
      end
    end
  end

  // A snapshot write or read, or an output read, may gain the bank of an update read that waits for
  // its APP read; the snapshot read also through its write, and the output read may lose R2 to it.
  always_comb begin
    only_target = 1'b1;
    for (int i = 8; i < 11; i++) begin
      if (g_old[i] != g_new[i]) begin
        if (!(g_new[i] && !g_old[i] && update_read_request && update_read_after_merge && !g_new[6]
              && (b_new[15:14] == b_new[2*i +: 2]))
            && !((i == 9) && g_new[9] && !g_old[9] && g_new[8] && !g_old[8] && snapshot_read_after_write)
            && !((i == 10) && g_old[i] && !g_new[i] && g_new[9])) begin
          only_target = 1'b0;
        end
      end
    end
  end

endmodule
