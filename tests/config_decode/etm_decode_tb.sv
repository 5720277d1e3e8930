// Address decode bench of the configuration unit, run beside the top-level testbench.
// It uses the testbench's stimulus and reference model, and adds one test: the same offsets of the
// configuration address map under every value of address bits 15:9, so that each target's window
// is met again with any of its upper address bits changed. The reference model knows the whole map:
// an address that no target holds must read as 0 and must change nothing that a later read shows.
`timescale 1ns / 1ps

package etm_decode_bench_pkg;
  import etm_ref_model_pkg::*;
  import etm_bench_pkg::*;

  class etm_decode_bench extends etm_bench;
    // Offsets within each 512-address block: both halves of its first and last table entries, and
    // both sides of bit 8, which splits the top registers from the addresses above them.
    localparam int OFFSETS [8] = '{'h000, 'h001, 'h0FE, 'h0FF, 'h100, 'h101, 'h1FE, 'h1FF};

    int sweep[$];

    function new(virtual etm_tb_pins bench_pins);
      super.new(bench_pins);
      for (int upper = 0; upper < 128; upper++) begin
        foreach (OFFSETS[i]) sweep.push_back(upper * 'h200 + OFFSETS[i]);
      end
    endfunction

    // Random data to every swept address in the given order, then a read of every one. A write that
    // lands on a target other than its own shows in the reads, whichever of the two came first.
    task write_then_read(bit reverse);
      begin_config_burst();
      for (int i = 0; i < sweep.size(); i++) begin
        config_write(sweep[reverse ? sweep.size() - 1 - i : i], 32'(next_random()));
      end
      foreach (sweep[i]) void'(config_read(sweep[i]));
      end_config_burst(1);
    endtask

    task run_decode();
      longint release_edge;
      $display("etm_decode_tb: test decode, %0d addresses", sweep.size());
      // Power-on reset: the time of day leaves reset first, then the core.
      #20.0;
      @(negedge pins.tod_clk) pins.tod_rst_n = 1'b1;
      repeat (20) @(negedge pins.clk);
      core_reset_release(release_edge);
      repeat (8) @(negedge pins.clk);

      write_then_read(0);
      write_then_read(1);
      drain_and_check();
      finish_run();
    endtask
  endclass
endpackage

module etm_decode_tb;
  import etm_ref_model_pkg::*;
  import etm_decode_bench_pkg::*;

  localparam int WATCHDOG_CYCLES = 60000;

  // PINS: functional mode, with scan held off
  etm_tb_pins pins ();
  wire clk = pins.clk;
  wire tod_clk = pins.tod_clk;
  wire rst_n = pins.rst_n;
  wire tod_rst_n = pins.tod_rst_n;
  wire scan_en = 1'b0;
  wire test_mode = 1'b0;
  wire [20:0] scan_in = '0;
  wire [20:0] scan_out;
  logic fab_valid = 1'b0;
  logic [63:0] fab_data = '0;
  logic [15:0] tx_ready = '0;
  wire fab_ready;
  wire crd_valid;
  wire [39:0] crd_data;
  wire mfc_xoff;
  wire [15:0] tx_valid;
  wire [1023:0] tx_data;

  etm_top dut (.*);

  etm_decode_bench bench;
  real period_ns = 1.111;
  string test = "decode";

  // Both resets low from the start; the time-of-day clock runs at a phase that is no multiple of
  // the core period.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 1.111;
    pins.rst_n = 1'b0;
    pins.tod_rst_n = 1'b0;
    pins.clk = 1'b0;
    pins.tod_clk = 1'b0;
    bench = new(pins);
    fork
      forever #(period_ns / 2.0) pins.clk = ~pins.clk;
      begin
        #0.437;
        forever #1.6 pins.tod_clk = ~pins.tod_clk;
      end
    join_none
  end

  always @(posedge pins.tod_clk) bench.tod_edge(pins.tod_rst_n);

  always @(posedge pins.clk) begin
    bench.sample_and_step(fab_valid, fab_data, fab_ready, crd_valid, crd_data, mfc_xoff, tx_valid, tx_data, tx_ready,
                          scan_out);
    fab_valid <= bench.next_fab_valid;
    fab_data <= bench.next_fab_data;
    tx_ready <= bench.next_tx_ready;
  end

  // The design's assertions wait until the power-on reset has reached every register.
  initial begin
    $assertoff;
    repeat (8) @(posedge pins.clk);
    $asserton;
  end

  initial begin
    #0.1;
    bench.period_ns = period_ns;
    void'($value$plusargs("test=%s", test));
    bench.test_name = test;
    seed_random(1);
    if (test == "decode") begin
      bench.run_decode();
    end else begin
      fail($sformatf("unknown test %s", test));
      bench.finish_run();
    end
  end

  initial begin
    #1.0;
    #(period_ns * WATCHDOG_CYCLES);
    fail($sformatf("watchdog: test decode still running after %0d cycles", WATCHDOG_CYCLES));
    bench.finish_run();
  end

endmodule
