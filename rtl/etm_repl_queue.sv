// Replication queue of multicast descriptors waiting for the walker.
module etm_repl_queue
  import etm_pkg::*;
(
  input  logic clk,
  input  logic logic_rst_n,
  input  logic scan_en,

  input  logic head_multicast,
  input  logic [WORD_WIDTH-1:0] head_word,
  output logic room,

  output logic descriptor_valid,
  output logic [54:0] descriptor,  // group, length and handle
  input  logic descriptor_take,
  input  logic [1:0] walks_ended,

  output logic [6:0] level,  // accepted and not yet walked

  input  logic head_write,  // group head table write
  output logic [31:0] multicast_accepted,
  output logic [31:0] head_write_mark
);

  localparam int INDEX = $clog2(REPLICATION_DEPTH);

  logic write;
  logic read;
  logic [INDEX-1:0] write_pointer;
  logic [INDEX-1:0] read_pointer;
  logic [INDEX:0] unread;
  logic [6:0] level_next;
  logic [WORD_WIDTH-1:0] read_data;
  logic [8:0] unused_read_bits;  // kind, port and class
  logic accepted;

  // WRITE SIDE
  assign write = head_multicast & room;

  // A slot is freed only when its walk has ended, so the level also counts descriptors inside the walker and the
  // room check covers them.
  assign level_next = level + {6'd0, write} - {5'd0, walks_ended};

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      write_pointer <= '0;
      level <= '0;
      room <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {{(INDEX-1){1'b0}}, write};
      level <= level_next;
      room <= (level_next != REPLICATION_DEPTH[6:0]);
    end
  end

  // ACCEPTANCE COUNT AND HEAD WRITE MARK
  // The write decision arrives late from the fabric receiver, so the count takes it one cycle later. The mark
  // still counts every descriptor ahead of the head write's configuration word, which was accepted at least two
  // edges before the write.
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      accepted <= 1'b0;
      multicast_accepted <= 32'd0;
      head_write_mark <= 32'd0;
    end else begin
      accepted <= write;
      multicast_accepted <= multicast_accepted + {31'd0, accepted};
      if (head_write) begin
        head_write_mark <= multicast_accepted;
      end
    end
  end

  // READ SIDE
  // The memory output holds the head until the walker takes it, so a new read is issued only then.
  assign read = (unread != '0) & (!descriptor_valid | descriptor_take);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      read_pointer <= '0;
      unread <= '0;
      descriptor_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {{(INDEX-1){1'b0}}, read};
      unread <= unread + {{INDEX{1'b0}}, write} - {{INDEX{1'b0}}, read};
      descriptor_valid <= read | (descriptor_valid & !descriptor_take);
    end
  end

  // MEMORY
  assign descriptor = read_data[54:0];
  assign unused_read_bits = read_data[63:55];

  // The clocks open on the registered causes of each access: the write's room check and the read's take
  // come later in the cycle than the gates' setup allows.
  etm_ram_1r1w_64x64 u_ram (
    .clk               (clk),
    .scan_en           (scan_en),
    .read_clock_enable (unread != '0),
    .read_enable       (read),
    .read_address      (read_pointer),
    .read_data         (read_data),
    .write_clock_enable(head_multicast),
    .write_enable      (write),
    .write_address     (write_pointer),
    .write_data        (head_word)
  );

endmodule
