// Self-checking top-level testbench of the egress traffic manager.
`timescale 1ns / 1ps

module etm_tb;
  import etm_ref_model_pkg::*;
  import etm_bench_pkg::*;

  localparam int WATCHDOG_CYCLES = 150000;

  // PINS
  etm_tb_pins pins ();
  wire scan_en = 1'b0;
  wire test_mode = 1'b0;
  wire [20:0] scan_in = '0;
  wire [20:0] scan_out;
  logic fab_valid;
  logic [63:0] fab_data;
  wire fab_ready;
  wire crd_valid;
  wire [39:0] crd_data;
  wire mfc_xoff;
  wire [15:0] tx_valid;
  wire [1023:0] tx_data;
  logic [15:0] tx_ready;

  etm_top dut (
    .clk      (pins.clk),
    .tod_clk  (pins.tod_clk),
    .rst_n    (pins.rst_n),
    .tod_rst_n(pins.tod_rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .fab_valid(fab_valid),
    .fab_data (fab_data),
    .fab_ready(fab_ready),
    .crd_valid(crd_valid),
    .crd_data (crd_data),
    .mfc_xoff (mfc_xoff),
    .tx_valid (tx_valid),
    .tx_data  (tx_data),
    .tx_ready (tx_ready)
  );

  etm_bench bench;
  real period_ns;

  // CLOCKS
  initial begin
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 1.111;
    end
    pins.clk = 1'b0;
    forever #(period_ns / 2.0) pins.clk = ~pins.clk;
  end

  // The time-of-day clock starts at a phase that is no multiple of the core period.
  initial begin
    pins.tod_clk = 1'b0;
    #0.437;
    forever #1.6 pins.tod_clk = ~pins.tod_clk;
  end

  // EDGES
  initial begin
    pins.rst_n = 1'b0;
    pins.tod_rst_n = 1'b0;
    fab_valid = 1'b0;
    fab_data = '0;
    tx_ready = '0;
    bench = new(pins);
  end

  always @(posedge pins.tod_clk) bench.tod_edge(pins.tod_rst_n);

  always @(posedge pins.clk) begin
    bench.sample_and_step(fab_valid, fab_data, fab_ready, crd_valid, crd_data, mfc_xoff, tx_valid, tx_data, tx_ready,
                          scan_out);
    fab_valid <= bench.next_fab_valid;
    fab_data <= bench.next_fab_data;
    tx_ready <= bench.next_tx_ready;
  end

  // ASSERTIONS
  // Registers may start at random values, so the design's assertions wait until the power-on
  // reset has reached every register.
  initial begin
    $assertoff;
    repeat (8) @(posedge pins.clk);
    $asserton;
  end

  // MAIN
  initial begin
    #0.1;
    bench.period_ns = period_ns;
    bench.run();
  end

  // WATCHDOG
  initial begin
    #1.0;
    #(period_ns * WATCHDOG_CYCLES);
    fail($sformatf("watchdog: test %s still running after %0d cycles", bench.test_name, WATCHDOG_CYCLES));
    bench.finish_run();
  end

endmodule
