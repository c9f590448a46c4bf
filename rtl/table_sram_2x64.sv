// Table SRAM built from two 256x64 macros, ports 0 to 63 in one and 64 to 127 in the other
module table_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x64 low (
    .rd_out  (read_data[63:0]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[63:0]),
    .clk     (clk),
    .ce_in   (enable)
  );

  fakeram_256x64 high (
    .rd_out  (read_data[127:64]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[127:64]),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
