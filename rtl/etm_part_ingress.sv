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
  output logic              pending,  // input register holds a descriptor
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

  // Index {kind, port}: kind 0 is unicast and kind 1 multicast.
  logic [7:0] below;
  logic [7:0] port_add;
  logic [7:0] port_remove;
  logic [8:0] port_share [8];
  logic [8:0] port_occupancy [8];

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
  assign below_share = below[{input_multicast, input_port}];
  assign pending = input_valid;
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
  for (genvar k = 0; k < 2; k++) begin : g_kind
    for (genvar p = 0; p < 4; p++) begin : g_port
      logic [8:0] share;
      logic [8:0] occupancy;
      logic add;
      logic remove;
      logic [8:0] occupancy_up;
      logic [8:0] occupancy_down;
      logic below_up;
      logic below_same;
      logic below_down;
      logic below_flag;

      assign share = (k == 0) ? unicast_share[p] : multicast_share[p];
      assign add = admit && input_multicast == 1'(k) && input_port == 2'(p);
      assign remove = release_valid && release_multicast == 1'(k) && release_port == 2'(p);
      assign occupancy_up = occupancy + 9'd1;
      assign occupancy_down = occupancy - 9'd1;
      assign below_up = occupancy_up < share;
      assign below_same = occupancy < share;
      assign below_down = occupancy_down < share;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          occupancy <= 9'd0;
          below_flag <= 1'b0;
        end else if (add && !remove) begin
          occupancy <= occupancy_up;
          below_flag <= below_up;
        end else if (remove && !add) begin
          occupancy <= occupancy_down;
          below_flag <= below_down;
        end else begin
          below_flag <= below_same;
        end
      end

      assign below[4*k + p] = below_flag;
      if (k == 0) begin : g_unicast
        assign unicast_occupancy[p] = occupancy;
      end else begin : g_multicast
        assign multicast_occupancy[p] = occupancy;
      end

      assign port_add[4*k + p] = add;
      assign port_remove[4*k + p] = remove;
      assign port_share[4*k + p] = share;
      assign port_occupancy[4*k + p] = occupancy;
    end
  end

  // CHECKS
  // The checks read the counts through the module's arrays, because Verilator's $past mixed up the
  // same-named signals of the generate blocks.
  for (genvar index = 0; index < 8; index++) begin : g_check
    occupancy_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      port_occupancy[index] <= 9'd256);
    release_needs_occupancy: assert property (@(posedge clk) disable iff (!rst_n)
      !port_remove[index] || port_occupancy[index] != 9'd0);
    below_flag_matches: assert property (@(posedge clk) disable iff (!rst_n)
      !$past(rst_n) || below[index] == (port_occupancy[index] < $past(port_share[index])));

    // An admission never takes a count past the share that was in force when its flag was formed.
    admitted_within_share: assert property (@(posedge clk) disable iff (!rst_n)
      !(port_add[index] && $past(rst_n)) || port_occupancy[index] < $past(port_share[index]));
  end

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

endmodule
