// Shared constants and the base matrix of the code.
package lawu_jdd_pkg;

  // CODE
  localparam int Z = 32;
  localparam int CB_PER_POSITION = 16;
  localparam int EDGES = 24;
  localparam int POSITIONS = 75;
  localparam int SLOT_CYCLES = 256;
  localparam int LAYERS = 10;
  localparam int APP_BITS = 7;
  localparam int APP_MAX = 63;
  localparam int LLR_BITS = 6;
  localparam int CB_BITS = Z * APP_BITS;
  localparam int MSG_BITS = 41;
  localparam int MSG_WORDS = 11;
  localparam int WRITEBACK_LAG = 31;

  // BASE MATRIX
  // Per layer kind (0 for a, 1 for b) and edge in read order: the CB, whether it
  // belongs to the next position, and the circulant shift.
  localparam logic [3:0] EDGE_CB_A [EDGES] = '{
    4'd0, 4'd2, 4'd4, 4'd6, 4'd8, 4'd10, 4'd12, 4'd14,
    4'd1, 4'd3, 4'd5, 4'd7, 4'd9, 4'd11, 4'd13, 4'd15,
    4'd0, 4'd2, 4'd4, 4'd6, 4'd8, 4'd10, 4'd12, 4'd14
  };
  localparam logic [3:0] EDGE_CB_B [EDGES] = '{
    4'd1, 4'd3, 4'd5, 4'd7, 4'd9, 4'd11, 4'd13, 4'd15,
    4'd0, 4'd2, 4'd4, 4'd6, 4'd8, 4'd10, 4'd12, 4'd14,
    4'd1, 4'd3, 4'd5, 4'd7, 4'd9, 4'd11, 4'd13, 4'd15
  };
  localparam logic EDGE_NEXT_A [EDGES] = '{
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0,
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0,
    1'd1, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1
  };
  localparam logic EDGE_NEXT_B [EDGES] = '{
    1'd1, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1, 1'd1,
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0,
    1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0, 1'd0
  };
  localparam logic [4:0] EDGE_SHIFT_A [EDGES] = '{
    5'd15, 5'd29, 5'd2, 5'd3, 5'd30, 5'd21, 5'd5, 5'd4,
    5'd1, 5'd12, 5'd18, 5'd23, 5'd14, 5'd16, 5'd17, 5'd16,
    5'd0, 5'd10, 5'd13, 5'd23, 5'd12, 5'd17, 5'd29, 5'd10
  };
  localparam logic [4:0] EDGE_SHIFT_B [EDGES] = '{
    5'd19, 5'd7, 5'd17, 5'd4, 5'd21, 5'd24, 5'd19, 5'd31,
    5'd0, 5'd30, 5'd25, 5'd5, 5'd5, 5'd13, 5'd1, 5'd19,
    5'd30, 5'd26, 5'd6, 5'd18, 5'd27, 5'd28, 5'd10, 5'd14
  };

endpackage
