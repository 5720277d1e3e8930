// Time-of-day counter in tod_clk and its synchronized copy in clk.
module etm_tod (
  input  logic tod_clk,
  input  logic tod_port_rst_n,
  input  logic tod_logic_rst_n,

  input  logic clk,
  input  logic logic_rst_n,
  output logic [15:0] time_of_day,
  output logic tod_reset
);

  logic [15:0] counter;
  logic [15:0] counter_next;
  logic [15:0] gray;
  logic reset_flag;
  logic [15:0] gray_sync;
  logic [15:0] binary;

  // TIME-OF-DAY DOMAIN
  // The flag follows the early reset stage, so it is raised one cycle before the counter jumps to zero.
  always_ff @(posedge tod_clk) begin
    reset_flag <= !tod_port_rst_n;
  end

  assign counter_next = counter + 16'd1;

  // The Gray register codes the counter's value. Its top bit equals counter[15], and
  // synthesis keeps one register for both, under the name that the crossing list gives.
  always_ff @(posedge tod_clk) begin
    if (!tod_logic_rst_n) begin
      counter <= 16'd0;
      gray <= 16'd0;
    end else begin
      counter <= counter_next;
      gray <= counter_next ^ {1'b0, counter_next[15:1]};
    end
  end

  // CROSSING
  // Gray code changes one bit a tick, so each bit is synchronized on its own.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_gray_sync
    etm_sync u_sync (
      .clk     (clk),
      .async_in(gray[bit_index]),
      .sync_out(gray_sync[bit_index])
    );
  end

  etm_sync u_reset_sync (
    .clk     (clk),
    .async_in(reset_flag),
    .sync_out(tod_reset)
  );

  // CORE DOMAIN
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_binary
    assign binary[bit_index] = ^gray_sync[15:bit_index];
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      time_of_day <= 16'd0;
    end else begin
      time_of_day <= binary;
    end
  end

endmodule
