// Single-port 256 x 64 SRAM of the kit, clocked through its own gate.
module etm_ram_1rw_256x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic clock_enable,  // superset of enable, settled early
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  // A cycle with no edge holds the memory's output, as with its enable low.
  etm_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (gated_clk),
    .ce_in  (enable)
  );

endmodule
