// Multicast walker that reads a group's head and chain and sends up to three copies per cycle.
module etm_mcast_walker
  import etm_pkg::*;
(
  input  logic clk,
  input  logic logic_rst_n,
  input  logic scan_en,

  input  logic descriptor_valid,
  input  logic [54:0] descriptor,  // group, length and handle
  output logic descriptor_take,
  output logic [1:0] walks_ended,
  output logic [31:0] walks_completed,
  output logic [31:0] empty_group_drops,
  output logic [31:0] walk_limit_errors,

  input  logic table_valid,
  input  logic table_chain,  // 1: chain table, 0: group head table
  input  logic table_write,
  input  logic [9:0] table_index,
  input  logic table_half,
  input  logic [63:0] table_write_data,
  output logic table_read_valid,
  output logic [31:0] table_read_data,
  output logic tables_ready,

  output logic [PARTITIONS*TARGETS_PER_ENTRY-1:0] copy_select,  // partition p, target k on bit 3p+k
  output logic [5*TARGETS_PER_ENTRY-1:0] copy_target,  // {port[1:0], class} of each target
  output logic [54:0] copy_body,
  input  logic [PARTITIONS-1:0] multicast_credit,

  input  logic [9*PORTS-1:0] multicast_threshold,
  input  logic [36*PARTITIONS-1:0] fill_multicast,
  input  logic [PARTITIONS-1:0] admission_valid,
  input  logic [PARTITIONS-1:0] admission_multicast,
  input  logic [2*PARTITIONS-1:0] admission_port
);

  localparam int HEAD_BANKS = GROUPS / 256;
  localparam int START_DEPTH = 3;
  localparam int ENTRY_DEPTH = 2;
  localparam int SELECT_WIDTH = PARTITIONS * TARGETS_PER_ENTRY;
  localparam int TARGET_WIDTH = 5 * TARGETS_PER_ENTRY;
  localparam int COPIES_WIDTH = 2 * PORTS;

  logic control_clk;
  logic busy;

  logic init_active;
  logic [7:0] init_row;

  logic table_head_access;
  logic table_chain_access;

  logic request_valid;
  logic request_clk;
  logic [54:0] request_body;
  logic head_issue;
  logic [1:0] request_bank;

  logic lookup_valid;
  logic lookup_clk;
  logic [54:0] lookup_body;
  logic [1:0] lookup_bank;
  logic [63:0] head_read_data [HEAD_BANKS];
  logic [8:0] lookup_head;

  logic [54:0] start_body [START_DEPTH];
  logic [7:0] start_index [START_DEPTH];
  logic start_has_chain [START_DEPTH];
  logic [1:0] start_first;
  logic [1:0] start_last;
  logic [1:0] start_count;
  logic start_ready;
  logic start_pop;
  logic start_drop;

  logic walk_pending;
  logic [7:0] walk_pointer;
  logic chain_return;
  logic walk_clk;
  logic [54:0] walk_body;
  logic [7:0] walk_entries;
  logic [63:0] chain_read_data;
  logic entry_end;
  logic walk_continues;
  logic candidate;
  logic candidate_new;
  logic [7:0] candidate_address;
  logic chain_issue;
  logic [7:0] chain_address;

  logic [SELECT_WIDTH-1:0] return_select;
  logic [TARGET_WIDTH-1:0] return_target;
  logic [COPIES_WIDTH-1:0] return_copies;  // port n on bits 2n+1:2n

  logic [54:0] entry_body [ENTRY_DEPTH];
  logic [TARGET_WIDTH-1:0] entry_target [ENTRY_DEPTH];
  logic [SELECT_WIDTH-1:0] entry_select [ENTRY_DEPTH];
  logic [COPIES_WIDTH-1:0] entry_copies [ENTRY_DEPTH];
  logic entry_first;
  logic entry_last;
  logic [1:0] entry_count;
  logic entry_room;
  logic entry_pop;
  logic [SELECT_WIDTH-1:0] first_select;
  logic [COPIES_WIDTH-1:0] first_copies;
  logic copy_clk;

  logic [3:0] credit [PARTITIONS];
  logic [1:0] need [PARTITIONS];
  logic [PARTITIONS-1:0] credit_enough;

  logic [8:0] multicast_fill [PORTS];
  logic [PARTITIONS-1:0] event_valid;
  logic [PARTITIONS-1:0] event_multicast;
  logic [1:0] event_port [PARTITIONS];
  logic [PORTS-1:0] space_enough;

  logic group_empty;
  logic walk_limited;

  // Room above 6 or below 0 gives the same flags whatever an entry of up to three copies takes from it, so only
  // three bits go on to the subtraction of the copies.
  function automatic logic [2:0] near(input logic [10:0] room);
    logic [2:0] result;
    if (room[10]) begin
      result = 3'd0;
    end else if (room[9:3] != 7'd0) begin
      result = 3'd7;
    end else begin
      result = room[2:0];
    end
    return result;
  endfunction

  function automatic logic [2:0] space_flags(input logic [3:0] room);
    logic [2:0] flags;
    for (int k = 0; k < 3; k++) begin
      flags[k] = !room[3] & (room[2:0] > 3'(k));
    end
    return flags;
  endfunction

  logic table_read_pending;
  logic table_read_chain;
  logic [1:0] table_read_bank;
  logic table_read_half;
  logic [63:0] table_read_entry;
  logic table_data_clk;

  // CONTROL CLOCK GATE
  // The pipeline's control state stops when the walker is idle. Every state bit that can change with no new
  // input is in the enable, so a closed gate never freezes a pulse. Data registers have gates of their own.
  assign busy = descriptor_valid
              | request_valid
              | lookup_valid
              | (start_count != 2'd0)
              | walk_pending
              | chain_return
              | (entry_count != 2'd0)
              | (|copy_select)
              | table_valid
              | table_read_pending
              | table_read_valid;

  etm_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (busy | !logic_rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // HEAD INITIALISATION
  // The head banks power up random, and a random head can name a looped chain. After reset every row of the
  // four banks is written invalid, one row a cycle, before any head read or table access.
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      init_active <= 1'b1;
      init_row <= 8'd0;
    end else if (init_active) begin
      init_active <= (init_row != 8'd255);
      init_row <= init_row + 8'd1;
    end
  end

  assign tables_ready = !init_active;

  // TABLE ACCESS FROM CONFIGURATION
  // A configuration access takes its memory in the cycle it is issued, and the walker leaves that table alone.
  assign table_head_access = table_valid & !table_chain;
  assign table_chain_access = table_valid & table_chain;

  // HEAD REQUEST
  // A head read is issued only when its result has a place in the start FIFO, because a later table access to
  // the same bank would overwrite the memory output.
  assign request_bank = request_body[54:53];
  assign head_issue = request_valid & !init_active & !table_head_access & ({1'b0, start_count} + {2'd0, lookup_valid} < 3'd3);
  assign descriptor_take = descriptor_valid & (!request_valid | head_issue);

  always_ff @(posedge control_clk) begin
    if (!logic_rst_n) begin
      request_valid <= 1'b0;
    end else if (!request_valid | head_issue) begin
      request_valid <= descriptor_valid;
    end
  end

  etm_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (descriptor_take | !logic_rst_n),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_body <= descriptor;
  end

  // GROUP HEAD BANKS
  for (genvar bank = 0; bank < HEAD_BANKS; bank++) begin : gen_head_bank
    logic clock_enable;
    logic enable;
    logic write_enable;
    logic [7:0] address;

    assign enable = init_active
                  | (head_issue & (request_bank == bank[1:0]))
                  | (table_head_access & (table_index[9:8] == bank[1:0]));
    assign clock_enable = init_active
                        | (request_valid & (request_bank == bank[1:0]))
                        | (table_head_access & (table_index[9:8] == bank[1:0]));
    assign write_enable = init_active | (table_head_access & table_write);

    always_comb begin
      if (init_active) begin
        address = init_row;
      end else if (table_head_access) begin
        address = table_index[7:0];
      end else begin
        address = request_body[52:45];
      end
    end

    etm_ram_1rw_256x64 u_ram (
      .clk         (clk),
      .scan_en     (scan_en),
      .clock_enable(clock_enable),
      .enable      (enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (table_write_data & {64{!init_active}}),
      .read_data   (head_read_data[bank])
    );
  end

  always_ff @(posedge control_clk) begin
    if (!logic_rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= head_issue;
    end
  end

  etm_clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (head_issue | !logic_rst_n),
    .test_enable(scan_en),
    .gated_clk  (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_body <= request_body;
    lookup_bank <= request_bank;
  end

  assign lookup_head = head_read_data[lookup_bank][8:0];

  // START FIFO
  // Head results wait here for the chain table. Three entries let a head read go out every cycle while the
  // oldest result leaves.
  assign start_ready = (start_count != 2'd0);

  always_ff @(posedge control_clk) begin
    if (!logic_rst_n) begin
      start_first <= 2'd0;
      start_last <= 2'd0;
      start_count <= 2'd0;
    end else begin
      if (start_pop) begin
        start_first <= (start_first == 2'd2) ? 2'd0 : start_first + 2'd1;
      end
      if (lookup_valid) begin
        start_last <= (start_last == 2'd2) ? 2'd0 : start_last + 2'd1;
      end
      start_count <= start_count + {1'b0, lookup_valid} - {1'b0, start_pop};
    end
  end

  for (genvar slot = 0; slot < START_DEPTH; slot++) begin : gen_start_entry
    logic entry_clk;
    logic [54:0] body;
    logic [8:0] head;

    etm_clock_gate u_gate (
      .clk        (clk),
      .enable     ((lookup_valid & (start_last == slot[1:0])) | !logic_rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!logic_rst_n) begin
        head <= 9'd0;
      end else begin
        head <= lookup_head;
      end
    end

    always_ff @(posedge entry_clk) begin
      body <= lookup_body;
    end

    assign start_body[slot] = body;
    assign start_index[slot] = head[7:0];
    assign start_has_chain[slot] = head[8];
  end

  // CHAIN WALK
  // One chain read is in flight at most. Its result either gives the next index of the walk or ends it, and the
  // next walk then starts in the same cycle from the start FIFO.
  assign entry_end = chain_read_data[40] | (walk_entries == 8'(CHAIN_ENTRIES - 1));
  assign walk_continues = chain_return & !entry_end;

  always_comb begin
    candidate = 1'b0;
    candidate_new = 1'b0;
    candidate_address = start_index[start_first];
    start_drop = 1'b0;
    if (walk_continues) begin
      candidate = 1'b1;
      candidate_address = chain_read_data[39:32];
    end else if (walk_pending) begin
      candidate = 1'b1;
      candidate_address = walk_pointer;
    end else if (start_ready) begin
      candidate = start_has_chain[start_first];
      candidate_new = start_has_chain[start_first];
      start_drop = !start_has_chain[start_first];
    end
  end

  assign chain_issue = candidate & !table_chain_access & entry_room;
  assign start_pop = start_drop | (chain_issue & candidate_new);
  assign chain_address = table_chain_access ? table_index[7:0] : candidate_address;

  // A chain read can follow only a return, a stalled walk or a waiting start, so the clock opens on those
  // registers, since chain_issue depends on the memory's own output.
  etm_ram_1rw_256x64 u_chain_ram (
    .clk         (clk),
    .scan_en     (scan_en),
    .clock_enable(chain_return | walk_pending | start_ready | table_chain_access),
    .enable      (chain_issue | table_chain_access),
    .write_enable(table_chain_access & table_write),
    .address     (chain_address),
    .write_data  (table_write_data),
    .read_data   (chain_read_data)
  );

  always_ff @(posedge control_clk) begin
    if (!logic_rst_n) begin
      chain_return <= 1'b0;
      walk_pending <= 1'b0;
    end else begin
      chain_return <= chain_issue;
      walk_pending <= candidate & !candidate_new & !chain_issue;
    end
  end

  // A stalled walk keeps its next index here, because a table access may overwrite the memory output.
  always_ff @(posedge control_clk) begin
    if (!logic_rst_n) begin
      walk_pointer <= 8'd0;
    end else if (candidate & !chain_issue) begin
      walk_pointer <= candidate_address;
    end
  end

  // Counts the entries returned in the current walk, for the limit of 256.
  always_ff @(posedge control_clk) begin
    if (!logic_rst_n) begin
      walk_entries <= 8'd0;
    end else if (chain_issue & candidate_new) begin
      walk_entries <= 8'd0;
    end else if (chain_return) begin
      walk_entries <= walk_entries + 8'd1;
    end
  end

  etm_clock_gate u_walk_gate (
    .clk        (clk),
    .enable     ((chain_issue & candidate_new) | !logic_rst_n),
    .test_enable(scan_en),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_body <= start_body[start_first];
  end

  // ENTRY BUFFER
  for (genvar copy = 0; copy < TARGETS_PER_ENTRY; copy++) begin : gen_return_target
    for (genvar part = 0; part < PARTITIONS; part++) begin : gen_partition
      assign return_select[TARGETS_PER_ENTRY*part + copy] = chain_read_data[8*copy + 7]
                                                          & (chain_read_data[8*copy + 6 -: 2] == part[1:0]);
    end
    assign return_target[5*copy +: 5] = chain_read_data[8*copy +: 5];
  end

  // Copies of the entry to each port, counted as the entry arrives so that the issue decision only compares.
  always_comb begin
    return_copies = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int copy = 0; copy < TARGETS_PER_ENTRY; copy++) begin
        if (chain_read_data[8*copy + 7] & (chain_read_data[8*copy + 3 +: 4] == port[3:0])) begin
          return_copies[2*port +: 2] = return_copies[2*port +: 2] + 2'd1;
        end
      end
    end
  end

  // The buffer accepts a read issued now only if it will still have a free entry when the data returns.
  assign entry_room = ({1'b0, entry_count} + {2'd0, chain_return} - {2'd0, entry_pop}) < 3'd2;

  always_ff @(posedge control_clk) begin
    if (!logic_rst_n) begin
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      entry_count <= 2'd0;
    end else begin
      entry_first <= entry_first ^ entry_pop;
      entry_last <= entry_last ^ chain_return;
      entry_count <= entry_count + {1'b0, chain_return} - {1'b0, entry_pop};
    end
  end

  for (genvar slot = 0; slot < ENTRY_DEPTH; slot++) begin : gen_entry
    logic entry_clk;
    logic [54:0] body;
    logic [TARGET_WIDTH-1:0] target;
    logic [SELECT_WIDTH-1:0] select;
    logic [COPIES_WIDTH-1:0] copies;

    etm_clock_gate u_gate (
      .clk        (clk),
      .enable     ((chain_return & (entry_last == slot[0])) | !logic_rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!logic_rst_n) begin
        select <= '0;
        copies <= '0;
      end else begin
        select <= return_select;
        copies <= return_copies;
      end
    end

    always_ff @(posedge entry_clk) begin
      body <= walk_body;
      target <= return_target;
    end

    assign entry_body[slot] = body;
    assign entry_target[slot] = target;
    assign entry_select[slot] = select;
    assign entry_copies[slot] = copies;
  end

  // COPY ISSUE
  // An entry goes out only when every partition it sends to has room for all its copies there, and every port
  // it sends to has multicast space for all its copies to that port.
  assign first_select = entry_select[entry_first];
  assign first_copies = entry_copies[entry_first];

  for (genvar part = 0; part < PARTITIONS; part++) begin : gen_need
    logic [TARGETS_PER_ENTRY-1:0] part_select;

    assign part_select = first_select[TARGETS_PER_ENTRY*part +: TARGETS_PER_ENTRY];
    assign need[part] = {1'b0, part_select[0]} + {1'b0, part_select[1]} + {1'b0, part_select[2]};
    assign credit_enough[part] = ({2'd0, need[part]} <= credit[part]);
  end

  assign entry_pop = (entry_count != 2'd0) & (&credit_enough) & (&space_enough);

  always_ff @(posedge control_clk) begin
    if (!logic_rst_n) begin
      copy_select <= '0;
    end else if (entry_pop) begin
      copy_select <= first_select;
    end else begin
      copy_select <= '0;
    end
  end

  etm_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (entry_pop | !logic_rst_n),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_target <= entry_target[entry_first];
    copy_body <= entry_body[entry_first];
  end

  // STAGING CREDITS
  // Credits count returns, so they stay on the free-running clock.
  for (genvar part = 0; part < PARTITIONS; part++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        credit[part] <= MULTICAST_STAGING_DEPTH[3:0];
      end else begin
        credit[part] <= credit[part] - (entry_pop ? {2'd0, need[part]} : 4'd0) + {3'd0, multicast_credit[part]};
      end
    end
  end

  // MULTICAST FILL CAPTURE
  // The wire from a far partition takes the whole budget of these paths, so the partitions' registers are
  // captured with no logic in front.
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        multicast_fill[port] <= 9'd0;
      end
      for (int part = 0; part < PARTITIONS; part++) begin
        event_valid[part] <= 1'b0;
        event_multicast[part] <= 1'b0;
        event_port[part] <= 2'd0;
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        multicast_fill[port] <= fill_multicast[9*port +: 9];
      end
      for (int part = 0; part < PARTITIONS; part++) begin
        event_valid[part] <= admission_valid[part];
        event_multicast[part] <= admission_multicast[part];
        event_port[part] <= admission_port[2*part +: 2];
      end
    end
  end

  // MULTICAST SPACE
  // Copies in flight count returns, so they stay on the free-running clock. The space is formed from the fill of
  // the previous cycle. That is conservative, because the fill rises only with an admission event of the same
  // cycle, and the event lowers the copies in flight by as much.
  for (genvar port = 0; port < PORTS; port++) begin : gen_space
    localparam int PART = port / PORTS_PER_PARTITION;
    localparam int LOCAL = port % PORTS_PER_PARTITION;

    logic arrival;
    logic [1:0] copies;
    logic [8:0] in_flight;
    logic [8:0] in_flight_less;
    logic [10:0] room;
    logic [2:0] room_near;
    logic [3:0] room_issued;
    logic [2:0] space;  // bit k: room for k + 1 copies

    assign arrival = event_valid[PART] & event_multicast[PART] & (event_port[PART] == LOCAL[1:0]);
    assign copies = first_copies[2*port +: 2];
    assign in_flight_less = in_flight - {8'd0, arrival};

    // Signed, since a lowered threshold can leave the port above it.
    assign room = {2'b00, multicast_threshold[9*port +: 9]} - {2'b00, multicast_fill[port]} - {2'b00, in_flight_less};
    assign room_near = near(room);
    assign room_issued = {1'b0, room_near} - {2'b00, copies};

    assign space_enough[port] = (copies == 2'd0)
                              | ((copies == 2'd1) & space[0])
                              | ((copies == 2'd2) & space[1])
                              | ((copies == 2'd3) & space[2]);

    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        in_flight <= 9'd0;
        space <= 3'b000;
      end else if (entry_pop) begin
        in_flight <= in_flight_less + {7'd0, copies};
        space <= space_flags(room_issued);
      end else begin
        in_flight <= in_flight_less;
        space <= space_flags({1'b0, room_near});
      end
    end

    // CHECKS
    in_flight_no_underflow: assert property (@(posedge clk) disable iff (!logic_rst_n)
      !arrival || in_flight != 9'd0);
    issue_within_threshold: assert property (@(posedge clk) disable iff (!logic_rst_n)
      !(entry_pop && copies != 2'd0) ||
      ({2'b00, multicast_fill[port]} + {2'b00, in_flight_less} + {9'd0, copies} <= {2'b00, $past(multicast_threshold[9*port +: 9])}));
  end

  // WALK COUNT
  // A walk ends at its last chain read, or at once when the group head is not valid.
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      walks_ended <= 2'd0;
      walks_completed <= 32'd0;
    end else begin
      walks_ended <= {1'b0, chain_return & entry_end} + {1'b0, start_drop};
      walks_completed <= walks_completed + {30'd0, walks_ended};
    end
  end

  // WALK ERRORS
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      group_empty <= 1'b0;
      walk_limited <= 1'b0;
      empty_group_drops <= 32'd0;
      walk_limit_errors <= 32'd0;
    end else begin
      group_empty <= start_drop;
      walk_limited <= chain_return & !chain_read_data[40] & (walk_entries == 8'(CHAIN_ENTRIES - 1));
      empty_group_drops <= empty_group_drops + {31'd0, group_empty};
      walk_limit_errors <= walk_limit_errors + {31'd0, walk_limited};
    end
  end

  // TABLE READ RESPONSE
  always_ff @(posedge control_clk) begin
    if (!logic_rst_n) begin
      table_read_pending <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      table_read_pending <= table_valid & !table_write;
      table_read_valid <= table_read_pending;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!logic_rst_n) begin
      table_read_chain <= 1'b0;
      table_read_bank <= 2'd0;
      table_read_half <= 1'b0;
    end else if (table_valid) begin
      table_read_chain <= table_chain;
      table_read_bank <= table_index[9:8];
      table_read_half <= table_half;
    end
  end

  assign table_read_entry = table_read_chain ? chain_read_data : head_read_data[table_read_bank];

  etm_clock_gate u_table_data_gate (
    .clk        (clk),
    .enable     (table_read_pending | !logic_rst_n),
    .test_enable(scan_en),
    .gated_clk  (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    table_read_data <= table_read_half ? table_read_entry[63:32] : table_read_entry[31:0];
  end

  // CHECKS
  for (genvar part = 0; part < PARTITIONS; part++) begin : gen_check
    credit_in_range: assert property (@(posedge clk) disable iff (!logic_rst_n)
      credit[part] <= MULTICAST_STAGING_DEPTH[3:0]);
  end

  heads_initialised_first: assert property (@(posedge clk) disable iff (!logic_rst_n)
    !(head_issue || table_valid) || !init_active);

endmodule
