// Partition of 32 queues on four ports in a shared 256-descriptor store, with their scheduler.
module etm_partition #(
  parameter int TX_SKID_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // ENQUEUE LINK
  input  logic         enq_valid,
  input  logic [63:0]  enq_data,
  output logic         enq_ready,

  // CONFIGURATION
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_address,
  input  logic [31:0]  cfg_write_data,
  output logic         cfg_read_valid,
  output logic [31:0]  cfg_read_data,

  // FILL
  output logic [35:0]  fill_unicast,
  output logic [35:0]  fill_multicast,
  output logic [8:0]   fill_free,

  // ADMISSION EVENTS
  output logic         admission_valid,
  output logic         admission_multicast,
  output logic [1:0]   admission_port,

  // TRANSMIT LINKS
  output logic [3:0]   tx_valid,
  output logic [255:0] tx_data,
  input  logic [3:0]   tx_ready
);

  logic reset_boundary;
  logic logic_rst_n;

  logic [3:0][8:0] unicast_share;
  logic [3:0][8:0] multicast_share;
  logic [3:0][7:0] strict_mask;
  logic [31:0][13:0] quantum;

  logic slot_ready;
  logic [7:0] free_slot;
  logic [8:0] free_count;
  logic admit;
  logic admit_pending;
  logic [4:0] admit_queue;
  logic [63:0] admit_data;
  logic arrival_valid;
  logic arrival_multicast;
  logic [1:0] arrival_port;
  logic [3:0][8:0] unicast_occupancy;
  logic [3:0][8:0] multicast_occupancy;
  logic [3:0][31:0] drops;

  logic [31:0] queue_nonempty;
  logic [31:0][8:0] queue_count;

  logic [3:0] port_request;
  logic [3:0][2:0] port_class;
  logic [3:0] port_dwrr;
  logic [3:0] port_granted;
  logic [31:0] queue_granted;
  logic grant_valid;
  logic [4:0] grant_register_queue;
  logic [31:0] grant_register_onehot;
  logic grant_register_dwrr;

  logic pop;
  logic [7:0] pop_slot;
  logic charge_valid;
  logic [4:0] charge_queue;
  logic [3:0] deliver_valid;
  logic [13:0] bank_length;
  logic bank_multicast;
  logic release_valid;
  logic [1:0] release_port;
  logic [63:0] read_data;
  logic [3:0] credit_return;

  // RESETS
  // The pin resets the port registers. Everything else takes it one cycle later through
  // the boundary register, which scan shift holds inactive.
  always_ff @(posedge clk) begin
    reset_boundary <= rst_n;
  end

  assign logic_rst_n = reset_boundary || test_mode;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enq_ready <= 1'b0;
    else
      enq_ready <= 1'b1;
  end

  // Chains are stitched in the layout.
  assign scan_out = 4'b0000;

  // CONFIGURATION
  etm_part_config u_config (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_read_valid     (cfg_read_valid),
    .cfg_read_data      (cfg_read_data),
    .unicast_share      (unicast_share),
    .multicast_share    (multicast_share),
    .strict_mask        (strict_mask),
    .quantum            (quantum),
    .drops              (drops),
    .unicast_occupancy  (unicast_occupancy),
    .multicast_occupancy(multicast_occupancy),
    .free_count         (free_count),
    .queue_count        (queue_count)
  );

  // ADMISSION
  etm_part_ingress u_ingress (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .enq_valid          (enq_valid),
    .enq_data           (enq_data),
    .enq_ready          (enq_ready),
    .slot_ready         (slot_ready),
    .pending            (admit_pending),
    .unicast_share      (unicast_share),
    .multicast_share    (multicast_share),
    .admit              (admit),
    .admit_queue        (admit_queue),
    .admit_data         (admit_data),
    .arrival_valid      (arrival_valid),
    .arrival_multicast  (arrival_multicast),
    .arrival_port       (arrival_port),
    .release_valid      (release_valid),
    .release_port       (release_port),
    .release_multicast  (bank_multicast),
    .unicast_occupancy  (unicast_occupancy),
    .multicast_occupancy(multicast_occupancy),
    .drops              (drops)
  );

  etm_part_free_list u_free_list (
    .clk        (clk),
    .rst_n      (logic_rst_n),
    .take       (admit),
    .slot_ready (slot_ready),
    .slot       (free_slot),
    .freed_valid(pop),
    .freed_slot (pop_slot),
    .free_count (free_count)
  );

  // QUEUES
  etm_part_queue_table u_queue_table (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .scan_en       (scan_en),
    .admit         (admit),
    .admit_queue   (admit_queue),
    .admit_slot    (free_slot),
    .queue_granted (queue_granted),
    .pop           (pop),
    .pop_onehot    (grant_register_onehot),
    .pop_slot      (pop_slot),
    .queue_nonempty(queue_nonempty),
    .queue_count   (queue_count)
  );

  // STORE
  etm_part_store u_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_pending (admit_pending),
    .write_enable  (admit),
    .write_slot    (free_slot),
    .write_data    (admit_data),
    .read_enable   (pop),
    .read_slot     (pop_slot),
    .bank_length   (bank_length),
    .bank_multicast(bank_multicast),
    .read_data     (read_data)
  );

  // SCHEDULER
  for (genvar p = 0; p < 4; p++) begin : g_port
    etm_part_port_scheduler u_scheduler (
      .clk           (clk),
      .rst_n         (logic_rst_n),
      .queue_nonempty(queue_nonempty[8*p +: 8]),
      .strict_mask   (strict_mask[p]),
      .quantum       (quantum[8*p +: 8]),
      .request       (port_request[p]),
      .chosen_class  (port_class[p]),
      .chosen_dwrr   (port_dwrr[p]),
      .port_granted  (port_granted[p]),
      .charge_valid  (charge_valid && charge_queue[4:3] == 2'(p)),
      .charge_class  (charge_queue[2:0]),
      .charge_length (bank_length)
    );
  end

  etm_part_port_arbiter #(
    .TX_SKID_DEPTH(TX_SKID_DEPTH)
  ) u_port_arbiter (
    .clk                  (clk),
    .rst_n                (logic_rst_n),
    .port_request         (port_request),
    .port_class           (port_class),
    .port_dwrr            (port_dwrr),
    .credit_return        (credit_return),
    .port_granted         (port_granted),
    .queue_granted        (queue_granted),
    .grant_valid          (grant_valid),
    .grant_register_queue (grant_register_queue),
    .grant_register_onehot(grant_register_onehot),
    .grant_register_dwrr  (grant_register_dwrr)
  );

  // DEQUEUE
  etm_part_dequeue u_dequeue (
    .clk          (clk),
    .rst_n        (logic_rst_n),
    .grant_valid  (grant_valid),
    .grant_queue  (grant_register_queue),
    .grant_dwrr   (grant_register_dwrr),
    .pop          (pop),
    .charge_valid (charge_valid),
    .charge_queue (charge_queue),
    .release_valid(release_valid),
    .release_port (release_port),
    .deliver_valid(deliver_valid)
  );

  // TRANSMIT
  for (genvar p = 0; p < 4; p++) begin : g_transmit
    etm_part_transmit #(
      .TX_SKID_DEPTH(TX_SKID_DEPTH)
    ) u_transmit (
      .clk          (clk),
      .port_rst_n   (rst_n),
      .rst_n        (logic_rst_n),
      .scan_en      (scan_en),
      .deliver_valid(deliver_valid[p]),
      .deliver_data (read_data),
      .tx_valid     (tx_valid[p]),
      .tx_data      (tx_data[64*p +: 64]),
      .tx_ready     (tx_ready[p]),
      .credit_return(credit_return[p])
    );
  end

  // FILL AND ADMISSION EVENT REGISTERS
  // An event leaves in the same cycle as the first fill value that counts its admission,
  // so the top can subtract it from its own counts without a window of double counting.
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      fill_unicast <= 36'd0;
      fill_multicast <= 36'd0;
      fill_free <= 9'd256;
      admission_valid <= 1'b0;
      admission_multicast <= 1'b0;
      admission_port <= 2'd0;
    end else begin
      fill_unicast <= unicast_occupancy;
      fill_multicast <= multicast_occupancy;
      fill_free <= free_count;
      admission_valid <= arrival_valid;
      admission_multicast <= arrival_multicast;
      admission_port <= arrival_port;
    end
  end

  // CHECKS
  function automatic logic [9:0] counted(input logic [31:0][8:0] counts);
    logic [9:0] total;
    total = 10'd0;
    for (int q = 0; q < 32; q++) begin
      total = total + 10'(counts[q]);
    end
    return total;
  endfunction

  function automatic logic [9:0] port_counted(input logic [31:0][8:0] counts, input int port);
    logic [9:0] total;
    total = 10'd0;
    for (int c = 0; c < 8; c++) begin
      total = total + 10'(counts[8*port + c]);
    end
    return total;
  endfunction

  // Every slot is free, in a queue's list, or being popped.
  slots_accounted: assert property (@(posedge clk) disable iff (!logic_rst_n)
    10'(free_count) + 10'(grant_valid) + counted(queue_count) == 10'd256);

  // A port's occupancy covers its queued descriptors and those granted and not yet read.
  for (genvar p = 0; p < 4; p++) begin : g_check
    occupancy_accounted: assert property (@(posedge clk) disable iff (!logic_rst_n)
      10'(unicast_occupancy[p]) + 10'(multicast_occupancy[p]) ==
      port_counted(queue_count, p) + 10'(grant_valid && grant_register_queue[4:3] == 2'(p)) +
      10'(release_valid && release_port == 2'(p)));
    grant_needs_occupancy: assert property (@(posedge clk) disable iff (!logic_rst_n)
      !port_granted[p] || unicast_occupancy[p] != 9'd0 || multicast_occupancy[p] != 9'd0);
  end

  grant_to_delivery: assert property (@(posedge clk) disable iff (!logic_rst_n)
    !($past(grant_valid, 2) && $past(logic_rst_n) && $past(logic_rst_n, 2)) ||
    deliver_valid[$past(grant_register_queue[4:3], 2)]);

endmodule
