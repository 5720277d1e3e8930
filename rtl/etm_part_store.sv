// Descriptor store of four 64x64 banks, with the bank multiplexer and its output register.
module etm_part_store (
  input  logic        clk,
  input  logic        scan_en,

  // WRITE
  input  logic        write_pending,  // a descriptor waits in the input register
  input  logic        write_enable,
  input  logic [7:0]  write_slot,
  input  logic [63:0] write_data,

  // READ
  input  logic        read_enable,
  input  logic [7:0]  read_slot,
  output logic [13:0] bank_length,
  output logic        bank_multicast,
  output logic [63:0] read_data
);

  logic [63:0] bank_read_data [4];
  logic [1:0] read_bank;
  logic [3:0] length_bank;
  logic [63:0] bank_data;

  // BANKS
  // The write clock opens for the prefetched slot's bank whenever a descriptor waits, before the admission
  // decision, so the admission path ends on the macro's enable and not on the gate.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_read;

    assign bank_read = read_enable && read_slot[7:6] == 2'(b);

    etm_ram_1r1w_64x64 u_bank (
      .clk               (clk),
      .scan_en           (scan_en),
      .read_clock_enable (bank_read),
      .read_enable       (bank_read),
      .read_address      (read_slot[5:0]),
      .read_data         (bank_read_data[b]),
      .write_clock_enable(write_pending && write_slot[7:6] == 2'(b)),
      .write_enable      (write_enable && write_slot[7:6] == 2'(b)),
      .write_address     (write_slot[5:0]),
      .write_data        (write_data)
    );
  end

  // BANK MULTIPLEXER
  // The length feeds the deficit charge and the kind feeds the occupancy release, the
  // longest paths from the banks, so their multiplexer has a select register of its own.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_slot[7:6];
      for (int b = 0; b < 4; b++) begin
        length_bank[b] <= read_slot[7:6] == 2'(b);
      end
    end
  end

  assign bank_data = bank_read_data[read_bank];

  always_comb begin
    bank_length = 14'd0;
    bank_multicast = 1'b0;
    for (int b = 0; b < 4; b++) begin
      bank_length = bank_length | (bank_read_data[b][44:31] & {14{length_bank[b]}});
      bank_multicast = bank_multicast | (bank_read_data[b][62] & length_bank[b]);
    end
  end

  always_ff @(posedge clk) begin
    read_data <= bank_data;
  end

endmodule
