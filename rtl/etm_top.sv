// Egress traffic manager of one pipe: fabric receiver, multicast replication, credits and four partitions.
module etm_top
  import etm_pkg::*;
(
  input  logic clk,
  input  logic tod_clk,
  input  logic rst_n,
  input  logic tod_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic fab_valid,
  input  logic [WORD_WIDTH-1:0] fab_data,
  output logic fab_ready,

  output logic crd_valid,
  output logic [CREDIT_WIDTH-1:0] crd_data,
  output logic mfc_xoff,

  output logic [PORTS-1:0] tx_valid,
  output logic [WORD_WIDTH*PORTS-1:0] tx_data,
  input  logic [PORTS-1:0] tx_ready
);

  localparam int PARTITION_SCAN_BITS = PARTITIONS * PARTITION_SCAN_CHAINS;

  logic port_rst_n;
  logic logic_rst_n;
  logic tod_port_rst_n;
  logic tod_logic_rst_n;

  logic head_unicast;
  logic head_multicast;
  logic head_config;
  logic [WORD_WIDTH-1:0] head_word;
  logic [PARTITIONS-1:0] unicast_room;
  logic replication_room;
  logic config_idle;

  logic descriptor_valid;
  logic [54:0] descriptor;
  logic descriptor_take;
  logic [1:0] walks_ended;
  logic [31:0] walks_completed;
  logic [6:0] replication_level;
  logic [31:0] empty_group_drops;
  logic [31:0] walk_limit_errors;
  logic [31:0] multicast_accepted;
  logic [31:0] head_write_mark;
  logic head_write;

  logic table_valid;
  logic table_chain;
  logic table_write;
  logic [9:0] table_index;
  logic table_half;
  logic [63:0] table_write_data;
  logic table_read_valid;
  logic [31:0] table_read_data;
  logic tables_ready;

  logic [PARTITIONS*TARGETS_PER_ENTRY-1:0] copy_select;
  logic [5*TARGETS_PER_ENTRY-1:0] copy_target;
  logic [54:0] copy_body;
  logic [PARTITIONS-1:0] multicast_credit;

  logic [16*PORTS-1:0] credit_rate;
  logic [8*PORTS-1:0] credit_burst;
  logic [9*PORTS-1:0] fill_threshold;
  logic [9*PORTS-1:0] multicast_threshold;
  logic [6:0] xoff_queue_threshold;
  logic [8:0] xoff_free_threshold;
  logic response_valid;
  logic [5:0] response_tag;
  logic [31:0] response_data;
  logic [15:0] time_of_day;
  logic tod_reset;

  logic [PARTITIONS-1:0] enq_valid;
  logic [WORD_WIDTH*PARTITIONS-1:0] enq_data;
  logic [PARTITIONS-1:0] enq_ready;
  logic [PARTITIONS-1:0] cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_address;
  logic [31:0] cfg_write_data;
  logic [PARTITIONS-1:0] cfg_read_valid;
  logic [32*PARTITIONS-1:0] cfg_read_data;
  logic [36*PARTITIONS-1:0] fill_unicast;
  logic [36*PARTITIONS-1:0] fill_multicast;
  logic [9*PARTITIONS-1:0] fill_free;
  logic [PARTITIONS-1:0] admission_valid;
  logic [PARTITIONS-1:0] admission_multicast;
  logic [2*PARTITIONS-1:0] admission_port;

  logic unused_scan_in;

  // RESETS
  etm_reset_sync u_core_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .port_rst_n (port_rst_n),
    .logic_rst_n(logic_rst_n)
  );

  etm_reset_sync u_tod_reset (
    .clk        (tod_clk),
    .async_rst_n(tod_rst_n),
    .test_mode  (test_mode),
    .port_rst_n (tod_port_rst_n),
    .logic_rst_n(tod_logic_rst_n)
  );

  // FABRIC RECEIVER
  etm_fabric_rx u_fabric_rx (
    .clk             (clk),
    .port_rst_n      (port_rst_n),
    .logic_rst_n     (logic_rst_n),
    .scan_en         (scan_en),
    .fab_valid       (fab_valid),
    .fab_data        (fab_data),
    .fab_ready       (fab_ready),
    .unicast_room    (unicast_room),
    .replication_room(replication_room),
    .config_idle     (config_idle),
    .head_unicast    (head_unicast),
    .head_multicast  (head_multicast),
    .head_config     (head_config),
    .head_word       (head_word)
  );

  // CONFIGURATION
  etm_config u_config (
    .clk                 (clk),
    .logic_rst_n         (logic_rst_n),
    .scan_en             (scan_en),
    .head_config         (head_config),
    .head_word           (head_word),
    .idle                (config_idle),
    .credit_rate         (credit_rate),
    .credit_burst        (credit_burst),
    .fill_threshold      (fill_threshold),
    .multicast_threshold (multicast_threshold),
    .xoff_queue_threshold(xoff_queue_threshold),
    .xoff_free_threshold (xoff_free_threshold),
    .walks_completed     (walks_completed),
    .replication_level   (replication_level),
    .multicast_accepted  (multicast_accepted),
    .head_write_mark     (head_write_mark),
    .empty_group_drops   (empty_group_drops),
    .walk_limit_errors   (walk_limit_errors),
    .table_valid         (table_valid),
    .table_chain         (table_chain),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_half          (table_half),
    .table_write_data    (table_write_data),
    .table_read_valid    (table_read_valid),
    .table_read_data     (table_read_data),
    .tables_ready        (tables_ready),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_address         (cfg_address),
    .cfg_write_data      (cfg_write_data),
    .cfg_read_valid      (cfg_read_valid),
    .cfg_read_data       (cfg_read_data),
    .response_valid      (response_valid),
    .response_tag        (response_tag),
    .response_data       (response_data)
  );

  // MULTICAST REPLICATION
  assign head_write = table_valid & !table_chain & table_write;

  etm_repl_queue u_repl_queue (
    .clk               (clk),
    .logic_rst_n       (logic_rst_n),
    .scan_en           (scan_en),
    .head_multicast    (head_multicast),
    .head_word         (head_word),
    .room              (replication_room),
    .descriptor_valid  (descriptor_valid),
    .descriptor        (descriptor),
    .descriptor_take   (descriptor_take),
    .walks_ended       (walks_ended),
    .level             (replication_level),
    .head_write        (head_write),
    .multicast_accepted(multicast_accepted),
    .head_write_mark   (head_write_mark)
  );

  etm_mcast_walker u_mcast_walker (
    .clk                (clk),
    .logic_rst_n        (logic_rst_n),
    .scan_en            (scan_en),
    .descriptor_valid   (descriptor_valid),
    .descriptor         (descriptor),
    .descriptor_take    (descriptor_take),
    .walks_ended        (walks_ended),
    .walks_completed    (walks_completed),
    .empty_group_drops  (empty_group_drops),
    .walk_limit_errors  (walk_limit_errors),
    .table_valid        (table_valid),
    .table_chain        (table_chain),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_half         (table_half),
    .table_write_data   (table_write_data),
    .table_read_valid   (table_read_valid),
    .table_read_data    (table_read_data),
    .tables_ready       (tables_ready),
    .copy_select        (copy_select),
    .copy_target        (copy_target),
    .copy_body          (copy_body),
    .multicast_credit   (multicast_credit),
    .multicast_threshold(multicast_threshold),
    .fill_multicast     (fill_multicast),
    .admission_valid    (admission_valid),
    .admission_multicast(admission_multicast),
    .admission_port     (admission_port)
  );

  // STAGING AND ENQUEUE, ONE PER PARTITION
  for (genvar part = 0; part < PARTITIONS; part++) begin : gen_steer
    etm_steer #(
      .PARTITION(part)
    ) u_steer (
      .clk             (clk),
      .logic_rst_n     (logic_rst_n),
      .scan_en         (scan_en),
      .head_unicast    (head_unicast),
      .head_word       (head_word[61:0]),
      .unicast_room    (unicast_room[part]),
      .copy_select     (copy_select[TARGETS_PER_ENTRY*part +: TARGETS_PER_ENTRY]),
      .copy_target     (copy_target),
      .copy_body       (copy_body),
      .multicast_credit(multicast_credit[part]),
      .enq_valid       (enq_valid[part]),
      .enq_data        (enq_data[WORD_WIDTH*part +: WORD_WIDTH]),
      .enq_ready       (enq_ready[part])
    );
  end

  // CREDITS AND TIME OF DAY
  etm_tod u_tod (
    .tod_clk        (tod_clk),
    .tod_port_rst_n (tod_port_rst_n),
    .tod_logic_rst_n(tod_logic_rst_n),
    .clk            (clk),
    .logic_rst_n    (logic_rst_n),
    .time_of_day    (time_of_day),
    .tod_reset      (tod_reset)
  );

  etm_credit_gen u_credit_gen (
    .clk                 (clk),
    .port_rst_n          (port_rst_n),
    .logic_rst_n         (logic_rst_n),
    .time_of_day         (time_of_day),
    .tod_reset           (tod_reset),
    .credit_rate         (credit_rate),
    .credit_burst        (credit_burst),
    .fill_threshold      (fill_threshold),
    .xoff_queue_threshold(xoff_queue_threshold),
    .xoff_free_threshold (xoff_free_threshold),
    .replication_level   (replication_level),
    .fill_unicast        (fill_unicast),
    .fill_free           (fill_free),
    .admission_valid     (admission_valid),
    .admission_multicast (admission_multicast),
    .admission_port      (admission_port),
    .response_valid      (response_valid),
    .response_tag        (response_tag),
    .response_data       (response_data),
    .crd_valid           (crd_valid),
    .crd_data            (crd_data),
    .mfc_xoff            (mfc_xoff)
  );

  // PARTITIONS
  // The transmit pins go straight to the top's ports, because the partition output registers are the port
  // registers of the transmit links.
  etm_partition u_part0 (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[0 +: PARTITION_SCAN_CHAINS]),
    .scan_out           (scan_out[0 +: PARTITION_SCAN_CHAINS]),
    .enq_valid          (enq_valid[0]),
    .enq_data           (enq_data[0 +: WORD_WIDTH]),
    .enq_ready          (enq_ready[0]),
    .cfg_valid          (cfg_valid[0]),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_read_valid     (cfg_read_valid[0]),
    .cfg_read_data      (cfg_read_data[0 +: 32]),
    .fill_unicast       (fill_unicast[0 +: 36]),
    .fill_multicast     (fill_multicast[0 +: 36]),
    .fill_free          (fill_free[0 +: 9]),
    .admission_valid    (admission_valid[0]),
    .admission_multicast(admission_multicast[0]),
    .admission_port     (admission_port[0 +: 2]),
    .tx_valid           (tx_valid[0 +: PORTS_PER_PARTITION]),
    .tx_data            (tx_data[0 +: WORD_WIDTH*PORTS_PER_PARTITION]),
    .tx_ready           (tx_ready[0 +: PORTS_PER_PARTITION])
  );

  etm_partition u_part1 (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out           (scan_out[PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .enq_valid          (enq_valid[1]),
    .enq_data           (enq_data[WORD_WIDTH +: WORD_WIDTH]),
    .enq_ready          (enq_ready[1]),
    .cfg_valid          (cfg_valid[1]),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_read_valid     (cfg_read_valid[1]),
    .cfg_read_data      (cfg_read_data[32 +: 32]),
    .fill_unicast       (fill_unicast[36 +: 36]),
    .fill_multicast     (fill_multicast[36 +: 36]),
    .fill_free          (fill_free[9 +: 9]),
    .admission_valid    (admission_valid[1]),
    .admission_multicast(admission_multicast[1]),
    .admission_port     (admission_port[2 +: 2]),
    .tx_valid           (tx_valid[PORTS_PER_PARTITION +: PORTS_PER_PARTITION]),
    .tx_data            (tx_data[WORD_WIDTH*PORTS_PER_PARTITION +: WORD_WIDTH*PORTS_PER_PARTITION]),
    .tx_ready           (tx_ready[PORTS_PER_PARTITION +: PORTS_PER_PARTITION])
  );

  etm_partition u_part2 (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out           (scan_out[2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .enq_valid          (enq_valid[2]),
    .enq_data           (enq_data[2*WORD_WIDTH +: WORD_WIDTH]),
    .enq_ready          (enq_ready[2]),
    .cfg_valid          (cfg_valid[2]),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_read_valid     (cfg_read_valid[2]),
    .cfg_read_data      (cfg_read_data[64 +: 32]),
    .fill_unicast       (fill_unicast[72 +: 36]),
    .fill_multicast     (fill_multicast[72 +: 36]),
    .fill_free          (fill_free[18 +: 9]),
    .admission_valid    (admission_valid[2]),
    .admission_multicast(admission_multicast[2]),
    .admission_port     (admission_port[4 +: 2]),
    .tx_valid           (tx_valid[2*PORTS_PER_PARTITION +: PORTS_PER_PARTITION]),
    .tx_data            (tx_data[2*WORD_WIDTH*PORTS_PER_PARTITION +: WORD_WIDTH*PORTS_PER_PARTITION]),
    .tx_ready           (tx_ready[2*PORTS_PER_PARTITION +: PORTS_PER_PARTITION])
  );

  etm_partition u_part3 (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out           (scan_out[3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .enq_valid          (enq_valid[3]),
    .enq_data           (enq_data[3*WORD_WIDTH +: WORD_WIDTH]),
    .enq_ready          (enq_ready[3]),
    .cfg_valid          (cfg_valid[3]),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_read_valid     (cfg_read_valid[3]),
    .cfg_read_data      (cfg_read_data[96 +: 32]),
    .fill_unicast       (fill_unicast[108 +: 36]),
    .fill_multicast     (fill_multicast[108 +: 36]),
    .fill_free          (fill_free[27 +: 9]),
    .admission_valid    (admission_valid[3]),
    .admission_multicast(admission_multicast[3]),
    .admission_port     (admission_port[6 +: 2]),
    .tx_valid           (tx_valid[3*PORTS_PER_PARTITION +: PORTS_PER_PARTITION]),
    .tx_data            (tx_data[3*WORD_WIDTH*PORTS_PER_PARTITION +: WORD_WIDTH*PORTS_PER_PARTITION]),
    .tx_ready           (tx_ready[3*PORTS_PER_PARTITION +: PORTS_PER_PARTITION])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after placement, so the RTL ties their outputs low.
  assign scan_out[SCAN_CHAINS-1:PARTITION_SCAN_BITS] = '0;
  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:PARTITION_SCAN_BITS];

endmodule
