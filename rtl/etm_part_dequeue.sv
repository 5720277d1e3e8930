// Pop and bank-read stages behind the grant register.
module etm_part_dequeue (
  input  logic       clk,
  input  logic       rst_n,

  // GRANT REGISTER
  input  logic       grant_valid,
  input  logic [4:0] grant_queue,
  input  logic       grant_dwrr,

  // POP
  output logic       pop,

  // DEFICIT CHARGE
  output logic       charge_valid,
  output logic [4:0] charge_queue,

  // OCCUPANCY RELEASE
  output logic       release_valid,
  output logic [1:0] release_port,

  // DELIVERY TO THE TRANSMIT PORTS
  output logic [3:0] deliver_valid
);

  logic read_valid;
  logic [4:0] read_queue;
  logic read_dwrr;
  logic deliver_pending;
  logic [1:0] deliver_port;

  // POP STAGE
  assign pop = grant_valid;

  // BANK READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_queue <= 5'd0;
      read_dwrr <= 1'b0;
    end else begin
      read_valid <= grant_valid;
      read_queue <= grant_queue;
      read_dwrr <= grant_dwrr;
    end
  end

  // The length is charged from the bank output as the read returns.
  assign charge_valid = read_valid && read_dwrr;
  assign charge_queue = read_queue;

  // The port's occupancy falls as the read returns, when the descriptor's kind is known.
  assign release_valid = read_valid;
  assign release_port = read_queue[4:3];

  // BANK MULTIPLEXER STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_pending <= 1'b0;
      deliver_port <= 2'd0;
    end else begin
      deliver_pending <= read_valid;
      deliver_port <= read_queue[4:3];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      deliver_valid[p] = deliver_pending && deliver_port == 2'(p);
    end
  end

  // CHECKS
  read_follows_pop: assert property (@(posedge clk) disable iff (!rst_n)
    !($past(pop) && $past(rst_n)) || (read_valid && read_queue == $past(grant_queue)));
  deliver_follows_read: assert property (@(posedge clk) disable iff (!rst_n)
    !($past(read_valid) && $past(rst_n)) || deliver_pending);

endmodule
