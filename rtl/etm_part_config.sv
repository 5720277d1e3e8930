// Partition configuration registers and read responses.
module etm_part_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // REQUEST AND RESPONSE
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_address,
  input  logic [31:0]       cfg_write_data,
  output logic              cfg_read_valid,
  output logic [31:0]       cfg_read_data,

  // SETTINGS
  output logic [3:0][8:0]   unicast_share,
  output logic [3:0][8:0]   multicast_share,
  output logic [3:0][7:0]   strict_mask,
  output logic [31:0][13:0] quantum,

  // STATUS
  input  logic [3:0][31:0]  drops,
  input  logic [3:0][8:0]   unicast_occupancy,
  input  logic [3:0][8:0]   multicast_occupancy,
  input  logic [8:0]        free_count,
  input  logic [31:0][8:0]  queue_count
);

  localparam logic [8:0] UNICAST_SHARE_RESET = 9'd40;
  localparam logic [8:0] MULTICAST_SHARE_RESET = 9'd22;
  localparam logic [7:0] STRICT_MASK_RESET = 8'h00;
  localparam logic [13:0] QUANTUM_RESET = 14'd512;

  logic request_valid;
  logic request_write;
  logic [7:0] request_address;
  logic [13:0] request_data;
  logic register_write;

  logic [3:0] unicast_enable;
  logic [3:0] unicast_clk;
  logic [3:0] multicast_enable;
  logic [3:0] multicast_clk;
  logic [3:0] strict_enable;
  logic [3:0] strict_clk;
  logic [31:0] quantum_enable;
  logic [31:0] quantum_clk;

  logic [8:0] unicast_data;
  logic [8:0] multicast_data;
  logic [7:0] strict_data;
  logic [13:0] quantum_data;
  logic [31:0] read_value;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= 8'd0;
    end else begin
      request_valid <= cfg_valid;
      request_write <= cfg_write;
      request_address <= cfg_address;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid)
      request_data <= cfg_write_data[13:0];
  end

  assign register_write = request_valid && request_write;

  // WRITABLE REGISTERS
  // One gate per register. Reset opens every gate and loads the reset value.
  assign unicast_data = rst_n ? request_data[8:0] : UNICAST_SHARE_RESET;
  assign multicast_data = rst_n ? request_data[8:0] : MULTICAST_SHARE_RESET;
  assign strict_data = rst_n ? request_data[7:0] : STRICT_MASK_RESET;
  assign quantum_data = rst_n ? request_data[13:0] : QUANTUM_RESET;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [8:0] unicast_register;
    logic [8:0] multicast_register;
    logic [7:0] strict_register;

    assign unicast_enable[p] = (register_write && request_address == 8'h00 + 8'(p)) || !rst_n;
    assign strict_enable[p] = (register_write && request_address == 8'h04 + 8'(p)) || !rst_n;
    assign multicast_enable[p] = (register_write && request_address == 8'h08 + 8'(p)) || !rst_n;

    etm_clock_gate u_unicast_gate (
      .clk        (clk),
      .enable     (unicast_enable[p]),
      .test_enable(scan_en),
      .gated_clk  (unicast_clk[p])
    );

    etm_clock_gate u_multicast_gate (
      .clk        (clk),
      .enable     (multicast_enable[p]),
      .test_enable(scan_en),
      .gated_clk  (multicast_clk[p])
    );

    etm_clock_gate u_strict_gate (
      .clk        (clk),
      .enable     (strict_enable[p]),
      .test_enable(scan_en),
      .gated_clk  (strict_clk[p])
    );

    always_ff @(posedge unicast_clk[p]) begin
      unicast_register <= unicast_data;
    end

    always_ff @(posedge multicast_clk[p]) begin
      multicast_register <= multicast_data;
    end

    always_ff @(posedge strict_clk[p]) begin
      strict_register <= strict_data;
    end

    assign unicast_share[p] = unicast_register;
    assign multicast_share[p] = multicast_register;
    assign strict_mask[p] = strict_register;
  end

  for (genvar q = 0; q < 32; q++) begin : g_queue
    logic [13:0] quantum_register;

    assign quantum_enable[q] = (register_write && request_address == 8'h20 + 8'(q)) || !rst_n;

    etm_clock_gate u_quantum_gate (
      .clk        (clk),
      .enable     (quantum_enable[q]),
      .test_enable(scan_en),
      .gated_clk  (quantum_clk[q])
    );

    always_ff @(posedge quantum_clk[q]) begin
      quantum_register <= quantum_data;
    end

    assign quantum[q] = quantum_register;
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = 32'd0;
    case (request_address[7:5])
      3'd0: begin
        if (request_address[4:2] == 3'd0)
          read_value = 32'(unicast_share[request_address[1:0]]);
        else if (request_address[4:2] == 3'd1)
          read_value = 32'(strict_mask[request_address[1:0]]);
        else if (request_address[4:2] == 3'd2)
          read_value = 32'(multicast_share[request_address[1:0]]);
      end
      3'd1: begin
        read_value = 32'(quantum[request_address[4:0]]);
      end
      3'd2: begin
        if (request_address[4:2] == 3'd0)
          read_value = drops[request_address[1:0]];
        else if (request_address[4:2] == 3'd1)
          read_value = 32'(unicast_occupancy[request_address[1:0]]);
        else if (request_address[4:0] == 5'h08)
          read_value = 32'(free_count);
        else if (request_address[4:2] == 3'd4)
          read_value = 32'(multicast_occupancy[request_address[1:0]]);
      end
      3'd3: begin
        read_value = 32'(queue_count[request_address[4:0]]);
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  // READ RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_read_valid <= 1'b0;
    else
      cfg_read_valid <= request_valid && !request_write;
  end

  always_ff @(posedge clk) begin
    if (request_valid && !request_write)
      cfg_read_data <= read_value;
  end

endmodule
