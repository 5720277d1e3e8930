// Configuration unit with the top registers, table access and the partition configuration bus.
module etm_config
  import etm_pkg::*;
(
  input  logic clk,
  input  logic logic_rst_n,
  input  logic scan_en,

  input  logic head_config,
  input  logic [WORD_WIDTH-1:0] head_word,
  output logic idle,

  output logic [16*PORTS-1:0] credit_rate,
  output logic [8*PORTS-1:0] credit_burst,
  output logic [9*PORTS-1:0] fill_threshold,
  output logic [9*PORTS-1:0] multicast_threshold,
  output logic [6:0] xoff_queue_threshold,
  output logic [8:0] xoff_free_threshold,
  input  logic [31:0] walks_completed,
  input  logic [6:0] replication_level,
  input  logic [31:0] multicast_accepted,
  input  logic [31:0] head_write_mark,
  input  logic [31:0] empty_group_drops,
  input  logic [31:0] walk_limit_errors,

  output logic table_valid,
  output logic table_chain,
  output logic table_write,
  output logic [9:0] table_index,
  output logic table_half,
  output logic [63:0] table_write_data,
  input  logic table_read_valid,
  input  logic [31:0] table_read_data,
  input  logic tables_ready,

  output logic [PARTITIONS-1:0] cfg_valid,
  output logic cfg_write,
  output logic [7:0] cfg_address,
  output logic [31:0] cfg_write_data,
  input  logic [PARTITIONS-1:0] cfg_read_valid,
  input  logic [32*PARTITIONS-1:0] cfg_read_data,

  output logic response_valid,
  output logic [5:0] response_tag,
  output logic [31:0] response_data
);

  config_word_t word;
  logic [7:0] unused_word_bits;
  logic take;
  logic word_top;
  logic word_head;
  logic word_chain;
  logic word_partition;
  logic word_table;
  logic word_memory;

  logic start;
  logic resume;
  logic table_held;
  logic issue;  // the cycle after the access starts
  logic request_clk;
  logic response_clk;
  logic response_load;
  logic waiting;
  logic request_write;
  logic [10:0] request_address;  // bits that select within a target
  logic [31:0] request_data;
  logic [5:0] request_tag;
  logic target_top;
  logic target_table;
  logic target_partition;

  logic top_write;
  logic multicast_floor;
  logic [8:0] multicast_data;
  logic [31:0] top_read_data;
  logic staging_write;
  logic staging_clk;
  logic [31:0] staging;
  logic partition_read_valid;
  logic [31:0] partition_read_data;
  logic done;

  // ADDRESS DECODE
  assign word = config_word_t'(head_word);
  assign unused_word_bits = word.unused;
  assign take = head_config & idle;
  assign word_top = (word.address[15:8] == 8'h00);
  assign word_head = (word.address[15:11] == 5'b00001);
  assign word_chain = (word.address[15:9] == 7'b0001000);
  assign word_partition = (word.address[15:10] == 6'b001000);
  assign word_table = word_head | word_chain;

  // A write of half 0 only fills the staging register, so it does not take the memory.
  assign word_memory = word_table & !(word.kind == KIND_CONFIG_WRITE & !word.address[0]);

  // REQUEST
  // An access to a table address taken while the walker initialises the head banks is held here until they
  // are ready. Later configuration words wait in the fabric skid, as behind any access in progress.
  assign start = take & (tables_ready | !word_table);
  assign resume = table_held & tables_ready;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      issue <= 1'b0;
      table_held <= 1'b0;
      target_top <= 1'b0;
      target_table <= 1'b0;
      target_partition <= 1'b0;
      table_valid <= 1'b0;
      cfg_valid <= '0;
    end else begin
      issue <= start | resume;
      table_held <= (take & word_table & !tables_ready) | (table_held & !tables_ready);
      if (take) begin
        target_top <= word_top;
        target_table <= word_table;
        target_partition <= word_partition;
      end
      table_valid <= (start & word_memory) | (resume & !(request_write & !request_address[0]));
      for (int part = 0; part < PARTITIONS; part++) begin
        cfg_valid[part] <= take & word_partition & (word.address[9:8] == part[1:0]);
      end
    end
  end

  // The request registers drive the partition bus and the table access directly.
  etm_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (take | !logic_rst_n),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!logic_rst_n) begin
      request_write <= 1'b0;
      table_chain <= 1'b0;
    end else begin
      request_write <= (word.kind == KIND_CONFIG_WRITE);
      table_chain <= word_chain;
    end
  end

  always_ff @(posedge request_clk) begin
    request_address <= word.address[10:0];
    request_data <= word.data;
    request_tag <= word.tag;
  end

  assign cfg_write = request_write;
  assign cfg_address = request_address[7:0];
  assign cfg_write_data = request_data;
  assign table_write = request_write;
  assign table_index = request_address[10:1];
  assign table_half = request_address[0];
  assign table_write_data = {request_data, staging};

  // SEQUENCING
  // Reads of a table or a partition wait for their data; every other access ends in its issue cycle.
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      waiting <= 1'b0;
    end else if (issue) begin
      waiting <= !request_write & (target_table | target_partition);
    end else if (table_read_valid | partition_read_valid) begin
      waiting <= 1'b0;
    end
  end

  assign done = (issue & !(!request_write & (target_table | target_partition)))
              | (waiting & (table_read_valid | partition_read_valid));

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      idle <= 1'b1;
    end else if (take) begin
      idle <= 1'b0;
    end else if (done) begin
      idle <= 1'b1;
    end
  end

  // TOP REGISTERS
  assign top_write = issue & target_top & request_write;

  // Multicast threshold writes below 3 store 3. A lower threshold would hold an entry with three
  // copies to one port for good.
  assign multicast_floor = (request_data[8:2] == 7'd0);
  assign multicast_data = {request_data[8:2], request_data[1:0] | {2{multicast_floor}}};

  for (genvar port = 0; port < PORTS; port++) begin : gen_port_registers
    logic rate_clk;
    logic burst_clk;
    logic fill_clk;
    logic multicast_clk;
    logic [15:0] rate;
    logic [7:0] burst;
    logic [8:0] fill;
    logic [8:0] multicast;

    etm_clock_gate u_rate_gate (
      .clk        (clk),
      .enable     ((top_write & (request_address[7:0] == 8'h00 + port[7:0])) | !logic_rst_n),
      .test_enable(scan_en),
      .gated_clk  (rate_clk)
    );

    etm_clock_gate u_burst_gate (
      .clk        (clk),
      .enable     ((top_write & (request_address[7:0] == 8'h10 + port[7:0])) | !logic_rst_n),
      .test_enable(scan_en),
      .gated_clk  (burst_clk)
    );

    etm_clock_gate u_fill_gate (
      .clk        (clk),
      .enable     ((top_write & (request_address[7:0] == 8'h20 + port[7:0])) | !logic_rst_n),
      .test_enable(scan_en),
      .gated_clk  (fill_clk)
    );

    etm_clock_gate u_multicast_gate (
      .clk        (clk),
      .enable     ((top_write & (request_address[7:0] == 8'h40 + port[7:0])) | !logic_rst_n),
      .test_enable(scan_en),
      .gated_clk  (multicast_clk)
    );

    always_ff @(posedge rate_clk) begin
      if (!logic_rst_n) begin
        rate <= 16'd37;
      end else begin
        rate <= request_data[15:0];
      end
    end

    always_ff @(posedge burst_clk) begin
      if (!logic_rst_n) begin
        burst <= 8'd8;
      end else begin
        burst <= request_data[7:0];
      end
    end

    always_ff @(posedge fill_clk) begin
      if (!logic_rst_n) begin
        fill <= 9'd40;
      end else begin
        fill <= request_data[8:0];
      end
    end

    always_ff @(posedge multicast_clk) begin
      if (!logic_rst_n) begin
        multicast <= 9'd22;
      end else begin
        multicast <= multicast_data;
      end
    end

    assign credit_rate[16*port +: 16] = rate;
    assign credit_burst[8*port +: 8] = burst;
    assign fill_threshold[9*port +: 9] = fill;
    assign multicast_threshold[9*port +: 9] = multicast;
  end

  logic xoff_queue_clk;
  logic xoff_free_clk;

  etm_clock_gate u_xoff_queue_gate (
    .clk        (clk),
    .enable     ((top_write & (request_address[7:0] == 8'h30)) | !logic_rst_n),
    .test_enable(scan_en),
    .gated_clk  (xoff_queue_clk)
  );

  etm_clock_gate u_xoff_free_gate (
    .clk        (clk),
    .enable     ((top_write & (request_address[7:0] == 8'h31)) | !logic_rst_n),
    .test_enable(scan_en),
    .gated_clk  (xoff_free_clk)
  );

  always_ff @(posedge xoff_queue_clk) begin
    if (!logic_rst_n) begin
      xoff_queue_threshold <= 7'd48;
    end else begin
      xoff_queue_threshold <= request_data[6:0];
    end
  end

  always_ff @(posedge xoff_free_clk) begin
    if (!logic_rst_n) begin
      xoff_free_threshold <= 9'd32;
    end else begin
      xoff_free_threshold <= request_data[8:0];
    end
  end

  always_comb begin
    top_read_data = 32'd0;
    case (request_address[7:4])
      4'h0: top_read_data[15:0] = credit_rate[16*request_address[3:0] +: 16];
      4'h1: top_read_data[7:0] = credit_burst[8*request_address[3:0] +: 8];
      4'h2: top_read_data[8:0] = fill_threshold[9*request_address[3:0] +: 9];
      4'h3: begin
        case (request_address[3:0])
          4'h0: top_read_data[6:0] = xoff_queue_threshold;
          4'h1: top_read_data[8:0] = xoff_free_threshold;
          4'h2: top_read_data = walks_completed;
          4'h3: top_read_data[6:0] = replication_level;
          4'h4: top_read_data = multicast_accepted;
          4'h5: top_read_data = head_write_mark;
          4'h6: top_read_data = empty_group_drops;
          4'h7: top_read_data = walk_limit_errors;
          default: top_read_data = 32'd0;
        endcase
      end
      4'h4: top_read_data[8:0] = multicast_threshold[9*request_address[3:0] +: 9];
      default: top_read_data = 32'd0;
    endcase
  end

  // TABLE STAGING REGISTER
  assign staging_write = issue & target_table & request_write & !request_address[0];

  etm_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (staging_write | !logic_rst_n),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!logic_rst_n) begin
      staging <= 32'd0;
    end else begin
      staging <= request_data;
    end
  end

  // PARTITION RESPONSES
  // Only the addressed partition answers, so the responses are merged by OR.
  always_comb begin
    partition_read_valid = 1'b0;
    partition_read_data = 32'd0;
    for (int part = 0; part < PARTITIONS; part++) begin
      partition_read_valid = partition_read_valid | cfg_read_valid[part];
      partition_read_data = partition_read_data | (cfg_read_data[32*part +: 32] & {32{cfg_read_valid[part]}});
    end
  end

  // READ RESPONSE
  // The request registers hold until the next word is taken, which is after the response has gone.
  assign response_tag = request_tag;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= (issue & !request_write & !target_table & !target_partition)
                      | (waiting & (table_read_valid | partition_read_valid));
    end
  end

  assign response_load = issue | (waiting & (table_read_valid | partition_read_valid));

  etm_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_load | !logic_rst_n),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  // Reads of an unmapped address return zero.
  always_ff @(posedge response_clk) begin
    if (issue & target_top) begin
      response_data <= top_read_data;
    end else if (issue) begin
      response_data <= 32'd0;
    end else if (table_read_valid) begin
      response_data <= table_read_data;
    end else begin
      response_data <= partition_read_data;
    end
  end

  // CHECKS
  table_after_init: assert property (@(posedge clk) disable iff (!logic_rst_n)
    !table_valid || tables_ready);
  held_only_for_tables: assert property (@(posedge clk) disable iff (!logic_rst_n)
    !table_held || (target_table && !idle && !issue));

endmodule
