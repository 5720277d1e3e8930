// Proof that a fabric keeping to mfc_xoff never leaves a multicast descriptor waiting for the replication queue.
module xoff_margin
  import etm_pkg::*;
(
  input logic rst_n,

  input logic fab_valid,
  input logic [WORD_WIDTH-1:0] fab_data,

  input logic [PARTITIONS-1:0] unicast_room,
  input logic config_idle,
  input logic descriptor_take,
  input logic [1:0] walks_ended,
  input logic head_write,

  input logic [6:0] xoff_queue_threshold,
  input logic [8:0] xoff_free_threshold,
  input logic [9*PARTITIONS-1:0] fill_free,

  input logic [15:0] time_of_day,
  input logic tod_reset,
  input logic [16*PORTS-1:0] credit_rate,
  input logic [8*PORTS-1:0] credit_burst,
  input logic [9*PORTS-1:0] fill_threshold,
  input logic [36*PARTITIONS-1:0] fill_unicast,
  input logic [PARTITIONS-1:0] admission_valid,
  input logic [PARTITIONS-1:0] admission_multicast,
  input logic [2*PARTITIONS-1:0] admission_port,
  input logic response_valid,
  input logic [5:0] response_tag,
  input logic [31:0] response_data
);

  logic clk;
  logic port_rst_n;
  logic logic_rst_n;

  logic fab_ready;
  logic head_unicast;
  logic head_multicast;
  logic head_config;
  logic [WORD_WIDTH-1:0] head_word;
  logic replication_room;
  logic [6:0] replication_level;
  logic mfc_xoff;

  // DESIGN
  formal_clock u_clock (
    .clk(clk)
  );

  etm_reset_sync u_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (1'b0),
    .port_rst_n (port_rst_n),
    .logic_rst_n(logic_rst_n)
  );

  etm_fabric_rx u_fabric_rx (
    .*,
    .scan_en(1'b0)
  );

  etm_repl_queue u_repl_queue (
    .clk               (clk),
    .logic_rst_n       (logic_rst_n),
    .scan_en           (1'b0),
    .head_multicast    (head_multicast),
    .head_word         (head_word),
    .room              (replication_room),
    .descriptor_valid  (),
    .descriptor        (),
    .descriptor_take   (descriptor_take),
    .walks_ended       (walks_ended),
    .level             (replication_level),
    .head_write        (head_write),
    .multicast_accepted(),
    .head_write_mark   ()
  );

  etm_credit_gen u_credit_gen (
    .*,
    .crd_valid(),
    .crd_data ()
  );

  // RESET
  // The pin is held low for the first three cycles and is free after them, so resets in mid-traffic are covered.
  logic [1:0] startup = 2'd0;

  always_ff @(posedge clk) begin
    if (startup != 2'd3) begin
      startup <= startup + 2'd1;
    end
  end

  always_comb begin
    if (startup != 2'd3) begin
      assume (!rst_n && !port_rst_n && !logic_rst_n);
    end
  end

  // FABRIC
  logic word_held;  // presented and not taken in the cycle before
  logic [WORD_WIDTH-1:0] held_word;
  logic xoff_seen;  // mfc_xoff before the last edge

  always_ff @(posedge clk) begin
    word_held <= fab_valid & !fab_ready;
    held_word <= fab_data;
    xoff_seen <= mfc_xoff;
  end

  always_comb begin
    if (word_held) begin
      assume (fab_valid && fab_data == held_word);
    end else if (xoff_seen) begin
      assume (!(fab_valid && fab_data[63:62] == KIND_MULTICAST));
    end
  end

  // WALKER
  // A walk ends only for a descriptor that the queue still counts.
  always_comb begin
    assume (walks_ended <= replication_level);
  end

  // MULTICAST WORDS PAST THE FABRIC'S CHECK
  logic [1:0] skid_count;
  logic first_slot;
  logic input_multicast;
  logic first_multicast;
  logic second_multicast;
  logic link_multicast;
  logic [7:0] committed;  // level and the multicast words in the receiver and on the link

  assign skid_count = u_fabric_rx.skid_count;
  assign first_slot = u_fabric_rx.skid_first;
  assign input_multicast = u_fabric_rx.input_valid && u_fabric_rx.input_word[63:62] == KIND_MULTICAST;
  assign first_multicast = skid_count != 2'd0 && u_fabric_rx.skid_word[first_slot][63:62] == KIND_MULTICAST;
  assign second_multicast = skid_count == 2'd2 && u_fabric_rx.skid_word[!first_slot][63:62] == KIND_MULTICAST;
  assign link_multicast = word_held && held_word[63:62] == KIND_MULTICAST;
  assign committed = {1'b0, replication_level} + {7'd0, input_multicast} + {7'd0, first_multicast} +
                     {7'd0, second_multicast} + {7'd0, link_multicast};

  // CHECKS
  // The bound on committed is the strengthening that lets induction close, and the claim follows from it.
  always_comb begin
    if (logic_rst_n) begin
      receiver_within_skid: assert ({1'b0, skid_count} + {2'd0, u_fabric_rx.input_valid} <= 3'd2);
      committed_within_queue: assert (committed <= REPLICATION_DEPTH[7:0]);
      multicast_never_waits: assert (!(head_multicast && !replication_room));
    end
  end

  // FULL QUEUE
  always_comb begin
    if (logic_rst_n) begin
      full_queue: cover (replication_level == REPLICATION_DEPTH[6:0]);
    end
  end

endmodule
