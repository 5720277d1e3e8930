// Enqueue input register and admission against the unicast and multicast shares and the free-slot buffer.
module etm_part_ingress (
  input  logic              clk,
  input  logic              rst_n,

  // ENQUEUE LINK
  input  logic              enq_valid,
  input  logic [63:0]       enq_data,
  input  logic              enq_ready,

  // ADMISSION
  input  logic              slot_ready,
  input  logic [3:0][8:0]   unicast_share,
  input  logic [3:0][8:0]   multicast_share,
  output logic              admit,
  output logic [4:0]        admit_queue,
  output logic [63:0]       admit_data,

  // ADMISSION EVENT
  output logic              arrival_valid,
  output logic              arrival_multicast,
  output logic [1:0]        arrival_port,

  // RELEASE AT THE BANK READ
  input  logic              release_valid,
  input  logic [1:0]        release_port,
  input  logic              release_multicast,

  // COUNTERS
  output logic [3:0][8:0]   unicast_occupancy,
  output logic [3:0][8:0]   multicast_occupancy,
  output logic [3:0][31:0]  drops
);

  import etm_pkg::*;

  logic input_valid;
  descriptor_t input_descriptor;
  logic [1:0] input_port;
  logic input_multicast;
  logic below_share;
  logic drop;
  logic [3:0] port_dropped;

  // Index 0 is unicast and index 1 multicast.
  logic [1:0][3:0][8:0] share;
  logic [1:0][3:0][8:0] occupancy;
  logic [1:0][3:0] below;
  logic [1:0][3:0] add;
  logic [1:0][3:0] remove;
  logic [1:0][3:0][8:0] occupancy_up;
  logic [1:0][3:0][8:0] occupancy_down;
  logic [1:0][3:0] below_up;
  logic [1:0][3:0] below_same;
  logic [1:0][3:0] below_down;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= enq_valid && enq_ready;
  end

  always_ff @(posedge clk) begin
    if (enq_valid && enq_ready)
      input_descriptor <= descriptor_t'(enq_data);
  end

  // ADMISSION
  // The top sends kinds 0 and 1 only, so bit 62 tells a multicast copy from a unicast descriptor.
  assign input_port = input_descriptor.port[1:0];
  assign input_multicast = input_descriptor.kind[0];
  assign below_share = below[input_multicast][input_port];
  assign admit = input_valid && slot_ready && below_share;
  assign drop = input_valid && !admit;
  assign admit_queue = {input_port, input_descriptor.class_id};
  assign admit_data = input_descriptor;

  // ADMISSION EVENT
  // Every descriptor that leaves admission, admitted or dropped, gives one event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_multicast <= 1'b0;
      arrival_port <= 2'd0;
    end else begin
      arrival_valid <= input_valid;
      arrival_multicast <= input_multicast;
      arrival_port <= input_port;
    end
  end

  // OCCUPANCY
  // Each count keeps a registered flag of being below its share, so the admission decision
  // starts at flip-flops. The flag is formed for each outcome of the cycle ahead, and the
  // admission and the late bank read only select among them.
  assign share[0] = unicast_share;
  assign share[1] = multicast_share;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 4; p++) begin
        add[k][p] = admit && input_multicast == 1'(k) && input_port == 2'(p);
        remove[k][p] = release_valid && release_multicast == 1'(k) && release_port == 2'(p);
        occupancy_up[k][p] = occupancy[k][p] + 9'd1;
        occupancy_down[k][p] = occupancy[k][p] - 9'd1;
        below_up[k][p] = occupancy_up[k][p] < share[k][p];
        below_same[k][p] = occupancy[k][p] < share[k][p];
        below_down[k][p] = occupancy_down[k][p] < share[k][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 4; p++) begin
        if (!rst_n) begin
          occupancy[k][p] <= 9'd0;
          below[k][p] <= 1'b0;
        end else if (add[k][p] && !remove[k][p]) begin
          occupancy[k][p] <= occupancy_up[k][p];
          below[k][p] <= below_up[k][p];
        end else if (remove[k][p] && !add[k][p]) begin
          occupancy[k][p] <= occupancy_down[k][p];
          below[k][p] <= below_down[k][p];
        end else begin
          below[k][p] <= below_same[k][p];
        end
      end
    end
  end

  assign unicast_occupancy = occupancy[0];
  assign multicast_occupancy = occupancy[1];

  // DROPS
  // A drop is counted one cycle later, which keeps the admission decision out of the
  // 32-bit increment.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        port_dropped[p] <= 1'b0;
        drops[p] <= 32'd0;
      end else begin
        port_dropped[p] <= drop && input_port == 2'(p);
        drops[p] <= drops[p] + 32'(port_dropped[p]);
      end
    end
  end

  // CHECKS
  for (genvar k = 0; k < 2; k++) begin : g_kind
    for (genvar p = 0; p < 4; p++) begin : g_check
      occupancy_in_range: assert property (@(posedge clk) disable iff (!rst_n)
        occupancy[k][p] <= 9'd256);
      release_needs_occupancy: assert property (@(posedge clk) disable iff (!rst_n)
        !remove[k][p] || occupancy[k][p] != 9'd0);
      below_flag_matches: assert property (@(posedge clk) disable iff (!rst_n)
        !$past(rst_n) || below[k][p] == (occupancy[k][p] < $past(share[k][p])));

      // An admission never takes a count past the share that was in force when its flag was formed.
      admitted_within_share: assert property (@(posedge clk) disable iff (!rst_n)
        !(add[k][p] && $past(rst_n)) || occupancy[k][p] < $past(share[k][p]));
    end
  end

endmodule
