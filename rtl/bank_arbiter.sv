// Fixed-priority arbitration of the four APP banks, decided a cycle ahead.
module bank_arbiter (
  input  logic                 clk,
  input  logic                 rst,

  // LAYER READ, NEXT CYCLE AND THIS CYCLE
  input  logic                 layer_next_valid,
  input  logic [1:0]           layer_next_bank,
  input  logic [6:2]           layer_tag,

  // W0, NEXT CYCLE AND THIS CYCLE
  input  logic                 w0_next_valid,
  input  logic [1:0]           w0_next_bank,
  input  logic [6:2]           w0_tag,
  input  logic [223:0]         w0_data,
  output logic                 w0_clean,

  // W1, NEXT CYCLE AND THIS CYCLE
  input  logic                 w1_next_valid,
  input  logic [1:0]           w1_next_bank,
  input  logic [6:2]           w1_tag,
  input  logic [223:0]         w1_data,
  output logic                 w1_clean,

  // DRAINS INTO THE BANKS LEFT FREE
  input  logic [3:0]           drain_reserve,              // banks kept from the requests below W1
  output logic [3:0]           bank_free,
  input  logic                 r1_valid,
  input  logic [6:0]           r1_tag,
  output logic                 r1_accept,
  input  logic                 r2_drain_valid,
  input  logic [6:0]           r2_drain_tag,
  output logic                 r2_drain_accept,
  input  logic [3:0]           drain_bank,                 // banks that R1 or R2 drains into
  input  logic [3:0][6:0]      drain_tag,
  input  logic [3:0][223:0]    drain_data,

  // REQUESTS FOR THE NEXT CYCLE
  input  logic                 first_request,
  input  logic [6:0]           first_tag,
  output logic                 first_grant,
  input  logic                 snapshot_write_request,
  input  logic [6:0]           snapshot_write_tag,
  output logic                 snapshot_write_grant,
  input  logic                 merge_read_request,
  input  logic [6:0]           merge_read_tag,
  output logic                 merge_read_grant,
  input  logic                 snapshot_read_request,
  input  logic                 snapshot_read_after_write,  // only together with the snapshot write
  input  logic [6:0]           snapshot_read_tag,
  output logic                 snapshot_read_grant,
  input  logic                 output_read_request,
  input  logic [6:0]           output_read_tag,
  input  logic                 prior_read_request,
  input  logic [6:0]           prior_read_tag,
  output logic                 prior_read_grant,
  input  logic                 update_read_request,
  input  logic [6:0]           update_read_tag,
  input  logic                 update_read_after_merge,    // only together with the merge read
  output logic                 update_read_grant,
  input  logic                 update_write_request,
  input  logic [6:0]           update_write_tag,
  output logic                 update_write_grant,

  // WRITE DATA IN THE ACCESS CYCLE
  input  logic [223:0]         first_data,
  input  logic [223:0]         snapshot_write_data,
  input  logic [223:0]         update_write_data,

  // ACCESSES THIS CYCLE
  output logic                 merge_read_access,
  output logic                 snapshot_read_access,
  output logic                 output_read_access,

  // BANKS
  output logic [3:0]           bank_enable,
  output logic [3:0]           bank_write,
  output logic [3:0][5:0]      bank_address,
  output logic [3:0][223:0]    bank_write_data
);

  // Requesters in priority order. First-pass writes, update writes and prior
  // reads come once in 16 cycles and free a buffer or feed the turbo
  // detector. The merges and then the snapshot share the first 48 cycles of
  // a slot. Output reads come last.
  localparam int LAYER = 0;
  localparam int W0 = 1;
  localparam int W1 = 2;
  localparam int FIRST = 3;
  localparam int UPDATE_WRITE = 4;
  localparam int PRIOR_READ = 5;
  localparam int MERGE_READ = 6;
  localparam int UPDATE_READ = 7;
  localparam int SNAPSHOT_WRITE = 8;
  localparam int SNAPSHOT_READ = 9;
  localparam int OUTPUT_READ = 10;
  localparam int REQUESTERS = 11;

  // DECISION FOR THE NEXT CYCLE
  logic [REQUESTERS-1:0]      request;
  logic [REQUESTERS-1:0][1:0] bank;
  logic [REQUESTERS-1:0]      grant;

  assign request = {output_read_request, snapshot_read_request, snapshot_write_request, update_read_request,
                    merge_read_request, prior_read_request, update_write_request, first_request,
                    w1_next_valid, w0_next_valid, layer_next_valid};
  assign bank = {output_read_tag[1:0], snapshot_read_tag[1:0], snapshot_write_tag[1:0], update_read_tag[1:0],
                 merge_read_tag[1:0], prior_read_tag[1:0], update_write_tag[1:0], first_tag[1:0],
                 w1_next_bank, w0_next_bank, layer_next_bank};

  // A request is granted when no request above it wants the same bank.
  // Requests above that lose count as well, which can only cost a cycle,
  // except an update read that waits for its merge read: it can lose for as
  // long as the merge read does, so without that grant it takes no bank.
  logic [REQUESTERS-1:0] taking;

  always_comb begin
    taking = request;
    for (int i = 0; i < REQUESTERS; i++) begin
      grant[i] = request[i] && !((i >= FIRST) && drain_reserve[bank[i]]);
      for (int j = 0; j < i; j++) begin
        if (taking[j] && (bank[j] == bank[i])) begin
          grant[i] = 1'b0;
        end
      end
      // A second update read would replace the one the merge still needs.
      if (i == UPDATE_READ) begin
        taking[i] = request[i] && (!update_read_after_merge || grant[MERGE_READ]);
        grant[i] = grant[i] && taking[i];
      end
    end

    // A snapshot read may need a buffer that is written in this cycle.
    grant[SNAPSHOT_READ] = grant[SNAPSHOT_READ] && (!snapshot_read_after_write || grant[SNAPSHOT_WRITE]);

    // One register-file lookup a cycle
    grant[SNAPSHOT_READ] = grant[SNAPSHOT_READ] && !grant[MERGE_READ];
    grant[OUTPUT_READ] = grant[OUTPUT_READ] && !grant[MERGE_READ] && !grant[SNAPSHOT_READ];
  end

  assign first_grant = grant[FIRST];
  assign snapshot_write_grant = grant[SNAPSHOT_WRITE];
  assign merge_read_grant = grant[MERGE_READ];
  assign snapshot_read_grant = grant[SNAPSHOT_READ];
  assign prior_read_grant = grant[PRIOR_READ];
  assign update_read_grant = grant[UPDATE_READ];
  assign update_write_grant = grant[UPDATE_WRITE];

  // Auxiliary accesses keep their address in the allocation register.
  logic [REQUESTERS-1:0][5:0] address;

  assign address[LAYER] = '0;
  assign address[W0] = '0;
  assign address[W1] = '0;
  assign address[FIRST] = {1'b0, first_tag[6:4], first_tag[3:2]};
  assign address[SNAPSHOT_WRITE] = {1'b1, snapshot_write_tag[6:4], snapshot_write_tag[3:2]};
  assign address[MERGE_READ] = {1'b0, merge_read_tag[6:4], merge_read_tag[3:2]};
  assign address[SNAPSHOT_READ] = {1'b0, snapshot_read_tag[6:4], snapshot_read_tag[3:2]};
  assign address[OUTPUT_READ] = {1'b0, output_read_tag[6:4], output_read_tag[3:2]};
  assign address[PRIOR_READ] = {1'b1, prior_read_tag[6:4], prior_read_tag[3:2]};
  assign address[UPDATE_READ] = {1'b1, update_read_tag[6:4], update_read_tag[3:2]};
  assign address[UPDATE_WRITE] = {1'b1, update_write_tag[6:4], update_write_tag[3:2]};

  // ALLOCATION
  // Each bank keeps its owner one-hot, together with its own copy of the
  // free and write flags, so the port selects leave flops with no decode.
  logic [3:0][REQUESTERS-1:0] source;         // one-hot owner of each bank
  logic [3:0][5:0]            aux_address;
  logic [REQUESTERS-1:0]      access;
  logic [3:0]                 bank_taken;
  logic [3:0]                 bank_writer;

  always_ff @(posedge clk) begin
    if (rst) begin
      source <= '0;
      access <= '0;
      bank_taken <= '0;
      bank_writer <= '0;
    end else begin
      access <= grant;
      for (int b = 0; b < 4; b++) begin
        bank_taken[b] <= 1'b0;
        bank_writer[b] <= 1'b0;
        for (int i = 0; i < REQUESTERS; i++) begin
          source[b][i] <= grant[i] && (bank[i] == 2'(b));
          if (grant[i] && (bank[i] == 2'(b))) begin
            bank_taken[b] <= 1'b1;
            if ((i == W0) || (i == W1) || (i == FIRST) || (i == SNAPSHOT_WRITE) || (i == UPDATE_WRITE)) begin
              bank_writer[b] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      aux_address[b] <= '0;
      for (int i = FIRST; i < REQUESTERS; i++) begin
        if (grant[i] && (bank[i] == 2'(b))) begin
          aux_address[b] <= address[i];
        end
      end
    end
  end

  assign w0_clean = access[W0];
  assign w1_clean = access[W1];
  assign merge_read_access = access[MERGE_READ];
  assign snapshot_read_access = access[SNAPSHOT_READ];
  assign output_read_access = access[OUTPUT_READ];

  // DRAINS
  // The register file picks its drains among the banks left over, so its
  // choice starts from flops.
  assign bank_free = ~bank_taken;
  assign r1_accept = r1_valid;
  assign r2_drain_accept = r2_drain_valid;

  // BANK PORTS
  // At most one owner or one drain drives a bank, so the ports are plain
  // AND-OR selects. The auxiliary address is zero unless an auxiliary
  // requester owns the bank.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = bank_taken[b] || drain_bank[b];
      bank_write[b] = bank_writer[b] || drain_bank[b];
      bank_address[b] = aux_address[b]
                        | (source[b][LAYER] ? {1'b0, layer_tag[6:4], layer_tag[3:2]} : 6'd0)
                        | (source[b][W0] ? {1'b0, w0_tag[6:4], w0_tag[3:2]} : 6'd0)
                        | (source[b][W1] ? {1'b0, w1_tag[6:4], w1_tag[3:2]} : 6'd0)
                        | (drain_bank[b] ? {1'b0, drain_tag[b][6:4], drain_tag[b][3:2]} : 6'd0);
      bank_write_data[b] = (source[b][W0] ? w0_data : '0)
                           | (source[b][W1] ? w1_data : '0)
                           | (source[b][FIRST] ? first_data : '0)
                           | (source[b][SNAPSHOT_WRITE] ? snapshot_write_data : '0)
                           | (source[b][UPDATE_WRITE] ? update_write_data : '0)
                           | (drain_bank[b] ? drain_data[b] : '0);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(r1_valid && !bank_free[r1_tag[1:0]]))
        else $error("bank_arbiter: R1 drain into bank %0d, which is taken", r1_tag[1:0]);
      assert (!(r2_drain_valid && !bank_free[r2_drain_tag[1:0]]))
        else $error("bank_arbiter: R2 drain into bank %0d, which is taken", r2_drain_tag[1:0]);
      assert (!(r1_valid && r2_drain_valid && (r1_tag[1:0] == r2_drain_tag[1:0])))
        else $error("bank_arbiter: both drains into bank %0d", r1_tag[1:0]);
      for (int b = 0; b < 4; b++) begin
        assert ($onehot0(source[b]) && (bank_taken[b] == (source[b] != '0)))
          else $error("bank_arbiter: bank %0d has owners %b", b, source[b]);
      end
    end
  end

endmodule
