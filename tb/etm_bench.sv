// Stimulus, checks and tests of the top-level testbench, and the pins they drive.
interface etm_tb_pins;
  logic clk;
  logic tod_clk;
  logic rst_n;
  logic tod_rst_n;
endinterface

package etm_bench_pkg;
  import etm_ref_model_pkg::*;

  // BENCH SETTINGS
  localparam int CONFIG_WRITE_GAP = 16;  // cycles allowed for a configuration write to take effect
  localparam int BACKLOG_MARGIN = 12;    // descriptors per port that guarantee a backlogged queue

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PULSE = 3;
  localparam int READY_AFTER_VALID = 4;  // raised after tx_valid is seen, lowered after each transfer
  localparam int READY_FOLLOW_VALID = 5; // tx_valid of the previous cycle
  localparam int READY_SCRIPT = 6;       // high before each listed edge

  typedef struct {
    logic [63:0] word;
    int idle;
    bit explicit_read;
    logic [31:0] explicit_value;
    longint at_edge;  // transfer no earlier than this edge
  } fabric_item_t;

  class etm_bench;
    virtual etm_tb_pins pins;
    real period_ns = 1.111;
    int debug_port = -1;  // +debug_port=N prints that port's traffic

    // PINS AS SAMPLED AT THE LAST EDGE, AND AS DRIVEN AFTER IT
    logic pin_fab_valid = 1'b0;
    logic [63:0] pin_fab_data = '0;
    logic pin_fab_ready = 1'b0;
    logic pin_crd_valid = 1'b0;
    logic [39:0] pin_crd_data = '0;
    logic pin_mfc_xoff = 1'b0;
    logic [15:0] pin_tx_valid = '0;
    logic [1023:0] pin_tx_data = '0;
    logic [15:0] pin_tx_ready = '0;
    logic [20:0] pin_scan_out = '0;
    logic next_fab_valid = 1'b0;
    logic [63:0] next_fab_data = '0;
    logic [15:0] next_tx_ready = '0;

    // BENCH STATE

    longint edge_count = 0;
    bit checking = 0;
    string test_name = "";

    partition_model models [PARTITIONS];
    table_model tables;
    scoreboard board;
    register_model registers;

    // fabric driver
    fabric_item_t fabric_items [$];
    fabric_item_t fabric_current;
    bit fabric_presenting = 0;
    bit honor_xoff = 1;
    bit config_burst = 0;
    bit expect_fabric_ready = 1;
    bit fabric_ready_low_seen = 0;
    longint last_config_write_edge = -1000;
    longint last_response_edge = -1000;
    longint last_fabric_transfer_edge = 0;
    longint fabric_transfer_count = 0;
    longint last_loose_unicast_edge = -10;
    bit transfer_after_release = 0;
    int next_serial = 0;
    int next_tag = 0;

    // configuration reads
    read_expectation pending_reads [$];
    longint reads_pushed = 0;
    longint reads_done = 0;
    logic [31:0] read_results [longint];
    longint read_issue_edges [longint];
    longint read_response_edges [longint];
    longint reads_accepted = 0;
    longint read_latency_low = 1000000;
    longint read_latency_high = 0;
    int pending_idle = 0;
    longint walks_low = 0;
    longint port_settle_edge [PORTS];

    // multicast walks not yet known to be complete
    int unwalked_serials [$];
    int unwalked_groups [$];
    longint unwalked_base = 0;
    logic [63:0] previous_head [GROUPS];
    longint head_settle_edge [GROUPS];

    // transmit links
    longint port_transfers [PORTS];
    longint partition_transfers [PARTITIONS];
    bit hold_pending [PORTS];
    logic [63:0] hold_data [PORTS];
    int ready_mode [PORTS];
    int ready_percent [PORTS];
    int ready_period [PORTS];
    longint ready_script [PORTS][$];

    // credits
    longint tod_ticks = 0;
    longint tod_ticks_seen = 0;
    int tod_low_edges = 0;
    bit credit_active = 0;
    longint credit_allowed [PORTS];
    longint credit_taken [PORTS];
    longint credit_words [PORTS];
    longint last_credit_edge [PORTS];
    longint rate_upper [PORTS];
    int burst_upper [PORTS];
    longint credit_settle_edge [PORTS];
    longint credit_quiet_from = -1;
    longint credit_quiet_to = -1;
    bit credit_log_enable = 0;
    longint credit_log_edge [$];
    int credit_log_port [$];
    int credit_log_count [$];
    longint response_log_edge [$];

    // credits held by the fabric
    // A port is clean while every unicast descriptor sent to it since the core reset spent a
    // credit. Only then is the block's count of outstanding credits known from the pins.
    longint credits_held [PORTS];
    longint credits_received [PORTS];
    longint credit_floor [PORTS];       // outstanding credits, from admissions seen in the model
    longint events_seen [PORTS];
    bit credit_clean [PORTS];
    bit floor_valid [PORTS];
    bit spend_auto [PORTS];             // the fabric spends each credit as it arrives
    int spend_class [PORTS];            // class of those descriptors, or -1 for any known one
    bit loose_credit_check [PORTS];     // check a port of a partition that is not predicted
    longint credit_checks = 0;
    int edge_credit_port = -1;
    int edge_credit_count = 0;

    // group tables and multicast counters
    bit table_access_early = 0;         // table accesses may meet the head initialisation
    longint mark_low = 0;
    bit mark_written = 0;

    // flow control
    bit xoff_sampled = 0;
    longint xoff_stable_since = 0;
    bit xoff_history [8];
    longint xoff_known_since = 0;
    longint xoff_threshold_settle_edge = 0;
    longint xoff_checked = 0;
    longint xoff_checked_high = 0;

    // resets
    longint reset_sample_edge = 1;
    longint reset_release_edge = -1;

    function bit in_closed_window(longint e);
      if (e < reset_sample_edge + 3) return 0;
      if (reset_release_edge >= reset_sample_edge && e > reset_release_edge + 2) return 0;
      return 1;
    endfunction

    function bit config_busy(longint e);
      return pending_reads.size() > 0 || e < last_config_write_edge + CONFIG_WRITE_GAP || e < last_response_edge + 2;
    endfunction

    // Unicast for a partition that also takes multicast copies is kept to every other cycle while
    // other partitions are predicted, so that its staging FIFO never backs up the fabric skid.
    function bit loose_unicast(logic [63:0] word);
      bit any_exact;
      any_exact = 0;
      for (int p = 0; p < PARTITIONS; p++) any_exact |= models[p].exact;
      return word[63:62] == KIND_UNICAST && any_exact && !models[word_port(word) / PORTS_PER_PARTITION].exact;
    endfunction

    // The head tables are written for TABLE_INIT_CYCLES after the logic leaves reset, and a table
    // access waits for that, with every configuration word behind it.
    function longint table_ready_edge();
      if (reset_release_edge < reset_sample_edge) return 64'h7FFF_FFFF_FFFF_FFFF;
      return reset_release_edge + 2 + TABLE_INIT_CYCLES + 4;
    endfunction

    static function bit table_word(logic [63:0] word);
      int address;
      address = int'(word[61:46]);
      return word[63] && (table_model::is_head_address(address) || table_model::is_chain_address(address));
    endfunction

    function bit fabric_gated(logic [63:0] word, longint e);
      if (table_word(word) && !table_access_early && e + 1 < table_ready_edge()) return 1;
      if (word[63] && !config_burst && config_busy(e)) return 1;
      if (word[63:62] == KIND_MULTICAST && honor_xoff && xoff_sampled) return 1;
      if (loose_unicast(word) && e < last_loose_unicast_edge + 2) return 1;
      return 0;
    endfunction

    function void edge_work();
      longint e;
      edge_count++;
      e = edge_count;
      now_edge = e;

      if (e == reset_sample_edge + 3) checking = 1;

      if (checking) begin
        check_ports(e);
        handle_credit_bus(e);
        handle_fabric_transfer(e);
        handle_transmit(e);
        for (int p = 0; p < PARTITIONS; p++) begin
          models[p].step(e, pin_tx_valid[4 * p +: 4], pin_tx_data[256 * p +: 256], pin_tx_ready[4 * p +: 4]);
        end
        track_credits(e);
        update_read_ranges();
        check_xoff_timing(e);
      end

      if (e == reset_sample_edge + 2) discard_for_core_reset();
      if (e == reset_release_edge + 2) restart_credit_tracking();
      update_credit_allowance(e);

      drive_fabric(e);
      drive_ready(e);
    endfunction

    function void check_ports(longint e);
      if ($isunknown(pin_fab_ready) || $isunknown(pin_crd_valid) || $isunknown(pin_mfc_xoff) || $isunknown(pin_tx_valid)) begin
        fail($sformatf("unknown value on fab_ready %b, crd_valid %b, mfc_xoff %b or tx_valid %h", pin_fab_ready, pin_crd_valid,
                       pin_mfc_xoff, pin_tx_valid));
      end
      if (in_closed_window(e)) begin
        if (pin_fab_ready !== 1'b0) fail("fab_ready high while the core is in reset");
        if (pin_crd_valid !== 1'b0) fail("crd_valid high while the core is in reset");
        if (pin_tx_valid !== 16'h0000) fail($sformatf("tx_valid %h while the core is in reset", pin_tx_valid));
        if (pin_mfc_xoff !== 1'b1) fail("mfc_xoff low while the core is in reset");
      end else if (e == reset_release_edge + 3) begin
        if (pin_fab_ready !== 1'b1) fail("fab_ready not high in the first cycle after the core reset");
      end else if (pin_fab_ready !== 1'b1) begin
        fabric_ready_low_seen = 1;
        if (expect_fabric_ready) fail("fab_ready low although nothing downstream of the fabric receiver is full");
      end
      // scan_out is not checked here: the RTL ties it low, but the same runs
      // also judge netlists with scan, where scan_en low leaves each chain's
      // last register on its bit. The four-state check keeps it known.
      if (pin_mfc_xoff !== xoff_sampled) xoff_stable_since = e;
      xoff_sampled = pin_mfc_xoff === 1'b1;
    endfunction

    // FABRIC LINK
    // A configuration word that must wait, or a multicast descriptor held back by mfc_xoff, lets
    // later words of the other kinds go ahead; words of one kind keep their order.
    function void drive_fabric(longint e);
      if (!fabric_presenting && fabric_items.size() > 0) begin
        if (fabric_items[0].idle > 0) begin
          fabric_items[0].idle--;
        end else if (fabric_items[0].at_edge > e + 1) begin
        end else begin
          int pick;
          bit config_blocked;
          bit multicast_blocked;
          bit loose_blocked;
          pick = -1;
          config_blocked = 0;
          multicast_blocked = 0;
          loose_blocked = 0;
          for (int i = 0; i < fabric_items.size() && i < 64 && pick < 0; i++) begin
            logic [1:0] kind;
            kind = fabric_items[i].word[63:62];
            if (i > 0 && (fabric_items[i].idle > 0 || fabric_items[i].at_edge > e + 1)) break;
            if (kind[1] && config_blocked) continue;
            if (kind == KIND_MULTICAST && multicast_blocked) continue;
            if (loose_unicast(fabric_items[i].word) && loose_blocked) continue;
            if (fabric_gated(fabric_items[i].word, e)) begin
              if (kind[1]) config_blocked = 1;
              else if (kind == KIND_MULTICAST) multicast_blocked = 1;
              else loose_blocked = 1;
            end else begin
              pick = i;
            end
          end
          if (pick >= 0) begin
            fabric_current = fabric_items[pick];
            fabric_items.delete(pick);
            fabric_presenting = 1;
          end
        end
      end
      next_fab_valid = fabric_presenting;
      next_fab_data = fabric_presenting ? fabric_current.word : 64'(next_random());
    endfunction

    function void handle_fabric_transfer(longint e);
      if (pin_fab_valid !== 1'b1 || pin_fab_ready !== 1'b1) return;
      fabric_presenting = 0;
      fabric_transfer_count++;
      last_fabric_transfer_edge = e;
      if (e == reset_release_edge + 3) transfer_after_release = 1;
      if (loose_unicast(fabric_current.word)) last_loose_unicast_edge = e;
      accept_word(fabric_current, e);
    endfunction

    function void accept_word(fabric_item_t item, longint e);
      logic [63:0] word;
      word = item.word;
      case (word[63:62])
        KIND_UNICAST: accept_unicast(word, e);
        KIND_MULTICAST: accept_multicast(word, e);
        KIND_CONFIG_WRITE: accept_config_write(int'(word[61:46]), word[31:0], e);
        default: accept_config_read(item, e);
      endcase
    endfunction

    function void accept_unicast(logic [63:0] word, longint e);
      int port;
      int p;
      port = word_port(word);
      p = port / PORTS_PER_PARTITION;
      board.add_unicast(word, e);
      if (models[p].exact) begin
        if (e < port_settle_edge[port]) begin
          fail($sformatf("bench: unicast to port %0d before its configuration write settled", port));
        end
        models[p].add_arrival(word, e);
      end else begin
        models[p].loose_traffic[(port % PORTS_PER_PARTITION) * CLASSES + word_class(word)] = 1;
      end
    endfunction

    function bit same_targets(int first[$], int second[$]);
      int a[$];
      int b[$];
      a = first;
      b = second;
      if (a.size() != b.size()) return 0;
      a.sort();
      b.sort();
      foreach (a[i]) begin
        if (a[i] != b[i]) return 0;
      end
      return 1;
    endfunction

    function void accept_multicast(logic [63:0] word, longint e);
      int group;
      int targets[$];
      walk_outcome_t outcome;
      group = word_group(word);
      outcome = tables.walk(group, targets);
      board.add_multicast(word, targets, outcome, e);
      foreach (targets[i]) begin
        if (targets[i] / CLASSES == debug_port) begin
          note($sformatf("multicast serial %0d group %0d copy to class %0d", word_serial(word), group, targets[i] % CLASSES));
        end
      end
      if (e < head_settle_edge[group]) begin
        int previous[$];
        int visited[$];
        walk_outcome_t previous_outcome;
        previous_outcome = tables.walk_entry(previous_head[group], previous, visited);
        if (!same_targets(targets, previous)) board.make_ambiguous(word_serial(word), previous, previous_outcome, 0);
        else board.set_second_outcome(word_serial(word), previous_outcome);
      end
      foreach (targets[i]) begin
        int p;
        p = targets[i] / QUEUES;
        if (models[p].exact) begin
          fail($sformatf("bench: multicast copy for partition %0d, which is predicted cycle by cycle", p));
        end
        models[p].loose_traffic[targets[i] % QUEUES] = 1;
      end
      unwalked_serials.push_back(word_serial(word));
      unwalked_groups.push_back(group);
    endfunction

    function void accept_config_write(int address, logic [31:0] data, longint e);
      int port_index;
      last_config_write_edge = e;
      if (table_model::is_head_address(address) || table_model::is_chain_address(address)) begin
        accept_table_write(address, data, e);
        return;
      end
      if (address == 'h30 || address == 'h31) xoff_threshold_settle_edge = e + CONFIG_WRITE_GAP;
      if (address < 'h30) begin
        int port;
        port = address % PORTS;
        if (address < 'h10) begin
          if (longint'(data[15:0]) > rate_upper[port]) rate_upper[port] = longint'(data[15:0]);
        end else if (address < 'h20) begin
          if (int'(data[7:0]) > burst_upper[port]) burst_upper[port] = int'(data[7:0]);
        end
        credit_settle_edge[port] = e + CONFIG_WRITE_GAP;
      end
      port_index = registers.write(address, data);
      if (port_index >= 0) begin
        int p;
        int x;
        int quanta[CLASSES];
        bit share_write;
        p = port_index / PORTS_PER_PARTITION;
        x = port_index % PORTS_PER_PARTITION;
        // A share may change while the port holds descriptors, since only admission reads it.
        // A word transferred up to the second edge of a reset is lost with everything else.
        share_write = register_model::is_partition_address(address) && ((address & 'hFF) < 'h04 || ((address & 'hFF) >= 'h08 && (address & 'hFF) < 'h0C));
        if (models[p].exact && reset_release_edge > reset_sample_edge && e > reset_sample_edge + 2 &&
            (share_write ? models[p].arrival_pending(x) : !models[p].port_quiet(x, e))) begin
          fail($sformatf("bench: partition register of port %0d written while the port is busy", port_index));
        end
        for (int c = 0; c < CLASSES; c++) begin
          quanta[c] = int'(registers.quantum[p][x * CLASSES + c]);
        end
        models[p].configure_port(x, int'(registers.unicast_share[p][x]), registers.strict_mask[p][x], quanta);
        port_settle_edge[port_index] = e + CONFIG_WRITE_GAP;
      end
    endfunction

    function void accept_table_write(int address, logic [31:0] data, longint e);
      int group;
      logic [63:0] old_head;
      bit old_written;
      int old_targets[$];
      int new_targets[$];
      int visited[$];
      walk_outcome_t old_outcome;
      walk_outcome_t new_outcome;
      if (!table_model::is_head_address(address) || address % 2 == 0) begin
        tables.write(address, data);
        return;
      end
      group = (address - 'h0800) / 2;
      old_head = tables.heads[group];
      old_written = tables.head_written[group];
      tables.write(address, data);
      mark_low = board.multicast_accepted;
      mark_written = 1;
      if (!old_written || old_head == tables.heads[group]) return;
      previous_head[group] = old_head;
      head_settle_edge[group] = e + CONFIG_WRITE_GAP;
      // only walks that may still read the head can follow either chain
      if (!(group inside {unwalked_groups})) return;
      old_outcome = tables.walk_entry(old_head, old_targets, visited);
      new_outcome = tables.walk_entry(tables.heads[group], new_targets, visited);
      foreach (unwalked_serials[i]) begin
        if (unwalked_groups[i] == group) begin
          if (!same_targets(old_targets, new_targets)) begin
            if (board.records[unwalked_serials[i]].ambiguous) begin
              fail($sformatf("bench: group %0d head rewritten twice around one walk", group));
            end
            board.make_ambiguous(unwalked_serials[i], new_targets, new_outcome, 1);
          end else begin
            board.set_second_outcome(unwalked_serials[i], new_outcome);
          end
        end
      end
    endfunction

    function void accept_config_read(fabric_item_t item, longint e);
      read_expectation expectation;
      int address;
      address = int'(item.word[61:46]);
      expectation = new();
      expectation.tag = int'(item.word[45:40]);
      expectation.address = address;
      expectation.issue_edge = e;
      expectation.known = 1;
      if (item.explicit_read) begin
        expectation.kind = READ_FIXED;
        expectation.value = item.explicit_value;
      end else if (table_model::is_head_address(address) || table_model::is_chain_address(address)) begin
        expectation.kind = READ_FIXED;
        expectation.known = tables.read(address, expectation.value);
      end else begin
        int partition;
        int register_item;
        expectation.kind = registers.decode_read(address, expectation.value, partition, register_item);
        expectation.partition = partition;
        expectation.item = register_item;
        case (expectation.kind)
          READ_ACCEPTED: expectation.low = board.multicast_accepted;
          READ_MARK: expectation.low = mark_written ? mark_low : 0;
          READ_EMPTY_GROUP_DROPS, READ_WALK_LIMIT_ERRORS: begin
            longint high;
            board.outcome_bounds(expectation.kind == READ_EMPTY_GROUP_DROPS ? WALK_EMPTY_GROUP : WALK_OVER_LIMIT, walks_low,
                                 expectation.low, high);
          end
          default: begin
          end
        endcase
        if (expectation.kind == READ_MARK && !mark_written) begin
          expectation.kind = READ_FIXED;
          expectation.value = '0;
        end
        if (expectation.kind >= READ_DROPS) begin
          expectation.known = models[partition].exact;
          expectation.low = dynamic_value(expectation);
          expectation.high = expectation.low;
        end
      end
      reads_accepted++;
      expectation.number = reads_accepted;
      pending_reads.push_back(expectation);
    endfunction

    function longint dynamic_value(read_expectation expectation);
      partition_model model;
      model = models[expectation.partition];
      case (expectation.kind)
        READ_DROPS: return model.drops[expectation.item] % (64'd1 << 32);
        READ_OCCUPANCY: return model.occupancy[expectation.item];
        READ_MULTICAST_OCCUPANCY: return 0;
        READ_FREE: return model.free_slots();
        default: return model.queue_count(expectation.item);
      endcase
    endfunction

    function void update_read_ranges();
      foreach (pending_reads[i]) begin
        read_expectation expectation;
        expectation = pending_reads[i];
        if (expectation.kind >= READ_DROPS && expectation.known) begin
          longint value;
          if (!models[expectation.partition].exact) begin
            expectation.known = 0;
          end else begin
            value = dynamic_value(expectation);
            if (value < expectation.low) expectation.low = value;
            if (value > expectation.high) expectation.high = value;
          end
        end
      end
    endfunction

    // While every partition is predicted and no walk is outstanding, mfc_xoff follows the free
    // slot counts two cycles later. The note leaves open whether the counts are the partitions'
    // state or their reports one cycle later, so either delay is taken.
    function bit xoff_from_stores_now();
      for (int p = 0; p < PARTITIONS; p++) begin
        if (models[p].free_slots() < int'(registers.xoff_free_threshold)) return 1;
      end
      return 0;
    endfunction

    function void check_xoff_timing(longint e);
      bit known;
      bit level_term;
      bit two_later;
      bit three_later;
      known = board.multicast_accepted == walks_low && e >= xoff_threshold_settle_edge &&
              e >= reset_release_edge + 8 && !in_closed_window(e);
      for (int p = 0; p < PARTITIONS; p++) known &= models[p].exact;
      if (!known) xoff_known_since = e + 1;
      if (known && e >= xoff_known_since + 4) begin
        level_term = registers.xoff_queue_threshold == 0;
        two_later = xoff_history[(e - 3) % 8] || level_term;
        three_later = xoff_history[(e - 4) % 8] || level_term;
        xoff_checked++;
        if (pin_mfc_xoff === 1'b1) xoff_checked_high++;
        if (pin_mfc_xoff !== two_later && pin_mfc_xoff !== three_later) begin
          fail($sformatf("mfc_xoff %b, expected %b from the free slots two cycles before", pin_mfc_xoff, two_later));
        end
      end
      xoff_history[e % 8] = xoff_from_stores_now();
    endfunction

    // CREDIT BUS
    function void handle_credit_bus(longint e);
      if (pin_crd_valid !== 1'b1) return;
      if ($isunknown(pin_crd_data)) begin
        fail($sformatf("crd_data unknown: %h", pin_crd_data));
        return;
      end
      if (pin_crd_data[39]) begin
        handle_read_response(e);
      end else begin
        handle_credit_word(e);
      end
    endfunction

    function int responses_between(longint first, longint last);
      int count;
      count = 0;
      foreach (response_log_edge[i]) begin
        if (response_log_edge[i] > first && response_log_edge[i] < last) count++;
      end
      return count;
    endfunction

    function void handle_read_response(longint e);
      read_expectation expectation;
      logic [31:0] value;
      int tag;
      longint number;
      if (pin_crd_data[38] !== 1'b0) fail($sformatf("read response %h has bit 38 set", pin_crd_data));
      if (pending_reads.size() == 0) begin
        fail($sformatf("read response %h without an outstanding read", pin_crd_data));
        return;
      end
      expectation = pending_reads.pop_front();
      tag = int'(pin_crd_data[37:32]);
      value = pin_crd_data[31:0];
      last_response_edge = e;
      if (credit_log_enable) response_log_edge.push_back(e);
      if (e - expectation.issue_edge < read_latency_low) read_latency_low = e - expectation.issue_edge;
      if (e - expectation.issue_edge > read_latency_high) read_latency_high = e - expectation.issue_edge;
      number = expectation.number;
      read_results[number] = value;
      read_issue_edges[number] = expectation.issue_edge;
      read_response_edges[number] = e;
      reads_done++;
      if (tag != expectation.tag) begin
        fail($sformatf("read of %04h answered with tag %0d, expected tag %0d", expectation.address, tag,
                       expectation.tag));
      end
      case (expectation.kind)
        READ_FIXED: begin
          if (expectation.known && value !== expectation.value) begin
            fail($sformatf("read of %04h returned %08h, expected %08h", expectation.address, value, expectation.value));
          end
        end
        READ_WALKS: begin
          if (longint'(value) < walks_low || longint'(value) > board.multicast_accepted) begin
            fail($sformatf("walks_completed read %0d, expected %0d to %0d", value, walks_low, board.multicast_accepted));
          end else begin
            walks_low = longint'(value);
            while (unwalked_base < walks_low && unwalked_serials.size() > 0) begin
              void'(unwalked_serials.pop_front());
              void'(unwalked_groups.pop_front());
              unwalked_base++;
            end
          end
        end
        READ_LEVEL: begin
          if (longint'(value) > board.multicast_accepted - walks_low) begin
            fail($sformatf("replication_level read %0d, more than the walks outstanding", value));
          end
        end
        READ_ACCEPTED: begin
          if (longint'(value) < expectation.low || longint'(value) > board.multicast_accepted) begin
            fail($sformatf("multicast_accepted read %0d, expected %0d to %0d", value, expectation.low,
                           board.multicast_accepted));
          end
        end
        READ_MARK: begin
          if (longint'(value) < expectation.low || longint'(value) > board.multicast_accepted) begin
            fail($sformatf("head_write_mark read %0d, expected %0d to %0d", value, expectation.low,
                           board.multicast_accepted));
          end
        end
        READ_EMPTY_GROUP_DROPS, READ_WALK_LIMIT_ERRORS: begin
          longint low;
          longint high;
          board.outcome_bounds(expectation.kind == READ_EMPTY_GROUP_DROPS ? WALK_EMPTY_GROUP : WALK_OVER_LIMIT,
                               board.multicast_accepted, low, high);
          if (longint'(value) < expectation.low || longint'(value) > high) begin
            fail($sformatf("%s read %0d, expected %0d to %0d",
                           expectation.kind == READ_EMPTY_GROUP_DROPS ? "empty_group_drops" : "walk_limit_errors", value,
                           expectation.low, high));
          end
        end
        default: begin
          if (expectation.known) begin
            if (longint'(value) < expectation.low || longint'(value) > expectation.high) begin
              fail($sformatf("read of %04h returned %0d, the register held %0d to %0d meanwhile", expectation.address,
                             value, expectation.low, expectation.high));
            end
          end else if ((expectation.kind == READ_FREE && value > STORE_SLOTS) ||
                       (expectation.kind == READ_OCCUPANCY && value > 511) ||
                       (expectation.kind == READ_MULTICAST_OCCUPANCY && value > 511) ||
                       (expectation.kind == READ_QUEUE_COUNT && value > STORE_SLOTS)) begin
            fail($sformatf("read of %04h returned %0d, beyond the store", expectation.address, value));
          end
        end
      endcase
    endfunction

    function void handle_credit_word(longint e);
      int port;
      int count;
      int limit;
      port = int'(pin_crd_data[35:32]);
      count = int'(pin_crd_data[3:0]);
      if (pin_crd_data[38:36] !== 3'b000 || pin_crd_data[31:4] !== 28'h0) begin
        fail($sformatf("credit word %h has bits set outside its fields", pin_crd_data));
      end
      limit = burst_upper[port] < 15 ? burst_upper[port] : 15;
      if (count == 0 || count > limit) begin
        fail($sformatf("credit for port %0d with count %0d, limit %0d", port, count, limit));
      end
      if (e >= credit_quiet_from && e <= credit_quiet_to) begin
        fail($sformatf("credit for port %0d while the time-of-day reset holds the buckets", port));
      end
      credit_taken[port] += count;
      credit_words[port]++;
      last_credit_edge[port] = e;
      credits_held[port] += count;
      credits_received[port] += count;
      edge_credit_port = port;
      edge_credit_count = count;
      if (spend_auto[port]) begin
        for (int i = 0; i < count; i++) begin
          int class_id;
          class_id = spend_class[port] >= 0 ? spend_class[port] : known_class(port, 0);
          void'(send_credited(port, class_id));
        end
      end
      if (credit_active && credit_taken[port] * 256 > credit_allowed[port]) begin
        fail($sformatf("port %0d has %0d credits, more than its rate allows from the ticks so far (%0d / 256)", port,
                       credit_taken[port], credit_allowed[port]));
        credit_allowed[port] = credit_taken[port] * 256;
      end
      if (credit_log_enable) begin
        credit_log_edge.push_back(e);
        credit_log_port.push_back(port);
        credit_log_count.push_back(count);
      end
    endfunction

    function void update_credit_allowance(longint e);
      longint delta;
      delta = tod_ticks - tod_ticks_seen;
      tod_ticks_seen = tod_ticks;
      for (int x = 0; x < PORTS; x++) begin
        if (credit_active) credit_allowed[x] += delta * rate_upper[x];
        if (e >= credit_settle_edge[x]) begin
          rate_upper[x] = longint'(registers.credit_rate[x]);
          burst_upper[x] = int'(registers.credit_burst[x]);
        end
      end
    endfunction

    // A credit may never lift the fabric's credits and the port's queued unicast above its fill
    // threshold. Admissions are taken at the model's admission edge, ahead of the block, so the
    // floor never exceeds the block's own count.
    function void track_credits(longint e);
      for (int x = 0; x < PORTS; x++) begin
        partition_model model;
        model = models[x / PORTS_PER_PARTITION];
        if (!model.exact) begin
          floor_valid[x] = 0;
          events_seen[x] = model.admission_events[x % PORTS_PER_PARTITION];
        end else begin
          while (events_seen[x] < model.admission_events[x % PORTS_PER_PARTITION]) begin
            events_seen[x]++;
            if (credit_floor[x] > 0) credit_floor[x]--;
          end
        end
      end
      if (edge_credit_port >= 0) begin
        int x;
        longint queued;
        longint sum;
        bit judged;
        x = edge_credit_port;
        credit_floor[x] += edge_credit_count;
        judged = 0;
        if (credit_clean[x] && e >= credit_settle_edge[x]) begin
          if (floor_valid[x]) begin
            queued = models[x / PORTS_PER_PARTITION].occupancy[x % PORTS_PER_PARTITION];
            sum = credit_floor[x] + queued;
            judged = 1;
          end else if (loose_credit_check[x]) begin
            queued = credits_received[x] - credits_held[x] - board.delivered_unicast[x] - TX_CREDITS;
            if (queued < 0) queued = 0;
            sum = credits_held[x] + queued;
            judged = 1;
          end
        end
        if (judged) begin
          credit_checks++;
          if (sum > longint'(registers.fill_threshold[x])) begin
            fail($sformatf("port %0d: credit of %0d leaves %0d credits outstanding and %0d unicast queued, above its fill threshold %0d",
                           x, edge_credit_count, sum - queued, queued, registers.fill_threshold[x]));
          end
        end
        edge_credit_port = -1;
      end
    endfunction

    // The generator's reference may lag the reset by a synchronizer, so two ticks are allowed for.
    function void restart_credit_tracking();
      credit_active = 1;
      for (int x = 0; x < PORTS; x++) begin
        credit_taken[x] = 0;
        credit_allowed[x] = 2 * rate_upper[x];
      end
    endfunction

    // TRANSMIT LINKS
    function void handle_transmit(longint e);
      for (int x = 0; x < PORTS; x++) begin
        logic valid;
        logic ready;
        logic [63:0] data;
        valid = pin_tx_valid[x];
        ready = pin_tx_ready[x];
        data = pin_tx_data[64 * x +: 64];
        if (hold_pending[x] && (valid !== 1'b1 || data !== hold_data[x])) begin
          fail($sformatf("port %0d: descriptor %s withdrawn or changed before its transfer", x, hex64(hold_data[x])));
        end
        if (valid === 1'b1 && ready === 1'b1) begin
          if (x == debug_port) begin
            note($sformatf("port %0d transmits %s serial %0d class %0d", x, hex64(data), word_serial(data), word_class(data)));
          end
          board.deliver(x, data, e);
          port_transfers[x]++;
          partition_transfers[x / PORTS_PER_PARTITION]++;
        end
        hold_pending[x] = valid === 1'b1 && ready !== 1'b1;
        hold_data[x] = data;
      end
    endfunction

    function void drive_ready(longint e);
      logic [15:0] next;
      for (int x = 0; x < PORTS; x++) begin
        case (ready_mode[x])
          READY_ALWAYS: next[x] = 1'b1;
          READY_NEVER: next[x] = 1'b0;
          READY_RANDOM: next[x] = random_percent(ready_percent[x]);
          READY_PULSE: next[x] = ((e + longint'(x)) % longint'(ready_period[x])) == 0;
          READY_AFTER_VALID: next[x] = pin_tx_valid[x] === 1'b1 && pin_tx_ready[x] !== 1'b1;
          READY_FOLLOW_VALID: next[x] = pin_tx_valid[x] === 1'b1;
          default: begin
            while (ready_script[x].size() > 0 && ready_script[x][0] <= e) void'(ready_script[x].pop_front());
            next[x] = ready_script[x].size() > 0 && ready_script[x][0] == e + 1;
          end
        endcase
      end
      next_tx_ready = next;
    endfunction

    // RESETS
    function void discard_for_core_reset();
      if (debug_port >= 0) begin
        partition_model model;
        model = models[debug_port / PORTS_PER_PARTITION];
        foreach (model.port_words[debug_port % PORTS_PER_PARTITION][i]) begin
          note($sformatf("at the reset port %0d holds serial %0d, granted at edge %0d", debug_port,
                         word_serial(model.port_words[debug_port % PORTS_PER_PARTITION][i].word),
                         model.port_words[debug_port % PORTS_PER_PARTITION][i].edge_value - OUTPUT_DELAY));
        end
        foreach (model.queue_words[i]) begin
          foreach (model.queue_words[i][k]) begin
            if (i / CLASSES == debug_port % PORTS_PER_PARTITION) begin
              note($sformatf("at the reset queue %0d holds serial %0d", i, word_serial(model.queue_words[i][k].word)));
            end
          end
        end
      end
      board.core_reset();
      for (int p = 0; p < PARTITIONS; p++) begin
        models[p].reset_configuration();
        models[p].reset_state();
      end
      registers.reset();
      tables.core_reset();
      mark_low = 0;
      mark_written = 0;
      // the fabric discards every credit, and words it still holds were sent on credits now gone
      for (int x = 0; x < PORTS; x++) begin
        credits_held[x] = 0;
        credits_received[x] = 0;
        credit_floor[x] = 0;
        events_seen[x] = 0;
        credit_clean[x] = !fabric_has_unicast_for(x);
        floor_valid[x] = models[x / PORTS_PER_PARTITION].exact;
      end
      edge_credit_port = -1;
      reads_done += pending_reads.size();
      pending_reads.delete();
      unwalked_serials.delete();
      unwalked_groups.delete();
      unwalked_base = 0;
      walks_low = 0;
      credit_active = 0;
      last_config_write_edge = -1000;
      last_response_edge = -1000;
      for (int x = 0; x < PORTS; x++) begin
        hold_pending[x] = 0;
        port_settle_edge[x] = 0;
        credit_settle_edge[x] = 0;
        rate_upper[x] = 37;
        burst_upper[x] = 8;
      end
      for (int g = 0; g < GROUPS; g++) begin
        head_settle_edge[g] = 0;
      end
    endfunction

    // Words not yet presented are withdrawn; reads among them will never be answered.
    function void clear_fabric_queue();
      foreach (fabric_items[i]) begin
        if (fabric_items[i].word[63:62] == KIND_CONFIG_READ) reads_pushed--;
      end
      fabric_items.delete();
      pending_idle = 0;
    endfunction

    // Drives rst_n low so that edge R samples it; returns R.
    task core_reset_assert(output longint sample_edge);
      @(negedge pins.clk);
      pins.rst_n = 1'b0;
      sample_edge = edge_count + 1;
      reset_sample_edge = sample_edge;
      note($sformatf("rst_n low, first sampled at edge %0d", sample_edge));
    endtask

    task core_reset_release(output longint release_edge);
      @(negedge pins.clk);
      pins.rst_n = 1'b1;
      release_edge = edge_count + 1;
      reset_release_edge = release_edge;
      note($sformatf("rst_n high, first sampled at edge %0d", release_edge));
    endtask

    // STIMULUS
    task wait_cycles(int count);
      repeat (count) @(negedge pins.clk);
    endtask

    function int new_serial();
      next_serial++;
      return next_serial;
    endfunction

    function void push_word(logic [63:0] word, int idle);
      fabric_item_t item;
      item.word = word;
      item.idle = idle;
      item.explicit_read = 0;
      item.explicit_value = '0;
      item.at_edge = 0;
      fabric_items.push_back(item);
    endfunction

    // An idle gap goes ahead of the next word pushed.
    function void push_idle(int cycles);
      pending_idle += cycles;
    endfunction

    function int take_idle(int idle);
      int total;
      total = idle + pending_idle;
      pending_idle = 0;
      return total;
    endfunction

    function int random_length();
      int choice;
      choice = random_range(0, 99);
      if (choice < 70) return random_range(64, 1518);
      if (choice < 85) return random_range(0, 63);
      if (choice < 96) return random_range(1519, 4095);
      return random_range(4096, 16383);
    endfunction

    // A descriptor spends one of the fabric's credits for its port when it holds one.
    function void spend_credit(int port);
      if (credits_held[port] > 0) credits_held[port]--;
      else credit_clean[port] = 0;
    endfunction

    function int send_credited(int port, int class_id);
      int serial;
      serial = new_serial();
      spend_credit(port);
      push_word(descriptor_word(KIND_UNICAST, port, class_id, random_range(0, GROUPS - 1), random_length(), serial), 0);
      return serial;
    endfunction

    function int send_unicast(int port, int class_id, int length, int idle = 0);
      int serial;
      serial = new_serial();
      spend_credit(port);
      push_word(descriptor_word(KIND_UNICAST, port, class_id, random_range(0, GROUPS - 1), length, serial), take_idle(idle));
      return serial;
    endfunction

    function int send_multicast(int group, int length, int idle = 0);
      int serial;
      serial = new_serial();
      push_word(descriptor_word(KIND_MULTICAST, random_range(0, PORTS - 1), random_range(0, CLASSES - 1), group, length,
                                serial), take_idle(idle));
      return serial;
    endfunction

    function void config_write(int address, logic [31:0] data, int idle = 0);
      push_word(config_write_word(address, data), take_idle(idle));
    endfunction

    function longint config_read(int address, int idle = 0);
      push_word(config_read_word(address, next_tag), take_idle(idle));
      next_tag = (next_tag + 1) % 64;
      reads_pushed++;
      return reads_pushed;
    endfunction

    function longint config_read_expect(int address, logic [31:0] value);
      fabric_item_t item;
      item.word = config_read_word(address, next_tag);
      item.idle = take_idle(0);
      item.explicit_read = 1;
      item.explicit_value = value;
      item.at_edge = 0;
      fabric_items.push_back(item);
      next_tag = (next_tag + 1) % 64;
      reads_pushed++;
      return reads_pushed;
    endfunction

    task wait_fabric_idle();
      int guard;
      guard = 0;
      while (fabric_items.size() > 0 || fabric_presenting) begin
        @(negedge pins.clk);
        guard++;
        if (guard > 60000) begin
          fail($sformatf("fabric link stalled with %0d words waiting (fab_ready %b)", fabric_items.size(), pin_fab_ready));
          finish_run();
        end
      end
    endtask

    task wait_reads_done();
      int guard;
      guard = 0;
      while (reads_done < reads_pushed) begin
        @(negedge pins.clk);
        guard++;
        if (guard > 60000) begin
          fail($sformatf("%0d configuration reads never answered", reads_pushed - reads_done));
          finish_run();
        end
      end
    endtask

    task read_register(int address, output logic [31:0] value);
      longint number;
      number = config_read(address);
      wait_reads_done();
      value = read_results.exists(number) ? read_results[number] : '0;
    endtask

    // Waits until a configuration write issued now can no longer meet a unicast behind it.
    task wait_config_settled();
      wait_fabric_idle();
      wait_reads_done();
      while (edge_count < last_config_write_edge + CONFIG_WRITE_GAP + 2) @(negedge pins.clk);
      for (int x = 0; x < PORTS; x++) begin
        while (edge_count < port_settle_edge[x]) @(negedge pins.clk);
      end
    endtask

    // Configuration words back to back, with no unicast descriptor behind them.
    task begin_config_burst();
      wait_fabric_idle();
      config_burst = 1;
      expect_fabric_ready = 0;
    endtask

    task end_config_burst(bit fabric_ready_expected);
      wait_fabric_idle();
      wait_reads_done();
      config_burst = 0;
      wait_config_settled();
      expect_fabric_ready = fabric_ready_expected;
    endtask

    task wait_port_quiet(int port);
      int guard;
      guard = 0;
      while (!models[port / PORTS_PER_PARTITION].port_quiet(port % PORTS_PER_PARTITION, edge_count) ||
             fabric_has_unicast_for(port)) begin
        @(negedge pins.clk);
        guard++;
        if (guard > 20000) begin
          fail($sformatf("port %0d never became quiet", port));
          finish_run();
        end
      end
    endtask

    function bit fabric_has_unicast_for(int port);
      foreach (fabric_items[i]) begin
        if (fabric_items[i].word[63:62] == KIND_UNICAST && word_port(fabric_items[i].word) == port) return 1;
      end
      return fabric_presenting && fabric_current.word[63:62] == KIND_UNICAST && word_port(fabric_current.word) == port;
    endfunction

    function void set_ready_all(int mode);
      for (int x = 0; x < PORTS; x++) begin
        ready_mode[x] = mode;
      end
    endfunction

    // A class of the port that the model can predict, or -1.
    function int known_class(int port, bit prefer_dwrr);
      int p;
      int x;
      int choices[$];
      p = port / PORTS_PER_PARTITION;
      x = port % PORTS_PER_PARTITION;
      for (int c = 0; c < CLASSES; c++) begin
        if (!models[p].exact || models[p].queue_known(x, c)) begin
          if (!prefer_dwrr || !models[p].strict_mask[x][c]) choices.push_back(c);
        end
      end
      if (choices.size() == 0) return -1;
      return choices[random_range(0, choices.size() - 1)];
    endfunction

    function int highest_dwrr_class(int port);
      int p;
      int x;
      p = port / PORTS_PER_PARTITION;
      x = port % PORTS_PER_PARTITION;
      for (int c = CLASSES - 1; c >= 0; c--) begin
        if (!models[p].strict_mask[x][c] && models[p].deficit_known[x * CLASSES + c]) return c;
      end
      return -1;
    endfunction

    function int send_random_unicast(logic [15:0] allowed, int idle = 0);
      int port;
      int class_id;
      for (int attempt = 0; attempt < 32; attempt++) begin
        port = random_range(0, PORTS - 1);
        if (allowed[port] && edge_count + 8 >= port_settle_edge[port]) begin
          class_id = known_class(port, 0);
          if (class_id >= 0) return send_unicast(port, class_id, random_length(), idle);
        end
      end
      return 0;
    endfunction

    // One descriptor per port in port order, so that every round-robin pointer of the partitions
    // that are predicted cycle by cycle is known afterwards.
    task prime_partitions();
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (models[p].exact) begin
            int class_id;
            class_id = highest_dwrr_class(p * PORTS_PER_PARTITION + x);
            if (class_id < 0) class_id = known_class(p * PORTS_PER_PARTITION + x, 0);
            if (class_id >= 0) void'(send_unicast(p * PORTS_PER_PARTITION + x, class_id, 64));
          end
        end
        push_idle(6);
      end
      wait_fabric_idle();
      wait_cycles(20);
    endtask

    // A partition that is not predicted is drained once its store reads all free, since DWRR
    // refills can hold a descriptor back for hundreds of cycles.
    task wait_traffic_drained(int limit);
      int quiet;
      int guard;
      quiet = 0;
      guard = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        logic [31:0] free;
        if (!models[p].exact) begin
          do begin
            read_register(partition_address(p, 'h48), free);
            guard += 20;
            if (guard > limit) begin
              fail($sformatf("partition %0d store never emptied (%0d free)", p, free));
              finish_run();
            end
            if (free != STORE_SLOTS) wait_cycles(20);
          end while (free != STORE_SLOTS);
        end
      end
      while (quiet < 40) begin
        bit busy;
        @(negedge pins.clk);
        busy = pin_tx_valid !== 16'h0000;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (models[p].exact && !models[p].empty()) busy = 1;
        end
        quiet = busy ? 0 : quiet + 1;
        guard++;
        if (guard > limit) begin
          fail($sformatf("traffic not drained after %0d cycles (tx_valid %h)", limit, pin_tx_valid));
          finish_run();
        end
      end
    endtask

    task wait_walks_complete();
      logic [31:0] walks;
      int guard;
      guard = 0;
      if (board.multicast_accepted == 0) return;
      do begin
        read_register('h0032, walks);
        guard++;
        if (guard > 2000) begin
          fail($sformatf("walks_completed stuck at %0d of %0d", walks, board.multicast_accepted));
          finish_run();
        end
        if (longint'(walks) < board.multicast_accepted) wait_cycles(20);
      end while (longint'(walks) < board.multicast_accepted);
    endtask

    // TABLE ENTRIES
    function logic [63:0] head_value(bit valid, int index);
      logic [63:0] value;
      value = next_random();
      value[8] = valid;
      value[7:0] = 8'(index);
      return value;
    endfunction

    // Targets are port * 8 + class, or -1 for an empty one.
    function logic [63:0] chain_value(int target0, int target1, int target2, int next_index, bit last);
      logic [63:0] value;
      int targets[3];
      value = next_random();
      targets[0] = target0;
      targets[1] = target1;
      targets[2] = target2;
      for (int t = 0; t < 3; t++) begin
        if (targets[t] >= 0) begin
          value[8 * t +: 8] = {1'b1, 7'(targets[t])};
        end else begin
          value[8 * t + 7] = 1'b0;
        end
      end
      value[39:32] = 8'(next_index);
      value[40] = last;
      return value;
    endfunction

    function void write_entry(int address, logic [63:0] value);
      config_write(address, value[31:0]);
      config_write(address + 1, value[63:32]);
    endfunction

    function void write_head(int group, logic [63:0] value);
      write_entry('h0800 + 2 * group, value);
    endfunction

    function void write_chain(int index, logic [63:0] value);
      write_entry('h1000 + 2 * index, value);
    endfunction

    // Writes a chain over the given entries with up to three targets each, and the group's head.
    function void build_group(int group, int entries[$], int targets[$]);
      int position;
      position = 0;
      foreach (entries[i]) begin
        int slot[3];
        for (int t = 0; t < 3; t++) begin
          slot[t] = position < targets.size() ? targets[position] : -1;
          position++;
        end
        write_chain(entries[i], chain_value(slot[0], slot[1], slot[2], i + 1 < entries.size() ? entries[i + 1] : 0,
                                            i + 1 == entries.size()));
      end
      write_head(group, head_value(1, entries[0]));
    endfunction

    function int target_of(int port, int class_id);
      return port * CLASSES + class_id;
    endfunction

    // REGISTER ACCESS
    function int partition_address(int p, int register_number);
      return 'h2000 + 'h100 * p + register_number;
    endfunction

    // Share, strict mask and quanta of one port; the port must be quiet.
    task configure_port(int port, int share_value, logic [7:0] mask, int quanta[CLASSES]);
      int p;
      int x;
      p = port / PORTS_PER_PARTITION;
      x = port % PORTS_PER_PARTITION;
      wait_port_quiet(port);
      config_write(partition_address(p, x), 32'(share_value));
      config_write(partition_address(p, 4 + x), 32'(mask));
      for (int c = 0; c < CLASSES; c++) begin
        config_write(partition_address(p, 'h20 + x * CLASSES + c), 32'(quanta[c]));
      end
    endtask

    // Reads every register and compares with the bench's copy.
    task read_all_registers();
      for (int address = 0; address < 'h50; address++) begin
        if (address < 'h38 || address >= 'h40) void'(config_read(address));
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < 'h80; r++) begin
          if (r < 'h0C || (r >= 'h20 && r < 'h49) || (r >= 'h50 && r < 'h54) || r >= 'h60) begin
            void'(config_read(partition_address(p, r)));
          end
        end
      end
      wait_reads_done();
    endtask

    // END OF A RUN
    // Everything outstanding is drained, and every drop must show in the drops registers.
    task drain_and_check();
      wait_fabric_idle();
      honor_xoff = 0;
      set_ready_all(READY_ALWAYS);
      wait_walks_complete();
      wait_traffic_drained(40000);
      board.finish();
      begin_config_burst();
      for (int x = 0; x < PORTS; x++) begin
        int p;
        p = x / PORTS_PER_PARTITION;
        if (models[p].exact && models[p].drops[x % PORTS_PER_PARTITION] != board.dropped[x]) begin
          fail($sformatf("model: port %0d drops %0d, scoreboard %0d", x, models[p].drops[x % PORTS_PER_PARTITION],
                         board.dropped[x]));
        end
        void'(config_read_expect(partition_address(p, 'h40 + x % PORTS_PER_PARTITION), 32'(board.dropped[x])));
        void'(config_read_expect(partition_address(p, 'h44 + x % PORTS_PER_PARTITION), 32'd0));
        void'(config_read_expect(partition_address(p, 'h50 + x % PORTS_PER_PARTITION), 32'd0));
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        void'(config_read_expect(partition_address(p, 'h48), 32'(STORE_SLOTS)));
        for (int q = 0; q < QUEUES; q++) begin
          void'(config_read_expect(partition_address(p, 'h60 + q), 32'd0));
        end
      end
      void'(config_read_expect('h0032, 32'(board.multicast_accepted)));
      void'(config_read_expect('h0033, 32'd0));
      void'(config_read_expect('h0034, 32'(board.multicast_accepted)));
      void'(config_read('h0035));
      void'(config_read('h0036));
      void'(config_read('h0037));
      end_config_burst(1);
      wait_cycles(8);
      if (registers.xoff_queue_threshold > 0 && registers.xoff_free_threshold <= STORE_SLOTS && pin_mfc_xoff !== 1'b0) begin
        fail("mfc_xoff high with the replication queue and every store empty");
      end
    endtask

    task finish_run();
      longint delivered;
      longint credits;
      longint idle_checks;
      delivered = 0;
      credits = 0;
      idle_checks = 0;
      for (int x = 0; x < PORTS; x++) begin
        delivered += port_transfers[x];
        credits += credit_words[x];
      end
      for (int p = 0; p < PARTITIONS; p++) idle_checks += models[p].idle_data_checks;
      $display("summary: %0d edges, %0d fabric words, %0d descriptors sent, %0d transmitted", edge_count,
               fabric_transfer_count, next_serial, delivered);
      $display("summary: %0d reads answered in %0d to %0d cycles, %0d credit words", reads_done, read_latency_low,
               read_latency_high, credits);
      $display("mfc_xoff checked against the stores at %0d edges, high at %0d", xoff_checked, xoff_checked_high);
      $display("credit words checked against the fill threshold: %0d", credit_checks);
      $display("tx_data checked while tx_valid is low: %0d", idle_checks);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
      end
      $finish;
    endtask

    // TESTS
    // COMMON STEPS
    bit background_run = 0;
    bit background_stopped = 1;
    logic [15:0] background_ports = 16'hFFFF;
    int background_groups[$];
    int background_percent = 60;

    // Unicast to the enabled ports, and multicast to the listed groups, until stopped.
    task background_traffic();
      background_stopped = 0;
      while (background_run) begin
        if (fabric_items.size() < 3 && random_percent(background_percent)) begin
          if (background_groups.size() > 0 && random_percent(15)) begin
            void'(send_multicast(background_groups[random_range(0, background_groups.size() - 1)], random_length()));
          end else if (background_ports != 16'h0000) begin
            void'(send_random_unicast(background_ports));
          end
        end
        @(negedge pins.clk);
      end
      background_stopped = 1;
    endtask

    task start_background();
      background_run = 1;
      fork
        background_traffic();
      join_none
      wait_cycles(1);
    endtask

    task stop_background();
      background_run = 0;
      while (!background_stopped) @(negedge pins.clk);
      wait_fabric_idle();
    endtask

    // Removes a partition's ports from the background traffic and waits until they are quiet.
    task quiet_partition(int p);
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        background_ports[p * PORTS_PER_PARTITION + x] = 1'b0;
      end
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        if (models[p].exact) wait_port_quiet(p * PORTS_PER_PARTITION + x);
      end
    endtask

    // One cycle of tx_ready on a port whose mode is otherwise READY_NEVER.
    task pulse_ready(int port);
      @(negedge pins.clk);
      ready_mode[port] = READY_ALWAYS;
      @(negedge pins.clk);
      ready_mode[port] = READY_NEVER;
    endtask

    task set_ready_partition(int p, int mode);
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        ready_mode[p * PORTS_PER_PARTITION + x] = mode;
      end
    endtask

    function void default_quanta(ref int quanta[CLASSES]);
      for (int c = 0; c < CLASSES; c++) begin
        quanta[c] = 512;
      end
    endfunction

    function void current_quanta(int port, ref int quanta[CLASSES]);
      for (int c = 0; c < CLASSES; c++) begin
        quanta[c] = int'(registers.quantum[port / PORTS_PER_PARTITION][(port % PORTS_PER_PARTITION) * CLASSES + c]);
      end
    endfunction

    // Strict classes and DWRR quanta that differ from port to port.
    task configure_scheduling_mix();
      begin_config_burst();
      for (int port = 0; port < PORTS; port++) begin
        int quanta[CLASSES];
        logic [7:0] mask;
        case (port % 4)
          0: mask = 8'h01;
          1: mask = 8'h00;
          2: mask = 8'h06;
          default: mask = 8'h80;
        endcase
        for (int c = 0; c < CLASSES; c++) begin
          quanta[c] = random_percent(90) ? 128 * random_range(1, 24) : random_range(3072, 16383);
        end
        configure_port(port, 64, mask, quanta);
      end
      end_config_burst(1);
    endtask

    task restore_port_defaults(int port);
      int quanta[CLASSES];
      default_quanta(quanta);
      configure_port(port, 64, 8'h00, quanta);
    endtask

    // Credits of every port over a window, against the configured rate. The generator's buckets
    // may hold up to one descriptor plus the ticks of a round-robin wait at either end.
    task check_credit_window(int cycles, logic [15:0] ports);
      longint taken_start[PORTS];
      longint ticks_start;
      longint ticks;
      for (int x = 0; x < PORTS; x++) begin
        taken_start[x] = credit_taken[x];
      end
      ticks_start = tod_ticks;
      wait_cycles(cycles);
      ticks = tod_ticks - ticks_start;
      for (int x = 0; x < PORTS; x++) begin
        longint rate;
        longint taken;
        longint slack;
        rate = longint'(registers.credit_rate[x]);
        taken = credit_taken[x] - taken_start[x];
        slack = 256 + 8 * rate;
        if (ports[x] && (taken * 256 < rate * (ticks - 2) - slack || taken * 256 > rate * (ticks + 2) + slack)) begin
          fail($sformatf("port %0d: %0d credits over %0d ticks at rate %0d / 256", x, taken, ticks, rate));
        end
      end
    endtask

    // WORKLOAD
    // Every port backlogged, then released: the dequeue rate is measured while all sixteen stay
    // backlogged, and the fabric keeps every port busy afterwards for the power figures.
    task test_workload();
      longint release_edge;
      longint window_start;
      longint window_end;
      longint start_counts[PARTITIONS];
      longint end_counts[PARTITIONS];
      bit in_window;
      bit window_done;
      real minimum_rate;

      configure_scheduling_mix();
      prime_partitions();

      set_ready_all(READY_NEVER);
      wait_cycles(2);
      for (int round = 0; round < 60; round++) begin
        for (int port = 0; port < PORTS; port++) begin
          void'(send_unicast(port, known_class(port, 0), random_length()));
        end
      end
      wait_fabric_idle();
      wait_cycles(12);

      @(negedge pins.clk);
      set_ready_all(READY_ALWAYS);
      release_edge = edge_count + 1;
      in_window = 0;
      window_done = 0;
      window_start = 0;
      window_end = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        start_counts[p] = 0;
        end_counts[p] = 0;
      end
      for (int cycle = 0; cycle < 4000; cycle++) begin
        while (fabric_items.size() < 4) begin
          int port;
          port = random_range(0, PORTS - 1);
          void'(send_unicast(port, known_class(port, 0), random_length()));
        end
        @(negedge pins.clk);
        if (!window_done) begin
          bit backlogged;
          backlogged = 1;
          for (int port = 0; port < PORTS; port++) begin
            if (board.outstanding(port) < BACKLOG_MARGIN) backlogged = 0;
          end
          if (!in_window && backlogged && edge_count >= release_edge + 8) begin
            in_window = 1;
            window_start = edge_count;
            for (int p = 0; p < PARTITIONS; p++) start_counts[p] = partition_transfers[p];
          end else if (in_window && backlogged) begin
            window_end = edge_count;
            for (int p = 0; p < PARTITIONS; p++) end_counts[p] = partition_transfers[p];
          end else if (in_window) begin
            window_done = 1;
          end
        end
        if (cycle % 1000 == 999) begin
          void'(config_read(partition_address(random_range(0, 3), 'h44 + random_range(0, 3))));
          void'(config_read('h0032));
        end
      end

      if (window_end - window_start < 100) begin
        fail($sformatf("every port stayed backlogged for only %0d cycles", window_end - window_start));
        minimum_rate = 0.0;
      end else begin
        minimum_rate = 1.0e9;
        for (int p = 0; p < PARTITIONS; p++) begin
          real rate;
          rate = real'(end_counts[p] - start_counts[p]) / real'(window_end - window_start);
          $display("partition %0d: %0d dequeues in %0d backlogged cycles", p, end_counts[p] - start_counts[p],
                   window_end - window_start);
          if (rate < minimum_rate) minimum_rate = rate;
        end
      end
      $display("FIGURE dequeue_rate %0.3f", minimum_rate);
      if (minimum_rate < 1.0) fail($sformatf("dequeue rate %0.3f below one per cycle", minimum_rate));
      drain_and_check();
    endtask

    // LATENCY
    task test_latency();
      int total_latency;
      int dequeue_latency;
      int serials[$];
      int quanta[CLASSES];

      begin_config_burst();
      for (int port = 0; port < PORTS; port++) begin
        default_quanta(quanta);
        configure_port(port, 64, 8'h01, quanta);
      end
      end_config_burst(1);
      prime_partitions();
      set_ready_all(READY_ALWAYS);

      // fabric to transmit on idle ports: a strict class, a DWRR class served before and one never
      // served, then a DWRR class whose deficit a long descriptor has driven negative, which waits
      // for its refills
      total_latency = 1000;
      for (int port = 0; port < PORTS; port++) begin
        for (int kind = 0; kind < 5; kind++) begin
          int serial;
          int latency;
          int class_id;
          bit ready_class;
          class_id = kind == 0 ? 0 : (kind == 1 ? 7 : (kind == 2 ? 1 + port % 6 : 6 - port % 6));
          ready_class = kind == 0 ||
                        models[port / PORTS_PER_PARTITION].deficit[(port % PORTS_PER_PARTITION) * CLASSES + class_id] >= 0;
          serial = send_unicast(port, class_id, kind == 3 ? random_range(4000, 16383) : random_range(64, 1518));
          wait_fabric_idle();
          wait_cycles(kind == 3 ? 20 : 60);
          latency = int'(board.records[serial].deliver_edge - board.records[serial].accept_edge);
          if (ready_class) begin
            if (latency != 9) begin
              fail($sformatf("port %0d class %0d: fabric to transmit took %0d edges, expected 9", port, class_id, latency));
            end
            if (latency < total_latency) total_latency = latency;
          end
        end
      end

      // restart of a port whose credits are used up
      dequeue_latency = 1000;
      for (int port = 0; port < PORTS; port += 5) begin
        ready_mode[port] = READY_NEVER;
        serials.delete();
        for (int i = 0; i < 12; i++) begin
          serials.push_back(send_unicast(port, 0, random_range(64, 1518)));
        end
        wait_fabric_idle();
        wait_cycles(30);
        ready_mode[port] = READY_ALWAYS;
        wait_cycles(40);
        // A port holds TX_CREDITS descriptors, and each transfer's credit comes back as a
        // descriptor five edges later, so a shallow skid leaves gaps.
        begin
          longint expected_edge[$];
          expected_edge.push_back(board.records[serials[0]].deliver_edge);
          for (int i = 1; i < serials.size(); i++) begin
            longint earliest;
            earliest = expected_edge[i - 1] + 1;
            if (i >= TX_CREDITS && expected_edge[i - TX_CREDITS] + 5 > earliest) begin
              earliest = expected_edge[i - TX_CREDITS] + 5;
            end
            expected_edge.push_back(earliest);
            if (board.records[serials[i]].deliver_edge != earliest) begin
              fail($sformatf("port %0d: descriptor %0d of the restart left at edge %0d, expected %0d", port, i,
                             board.records[serials[i]].deliver_edge, earliest));
            end
          end
        end
        begin
          int measured;
          measured = int'(board.records[serials[TX_SKID_DEPTH + 1]].deliver_edge - board.records[serials[0]].deliver_edge) - 1;
          if (measured < dequeue_latency) dequeue_latency = measured;
        end
      end

      // one-cycle pulses on a backlogged port
      ready_mode[3] = READY_PULSE;
      ready_period[3] = 4;
      for (int i = 0; i < 16; i++) void'(send_unicast(3, 0, 100));
      wait_fabric_idle();
      wait_cycles(80);

      $display("FIGURE unicast_latency %0d", total_latency - dequeue_latency);
      $display("FIGURE dequeue_latency %0d", dequeue_latency);
      if (total_latency - dequeue_latency != 5) begin
        fail($sformatf("unicast latency %0d, the note gives 5", total_latency - dequeue_latency));
      end
      if (dequeue_latency != 4) fail($sformatf("dequeue latency %0d, the note gives 4", dequeue_latency));
      drain_and_check();
    endtask

    // MULTICAST
    // Software rewrites a group's head, reads head_write_mark and reuses the old chain entries
    // once walks_completed has reached it. That is done once with no walk in progress, and once
    // while a walk of the group waits for room at its stopped port. A walk that read a reused
    // entry would send copies that fit neither chain.
    task case_head_change();
      longint accepted;
      longint mark_number;
      longint walks_number;
      logic [31:0] mark;
      logic [31:0] walks;
      int old_entries[$];
      int guard;
      begin_case("head_change");

      // no walk in progress
      begin_config_burst();
      build_group(66, '{176, 177}, '{target_of(6, 0), target_of(6, 1), target_of(6, 2), target_of(7, 0), -1, -1});
      write_chain(178, chain_value(target_of(7, 4), target_of(6, 5), -1, 0, 1));
      end_config_burst(0);
      for (int i = 0; i < 5; i++) void'(send_multicast(66, random_length()));
      wait_fabric_idle();
      wait_walks_complete();
      accepted = board.multicast_accepted;
      begin_config_burst();
      write_head(66, head_value(1, 178));
      mark_number = config_read_expect('h0035, 32'(accepted));
      walks_number = config_read('h0032);
      end_config_burst(0);
      if ($signed(read_results[walks_number] - read_results[mark_number]) < 0) begin
        fail($sformatf("no walk in progress, yet walks_completed %0d is behind head_write_mark %0d",
                       read_results[walks_number], read_results[mark_number]));
      end
      begin_config_burst();
      write_chain(176, chain_value(target_of(8, 3), -1, -1, 177, 0));
      write_chain(177, chain_value(target_of(9, 3), target_of(8, 6), -1, 0, 1));
      write_head(68, head_value(1, 176));
      end_config_burst(0);
      for (int i = 0; i < 6; i++) void'(send_multicast(i % 2 == 0 ? 66 : 68, random_length()));
      wait_fabric_idle();

      // a walk of the group waits for room at port 4, with two more descriptors queued behind it
      begin_config_burst();
      old_entries.delete();
      for (int i = 0; i < 12; i++) old_entries.push_back(180 + i);
      begin
        int targets[$];
        for (int i = 0; i < 36; i++) targets.push_back(target_of(4, i % 3));
        build_group(69, old_entries, targets);
      end
      write_chain(192, chain_value(target_of(5, 0), target_of(5, 1), target_of(5, 2), 0, 1));
      end_config_burst(0);
      ready_mode[4] = READY_NEVER;
      for (int i = 0; i < 3; i++) void'(send_multicast(69, random_length()));
      wait_fabric_idle();
      wait_cycles(60);
      accepted = board.multicast_accepted;
      begin_config_burst();
      walks_number = config_read('h0032);
      write_head(69, head_value(1, 192));
      mark_number = config_read_expect('h0035, 32'(accepted));
      end_config_burst(0);
      mark = read_results[mark_number];
      if ($signed(read_results[walks_number] - mark) >= 0) begin
        fail($sformatf("walks_completed %0d already reached head_write_mark %0d while a walk waits for port 4",
                       read_results[walks_number], mark));
      end
      wait_cycles(CONFIG_WRITE_GAP);
      for (int i = 0; i < 2; i++) void'(send_multicast(69, random_length()));
      wait_fabric_idle();
      wait_cycles(40);
      read_register('h0032, walks);
      if ($signed(walks - mark) >= 0) begin
        fail($sformatf("walks_completed %0d reached head_write_mark %0d while port 4 is still stopped", walks, mark));
      end
      ready_mode[4] = READY_ALWAYS;
      guard = 0;
      do begin
        read_register('h0032, walks);
        guard++;
        if (guard > 500) begin
          fail($sformatf("walks_completed stuck at %0d below head_write_mark %0d", walks, mark));
          break;
        end
      end while ($signed(walks - mark) < 0);

      // the old entries go to another group at once, and the mark stays until the next head write
      begin_config_burst();
      foreach (old_entries[i]) begin
        write_chain(old_entries[i], chain_value(target_of(10, i % 8), target_of(11, 7 - i % 8), -1,
                                                i + 1 < old_entries.size() ? old_entries[i + 1] : 0,
                                                i + 1 == old_entries.size()));
      end
      void'(config_read_expect('h0035, mark));
      write_head(72, head_value(1, old_entries[0]));
      end_config_burst(0);
      for (int i = 0; i < 6; i++) void'(send_multicast(i % 2 == 0 ? 69 : 72, random_length()));
      wait_fabric_idle();
      wait_walks_complete();
      end_case();
    endtask

    // Writes to port 5's multicast_threshold read back with the floor, which looks at bits 8:0
    // alone (512 stores 3 and 258 stays 258). The threshold is then written as 2 in mid-traffic,
    // and entries with three copies for port 5 must still issue and be delivered.
    task case_threshold_floor();
      int written[7];
      int expected[7];
      int serials[$];
      int copies[$];
      logic [31:0] walks;
      int guard;
      begin_case("threshold_floor");
      written = '{0, 1, 2, 3, 4, 512, 258};
      expected = '{3, 3, 3, 3, 4, 3, 258};
      begin_config_burst();
      build_group(420, '{210}, '{target_of(5, 4), target_of(5, 5), target_of(9, 0)});
      build_group(421, '{211}, '{target_of(5, 1), target_of(5, 2), target_of(5, 3)});
      build_group(422, '{212}, '{target_of(14, 6), -1, -1});
      foreach (written[i]) begin
        config_write('h0045, 32'(written[i]));
        void'(config_read_expect('h0045, 32'(expected[i])));
      end
      config_write('h0045, 32'd22);
      end_config_burst(0);

      // threshold written as 2 behind copies for port 5
      for (int i = 0; i < 4; i++) begin
        serials.push_back(send_multicast(420, random_length()));
        copies.push_back(3);
        void'(send_unicast(5, known_class(5, 0), random_length()));
      end
      config_write('h0045, 32'd2);
      for (int i = 0; i < 6; i++) begin
        serials.push_back(send_multicast(421, random_length()));
        copies.push_back(3);
        serials.push_back(send_multicast(422, random_length()));
        copies.push_back(1);
        void'(send_unicast(5, known_class(5, 0), random_length()));
        void'(send_unicast(14, known_class(14, 0), random_length()));
      end
      wait_fabric_idle();

      guard = 0;
      do begin
        read_register('h0032, walks);
        guard++;
        if (guard > 100) begin
          fail($sformatf("walker stopped with multicast_threshold written as 2: walks_completed %0d of %0d", walks,
                         board.multicast_accepted));
          finish_run();
        end
        if (longint'(walks) < board.multicast_accepted) wait_cycles(20);
      end while (longint'(walks) < board.multicast_accepted);
      wait_traffic_drained(4000);
      foreach (serials[i]) begin
        if (board.records[serials[i]].delivered != copies[i]) begin
          fail($sformatf("multicast serial %0d sent %0d of %0d copies with multicast_threshold written as 2", serials[i],
                         board.records[serials[i]].delivered, copies[i]));
        end
      end

      begin_config_burst();
      void'(config_read_expect('h0045, 32'd3));
      config_write('h0045, 32'd22);
      end_config_burst(0);
      end_case();
    endtask

    // A multicast descriptor directly ahead of a group head's second half on the fabric link
    // reaches the replication queue two edges before the table write, the least the note allows,
    // and must be counted in head_write_mark. One group in each head bank.
    task case_mark_edge();
      begin_case("mark_edge");
      begin_config_burst();
      for (int k = 0; k < 4; k++) write_chain(216 + k, chain_value(target_of(4 * k + 1, k), -1, -1, 0, 1));
      end_config_burst(0);
      for (int k = 0; k < 4; k++) begin
        int group;
        int serial;
        longint expected;
        logic [63:0] head;
        group = 176 + 256 * k;
        head = head_value(1, 216 + k);
        begin_config_burst();
        config_write('h0800 + 2 * group, head[31:0]);
        expected = board.multicast_accepted + 1;
        serial = send_multicast(group, random_length(), 20);
        config_write('h0801 + 2 * group, head[63:32]);
        void'(config_read_expect('h0035, 32'(expected)));
        end_config_burst(0);
        if (last_config_write_edge != board.records[serial].accept_edge + 1) begin
          fail($sformatf("bench: the head write of group %0d was transferred at edge %0d, not right behind the descriptor at %0d",
                         group, last_config_write_edge, board.records[serial].accept_edge));
        end
      end
      wait_walks_complete();
      end_case();
    endtask

    // xoff_queue_threshold written as 64 and as 127, with the fabric keeping to mfc_xoff. Port 6
    // never takes a descriptor, so its multicast holds the walker and the replication queue fills.
    // Unicast to port 13 and a register read behind the multicast must still pass the fabric
    // receiver while port 6 stays stopped.
    task case_xoff_margin();
      int thresholds[2];
      begin_case("xoff_margin");
      thresholds = '{64, 127};
      begin_config_burst();
      build_group(430, '{213}, '{target_of(6, 2), -1, -1});
      end_config_burst(0);
      foreach (thresholds[t]) begin
        longint transfers_before;
        longint number;
        int guard;
        begin_config_burst();
        config_write('h0030, 32'(thresholds[t]));
        end_config_burst(0);
        honor_xoff = 1;
        ready_mode[6] = READY_NEVER;
        ready_mode[13] = READY_ALWAYS;
        for (int i = 0; i < 100; i++) void'(send_multicast(430, random_length()));
        transfers_before = port_transfers[13];
        for (int i = 0; i < 16; i++) void'(send_unicast(13, known_class(13, 0), 64));
        number = config_read('h0031);
        guard = 0;
        while (port_transfers[13] < transfers_before + 16 || reads_done < number) begin
          @(negedge pins.clk);
          guard++;
          if (guard > 4000) begin
            fail($sformatf("xoff_queue_threshold %0d: %0d of 16 unicast descriptors and %0d of 1 read passed in 4000 cycles %s",
                           thresholds[t], port_transfers[13] - transfers_before, reads_done >= number,
                           $sformatf("while port 6 held the walker (fab_ready %b, mfc_xoff %b)", pin_fab_ready, pin_mfc_xoff)));
            break;
          end
        end
        ready_mode[6] = READY_ALWAYS;
        wait_fabric_idle();
        wait_walks_complete();
        wait_traffic_drained(8000);
      end
      begin_config_burst();
      config_write('h0030, 32'd48);
      end_config_burst(0);
      end_case();
    endtask

    task test_multicast();
      int entries[$];
      int targets[$];
      logic [31:0] mark;
      longint mark_number;

      for (int p = 0; p < PARTITIONS; p++) models[p].exact = 0;
      expect_fabric_ready = 0;
      honor_xoff = 1;

      begin_config_burst();
      // one target each, and the same chains named from every head bank
      for (int g = 1; g <= 16; g++) begin
        entries = '{g - 1};
        targets = '{target_of(g - 1, (g - 1) % 8)};
        build_group(g, entries, targets);
        write_head('h100 + g, head_value(1, g - 1));
        write_head('h200 + g, head_value(1, g - 1));
        write_head('h300 + g, head_value(1, g - 1));
      end
      // a long chain of single targets
      entries.delete();
      targets.delete();
      for (int i = 0; i < 32; i++) begin
        entries.push_back(16 + i);
        targets.push_back(target_of((i * 7) % 16, i % 8));
        targets.push_back(-1);
        targets.push_back(-1);
      end
      build_group(20, entries, targets);
      // 24 copies each: a head read and eight chain reads
      for (int g = 30; g < 34; g++) begin
        entries.delete();
        targets.delete();
        for (int i = 0; i < 8; i++) entries.push_back(48 + 8 * (g - 30) + i);
        for (int k = 0; k < 24; k++) targets.push_back(target_of((k + 5 * (g - 30)) % 16, (3 * k + g) % 8));
        build_group(g, entries, targets);
      end
      write_head(40, head_value(0, 3));
      build_group(41, '{90}, '{target_of(0, 1), target_of(1, 1), target_of(2, 1)});
      build_group(42, '{91}, '{target_of(3, 2), target_of(3, 2), target_of(7, 1)});
      write_chain(100, chain_value(target_of(5, 2), -1, -1, 100, 0));
      write_head(50, head_value(1, 100));
      write_chain(101, chain_value(target_of(8, 0), target_of(9, 3), target_of(10, 6), 102, 0));
      write_chain(102, chain_value(-1, target_of(11, 4), target_of(8, 5), 101, 0));
      write_head(51, head_value(1, 101));
      // group 60 moves from chain 110 to chain 120 in mid-traffic
      build_group(60, '{110, 111}, '{target_of(4, 0), target_of(5, 1), target_of(6, 2), target_of(13, 3), target_of(14, 4), -1});
      build_group(61, '{120, 121}, '{target_of(0, 5), target_of(1, 6), target_of(2, 7), target_of(9, 0), target_of(10, 1), -1});
      end_config_burst(0);

      set_ready_all(READY_ALWAYS);

      // isolated descriptors, most of them three copies into partition 0
      for (int i = 0; i < 30; i++) begin
        void'(send_multicast(i % 3 == 2 ? 1 + (i % 16) : 41, random_length(), 40));
      end
      wait_fabric_idle();
      wait_cycles(60);

      // one-target groups at full rate
      for (int i = 0; i < 200; i++) begin
        int group;
        group = random_range(1, 16) + 'h100 * random_range(0, 3);
        void'(send_multicast(group, random_length()));
      end
      wait_fabric_idle();

      // 24-copy groups at full rate, first within mfc_xoff, then flooding the replication queue
      for (int i = 0; i < 60; i++) void'(send_multicast(30 + i % 4, random_length()));
      wait_fabric_idle();
      honor_xoff = 0;
      fabric_ready_low_seen = 0;
      for (int i = 0; i < 90; i++) void'(send_multicast(30 + i % 4, random_length()));
      wait_fabric_idle();
      if (!fabric_ready_low_seen) fail("fab_ready never fell while 24-copy descriptors flooded the replication queue");
      honor_xoff = 1;

      // long chain, invalid head, repeated target, loops cut at 256 entries
      for (int i = 0; i < 5; i++) void'(send_multicast(20, random_length()));
      for (int i = 0; i < 3; i++) void'(send_multicast(40, random_length()));
      for (int i = 0; i < 520; i++) void'(send_multicast(40, 64));
      for (int i = 0; i < 4; i++) void'(send_multicast(42, random_length()));
      void'(send_multicast(50, random_length()));
      void'(send_multicast(51, random_length()));
      for (int i = 0; i < 20; i++) void'(send_random_unicast(16'hFFFF, 2));
      wait_fabric_idle();
      wait_walks_complete();

      // head change in mid-traffic: group 60 moves to chain 120 while its descriptors are queued
      for (int i = 0; i < 40; i++) begin
        void'(send_multicast(60, random_length(), 1));
        if (i % 3 == 0) void'(send_random_unicast(16'hFFFF));
      end
      write_head(60, head_value(1, 120));
      mark_number = config_read('h0035);
      for (int i = 0; i < 60; i++) begin
        void'(send_multicast(60, random_length(), 1));
        if (i % 3 == 0) void'(send_random_unicast(16'hFFFF));
      end
      wait_reads_done();
      mark = read_results[mark_number];
      begin
        logic [31:0] walks;
        int guard;
        guard = 0;
        do begin
          read_register('h0032, walks);
          guard++;
          if (guard > 500) begin
            fail("walks_completed never reached head_write_mark after the head change");
            finish_run();
          end
        end while ($signed(walks - mark) < 0);
      end
      // old chain entries reused for another group once the walks before the change are done
      write_chain(110, chain_value(target_of(15, 7), target_of(12, 6), -1, 111, 0));
      write_chain(111, chain_value(target_of(3, 3), -1, -1, 0, 1));
      write_head(62, head_value(1, 110));
      for (int i = 0; i < 30; i++) begin
        void'(send_multicast(i % 2 == 0 ? 60 : 62, random_length(), 2));
      end
      wait_fabric_idle();
      case_head_change();
      case_threshold_floor();
      case_mark_edge();
      case_xoff_margin();
      drain_and_check();
    endtask

    // CONFIGURATION ACCESS
    // Each port backlogs one DWRR class whose quantum is well below every length. The class runs
    // out with two grants in flight, so their charges land in refill cycles, and the grant edges
    // that follow rest on the sum of deficit, quantum and negated length. Every partition is
    // predicted, and the quanta change from round to round.
    task case_refill_charge();
      begin_case("refill_charge");
      prime_partitions();
      for (int round = 0; round < 6; round++) begin
        begin_config_burst();
        for (int port = 0; port < PORTS; port++) begin
          wait_port_quiet(port);
          config_write(partition_address(port / PORTS_PER_PARTITION, 'h20 + (port % PORTS_PER_PARTITION) * CLASSES + 1),
                       32'(random_range(64, 255)));
        end
        end_config_burst(1);
        set_ready_all(READY_NEVER);
        for (int i = 0; i < 36; i++) begin
          for (int port = 0; port < PORTS; port++) void'(send_unicast(port, 1, random_range(256, 1023)));
        end
        wait_fabric_idle();
        wait_cycles(20);
        set_ready_all(READY_ALWAYS);
        wait_traffic_drained(4000);
      end
      begin_config_burst();
      for (int port = 0; port < PORTS; port++) begin
        config_write(partition_address(port / PORTS_PER_PARTITION, 'h20 + (port % PORTS_PER_PARTITION) * CLASSES + 1), 32'd512);
      end
      end_config_burst(1);
      end_case();
    endtask

    task test_config();
      int unmapped[$];
      int groups[$];
      int indices[$];
      int quanta[CLASSES];
      logic [31:0] value;

      case_refill_charge();
      models[3].exact = 0;
      expect_fabric_ready = 0;
      begin_config_burst();
      for (int k = 0; k < 4; k++) begin
        build_group(900 + k, '{200 + k}, '{target_of(12 + k, k), target_of(12 + (k + 1) % 4, 7 - k), -1});
      end
      end_config_burst(0);
      prime_partitions();

      // reset values
      begin_config_burst();
      read_all_registers();
      end_config_burst(0);

      background_ports = 16'hFFFF;
      background_groups = '{900, 901, 902, 903};
      start_background();

      // top registers in mid-traffic
      for (int address = 0; address < 'h50; address++) begin
        if (address < 'h38 || address >= 'h40) begin
          config_write(address, 32'(next_random()));
          void'(config_read(address));
        end
      end
      // xoff thresholds that let multicast in, and multicast thresholds within the shares
      config_write('h30, 32'd40);
      config_write('h31, 32'd32);
      for (int x = 0; x < PORTS; x++) config_write('h40 + x, 32'd22);
      void'(config_read('h30));
      void'(config_read('h31));
      void'(config_read('h4C));
      wait_reads_done();

      // addresses that hold nothing read as zero and keep no write
      unmapped = '{'h0038, 'h003F, 'h0050, 'h0080, 'h00FF, 'h0100, 'h0400, 'h07FF, 'h1200, 'h1800, 'h1FFF, 'h200C,
                   'h201F, 'h2049, 'h2054, 'h205F, 'h2080, 'h20FF, 'h214F, 'h22A0, 'h23FF, 'h2400, 'h3000, 'h4000,
                   'h4010, 'h4800, 'h5000, 'h6000, 'h6030, 'h8000, 'h8031, 'hA010, 'hC800, 'hFFFF};
      foreach (unmapped[i]) begin
        config_write(unmapped[i], 32'(next_random()));
        void'(config_read(unmapped[i]));
      end
      wait_reads_done();

      // partition registers, each partition with its ports quiet
      for (int p = 0; p < PARTITIONS; p++) begin
        quiet_partition(p);
        for (int r = 0; r < 'h100; r++) begin
          if (r < 'h0D || r == 'h1F || (r >= 'h20 && r < 'h4A) || (r >= 'h50 && r < 'h55) || r == 'h5F ||
              (r >= 'h60 && r < 'h81) || r == 'hFF) begin
            config_write(partition_address(p, r), 32'(next_random()));
            void'(config_read(partition_address(p, r)));
          end
        end
        wait_reads_done();
        for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
          for (int c = 0; c < CLASSES; c++) quanta[c] = random_range(128, 4096);
          configure_port(p * PORTS_PER_PARTITION + x, random_range(16, 128), 8'(next_random()), quanta);
        end
        for (int r = 0; r < 'h40; r++) begin
          if (r < 'h0C || r >= 'h20) void'(config_read(partition_address(p, r)));
        end
        wait_config_settled();
        for (int x = 0; x < PORTS_PER_PARTITION; x++) background_ports[p * PORTS_PER_PARTITION + x] = 1'b1;
      end

      // both tables at every address bit, away from the entries the background walks use
      groups = '{0, 1023};
      indices = '{0, 255};
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        groups.push_back(1 << bit_index);
        groups.push_back(1023 - (1 << bit_index));
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if ((1 << bit_index) != 200) indices.push_back(1 << bit_index);
        indices.push_back(255 - (1 << bit_index));
      end
      foreach (groups[i]) write_head(groups[i], 64'(next_random()));
      foreach (indices[i]) write_chain(indices[i], 64'(next_random()));
      foreach (groups[i]) begin
        void'(config_read('h0800 + 2 * groups[i]));
        void'(config_read('h0801 + 2 * groups[i]));
      end
      foreach (indices[i]) begin
        void'(config_read('h1000 + 2 * indices[i]));
        void'(config_read('h1001 + 2 * indices[i]));
      end
      wait_reads_done();

      // one staging register for both tables
      config_write('h0800 + 2 * 5, 32'(next_random()));
      config_write('h1001 + 2 * 7, 32'(next_random()));
      config_write('h1001 + 2 * 9, 32'(next_random()));
      config_write('h1001 + 2 * 9, 32'(next_random()));
      config_write('h1000 + 2 * 11, 32'(next_random()));
      config_write('h1000 + 2 * 13, 32'(next_random()));
      config_write('h0801 + 2 * 6, 32'(next_random()));
      void'(config_read('h0800 + 2 * 5));
      void'(config_read('h0801 + 2 * 5));
      void'(config_read('h0800 + 2 * 6));
      void'(config_read('h0801 + 2 * 6));
      for (int index = 7; index <= 13; index += 2) begin
        void'(config_read('h1000 + 2 * index));
        void'(config_read('h1001 + 2 * index));
      end
      wait_reads_done();

      // reads and writes back to back, waiting in the fabric skid
      stop_background();
      begin_config_burst();
      fabric_ready_low_seen = 0;
      for (int i = 0; i < 64; i++) begin
        int address;
        case (i % 4)
          0: address = random_range(0, 'h4F);
          1: address = partition_address(random_range(0, 3), random_range(0, 'h7F));
          2: address = 'h1000 + random_range(0, 'h1FF);
          default: address = random_range(0, 'hFFFF);
        endcase
        if (i % 8 == 5) config_write(random_range(0, 'h2F), 32'(next_random()));
        void'(config_read(address));
      end
      wait_fabric_idle();
      wait_reads_done();
      if (!fabric_ready_low_seen) fail("fab_ready never fell while configuration words waited in the fabric skid");
      // configuration words interleaved with descriptors for the partition that is not predicted
      for (int i = 0; i < 24; i++) begin
        void'(config_read(random_range(0, 'h33)));
        if (i % 2 == 0) void'(send_unicast(12 + i % 4, random_range(0, 7), random_length()));
        else void'(send_multicast(900 + i % 4, random_length()));
      end
      end_config_burst(0);

      // traffic with the new settings and reads of the counters
      start_background();
      for (int i = 0; i < 40; i++) begin
        int p;
        p = random_range(0, 3);
        case (i % 4)
          0: void'(config_read(partition_address(p, 'h40 + random_range(0, 3))));
          1: void'(config_read(partition_address(p, 'h44 + random_range(0, 3))));
          2: void'(config_read(partition_address(p, 'h48)));
          default: void'(config_read(partition_address(p, 'h60 + random_range(0, 31))));
        endcase
        wait_cycles(30);
      end
      stop_background();

      // defaults back, then every register read once more
      for (int port = 0; port < PORTS; port++) restore_port_defaults(port);
      begin_config_burst();
      for (int x = 0; x < PORTS; x++) begin
        config_write(x, 32'd37);
        config_write('h10 + x, 32'd8);
        config_write('h20 + x, 32'd40);
        config_write('h40 + x, 32'd22);
        config_write(partition_address(x / PORTS_PER_PARTITION, 'h08 + x % PORTS_PER_PARTITION), 32'd22);
      end
      config_write('h30, 32'd48);
      config_write('h31, 32'd32);
      read_all_registers();
      end_config_burst(0);
      drain_and_check();
    endtask

    // CREDITS AND FLOW CONTROL
    function bit expected_xoff_from_stores();
      for (int p = 0; p < PARTITIONS; p++) begin
        if (models[p].free_slots() < int'(registers.xoff_free_threshold)) return 1;
      end
      return 0;
    endfunction

    // mfc_xoff must settle to the value that the bench expects from the stores alone.
    task check_xoff_settled(bit expected, string situation);
      wait_cycles(10);
      if (edge_count - xoff_stable_since < 6 || xoff_sampled != expected) begin
        fail($sformatf("mfc_xoff %b, expected %b settled, %s", xoff_sampled, expected, situation));
      end
    endtask

    // Core reset between steps. The fabric discards its credits, every setting returns to its
    // reset value, and every port holds a credit before the partitions are primed, so that no
    // port has seen a descriptor without one.
    task restart_core();
      longint sample_edge;
      longint release_edge;
      wait_fabric_idle();
      core_reset_assert(sample_edge);
      wait_cycles(4);
      core_reset_release(release_edge);
      while (edge_count < release_edge + 4) @(negedge pins.clk);
      wait_credits_held(16'hFFFF, 1, 400);
      prime_partitions();
    endtask

    task wait_credits_held(logic [15:0] ports, int count, int limit);
      int guard;
      bit short;
      guard = 0;
      do begin
        short = 0;
        for (int x = 0; x < PORTS; x++) begin
          if (ports[x] && credits_held[x] < count) short = 1;
        end
        if (short) @(negedge pins.clk);
        guard++;
        if (guard > limit) begin
          fail($sformatf("the fabric holds fewer than %0d credits for one of the ports %h after %0d cycles", count, ports,
                         limit));
          return;
        end
      end while (short);
    endtask

    // Sends every credit that the fabric holds for the port, back to back.
    function int spend_all(int port, int class_id);
      int count;
      count = int'(credits_held[port]);
      for (int i = 0; i < count; i++) begin
        void'(send_credited(port, class_id >= 0 ? class_id : known_class(port, 0)));
      end
      return count;
    endfunction

    // Credits outstanding at the block and unicast queued at the port, for a clean predicted port.
    function longint credit_sum(int port);
      return credit_floor[port] + longint'(models[port / PORTS_PER_PARTITION].occupancy[port % PORTS_PER_PARTITION]);
    endfunction

    // DIRECTED CASES
    int case_failures_before = 0;
    string case_name = "";

    task begin_case(string name);
      case_name = name;
      case_failures_before = failures;
      note($sformatf("case %s begins", name));
    endtask

    task end_case();
      if (failures == case_failures_before) $display("CASE %s PASS", case_name);
      else $display("CASE %s FAIL: %0d failures", case_name, failures - case_failures_before);
    endtask

    // The fabric keeps every credit for 10 us while the ports are idle, so each port's credits stop
    // at its fill threshold. It then spends them back to back into port 0, which sends one
    // descriptor in 20 cycles, and port 1, which sends none, and afterwards spends each credit as
    // it arrives. No descriptor may be dropped.
    task case_credit_hold();
      int hold_cycles;
      begin_case("credit_hold");
      hold_cycles = int'(10000.0 / period_ns);
      wait_cycles(hold_cycles);
      for (int x = 0; x < PORTS; x++) begin
        if (credits_held[x] != longint'(registers.fill_threshold[x])) begin
          fail($sformatf("port %0d: the fabric holds %0d credits after 10 us, its fill threshold is %0d", x, credits_held[x],
                         registers.fill_threshold[x]));
        end
      end
      prime_partitions();
      wait_cycles(200);
      ready_mode[0] = READY_PULSE;
      ready_period[0] = 20;
      ready_mode[1] = READY_NEVER;
      note($sformatf("the fabric spends %0d credits for port 0 and %0d for port 1", credits_held[0], credits_held[1]));
      void'(spend_all(0, -1));
      void'(spend_all(1, -1));
      spend_auto[0] = 1;
      spend_auto[1] = 1;
      wait_fabric_idle();
      wait_cycles(2000);
      spend_auto[0] = 0;
      spend_auto[1] = 0;
      wait_fabric_idle();
      wait_cycles(40);
      if (credit_sum(1) != longint'(registers.fill_threshold[1])) begin
        fail($sformatf("port 1 stopped: %0d credits outstanding and %0d unicast queued, expected its fill threshold %0d",
                       credit_floor[1], models[0].occupancy[1], registers.fill_threshold[1]));
      end
      for (int x = 0; x < 2; x++) begin
        if (!credit_clean[x]) fail($sformatf("bench: port %0d was sent a descriptor without a credit", x));
        if (models[0].drops[x] != 0) fail($sformatf("port %0d dropped %0d credited descriptors", x, models[0].drops[x]));
        void'(config_read_expect(partition_address(0, 'h40 + x), 32'd0));
      end
      ready_mode[0] = READY_ALWAYS;
      ready_mode[1] = READY_ALWAYS;
      wait_traffic_drained(4000);
      wait_reads_done();
      end_case();
    endtask

    task test_credit();
      logic [15:0] filled_ports;
      logic [31:0] level;
      longint words_before[PORTS];
      int quanta[CLASSES];
      int fill_serials[$];

      case_credit_hold();

      // rate: credits per port over a window, with fill thresholds that no port reaches in it
      restart_core();
      begin_config_burst();
      for (int x = 0; x < PORTS; x++) begin
        config_write(x, 32'(20 + 9 * x));
        config_write('h20 + x, 32'd511);
      end
      end_config_burst(1);
      wait_cycles(60);
      check_credit_window(1600, 16'hFFFF);

      // every bucket saturated: one credit word per cycle in port order, each of the port's burst
      restart_core();
      begin_config_burst();
      for (int x = 0; x < PORTS; x++) begin
        config_write(x, 32'hFFFF);
        config_write('h10 + x, x < 15 ? 32'(x + 1) : 32'd255);
        config_write('h20 + x, 32'd511);
      end
      end_config_burst(1);
      wait_cycles(60);
      credit_log_edge.delete();
      credit_log_port.delete();
      credit_log_count.delete();
      response_log_edge.delete();
      credit_log_enable = 1;
      wait_cycles(100);
      for (int i = 0; i < 3; i++) begin
        void'(config_read('h0010 + i));
        wait_reads_done();
        wait_cycles(7);
      end
      wait_cycles(70);
      credit_log_enable = 0;
      if (credit_log_edge.size() + response_log_edge.size() < 190 || response_log_edge.size() != 3) begin
        fail($sformatf("%0d credit words and %0d read responses in 200 saturated cycles", credit_log_edge.size(),
                       response_log_edge.size()));
      end
      for (int i = 0; i < credit_log_edge.size(); i++) begin
        int expected_count;
        expected_count = credit_log_port[i] < 14 ? credit_log_port[i] + 1 : 15;
        if (credit_log_count[i] != expected_count) begin
          fail($sformatf("saturated port %0d sent count %0d, expected %0d", credit_log_port[i], credit_log_count[i],
                         expected_count));
        end
        // a read response takes its cycle from the credits and leaves the round robin where it was
        if (i > 0 && (credit_log_edge[i] != credit_log_edge[i - 1] + 1 +
                                            responses_between(credit_log_edge[i - 1], credit_log_edge[i]) ||
                      credit_log_port[i] != (credit_log_port[i - 1] + 1) % PORTS)) begin
          fail($sformatf("credit for port %0d at edge %0d follows port %0d at edge %0d, not in round-robin order",
                         credit_log_port[i], credit_log_edge[i], credit_log_port[i - 1], credit_log_edge[i - 1]));
        end
      end

      // fill threshold: a port holding unicast at or above it gets no credit, and once it drains
      // the first credit carries the whole burst
      restart_core();
      filled_ports = 16'h1842;
      begin_config_burst();
      for (int x = 0; x < PORTS; x++) begin
        config_write(x, 32'd200);
        config_write('h10 + x, 32'd8);
        config_write('h20 + x, filled_ports[x] ? 32'd12 : 32'd511);
      end
      end_config_burst(1);
      for (int x = 0; x < PORTS; x++) begin
        if (filled_ports[x]) begin
          ready_mode[x] = READY_NEVER;
          for (int i = 0; i < 20; i++) void'(send_unicast(x, known_class(x, 0), random_length()));
        end
      end
      wait_fabric_idle();
      wait_cycles(20);
      for (int x = 0; x < PORTS; x++) words_before[x] = credit_words[x];
      wait_cycles(300);
      for (int x = 0; x < PORTS; x++) begin
        if (filled_ports[x] && credit_words[x] != words_before[x]) begin
          fail($sformatf("port %0d got %0d credits while its occupancy stood above its fill threshold", x,
                         credit_words[x] - words_before[x]));
        end
        if (!filled_ports[x] && credit_words[x] == words_before[x]) fail($sformatf("port %0d got no credit", x));
      end
      // The gate opens at once when the threshold rises above the queued descriptors. A port that
      // drains instead gets credits as its occupancy falls, each no larger than the room.
      for (int x = 0; x < PORTS; x++) words_before[x] = credit_words[x];
      credit_log_edge.delete();
      credit_log_port.delete();
      credit_log_count.delete();
      credit_log_enable = 1;
      begin_config_burst();
      for (int x = 0; x < PORTS; x++) begin
        if (filled_ports[x]) config_write('h20 + x, 32'd511);
      end
      end_config_burst(1);
      wait_cycles(40);
      credit_log_enable = 0;
      for (int x = 0; x < PORTS; x++) begin
        if (filled_ports[x]) ready_mode[x] = READY_ALWAYS;
      end
      for (int x = 0; x < PORTS; x++) begin
        if (filled_ports[x]) begin
          int first;
          first = -1;
          foreach (credit_log_port[i]) begin
            if (first < 0 && credit_log_port[i] == x) first = credit_log_count[i];
          end
          if (first != 8) begin
            fail($sformatf("port %0d: first credit after its fill dropped carried %0d, expected the burst of 8", x, first));
          end
        end
      end

      // the gate compares credits outstanding plus queued unicast with the threshold exactly, and
      // a credit carries no more than the room left below it
      begin_config_burst();
      config_write(9, 32'hFFFF);
      config_write('h10 + 9, 32'd2);
      config_write('h20 + 9, 32'd6);
      end_config_burst(1);
      void'(spend_all(9, -1));
      wait_traffic_drained(2000);
      ready_mode[9] = READY_NEVER;
      wait_cycles(40);
      if (credit_sum(9) != 6) fail($sformatf("port 9 idle with fill threshold 6 has %0d credits outstanding", credit_sum(9)));
      for (int i = 0; i < TX_CREDITS; i++) void'(send_credited(9, known_class(9, 0)));
      wait_fabric_idle();
      wait_cycles(40);
      for (int held = 1; held <= 6; held++) begin
        void'(send_credited(9, known_class(9, 0)));
        wait_fabric_idle();
        wait_cycles(20);
        words_before[9] = credit_words[9];
        wait_cycles(40);
        if (models[2].occupancy[1] != held) begin
          fail($sformatf("bench: port 9 holds %0d, expected %0d", models[2].occupancy[1], held));
        end
        if (credit_words[9] != words_before[9] || credit_sum(9) != 6) begin
          fail($sformatf("port 9 with %0d queued and fill threshold 6: %0d credits in 40 cycles, %0d outstanding", held,
                         credit_words[9] - words_before[9], credit_floor[9]));
        end
      end
      credit_log_edge.delete();
      credit_log_port.delete();
      credit_log_count.delete();
      credit_log_enable = 1;
      for (int pulse = 0; pulse < 2; pulse++) begin
        pulse_ready(9);
        wait_cycles(40);
      end
      begin_config_burst();
      config_write('h20 + 9, 32'd9);
      end_config_burst(1);
      wait_cycles(40);
      credit_log_enable = 0;
      begin
        int counts[$];
        foreach (credit_log_port[i]) begin
          if (credit_log_port[i] == 9) counts.push_back(credit_log_count[i]);
        end
        if (counts.size() < 3 || counts[0] != 1 || counts[1] != 1 || counts[2] != 2) begin
          fail($sformatf("port 9: credits %p after two transfers and a threshold raised by 3, expected 1, 1, 2 and 1",
                         counts));
        end
      end
      if (credit_sum(9) != 9) fail($sformatf("port 9 with fill threshold 9 has %0d credits outstanding and queued", credit_sum(9)));
      ready_mode[9] = READY_ALWAYS;
      void'(spend_all(9, -1));
      wait_traffic_drained(2000);

      // mfc_xoff from a partition's free store slots
      begin_config_burst();
      for (int x = 0; x < PORTS; x++) begin
        config_write(x, 32'd37);
        config_write('h10 + x, 32'd8);
        config_write('h20 + x, 32'd40);
      end
      end_config_burst(1);
      wait_traffic_drained(4000);
      check_xoff_settled(0, "with every store empty");
      for (int x = 4; x < 8; x++) begin
        current_quanta(x, quanta);
        configure_port(x, 256, registers.strict_mask[1][x - 4], quanta);
      end
      wait_config_settled();
      set_ready_partition(1, READY_NEVER);
      while (models[1].free_slots() + models[1].arrivals.size() > 0 && fabric_items.size() < 300 &&
             models[1].free_slots() - fill_serials.size() > 40) begin
        fill_serials.push_back(send_unicast(4 + fill_serials.size() % 4, 0, 64));
      end
      wait_fabric_idle();
      wait_cycles(10);
      for (int step_index = 0; step_index < 12; step_index++) begin
        check_xoff_settled(expected_xoff_from_stores(), $sformatf("partition 1 has %0d free slots", models[1].free_slots()));
        void'(send_unicast(4 + step_index % 4, 0, 64));
        wait_fabric_idle();
      end
      begin_config_burst();
      config_write('h31, 32'd257);
      end_config_burst(1);
      check_xoff_settled(1, "with the free threshold above the store");
      begin_config_burst();
      config_write('h31, 32'd0);
      end_config_burst(1);
      check_xoff_settled(0, "with a free threshold of 0");
      begin_config_burst();
      config_write('h31, 32'd32);
      end_config_burst(1);
      set_ready_partition(1, READY_ALWAYS);
      wait_traffic_drained(4000);
      check_xoff_settled(0, "after partition 1 drained");
      for (int x = 4; x < 8; x++) begin
        current_quanta(x, quanta);
        configure_port(x, 64, registers.strict_mask[1][x - 4], quanta);
      end
      wait_config_settled();

      // mfc_xoff from the replication level, while a 256-entry walk keeps the queue standing
      models[3].exact = 0;
      expect_fabric_ready = 0;
      begin_config_burst();
      write_chain(130, chain_value(target_of(15, 0), -1, -1, 130, 0));
      write_head(70, head_value(1, 130));
      build_group(71, '{131}, '{target_of(14, 1), -1, -1});
      config_write('h30, 32'd4);
      end_config_burst(0);
      void'(send_multicast(70, 64));
      void'(send_multicast(70, 64));
      wait_fabric_idle();
      wait_cycles(30);
      for (int step_index = 0; step_index < 6; step_index++) begin
        void'(send_multicast(71, 64));
        wait_fabric_idle();
        wait_cycles(8);
        read_register('h0033, level);
        check_xoff_settled(level >= 4, $sformatf("with %0d descriptors in the replication queue", level));
      end
      begin_config_burst();
      config_write('h30, 32'd0);
      end_config_burst(0);
      check_xoff_settled(1, "with a replication threshold of 0");
      begin_config_burst();
      config_write('h30, 32'd48);
      end_config_burst(0);
      wait_walks_complete();
      check_xoff_settled(0, "after the replication queue emptied");
      drain_and_check();
    endtask

    // DROPS
    // Port 0 stops while 32 descriptors, each with three copies for it in three classes, wait in
    // the replication queue. The walker must hold them back, mfc_xoff must rise, and the unicast
    // that the fabric then sends on its credits must find room. Nothing may be dropped, and once
    // tx_ready rises every queue drains in order.
    task case_multicast_space();
      int quanta[CLASSES];
      int unicast_count;
      longint walks_number;
      longint level_number;
      longint occupancy_number;
      begin_case("multicast_space");
      models[0].exact = 0;
      loose_credit_check[0] = 1;
      default_quanta(quanta);
      begin_config_burst();
      build_group(400, '{170}, '{target_of(0, 1), target_of(0, 2), target_of(0, 3)});
      configure_port(0, 40, 8'hFF, quanta);
      config_write('h0000, 32'd256);
      config_write('h0030, 32'd16);
      end_config_burst(1);
      prime_partitions();
      ready_mode[0] = READY_NEVER;
      wait_credits_held(16'h0001, int'(registers.fill_threshold[0]), 2000);

      honor_xoff = 0;
      for (int i = 0; i < 32; i++) void'(send_multicast(400, random_length()));
      wait_fabric_idle();
      honor_xoff = 1;
      wait_cycles(60);
      walks_number = config_read('h0032);
      level_number = config_read('h0033);
      wait_reads_done();
      if (read_results[walks_number] >= 32 || read_results[level_number] < 16) begin
        fail($sformatf("port 0 stopped: %0d of 32 walks ended and %0d descriptors wait, expected the walker to wait",
                       read_results[walks_number], read_results[level_number]));
      end
      if (!xoff_sampled) fail("mfc_xoff low while the walker waits for port 0");

      unicast_count = spend_all(0, -1);
      note($sformatf("the fabric spends %0d credits for port 0", unicast_count));
      wait_fabric_idle();
      wait_cycles(40);
      void'(config_read_expect(partition_address(0, 'h40), 32'd0));
      void'(config_read_expect(partition_address(0, 'h44), 32'(unicast_count)));
      occupancy_number = config_read(partition_address(0, 'h50));
      walks_number = config_read('h0032);
      wait_reads_done();
      if (read_results[occupancy_number] > 32'(registers.multicast_share[0][0])) begin
        fail($sformatf("port 0 holds %0d multicast copies, above its multicast share", read_results[occupancy_number]));
      end
      if (read_results[walks_number] >= 32) fail("the walker went on while port 0 had no room");
      if (!xoff_sampled) fail("mfc_xoff fell while the walker still waits for port 0");

      ready_mode[0] = READY_ALWAYS;
      wait_walks_complete();
      wait_traffic_drained(8000);
      if (board.delivered[0] != board.expected[0]) begin
        fail($sformatf("port 0 sent %0d of %0d descriptors and copies", board.delivered[0], board.expected[0]));
      end
      void'(config_read_expect(partition_address(0, 'h40), 32'd0));
      begin_config_burst();
      config_write('h0000, 32'd37);
      config_write('h0030, 32'd48);
      end_config_burst(1);
      loose_credit_check[0] = 0;
      models[0].resume_exact(edge_count);
      end_case();
    endtask

    task test_drops();
      int quanta[CLASSES];
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      longint drops_numbers[PORTS_PER_PARTITION];
      case_multicast_space();
      prime_partitions();

      // a port at its share
      current_quanta(2, quanta);
      configure_port(2, 10, 8'h00, quanta);
      current_quanta(5, quanta);
      configure_port(5, 0, 8'h00, quanta);
      current_quanta(9, quanta);
      configure_port(9, 3, 8'h00, quanta);
      current_quanta(13, quanta);
      configure_port(13, 1, 8'h10, quanta);
      wait_config_settled();
      ready_mode[2] = READY_NEVER;
      ready_mode[13] = READY_PULSE;
      ready_period[13] = 5;
      for (int i = 0; i < 30; i++) begin
        void'(send_unicast(2, known_class(2, 0), random_length()));
        void'(send_unicast(3, known_class(3, 0), random_length()));
        void'(send_unicast(5, known_class(5, 0), random_length()));
      end
      for (int burst = 0; burst < 6; burst++) begin
        for (int i = 0; i < 8; i++) begin
          void'(send_unicast(9, known_class(9, 0), random_length()));
          void'(send_unicast(13, known_class(13, 0), random_length()));
        end
        push_idle(burst * 3);
      end
      wait_fabric_idle();
      wait_cycles(40);
      for (int x = 0; x < 4; x++) begin
        void'(config_read(partition_address(0, 'h40 + x)));
        void'(config_read(partition_address(1, 'h40 + x)));
        void'(config_read(partition_address(2, 'h40 + x)));
      end
      wait_reads_done();
      ready_mode[2] = READY_ALWAYS;

      // every port drops a different number, so that every counter bit below 32 counts
      for (int port = 0; port < PORTS; port++) begin
        current_quanta(port, quanta);
        configure_port(port, 2, registers.strict_mask[port / PORTS_PER_PARTITION][port % PORTS_PER_PARTITION], quanta);
      end
      wait_config_settled();
      set_ready_all(READY_NEVER);
      for (int round = 0; round < 31; round++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (round < TX_CREDITS + 2 + 4 + port) void'(send_unicast(port, known_class(port, 0), random_length()));
        end
      end
      wait_fabric_idle();
      wait_cycles(20);
      for (int port = 0; port < PORTS; port++) begin
        void'(config_read(partition_address(port / PORTS_PER_PARTITION, 'h40 + port % PORTS_PER_PARTITION)));
      end
      wait_reads_done();
      set_ready_all(READY_ALWAYS);
      wait_traffic_drained(4000);
      for (int port = 0; port < PORTS; port++) begin
        current_quanta(port, quanta);
        configure_port(port, port == 2 ? 10 : (port == 5 ? 0 : (port == 9 ? 3 : (port == 13 ? 1 : 64))),
                       registers.strict_mask[port / PORTS_PER_PARTITION][port % PORTS_PER_PARTITION], quanta);
      end
      wait_config_settled();

      // a share lowered below what the port holds: admitted descriptors stay, and later ones are
      // dropped until the port has drained below the new share
      ready_mode[8] = READY_NEVER;
      for (int i = 0; i < TX_CREDITS + 30; i++) void'(send_unicast(8, known_class(8, 0), random_length()));
      wait_fabric_idle();
      wait_cycles(20);
      config_write(partition_address(2, 0), 32'd20);
      wait_config_settled();
      ready_mode[8] = READY_PULSE;
      ready_period[8] = 7;
      for (int i = 0; i < 40; i++) void'(send_unicast(8, known_class(8, 0), random_length(), 3));
      wait_fabric_idle();
      ready_mode[8] = READY_ALWAYS;
      wait_traffic_drained(4000);
      void'(config_read(partition_address(2, 'h40)));

      // more than 128 descriptors of each kind at port 8
      current_quanta(8, quanta);
      configure_port(8, 200, registers.strict_mask[2][0], quanta);
      wait_config_settled();
      ready_mode[8] = READY_NEVER;
      for (int i = 0; i < TX_CREDITS + 137; i++) void'(send_unicast(8, known_class(8, 0), random_length()));
      wait_fabric_idle();
      wait_cycles(20);
      void'(config_read(partition_address(2, 'h44)));
      wait_reads_done();
      ready_mode[8] = READY_ALWAYS;
      wait_traffic_drained(4000);
      models[2].exact = 0;
      begin_config_burst();
      build_group(81, '{141}, '{target_of(8, 1), target_of(8, 2), target_of(8, 3)});
      config_write(partition_address(2, 'h08), 32'd200);
      config_write('h0048, 32'd200);
      end_config_burst(1);
      ready_mode[8] = READY_NEVER;
      for (int i = 0; i < 50; i++) void'(send_multicast(81, random_length()));
      wait_fabric_idle();
      wait_walks_complete();
      wait_cycles(20);
      begin_config_burst();
      void'(config_read_expect(partition_address(2, 'h50), 32'(3 * 50 - TX_CREDITS)));
      end_config_burst(1);
      // the multicast share lowered below the copies held: the port sends one in 8 cycles while
      // new copies arrive, and it stays above the share, so every new copy is dropped
      begin
        longint transfers_before;
        read_register(partition_address(2, 'h40), drops_before);
        begin_config_burst();
        config_write(partition_address(2, 'h08), 32'd138);
        end_config_burst(1);
        transfers_before = port_transfers[8];
        ready_mode[8] = READY_PULSE;
        ready_period[8] = 8;
        for (int i = 0; i < 10; i++) void'(send_multicast(81, random_length()));
        wait_fabric_idle();
        wait_cycles(40);
        ready_mode[8] = READY_NEVER;
        wait_walks_complete();
        wait_cycles(20);
        read_register(partition_address(2, 'h40), drops_after);
        if (drops_after - drops_before != 32'd30) begin
          fail($sformatf("port 8 above its lowered multicast share dropped %0d of 30 copies", drops_after - drops_before));
        end
        begin_config_burst();
        void'(config_read_expect(partition_address(2, 'h50), 32'(3 * 50 - TX_CREDITS - (port_transfers[8] - transfers_before))));
        end_config_burst(1);
      end
      ready_mode[8] = READY_ALWAYS;
      wait_traffic_drained(4000);
      begin_config_burst();
      config_write(partition_address(2, 'h08), 32'd22);
      config_write('h0048, 32'd22);
      end_config_burst(1);
      configure_port(8, 64, registers.strict_mask[2][0], quanta);
      wait_config_settled();
      models[2].drops[0] = longint'(drops_after);
      models[2].resume_exact(edge_count);
      prime_partitions();

      // a full store in partition 1
      for (int x = 4; x < 8; x++) begin
        current_quanta(x, quanta);
        configure_port(x, 256, registers.strict_mask[1][x - 4], quanta);
      end
      wait_config_settled();
      set_ready_partition(1, READY_NEVER);
      for (int i = 0; i < 300; i++) void'(send_unicast(4 + i % 4, known_class(4 + i % 4, 0), random_length()));
      wait_fabric_idle();
      wait_cycles(20);
      if (models[1].free_slots() != 0) fail($sformatf("bench: partition 1 store not full (%0d free)", models[1].free_slots()));
      void'(config_read(partition_address(1, 'h48)));
      for (int x = 0; x < 4; x++) void'(config_read(partition_address(1, 'h40 + x)));
      wait_reads_done();
      // drain while the fabric keeps offering descriptors to the full store
      set_ready_partition(1, READY_RANDOM);
      for (int i = 0; i < 400; i++) void'(send_unicast(4 + random_range(0, 3), known_class(4, 0) >= 0 ? 0 : 0, random_length()));
      wait_fabric_idle();
      set_ready_partition(1, READY_ALWAYS);
      wait_traffic_drained(4000);

      // multicast copies dropped at a share. Each stopped port admits its share and the three
      // that its transmit credits take out, and drops the other 23 of its 30 copies.
      models[3].exact = 0;
      expect_fabric_ready = 0;
      begin_config_burst();
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        build_group(80 + 2 * x, '{140 + 2 * x}, '{target_of(12 + x, 0), target_of(12 + x, 1), target_of(12 + x, 2)});
        config_write(partition_address(3, 'h08 + x), 32'd4);
        drops_numbers[x] = config_read(partition_address(3, 'h40 + x));
      end
      end_config_burst(0);
      set_ready_partition(3, READY_NEVER);
      for (int i = 0; i < 10 * PORTS_PER_PARTITION; i++) void'(send_multicast(80 + 2 * (i % PORTS_PER_PARTITION), random_length()));
      wait_fabric_idle();
      wait_walks_complete();
      wait_cycles(20);
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        read_register(partition_address(3, 'h40 + x), drops_after);
        if (drops_after - read_results[drops_numbers[x]] != 32'd23) begin
          fail($sformatf("port %0d at its multicast share of 4 dropped %0d of 30 copies", 12 + x,
                         drops_after - read_results[drops_numbers[x]]));
        end
      end
      set_ready_partition(3, READY_ALWAYS);
      drain_and_check();
    endtask

    // CORE RESET
    // The head and chain memories power up with random contents, and a core reset leaves the
    // chain table as it was. Multicast descriptors for groups never written since the reset,
    // and table reads, arrive in the first cycles after each reset. The walker must clear every
    // head first, so that each such descriptor is dropped and counted and no copy leaves, and
    // table accesses must wait for it while register accesses go on. A written group whose chain
    // loops ends its walk at 256 entries.
    // A table read transferred at edge F, alone in the fabric receiver, reaches the memory at edge
    // max(F + 2, R + 260) after a reset released at edge R, and is answered a fixed time later.
    function void check_held_read(longint number, longint release_edge, longint table_latency);
      longint access_edge;
      access_edge = read_issue_edges[number] + 2;
      if (access_edge < release_edge + 2 + TABLE_INIT_CYCLES + 2) access_edge = release_edge + 2 + TABLE_INIT_CYCLES + 2;
      if (read_response_edges[number] != access_edge - 2 + table_latency) begin
        fail($sformatf("a head read transferred at edge %0d, %0d edges after the reset, was answered at edge %0d, expected %0d",
                       read_issue_edges[number], read_issue_edges[number] - release_edge, read_response_edges[number],
                       access_edge - 2 + table_latency));
      end
    endfunction

    task case_table_init();
      int groups[$];
      longint register_number;
      longint head_number;
      longint sample_edge;
      longint release_edge;
      longint table_latency;
      int serial;
      begin_case("table_init");
      models[3].exact = 0;
      expect_fabric_ready = 0;
      table_access_early = 1;

      // power-on
      release_edge = reset_release_edge;
      groups = '{5, 'h105, 'h205, 'h3FF};
      foreach (groups[i]) void'(send_multicast(groups[i], random_length()));
      register_number = config_read('h0031);
      head_number = config_read('h0800 + 2 * 'h205);
      wait_reads_done();
      if (read_response_edges[register_number] > read_issue_edges[register_number] + 16) begin
        fail($sformatf("a register read during the head initialisation took %0d cycles",
                       read_response_edges[register_number] - read_issue_edges[register_number]));
      end
      begin
        longint number;
        number = config_read('h0801 + 2 * 'h105);
        wait_reads_done();
        table_latency = read_response_edges[number] - read_issue_edges[number];
      end
      check_held_read(head_number, release_edge, table_latency);
      wait_walks_complete();
      begin_config_burst();
      void'(config_read_expect('h0034, 32'd4));
      void'(config_read_expect('h0036, 32'd4));
      void'(config_read_expect('h0037, 32'd0));
      end_config_burst(0);

      // a written group whose chain loops to itself
      begin_config_burst();
      write_chain(7, chain_value(target_of(12, 0), -1, -1, 7, 0));
      write_head('h207, head_value(1, 7));
      end_config_burst(0);
      void'(send_multicast('h207, random_length()));
      wait_fabric_idle();
      wait_walks_complete();
      begin_config_burst();
      void'(config_read_expect('h0036, 32'd4));
      void'(config_read_expect('h0037, 32'd1));
      end_config_burst(0);
      wait_traffic_drained(4000);

      // core reset: the loop stays in the chain table, and its group is unwritten again
      core_reset_assert(sample_edge);
      while (edge_count < sample_edge + 1) @(negedge pins.clk);
      clear_fabric_queue();
      register_number = config_read('h0010);
      head_number = config_read('h0800 + 2 * 'h207);
      serial = send_multicast('h207, random_length());
      wait_cycles(6);
      core_reset_release(release_edge);
      wait_reads_done();
      if (read_results[register_number] !== 32'd8) fail("register read after the core reset did not return the reset burst");
      if (read_issue_edges[register_number] != release_edge + 3 || read_response_edges[register_number] > release_edge + 16) begin
        fail($sformatf("a register read offered through the reset was taken at edge %0d and answered at %0d, reset left at %0d",
                       read_issue_edges[register_number], read_response_edges[register_number], release_edge));
      end
      check_held_read(head_number, release_edge, table_latency);
      wait_walks_complete();
      wait_cycles(40);
      if (!board.records.exists(serial)) fail("the multicast descriptor offered through the reset was not taken");
      else if (board.records[serial].delivered != 0) fail("a descriptor for a group unwritten since the reset was copied");
      begin_config_burst();
      void'(config_read_expect('h0032, 32'd1));
      void'(config_read_expect('h0036, 32'd1));
      void'(config_read_expect('h0037, 32'd0));
      end_config_burst(0);

      // configuration after the initialisation
      begin_config_burst();
      write_chain(8, chain_value(target_of(13, 2), target_of(12, 1), -1, 0, 1));
      write_head('h207, head_value(1, 8));
      void'(config_read('h0800 + 2 * 'h207));
      void'(config_read('h0801 + 2 * 'h207));
      void'(config_read('h0010));
      end_config_burst(0);
      for (int i = 0; i < 4; i++) void'(send_multicast('h207, random_length()));
      wait_fabric_idle();
      wait_walks_complete();
      wait_traffic_drained(4000);
      table_access_early = 0;
      end_case();
    endtask

    task test_core_reset();
      int quanta[CLASSES];
      longint sample_edge;
      longint release_edge;
      int attempt_serial;
      longint attempt_read;

      case_table_init();
      models[3].exact = 0;
      expect_fabric_ready = 0;
      begin_config_burst();
      build_group(90, '{150}, '{target_of(12, 3), target_of(13, 4), target_of(15, 5)});
      build_group(91, '{151}, '{target_of(14, 6), -1, -1});
      end_config_burst(0);

      for (int round = 0; round < 5; round++) begin
        // settings away from their reset values
        begin_config_burst();
        for (int x = 0; x < PORTS; x++) begin
          config_write(x, 32'(50 + x));
          config_write('h10 + x, 32'd10);
          config_write('h20 + x, 32'd100);
        end
        config_write('h30, 32'd40);
        config_write('h31, 32'd20);
        end_config_burst(0);
        for (int port = 0; port < PORTS; port++) begin
          for (int c = 0; c < CLASSES; c++) quanta[c] = random_range(256, 2048);
          configure_port(port, random_range(80, 120), port % 2 == 0 ? 8'h03 : 8'h00, quanta);
        end
        wait_config_settled();
        prime_partitions();

        set_ready_all(READY_RANDOM);
        for (int x = 0; x < PORTS; x++) ready_percent[x] = 70;
        for (int i = 0; i < 700; i++) begin
          if (i % 5 == 0) void'(send_multicast(90 + i % 2, random_length()));
          else void'(send_random_unicast(16'hFFFF));
          if (i % 97 == 0) void'(config_read(random_range(0, 'h33)));
        end
        wait_cycles(random_range(200, 320));

        core_reset_assert(sample_edge);
        transfer_after_release = 0;
        if (round >= 3) begin
          // partition writes in flight and configuration words waiting in the fabric skid at the reset
          config_burst = 1;
          clear_fabric_queue();
          for (int i = 0; i < 12; i++) begin
            int p;
            p = i % PARTITIONS;
            case (i / PARTITIONS)
              0: config_write(partition_address(p, random_range(0, 3)), 32'd7);
              1: config_write(partition_address(p, 4 + random_range(0, 3)), 32'hFF);
              default: config_write(partition_address(p, 'h20 + random_range(0, 31)), 32'd99);
            endcase
          end
        end
        if (round == 4) begin
          // a reset of one cycle, while the burst keeps coming
          core_reset_release(release_edge);
          while (edge_count < release_edge + 4) @(negedge pins.clk);
          wait_fabric_idle();
          config_burst = 0;
        end else begin
          while (edge_count < sample_edge + 1) @(negedge pins.clk);
          clear_fabric_queue();
          config_burst = 0;
          case (round)
            0: attempt_serial = send_unicast(2, 5, 300);
            1: attempt_read = config_read('h0010);
            2: attempt_serial = send_multicast(91, 300);
            default: attempt_serial = send_unicast(6, 1, 300);
          endcase
          wait_cycles(14);
          if (last_fabric_transfer_edge > sample_edge + 2) fail("a fabric word was taken while the core was in reset");
          core_reset_release(release_edge);
          while (edge_count < release_edge + 4) @(negedge pins.clk);
        end
        if (!transfer_after_release) begin
          fail($sformatf("the word offered through the reset was not taken at edge %0d, the first cycle after reset",
                         release_edge + 3));
        end
        wait_cycles(40);
        if (round != 1 && round != 2 && round != 4 && board.records[attempt_serial].delivered == 0) begin
          fail("the descriptor offered through the reset never left");
        end

        // time of day kept counting: credits resume at the rate, with no burst from the reset.
        // The fabric keeps them, and a port stops getting credits at its fill threshold, so this
        // is seen before the fabric sends again.
        for (int x = 0; x < PORTS; x++) last_credit_edge[x] = 0;
        wait_cycles(150);
        for (int x = 0; x < PORTS; x++) begin
          if (last_credit_edge[x] <= release_edge) begin
            fail($sformatf("port %0d got no credit in the 150 cycles after the core reset", x));
          end
        end

        // reset values, empty queues, tables kept
        set_ready_all(READY_ALWAYS);
        begin_config_burst();
        read_all_registers();
        void'(config_read_expect(partition_address(3, 'h48), 32'd256));
        for (int x = 0; x < 4; x++) begin
          void'(config_read_expect(partition_address(3, 'h40 + x), 32'd0));
          void'(config_read_expect(partition_address(3, 'h44 + x), 32'd0));
        end
        for (int a = 0; a < 2; a++) begin
          void'(config_read('h0800 + 2 * 90 + a));
          void'(config_read('h0800 + 2 * 91 + a));
          void'(config_read('h1000 + 2 * 150 + a));
          void'(config_read('h1000 + 2 * 151 + a));
        end
        // the reset cleared the heads and kept the chains
        write_head(90, head_value(1, 150));
        write_head(91, head_value(1, 151));
        end_config_burst(0);
        if (round == 2) begin
          wait_walks_complete();
          begin_config_burst();
          void'(config_read_expect('h0036, 32'd1));
          end_config_burst(0);
        end
        if (round == 1 && read_results[attempt_read] !== 32'd8) begin
          fail("read taken in the first cycle after reset did not return the reset burst");
        end
        wait_traffic_drained(8000);
        prime_partitions();
      end

      for (int i = 0; i < 400; i++) begin
        if (i % 6 == 0) void'(send_multicast(90 + i % 2, random_length()));
        else void'(send_random_unicast(16'hFFFF));
      end
      drain_and_check();
    endtask

    // TIME-OF-DAY RESET
    task tod_reset_pulse(int tod_cycles);
      longint assert_edge;
      @(negedge pins.tod_clk);
      pins.tod_rst_n = 1'b0;
      assert_edge = edge_count;
      credit_quiet_from = assert_edge + longint'($ceil(3.0 * 3.2 / period_ns)) + 4;
      credit_quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
      repeat (tod_cycles) @(negedge pins.tod_clk);
      pins.tod_rst_n = 1'b1;
      credit_quiet_to = edge_count + 4;
    endtask

    task test_tod_reset();
      begin_config_burst();
      for (int x = 0; x < PORTS; x++) config_write('h20 + x, 32'd511);
      end_config_burst(1);
      prime_partitions();
      set_ready_all(READY_RANDOM);
      for (int x = 0; x < PORTS; x++) ready_percent[x] = 60;
      background_ports = 16'hFFFF;
      background_percent = 40;
      start_background();
      wait_cycles(1200);
      tod_reset_pulse(20);
      wait_cycles(60);
      check_credit_window(1500, 16'hFFFF);
      void'(config_read('h0005));
      void'(config_read('h0021));
      void'(config_read(partition_address(1, 'h22)));
      tod_reset_pulse(1);
      wait_cycles(400);
      tod_reset_pulse(3);
      wait_cycles(60);
      check_credit_window(800, 16'hFFFF);
      stop_background();
      credit_quiet_from = -1;
      credit_quiet_to = -1;
      drain_and_check();
    endtask

    // TRANSMIT READY PATTERNS
    task test_tx_patterns();
      configure_scheduling_mix();
      prime_partitions();
      for (int phase = 0; phase < 4; phase++) begin
        for (int x = 0; x < PORTS; x++) begin
          int kind;
          kind = (x + 4 * phase) % PORTS;
          if (kind < 4) begin
            ready_mode[x] = READY_RANDOM;
            ready_percent[x] = 50;
          end else if (kind < 8) begin
            ready_mode[x] = READY_PULSE;
            ready_period[x] = 2 + kind % 4 * 2 - kind % 2;
          end else if (kind < 11) begin
            ready_mode[x] = READY_AFTER_VALID;
          end else if (kind < 13) begin
            ready_mode[x] = READY_FOLLOW_VALID;
          end else begin
            ready_mode[x] = READY_RANDOM;
            ready_percent[x] = kind == 13 ? 15 : 90;
          end
        end
        for (int i = 0; i < 800; i++) void'(send_random_unicast(16'hFFFF));
        wait_fabric_idle();
      end
      drain_and_check();
    endtask

    // POINTER CASES
    // A drained queue keeps a stale tail whose slot another queue may own. The store is filled so
    // that exactly one slot is free at each step, which forces the reuse whatever order the free
    // slots are handed out in.
    task reuse_scenario(int p);
      int filler;
      int holder;
      int drained;
      int holder_class;
      int drained_class;
      int quanta[CLASSES];
      filler = p * PORTS_PER_PARTITION;
      holder = filler + 1;
      drained = filler + 2;
      current_quanta(filler, quanta);
      configure_port(filler, 256, registers.strict_mask[p][0], quanta);
      wait_config_settled();
      holder_class = known_class(holder, 0);
      drained_class = known_class(drained, 0);
      ready_mode[filler] = READY_NEVER;
      ready_mode[holder] = READY_NEVER;
      ready_mode[drained] = READY_ALWAYS;
      for (int i = 0; i < TX_CREDITS; i++) void'(send_unicast(holder, known_class(holder, 0), 64));
      for (int i = 0; i < STORE_SLOTS + TX_CREDITS; i++) void'(send_unicast(filler, known_class(filler, 0), 64));
      wait_fabric_idle();
      wait_cycles(20);
      if (models[p].free_slots() != 0) begin
        fail($sformatf("bench: partition %0d store not full (%0d free)", p, models[p].free_slots()));
      end
      pulse_ready(filler);
      wait_cycles(8);
      void'(send_unicast(holder, holder_class, 100));
      wait_fabric_idle();
      wait_cycles(8);
      pulse_ready(filler);
      wait_cycles(8);
      void'(send_unicast(drained, drained_class, 200));
      wait_fabric_idle();
      wait_cycles(16);
      void'(send_unicast(holder, holder_class, 300));
      wait_fabric_idle();
      wait_cycles(8);
      pulse_ready(filler);
      wait_cycles(8);
      void'(send_unicast(holder, holder_class, 400));
      wait_fabric_idle();
      wait_cycles(8);
      pulse_ready(filler);
      wait_cycles(8);
      void'(send_unicast(drained, drained_class, 500));
      wait_fabric_idle();
      wait_cycles(16);
      ready_mode[holder] = READY_ALWAYS;
      wait_cycles(20);
      ready_mode[filler] = READY_ALWAYS;
      wait_traffic_drained(4000);
      configure_port(filler, 64, registers.strict_mask[p][0], quanta);
      wait_config_settled();
    endtask

    task test_pointer();
      int patterns[$][$];
      prime_partitions();
      set_ready_all(READY_ALWAYS);

      // back-to-back enqueues and dequeues on one queue: gaps between fabric words
      patterns = '{'{0, 0}, '{0, 1}, '{1, 0}, '{0, 0, 0}, '{1, 1}, '{0, 2}, '{2, 0}, '{0, 0, 0, 0, 0, 0},
                   '{1, 0, 1, 0}, '{3, 0, 0}, '{0, 3, 0}, '{0, 0, 4}};
      for (int round = 0; round < 4; round++) begin
        foreach (patterns[i]) begin
          int port;
          int class_id;
          port = ((i + round) % PARTITIONS) * PORTS_PER_PARTITION + (i / 4 + round) % PORTS_PER_PARTITION;
          class_id = known_class(port, 0);
          void'(send_unicast(port, class_id, random_length()));
          foreach (patterns[i][k]) void'(send_unicast(port, class_id, random_length(), patterns[i][k]));
          wait_fabric_idle();
          wait_cycles(14);
        end
      end

      // the same while the port holds the queue back, so pops meet admissions at counts 2, 1 and 0
      for (int offset = 0; offset < 8; offset++) begin
        int port;
        int class_id;
        port = (offset % PARTITIONS) * PORTS_PER_PARTITION + offset % 3;
        class_id = known_class(port, 0);
        ready_mode[port] = READY_NEVER;
        for (int i = 0; i < TX_CREDITS + 2; i++) void'(send_unicast(port, class_id, random_length()));
        wait_fabric_idle();
        wait_cycles(12);
        push_idle(offset);
        for (int i = 0; i < 4; i++) void'(send_unicast(port, class_id, random_length()));
        @(negedge pins.clk);
        ready_mode[port] = READY_ALWAYS;
        wait_fabric_idle();
        wait_cycles(20);
      end

      // single descriptors to idle queues at full rate
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          int port;
          port = p * PORTS_PER_PARTITION + q / CLASSES;
          if (models[p].queue_known(q / CLASSES, q % CLASSES)) void'(send_unicast(port, q % CLASSES, random_length()));
        end
      end
      wait_fabric_idle();
      wait_cycles(30);
      for (int spacing = 0; spacing < 3; spacing++) begin
        for (int i = 0; i < 20; i++) void'(send_unicast(6, known_class(6, 0), random_length(), spacing));
        wait_fabric_idle();
        wait_cycles(20);
      end
      for (int i = 0; i < 20; i++) begin
        void'(send_unicast(9, i % 2 == 0 ? known_class(9, 0) : known_class(9, 0), random_length()));
      end
      wait_fabric_idle();
      wait_cycles(20);

      // reuse of a drained queue's last slot by another queue, then an admission to the drained queue
      reuse_scenario(1);
      reuse_scenario(2);
      drain_and_check();
    endtask

    // COUNTEREXAMPLES
    // Admission traces of the pointer pipeline's model-checking counterexamples (two queues, a
    // store with few free slots): per edge, the queue admitted (-1 for none); and the edges of the
    // trace's grants, each given a transmit credit one edge before. Queue 1 has priority over 0.
    task replay_trace(int p, int admissions[$], int grants[$], int free_slots);
      int filler;
      int port;
      longint base;
      int quanta[CLASSES];
      filler = p * PORTS_PER_PARTITION;
      port = filler + 1;
      current_quanta(port, quanta);
      configure_port(port, 64, 8'h03, quanta);
      current_quanta(filler, quanta);
      configure_port(filler, 256, registers.strict_mask[p][0], quanta);
      wait_config_settled();
      ready_mode[port] = READY_NEVER;
      ready_mode[filler] = READY_NEVER;
      for (int i = 0; i < TX_CREDITS; i++) void'(send_unicast(port, 0, 64));
      if (free_slots < STORE_SLOTS) begin
        for (int i = 0; i < STORE_SLOTS - free_slots + TX_CREDITS; i++) void'(send_unicast(filler, known_class(filler, 0), 64));
      end
      wait_fabric_idle();
      wait_cycles(20);
      base = edge_count + 20;
      foreach (admissions[t]) begin
        if (admissions[t] >= 0) begin
          fabric_item_t item;
          item.word = descriptor_word(KIND_UNICAST, port, admissions[t] == 1 ? 0 : 1, 0, 64 + t, new_serial());
          item.idle = 0;
          item.explicit_read = 0;
          item.explicit_value = '0;
          item.at_edge = base + t - ADMISSION_DELAY;
          spend_credit(port);
          fabric_items.push_back(item);
        end
      end
      foreach (grants[i]) ready_script[port].push_back(base + grants[i] - 1);
      ready_mode[port] = READY_SCRIPT;
      wait_fabric_idle();
      wait_cycles(30);
      ready_mode[port] = READY_ALWAYS;
      ready_mode[filler] = READY_ALWAYS;
      wait_traffic_drained(4000);
      current_quanta(filler, quanta);
      configure_port(filler, 64, registers.strict_mask[p][0], quanta);
      wait_config_settled();
    endtask

    task run_counterexamples(int rounds);
      int traces[$][$];
      int grant_lists[$][$];
      int free_choices[$];
      // admission and grant edges of each trace
      traces = '{'{-1, 0, -1, 0, -1, -1},                        // R1: pop and admission meet on one queue
                 '{-1, 0, -1, -1, -1},                           // R2: one descriptor granted twice
                 '{-1, 0, -1, 1, 1, 1, 1, 0, -1, -1, -1},        // R3: drained queue's stale tail
                 '{-1, 0, -1, 0, -1, -1},                        // admission right after a pop
                 '{-1, 0, 1, 1, 1, 1},                           // admission with no ready slot
                 '{-1, 0, -1, 0, -1, -1}};                       // admission meets the pop of its predecessor
      grant_lists = '{'{2, 4}, '{2, 3}, '{2, 4, 7, 8, 9}, '{2, 4}, '{3}, '{2, 4}};
      free_choices = '{4, 3, 2, STORE_SLOTS};
      for (int round = 0; round < rounds; round++) begin
        foreach (traces[i]) begin
          replay_trace((i + round) % PARTITIONS, traces[i], grant_lists[i], free_choices[(i + round) % free_choices.size()]);
        end
      end
    endtask

    task test_counterexamples();
      prime_partitions();
      set_ready_all(READY_ALWAYS);
      run_counterexamples(2);
      // case R1 of the design review as written: A, B and C for one idle queue in fabric cycles 0, 1 and 2
      for (int p = 0; p < PARTITIONS; p++) begin
        int port;
        port = p * PORTS_PER_PARTITION + 3;
        for (int i = 0; i < 3; i++) void'(send_unicast(port, known_class(port, 0), random_length()));
        wait_fabric_idle();
        wait_cycles(16);
        for (int i = 0; i < 2; i++) void'(send_unicast(port, known_class(port, 0), random_length(), 1));
        wait_fabric_idle();
        wait_cycles(16);
      end
      reuse_scenario(0);
      reuse_scenario(3);
      drain_and_check();
    endtask

    // RANDOM TRAFFIC
    task test_random();
      bit loose[PARTITIONS];
      int loose_count;
      int next_entry;
      int groups[$];
      int quanta[CLASSES];
      logic [15:0] loose_targets[$];

      loose_count = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        loose[p] = random_percent(50);
        if (loose[p]) loose_count++;
      end
      if (loose_count == 0) loose[random_range(0, 3)] = 1;
      if (loose_count == PARTITIONS) loose[random_range(0, 3)] = 0;
      for (int p = 0; p < PARTITIONS; p++) models[p].exact = !loose[p];
      expect_fabric_ready = 0;
      honor_xoff = 1;

      begin_config_burst();
      for (int x = 0; x < PORTS; x++) begin
        config_write(x, 32'(random_range(20, 300)));
        config_write('h10 + x, 32'(random_range(2, 20)));
        config_write('h20 + x, 32'(random_range(8, 200)));
      end
      config_write('h30, 32'(random_range(16, 56)));
      config_write('h31, 32'(random_range(8, 48)));
      next_entry = 160;
      for (int g = 100; g < 130; g++) begin
        int entries[$];
        int targets[$];
        int length;
        length = random_range(1, 6);
        for (int i = 0; i < length && next_entry < 255; i++) entries.push_back(next_entry++);
        for (int i = 0; i < 3 * entries.size(); i++) begin
          int p;
          do p = random_range(0, 3); while (!loose[p]);
          if (random_percent(80)) targets.push_back(target_of(p * PORTS_PER_PARTITION + random_range(0, 3), random_range(0, 7)));
          else targets.push_back(-1);
        end
        if (entries.size() > 0) build_group(g, entries, targets);
        else write_head(g, head_value(0, 0));
        groups.push_back(g);
      end
      write_head(130, head_value(0, 17));
      groups.push_back(130);
      end_config_burst(0);
      for (int port = 0; port < PORTS; port++) begin
        bit port_loose;
        port_loose = loose[port / PORTS_PER_PARTITION];
        for (int c = 0; c < CLASSES; c++) quanta[c] = random_range(64, port_loose ? 8192 : 4096);
        configure_port(port, port_loose ? random_range(4, 100) : random_range(24, 160), 8'(next_random()), quanta);
      end
      wait_config_settled();
      prime_partitions();

      for (int cycle = 0; cycle < 6000; cycle++) begin
        if (cycle % 600 == 0) begin
          for (int x = 0; x < PORTS; x++) begin
            ready_mode[x] = random_range(0, 5);
            if (ready_mode[x] == READY_NEVER) ready_mode[x] = READY_RANDOM;
            ready_percent[x] = random_range(10, 95);
            ready_period[x] = random_range(1, 6);
          end
        end
        if (cycle == 2500) begin
          fork
            tod_reset_pulse(random_range(1, 10));
          join_none
        end
        if (cycle == 4000) begin
          longint sample_edge;
          longint release_edge;
          logic [63:0] saved_heads[$];
          foreach (groups[i]) saved_heads.push_back(tables.heads[groups[i]]);
          core_reset_assert(sample_edge);
          wait_cycles(3);
          clear_fabric_queue();
          wait_cycles(random_range(4, 12));
          core_reset_release(release_edge);
          wait_cycles(10);
          set_ready_all(READY_ALWAYS);
          wait_traffic_drained(2000);
          prime_partitions();
          // the reset cleared the heads and kept the chains
          begin_config_burst();
          foreach (groups[i]) write_head(groups[i], saved_heads[i]);
          end_config_burst(0);
        end
        if (fabric_items.size() < 4) begin
          int choice;
          choice = random_range(0, 99);
          if (choice < 70) begin
            void'(send_random_unicast(16'hFFFF));
          end else if (choice < 85) begin
            void'(send_multicast(groups[random_range(0, groups.size() - 1)], random_range(0, 16383)));
          end else if (choice < 90) begin
            case (random_range(0, 5))
              0: void'(config_read(random_range(0, 'h33)));
              1: void'(config_read(partition_address(random_range(0, 3), random_range(0, 'h7F))));
              2: void'(config_read('h0800 + random_range(0, 'h7FF)));
              3: void'(config_read('h1000 + random_range(0, 'h1FF)));
              4: void'(config_read(random_range(0, 'hFFFF)));
              default: void'(config_read(partition_address(random_range(0, 3), 'h48)));
            endcase
          end else if (choice < 92) begin
            int p;
            p = random_range(0, 3);
            if (random_percent(50)) config_write(random_range(0, 'h2F), 32'(random_range(8, 300)));
            else if (loose[p]) config_write(partition_address(p, random_range(0, 7)), 32'(random_range(4, 200)));
          end
        end
        @(negedge pins.clk);
      end
      drain_and_check();
    endtask



    // MAIN SEQUENCE
    task run();
      longint unsigned seed;
      seed = 1;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if ($value$plusargs("seed=%d", seed)) begin
      end
      seed_random(seed);
      if ($value$plusargs("debug_port=%d", debug_port)) begin
      end
      $display("etm_tb: test %s, seed %0d", test_name, seed);

      // power-on reset: time of day first, then the core
      #20.0;
      @(negedge pins.tod_clk);
      pins.tod_rst_n = 1'b1;
      wait_cycles(20);
      @(negedge pins.clk);
      pins.rst_n = 1'b1;
      reset_release_edge = edge_count + 1;
      wait_cycles(8);

      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "multicast": test_multicast();
        "config": test_config();
        "credit": test_credit();
        "drops": test_drops();
        "core_reset": test_core_reset();
        "tod_reset": test_tod_reset();
        "tx_patterns": test_tx_patterns();
        "pointer": test_pointer();
        "random": test_random();
        "counterexamples": test_counterexamples();
        "credit_hold": begin
          case_credit_hold();
          drain_and_check();
        end
        "multicast_space": begin
          case_multicast_space();
          drain_and_check();
        end
        "table_init": begin
          case_table_init();
          drain_and_check();
        end
        "threshold_floor", "mark_edge", "xoff_margin": begin
          for (int p = 0; p < PARTITIONS; p++) models[p].exact = 0;
          expect_fabric_ready = 0;
          if (test_name == "threshold_floor") case_threshold_floor();
          else if (test_name == "mark_edge") case_mark_edge();
          else case_xoff_margin();
          drain_and_check();
        end
        "refill_charge": begin
          case_refill_charge();
          drain_and_check();
        end
        "head_change": begin
          for (int p = 0; p < PARTITIONS; p++) models[p].exact = 0;
          expect_fabric_ready = 0;
          case_head_change();
          drain_and_check();
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    function new(virtual etm_tb_pins bench_pins);
      pins = bench_pins;
      for (int p = 0; p < PARTITIONS; p++) begin
        models[p] = new(p);
      end
      tables = new();
      board = new();
      registers = new();
      for (int x = 0; x < PORTS; x++) begin
        port_transfers[x] = 0;
        hold_pending[x] = 0;
        hold_data[x] = '0;
        ready_mode[x] = READY_ALWAYS;
        ready_percent[x] = 50;
        ready_period[x] = 3;
        port_settle_edge[x] = 0;
        credit_allowed[x] = 0;
        credit_taken[x] = 0;
        credit_words[x] = 0;
        last_credit_edge[x] = 0;
        rate_upper[x] = 37;
        burst_upper[x] = 8;
        credit_settle_edge[x] = 0;
        credits_held[x] = 0;
        credits_received[x] = 0;
        credit_floor[x] = 0;
        events_seen[x] = 0;
        credit_clean[x] = 1;
        floor_valid[x] = 1;
        spend_auto[x] = 0;
        spend_class[x] = -1;
        loose_credit_check[x] = 0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        partition_transfers[p] = 0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        previous_head[g] = '0;
        head_settle_edge[g] = 0;
      end
    endfunction

    // One clk edge: the pins as they stood before it.
    function void sample_and_step(logic fab_valid, logic [63:0] fab_data, logic fab_ready, logic crd_valid,
                                  logic [39:0] crd_data, logic mfc_xoff, logic [15:0] tx_valid,
                                  logic [1023:0] tx_data, logic [15:0] tx_ready, logic [20:0] scan_out);
      pin_fab_valid = fab_valid;
      pin_fab_data = fab_data;
      pin_fab_ready = fab_ready;
      pin_crd_valid = crd_valid;
      pin_crd_data = crd_data;
      pin_mfc_xoff = mfc_xoff;
      pin_tx_valid = tx_valid;
      pin_tx_data = tx_data;
      pin_tx_ready = tx_ready;
      pin_scan_out = scan_out;
      edge_work();
    endfunction

    // Ticks the generator may have counted: every edge except those well inside a time-of-day reset.
    function void tod_edge(logic tod_reset_pin);
      if (tod_reset_pin) begin
        tod_low_edges = 0;
      end else begin
        tod_low_edges++;
      end
      if (tod_low_edges <= 3) tod_ticks++;
    endfunction
  endclass

endpackage
