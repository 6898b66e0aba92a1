// Single-port SRAM on the ASAP7 fake memory macro that fits the shape.
module sram_1rw #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data
);

  // MACRO SELECTION
  generate
    if (DEPTH == 256 && WIDTH <= 64) begin : g_256x64
      logic [63:0] macro_write_data;
      logic [63:0] macro_read_data;

      assign macro_write_data = 64'(write_data);
      assign read_data = macro_read_data[WIDTH-1:0];

      fakeram_256x64 u_macro (
        .clk    (clk),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (macro_write_data),
        .rd_out (macro_read_data)
      );
    end else if (DEPTH == 256 && WIDTH <= 128) begin : g_256x128
      logic [127:0] macro_write_data;
      logic [127:0] macro_read_data;

      assign macro_write_data = 128'(write_data);
      assign read_data = macro_read_data[WIDTH-1:0];

      fakeram_256x128 u_macro (
        .clk    (clk),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (macro_write_data),
        .rd_out (macro_read_data)
      );
    end else if (DEPTH == 64 && WIDTH <= 256) begin : g_64x256
      logic [255:0] macro_write_data;
      logic [255:0] macro_read_data;

      assign macro_write_data = 256'(write_data);
      assign read_data = macro_read_data[WIDTH-1:0];

      fakeram7_64x256 u_macro (
        .clk    (clk),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (macro_write_data),
        .rd_out (macro_read_data)
      );
    end else begin : g_unsupported
      initial assert (0) else $fatal(1, "sram_1rw: no macro holds DEPTH %0d x WIDTH %0d", DEPTH, WIDTH);
    end
  endgenerate

endmodule
