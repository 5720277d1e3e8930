module sram_clock_count;

  localparam int PINS = 40;

  logic [PINS-1:0] pin;
  string pin_name [PINS];

  // PIN TABLE
  // Index 0 is the free clock, the rest are the clock pins of the macro instances.
  `define SRAM_CLOCK_PIN(INDEX, PATH) \
    assign pin[INDEX] = etm_tb.dut.PATH; \
    initial pin_name[INDEX] = `"PATH`";

  `SRAM_CLOCK_PIN(0, clk)

  `SRAM_CLOCK_PIN(1, u_part0.u_store.g_bank[0].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(2, u_part0.u_store.g_bank[0].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(3, u_part0.u_store.g_bank[1].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(4, u_part0.u_store.g_bank[1].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(5, u_part0.u_store.g_bank[2].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(6, u_part0.u_store.g_bank[2].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(7, u_part0.u_store.g_bank[3].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(8, u_part0.u_store.g_bank[3].u_bank.u_macro.wclk)

  `SRAM_CLOCK_PIN(9, u_part1.u_store.g_bank[0].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(10, u_part1.u_store.g_bank[0].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(11, u_part1.u_store.g_bank[1].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(12, u_part1.u_store.g_bank[1].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(13, u_part1.u_store.g_bank[2].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(14, u_part1.u_store.g_bank[2].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(15, u_part1.u_store.g_bank[3].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(16, u_part1.u_store.g_bank[3].u_bank.u_macro.wclk)

  `SRAM_CLOCK_PIN(17, u_part2.u_store.g_bank[0].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(18, u_part2.u_store.g_bank[0].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(19, u_part2.u_store.g_bank[1].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(20, u_part2.u_store.g_bank[1].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(21, u_part2.u_store.g_bank[2].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(22, u_part2.u_store.g_bank[2].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(23, u_part2.u_store.g_bank[3].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(24, u_part2.u_store.g_bank[3].u_bank.u_macro.wclk)

  `SRAM_CLOCK_PIN(25, u_part3.u_store.g_bank[0].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(26, u_part3.u_store.g_bank[0].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(27, u_part3.u_store.g_bank[1].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(28, u_part3.u_store.g_bank[1].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(29, u_part3.u_store.g_bank[2].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(30, u_part3.u_store.g_bank[2].u_bank.u_macro.wclk)
  `SRAM_CLOCK_PIN(31, u_part3.u_store.g_bank[3].u_bank.u_macro.rclk)
  `SRAM_CLOCK_PIN(32, u_part3.u_store.g_bank[3].u_bank.u_macro.wclk)

  `SRAM_CLOCK_PIN(33, u_repl_queue.u_ram.u_macro.rclk)
  `SRAM_CLOCK_PIN(34, u_repl_queue.u_ram.u_macro.wclk)
  `SRAM_CLOCK_PIN(35, u_mcast_walker.gen_head_bank[0].u_ram.u_macro.clk)
  `SRAM_CLOCK_PIN(36, u_mcast_walker.gen_head_bank[1].u_ram.u_macro.clk)
  `SRAM_CLOCK_PIN(37, u_mcast_walker.gen_head_bank[2].u_ram.u_macro.clk)
  `SRAM_CLOCK_PIN(38, u_mcast_walker.gen_head_bank[3].u_ram.u_macro.clk)
  `SRAM_CLOCK_PIN(39, u_mcast_walker.u_chain_ram.u_macro.clk)

  `undef SRAM_CLOCK_PIN

  // WINDOW
  // The window opens when rst_n first rises, half a cycle before the first edge that samples it
  // high, and stays open through any later reset.
  bit released;
  realtime release_time;

  always @(posedge etm_tb.dut.rst_n) begin
    if (!released) begin
      released = 1'b1;
      release_time = $realtime;
    end
  end

  // EDGE COUNTERS
  longint run_edges [PINS];
  longint window_edges [PINS];

  for (genvar index = 0; index < PINS; index++) begin : g_pin
    longint run_count;
    longint window_count;

    always @(posedge pin[index]) begin
      run_count++;
      if (released) window_count++;
    end

    assign run_edges[index] = run_count;
    assign window_edges[index] = window_count;
  end

  // REPORT
  // The script parses these lines, so their fields are fixed.
  final begin
    $display("sram_clock_count: window run from 0.000 ns to %0.3f ns", $realtime);
    if (released) begin
      $display("sram_clock_count: window release from %0.3f ns to %0.3f ns", release_time, $realtime);
    end else begin
      $display("sram_clock_count: window release never opened");
    end
    for (int index = 0; index < PINS; index++) begin
      $display("sram_clock_count: pin %s run %0d %0.6f release %0d %0.6f", pin_name[index], run_edges[index],
               real'(run_edges[index]) / real'(run_edges[0]), window_edges[index],
               real'(window_edges[index]) / real'(window_edges[0]));
    end
  end

endmodule

bind etm_tb sram_clock_count u_sram_clock_count ();
