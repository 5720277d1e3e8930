// Credit generator with per-port token buckets paced by the time of day, and multicast flow control.
module etm_credit_gen
  import etm_pkg::*;
(
  input  logic clk,
  input  logic port_rst_n,
  input  logic logic_rst_n,

  input  logic [15:0] time_of_day,
  input  logic tod_reset,

  input  logic [16*PORTS-1:0] credit_rate,
  input  logic [8*PORTS-1:0] credit_burst,
  input  logic [9*PORTS-1:0] fill_threshold,
  input  logic [6:0] xoff_queue_threshold,
  input  logic [8:0] xoff_free_threshold,

  input  logic [6:0] replication_level,
  input  logic [36*PARTITIONS-1:0] fill_unicast,
  input  logic [9*PARTITIONS-1:0] fill_free,
  input  logic [PARTITIONS-1:0] admission_valid,
  input  logic [PARTITIONS-1:0] admission_multicast,
  input  logic [2*PARTITIONS-1:0] admission_port,

  input  logic response_valid,
  input  logic [5:0] response_tag,
  input  logic [31:0] response_data,

  output logic crd_valid,
  output logic [CREDIT_WIDTH-1:0] crd_data,
  output logic mfc_xoff
);

  logic [15:0] reference;
  logic stale;  // no valid reference yet
  logic [2:0] hold_count;
  logic holding;
  logic tick;

  logic [8:0] fill [PORTS];
  logic [PARTITIONS-1:0] event_valid;
  logic [PARTITIONS-1:0] event_multicast;
  logic [1:0] event_port [PARTITIONS];
  logic [4:0] allowed [PORTS];
  logic [PORTS-1:0] allowed_any;

  logic [15:0] bucket [PORTS];
  logic [3:0] bucket_count [PORTS];
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] upper;
  logic [PORTS-1:0] eligible_upper;
  logic [PORTS-1:0] grant_upper;
  logic [PORTS-1:0] grant_any;
  logic [PORTS-1:0] grant;
  logic [3:0] grant_port;
  logic [3:0] grant_count;
  logic [3:0] last_port;
  logic send_credit;
  logic [3:0] count [PORTS];

  // Highest level that raises mfc_xoff in time. A fabric that keeps to mfc_xoff can still deliver one descriptor from
  // the fabric receiver and three from the link after the level reaches it.
  localparam int XOFF_QUEUE_LIMIT = REPLICATION_DEPTH - 4;

  logic queue_high;
  logic free_low;
  logic [6:0] queue_threshold;  // xoff_queue_threshold, capped at XOFF_QUEUE_LIMIT

  // Room above 31 or below 0 gives the same headroom whatever a credit of up to 15 takes from it, so only five
  // bits go on to the subtraction of the count.
  function automatic logic [4:0] near(input logic [10:0] room);
    logic [4:0] result;
    if (room[10]) begin
      result = 5'd0;
    end else if (room[9:5] != 5'd0) begin
      result = 5'd31;
    end else begin
      result = room[4:0];
    end
    return result;
  endfunction

  function automatic logic [4:0] capped(input logic [5:0] room);
    logic [4:0] result;
    if (room[5]) begin
      result = 5'd0;
    end else if (room[4:0] > 5'd16) begin
      result = 5'd16;
    end else begin
      result = room[4:0];
    end
    return result;
  endfunction

  // TIME REFERENCE
  // After either reset the buckets hold for four cycles while the synchronized time settles, and the reference is
  // then taken from it, so the jump of the time of day never counts as ticks. The hold follows the reset flag
  // through hold_count, one cycle behind, which keeps the flag out of the port choice.
  assign holding = (hold_count != 3'd0) | stale;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      stale <= 1'b1;
      hold_count <= 3'd4;
      tick <= 1'b0;
    end else if (tod_reset) begin
      stale <= 1'b1;
      hold_count <= 3'd4;
      tick <= 1'b0;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
      tick <= 1'b0;
    end else if (stale) begin
      stale <= 1'b0;
      tick <= 1'b0;
    end else begin
      tick <= (time_of_day != reference);
    end
  end

  // The reference counts ticks already issued, so a backlog is worked off at one tick a cycle. A tick registered
  // just before a time-of-day reset is still applied, because it was counted before the jump.
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      reference <= 16'd0;
    end else if (stale & !tod_reset & (hold_count == 3'd0)) begin
      reference <= time_of_day;
    end else if (!holding & (time_of_day != reference)) begin
      reference <= reference + 16'd1;
    end
  end

  // FILL AND ADMISSION CAPTURE
  // The wire from a far partition takes the whole budget of these paths, so the partitions' registers are
  // captured with no logic in front.
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        fill[port] <= 9'd0;
      end
      for (int part = 0; part < PARTITIONS; part++) begin
        event_valid[part] <= 1'b0;
        event_multicast[part] <= 1'b0;
        event_port[part] <= 2'd0;
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        fill[port] <= fill_unicast[9*port +: 9];
      end
      for (int part = 0; part < PARTITIONS; part++) begin
        event_valid[part] <= admission_valid[part];
        event_multicast[part] <= admission_multicast[part];
        event_port[part] <= admission_port[2*part +: 2];
      end
    end
  end

  // OUTSTANDING CREDITS AND HEADROOM
  // Outstanding counts descriptors credited and not yet seen at admission. The headroom is formed from the fill of
  // the previous cycle. That is conservative, because the fill rises only with an admission event of the same
  // cycle, and the event lowers outstanding by as much. An event that finds outstanding at zero came without a
  // credit, so it takes one off the headroom instead.
  for (genvar port = 0; port < PORTS; port++) begin : gen_headroom
    localparam int PART = port / PORTS_PER_PARTITION;
    localparam int LOCAL = port % PORTS_PER_PARTITION;

    logic arrival;
    logic uncredited;
    logic [8:0] outstanding;
    logic [8:0] outstanding_less;
    logic [10:0] room;
    logic [4:0] room_near;
    logic [5:0] room_sent;
    logic [4:0] headroom;  // up to 16, one more than a credit takes
    logic headroom_one;  // at least 1
    logic headroom_two;  // at least 2
    logic outstanding_zero;

    assign arrival = event_valid[PART] & !event_multicast[PART] & (event_port[PART] == LOCAL[1:0]);
    assign uncredited = arrival & outstanding_zero;
    assign outstanding_less = uncredited ? 9'd0 : outstanding - {8'd0, arrival};

    always_comb begin
      if (!uncredited) begin
        allowed[port] = headroom;
      end else if (headroom != 5'd0) begin
        allowed[port] = headroom - 5'd1;
      end else begin
        allowed[port] = 5'd0;
      end
    end

    // The port choice waits on this, so it comes from flags registered with the headroom.
    assign allowed_any[port] = uncredited ? headroom_two : headroom_one;

    // Signed, since a lowered threshold can leave the port above it.
    assign room = {2'b00, fill_threshold[9*port +: 9]} - {2'b00, fill[port]} - {2'b00, outstanding_less};
    assign room_near = near(room);
    assign room_sent = {1'b0, room_near} - {2'b00, count[port]};

    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        outstanding <= 9'd0;
        outstanding_zero <= 1'b1;
        headroom <= 5'd0;
        headroom_one <= 1'b0;
        headroom_two <= 1'b0;
      end else if (send_credit & grant[port]) begin
        outstanding <= outstanding_less + {5'd0, count[port]};
        outstanding_zero <= 1'b0;
        headroom <= capped(room_sent);
        headroom_one <= !room_sent[5] & (room_sent[4:0] >= 5'd1);
        headroom_two <= !room_sent[5] & (room_sent[4:0] >= 5'd2);
      end else begin
        outstanding <= outstanding_less;
        outstanding_zero <= (outstanding_less == 9'd0);
        headroom <= capped({1'b0, room_near});
        headroom_one <= (room_near >= 5'd1);
        headroom_two <= (room_near >= 5'd2);
      end
    end

    // CHECKS
    flags_match: assert property (@(posedge clk) disable iff (!logic_rst_n)
      outstanding_zero == (outstanding == 9'd0) && headroom_one == (headroom >= 5'd1) && headroom_two == (headroom >= 5'd2));
    credit_within_threshold: assert property (@(posedge clk) disable iff (!logic_rst_n)
      !(send_credit & grant[port]) ||
      ({2'b00, outstanding_less} + {2'b00, fill[port]} + {7'd0, count[port]} <= {2'b00, $past(fill_threshold[9*port +: 9])}));
  end

  // PORT CHOICE
  // Round robin from the port after the last one served, with no credit in a cycle that carries a read response.
  for (genvar port = 0; port < PORTS; port++) begin : gen_eligible
    assign eligible[port] = !holding & (bucket[port][15:8] != 8'd0) & allowed_any[port];
    assign bucket_count[port] = (bucket[port][15:12] != 4'd0) ? 4'd15 : bucket[port][11:8];
    assign count[port] = (allowed[port] < {1'b0, bucket_count[port]}) ? allowed[port][3:0] : bucket_count[port];
  end

  assign upper = 16'hFFFE << last_port;
  assign eligible_upper = eligible & upper;
  assign grant_upper = eligible_upper & (~eligible_upper + 16'd1);
  assign grant_any = eligible & (~eligible + 16'd1);
  assign grant = (eligible_upper != '0) ? grant_upper : grant_any;
  assign send_credit = !response_valid & (eligible != '0);

  // The grant is one-hot, so the count is selected by it directly rather than by the encoded port.
  always_comb begin
    grant_port = 4'd0;
    grant_count = 4'd0;
    for (int port = 0; port < PORTS; port++) begin
      grant_port = grant_port | (grant[port] ? port[3:0] : 4'd0);
      grant_count = grant_count | (grant[port] ? count[port] : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      last_port <= 4'd15;
    end else if (send_credit) begin
      last_port <= grant_port;
    end
  end

  // TOKEN BUCKETS
  // A tick's refill is applied and clamped first, and a credit sent in the same cycle is then taken from the
  // result. The debit is computed for both outcomes of the clamp, and the round robin only selects the upper
  // byte at the end, to keep the adder and the port choice in parallel.
  for (genvar port = 0; port < PORTS; port++) begin : gen_bucket
    logic [15:0] refill;
    logic [7:0] burst;
    logic [8:0] low_sum;
    logic [8:0] high_sum;
    logic [16:0] sum;
    logic over;
    logic [15:0] filled;
    logic [7:0] bucket_debited;
    logic [7:0] sum_debited;
    logic [8:0] limit_taken;
    logic [7:0] limit_debited;
    logic [7:0] debited;

    assign refill = tick ? credit_rate[16*port +: 16] : 16'd0;
    assign burst = credit_burst[8*port +: 8];
    assign low_sum = {1'b0, bucket[port][7:0]} + {1'b0, refill[7:0]};
    assign high_sum = {1'b0, bucket[port][15:8]} + {1'b0, refill[15:8]} + {8'd0, low_sum[8]};
    assign sum = {high_sum, low_sum[7:0]};
    assign over = (sum > {1'b0, burst, 8'd0});
    assign filled = over ? {burst, 8'd0} : sum[15:0];

    // The sum holds at least the bucket, so it covers the count, and its debited upper byte is formed from the
    // debited bucket so that no subtraction waits for the adder. A newly lowered limit may not cover the count,
    // for one cycle, so that debit saturates at zero.
    assign bucket_debited = bucket[port][15:8] - {4'd0, count[port]};
    assign sum_debited = bucket_debited + refill[15:8] + {7'd0, low_sum[8]};
    assign limit_taken = {1'b0, burst} - {5'd0, count[port]};
    assign limit_debited = limit_taken[8] ? 8'd0 : limit_taken[7:0];
    assign debited = over ? limit_debited : sum_debited;

    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        bucket[port] <= 16'd0;
      end else if (send_credit & grant[port]) begin
        bucket[port] <= {debited, filled[7:0]};
      end else begin
        bucket[port] <= filled;
      end
    end
  end

  // CREDIT BUS
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      crd_valid <= 1'b0;
    end else begin
      crd_valid <= logic_rst_n & (response_valid | send_credit);
    end
  end

  // crd_data is loaded every cycle, since crd_valid marks the cycles that carry a word.
  always_ff @(posedge clk) begin
    if (response_valid) begin
      crd_data <= {2'b10, response_tag, response_data};
    end else begin
      crd_data <= {4'b0000, grant_port, 28'd0, grant_count};
    end
  end

  // MULTICAST FLOW CONTROL
  // A written value above the limit acts as the limit and still reads back as written.
  assign queue_threshold = (xoff_queue_threshold > XOFF_QUEUE_LIMIT[6:0]) ? XOFF_QUEUE_LIMIT[6:0] : xoff_queue_threshold;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      queue_high <= 1'b0;
      free_low <= 1'b0;
    end else begin
      queue_high <= (replication_level >= queue_threshold);
      free_low <= 1'b0;
      for (int part = 0; part < PARTITIONS; part++) begin
        if (fill_free[9*part +: 9] < xoff_free_threshold) begin
          free_low <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mfc_xoff <= 1'b1;
    end else begin
      mfc_xoff <= !logic_rst_n | queue_high | free_low;
    end
  end

endmodule
