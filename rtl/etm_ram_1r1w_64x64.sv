// Kit 64x64 register file with one read and one write port, each clocked through its own gate.
module etm_ram_1r1w_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_clock_enable,  // superset of read_enable, settled early
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clock_enable,  // superset of write_enable, settled early
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // CLOCK GATES
  // A port with no edge holds its state and output, as with its enable low.
  etm_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  etm_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .wdata_in (write_data),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wmask_in ({64{1'b1}}),
    .wen_in   (write_enable),
    .ren_in   (read_enable),
    .wclk     (write_clk),
    .rclk     (read_clk)
  );

endmodule
