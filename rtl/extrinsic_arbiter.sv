// Fixed-priority access to the extrinsic memory.
module extrinsic_arbiter (
  // PRIOR FETCH, FIRST
  input  logic          prior_request,
  input  logic [7:0]    prior_address,
  output logic          prior_grant,

  // FIRST-PASS WRITE
  input  logic          first_request,
  input  logic [7:0]    first_address,
  input  logic [127:0]  first_data,
  output logic          first_grant,

  // UPDATE PACKING, LAST
  input  logic          update_request,
  input  logic [7:0]    update_address,
  output logic          update_grant,

  // MEMORY
  output logic          ext_enable,
  output logic          ext_write,
  output logic [7:0]    ext_address,
  output logic [127:0]  ext_write_data
);

  assign prior_grant = prior_request;
  assign first_grant = first_request && !prior_request;
  assign update_grant = update_request && !prior_request && !first_request;

  assign ext_enable = prior_request || first_request || update_request;
  assign ext_write = first_grant;
  assign ext_address = prior_request ? prior_address : (first_request ? first_address : update_address);
  assign ext_write_data = first_data;

endmodule
