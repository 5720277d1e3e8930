// Reference model of the traffic manager's ports and registers, for the top-level testbench.
package etm_ref_model_pkg;

  // SIZES AND TIMING
  localparam int PARTITIONS = 4;
  localparam int PORTS_PER_PARTITION = 4;
  localparam int PORTS = 16;
  localparam int CLASSES = 8;
  localparam int QUEUES = 32;
  localparam int ALL_QUEUES = PORTS * CLASSES;
  localparam int STORE_SLOTS = 256;
  localparam int TX_SKID_DEPTH = 2;
  localparam int TX_CREDITS = TX_SKID_DEPTH + 1;
  localparam int GROUPS = 1024;
  localparam int CHAIN_ENTRIES = 256;
  localparam int WALK_LIMIT = 256;
  localparam int REPLICATION_DEPTH = 64;

  localparam int ADMISSION_DELAY = 4;  // fabric transfer edge to admission edge
  localparam int OUTPUT_DELAY = 3;     // grant edge to output register edge
  localparam int CHARGE_DELAY = 2;     // grant edge to deficit charge edge
  localparam int RELEASE_DELAY = 2;    // grant edge to the edge at which the port occupancy falls
  localparam int TABLE_INIT_CYCLES = 256;

  localparam logic [1:0] KIND_UNICAST = 2'd0;
  localparam logic [1:0] KIND_MULTICAST = 2'd1;
  localparam logic [1:0] KIND_CONFIG_WRITE = 2'd2;
  localparam logic [1:0] KIND_CONFIG_READ = 2'd3;

  // FAILURES
  int failures = 0;
  longint now_edge = 0;

  localparam int FAILURE_LIMIT = 20;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL edge %0d: %s", now_edge, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("edge %0d: %s", now_edge, message);
  endfunction

  // RANDOM NUMBERS
  // The bench draws from its own generator, so a run repeats whatever the simulator seeds.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(longint unsigned seed);
    random_state = (seed + 64'd1) * 64'h2545_F491_4F6C_DD1D;
    if (random_state == 0) random_state = 64'd1;
  endfunction

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    if (high <= low) return low;
    span = longint'(high - low + 1);
    return low + int'(next_random() % span);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // WORDS ON THE FABRIC LINK
  function automatic logic [63:0] descriptor_word(logic [1:0] kind, int port, int class_id, int group,
                                                  int length, int serial);
    logic [63:0] word;
    logic [10:0] handle_top;
    handle_top = 11'(next_random());
    word = '0;
    word[63:62] = kind;
    word[61:58] = 4'(port);
    word[57:55] = 3'(class_id);
    word[54:45] = 10'(group);
    word[44:31] = 14'(length);
    word[30:20] = handle_top;
    word[19:0] = 20'(serial);
    return word;
  endfunction

  function automatic int word_kind(logic [63:0] word);
    return int'(word[63:62]);
  endfunction

  function automatic int word_port(logic [63:0] word);
    return int'(word[61:58]);
  endfunction

  function automatic int word_class(logic [63:0] word);
    return int'(word[57:55]);
  endfunction

  function automatic int word_group(logic [63:0] word);
    return int'(word[54:45]);
  endfunction

  function automatic int word_length(logic [63:0] word);
    return int'(word[44:31]);
  endfunction

  function automatic int word_serial(logic [63:0] word);
    return int'(word[19:0]);
  endfunction

  function automatic logic [63:0] copy_word(logic [63:0] word, int target);
    logic [63:0] copy;
    copy = word;
    copy[61:58] = 4'(target / CLASSES);
    copy[57:55] = 3'(target % CLASSES);
    return copy;
  endfunction

  // Bits outside a configuration word's fields carry noise, since the block must ignore them.
  function automatic logic [63:0] config_write_word(int address, logic [31:0] data);
    logic [63:0] word;
    word = next_random();
    word[63:62] = KIND_CONFIG_WRITE;
    word[61:46] = 16'(address);
    word[31:0] = data;
    return word;
  endfunction

  function automatic logic [63:0] config_read_word(int address, int tag);
    logic [63:0] word;
    word = next_random();
    word[63:62] = KIND_CONFIG_READ;
    word[61:46] = 16'(address);
    word[45:40] = 6'(tag);
    return word;
  endfunction

  function automatic string hex64(logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  // PARTITION, CYCLE BY CYCLE
  // Predicts admission, scheduling and the transmit links of one partition from its unicast
  // arrivals, which reach admission a fixed 4 edges after their fabric transfer.
  typedef struct {
    logic [63:0] word;
    longint edge_value;
  } timed_word_t;

  typedef struct {
    longint edge_value;
    int queue_index;
    int length;
  } charge_t;

  typedef struct {
    longint edge_value;
    int port;
  } release_t;

  class partition_model;
    int index;
    bit exact;

    int unicast_share [PORTS_PER_PARTITION];
    bit [7:0] strict_mask [PORTS_PER_PARTITION];
    int quantum [QUEUES];

    timed_word_t arrivals [$];
    timed_word_t queue_words [QUEUES][$];
    timed_word_t port_words [PORTS_PER_PARTITION][$];
    timed_word_t read_words [$];          // granted, by the edge of their output stage
    logic [63:0] last_read_word;
    bit last_read_known;
    longint idle_data_checks = 0;
    charge_t charges [$];
    release_t releases [$];
    int deficit [QUEUES];
    bit deficit_known [QUEUES];
    bit loose_traffic [QUEUES];
    bit strict_granted [QUEUES];
    int last_port;
    bit last_port_known;
    int last_class [PORTS_PER_PARTITION];
    bit last_class_known [PORTS_PER_PARTITION];
    int credits [PORTS_PER_PARTITION];
    int occupancy [PORTS_PER_PARTITION];  // unicast admitted and not yet released
    longint drops [PORTS_PER_PARTITION];
    longint admission_events [PORTS_PER_PARTITION];  // unicast admitted or dropped
    int held;
    int popped_last_edge;
    bit granted_last_edge;
    longint last_activity_edge [PORTS_PER_PARTITION];
    longint grant_total;

    function new(int partition_index);
      index = partition_index;
      exact = 1;
      reset_configuration();
      reset_state();
    endfunction

    function void reset_configuration();
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        unicast_share[x] = 40;
        strict_mask[x] = 8'h00;
      end
      for (int q = 0; q < QUEUES; q++) begin
        quantum[q] = 512;
      end
    endfunction

    // Core reset: everything empty, deficits zero, round-robin state not given by the note.
    function void reset_state();
      arrivals.delete();
      charges.delete();
      releases.delete();
      forget_read_word();
      for (int q = 0; q < QUEUES; q++) begin
        queue_words[q].delete();
        deficit[q] = 0;
        deficit_known[q] = 1;
        loose_traffic[q] = 0;
        strict_granted[q] = 0;
      end
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        port_words[x].delete();
        last_class[x] = 0;
        last_class_known[x] = 0;
        credits[x] = TX_CREDITS;
        occupancy[x] = 0;
        drops[x] = 0;
        admission_events[x] = 0;
        last_activity_edge[x] = 0;
      end
      last_port = 0;
      last_port_known = 0;
      held = 0;
      popped_last_edge = 0;
      granted_last_edge = 0;
      grant_total = 0;
    endfunction

    // Back to exact prediction after loose traffic has drained. Deficits of DWRR queues that
    // carried loose traffic, and every round-robin pointer, are no longer known.
    function void resume_exact(longint e);
      arrivals.delete();
      charges.delete();
      releases.delete();
      forget_read_word();
      for (int q = 0; q < QUEUES; q++) begin
        queue_words[q].delete();
        if (loose_traffic[q]) begin
          deficit_known[q] = 0;
          strict_granted[q] = 1;
        end
        loose_traffic[q] = 0;
      end
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        port_words[x].delete();
        last_class_known[x] = 0;
        credits[x] = TX_CREDITS;
        occupancy[x] = 0;
        last_activity_edge[x] = e;
      end
      last_port_known = 0;
      held = 0;
      popped_last_edge = 0;
      granted_last_edge = 0;
      exact = 1;
    endfunction

    // The store's read register keeps no reset, so its word is known again only after a grant.
    function void forget_read_word();
      read_words.delete();
      last_read_known = 0;
    endfunction

    function bit queue_known(int port, int class_id);
      int q;
      q = port * CLASSES + class_id;
      return strict_mask[port][class_id] || deficit_known[q];
    endfunction

    function void add_arrival(logic [63:0] word, longint fabric_edge);
      timed_word_t item;
      item.word = word;
      item.edge_value = fabric_edge + ADMISSION_DELAY;
      arrivals.push_back(item);
      last_activity_edge[word_port(word) % PORTS_PER_PARTITION] = item.edge_value;
    endfunction

    // New port settings, taken while the port is quiet. A class granted while strict has a
    // deficit that the note does not fix once it turns DWRR, so the model stops relying on it.
    function void configure_port(int port, int share_value, bit [7:0] mask, int quanta [CLASSES]);
      unicast_share[port] = share_value;
      for (int c = 0; c < CLASSES; c++) begin
        int q;
        q = port * CLASSES + c;
        if (strict_mask[port][c] && !mask[c] && strict_granted[q]) deficit_known[q] = 0;
        quantum[q] = quanta[c];
      end
      strict_mask[port] = mask;
    endfunction

    function bit arrival_pending(int port);
      foreach (arrivals[i]) begin
        if (word_port(arrivals[i].word) % PORTS_PER_PARTITION == port) return 1;
      end
      return 0;
    endfunction

    function int queue_count(int q);
      return queue_words[q].size();
    endfunction

    function int free_slots();
      return STORE_SLOTS - held;
    endfunction

    // A port is quiet when nothing is on its way to admission, queued or waiting for a charge.
    function bit port_quiet(int port, longint e);
      for (int c = 0; c < CLASSES; c++) begin
        if (queue_words[port * CLASSES + c].size() > 0) return 0;
      end
      foreach (arrivals[i]) begin
        if (word_port(arrivals[i].word) % PORTS_PER_PARTITION == port) return 0;
      end
      return e > last_activity_edge[port] + CHARGE_DELAY + 1;
    endfunction

    function bit empty();
      if (arrivals.size() > 0 || held > 0) return 0;
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        if (port_words[x].size() > 0) return 0;
      end
      return 1;
    endfunction

    function int backlog(int port);
      int total;
      total = 0;
      for (int c = 0; c < CLASSES; c++) begin
        total += queue_words[port * CLASSES + c].size();
      end
      return total;
    endfunction

    // One clk edge. The outputs sampled at edge e are compared with the state after edge e-1,
    // then the registers are advanced through edge e.
    function void step(longint e, logic [3:0] valid_sampled, logic [255:0] data_sampled,
                       logic [3:0] ready_sampled);
      bit transfer [PORTS_PER_PARTITION];
      bit port_can [PORTS_PER_PARTITION];
      int strict_choice [PORTS_PER_PARTITION];
      bit dwrr_backlog [PORTS_PER_PARTITION];
      bit dwrr_any [PORTS_PER_PARTITION];
      bit backlogged [QUEUES];
      bit dwrr_can [QUEUES];
      int candidates;
      int granted_port;
      int granted_class;
      int granted_queue;
      timed_word_t granted_word;
      bit granted;
      bit admitted;
      int arrival_queue;
      int arrival_port;
      timed_word_t arrival;
      bit has_arrival;
      int ready_slots;
      int popped_now;

      if (!exact) begin
        forget_read_word();
        return;
      end

      // LAST WORD READ FROM THE STORE
      while (read_words.size() > 0 && read_words[0].edge_value <= e - 1) begin
        last_read_word = read_words[0].word;
        last_read_known = 1;
        void'(read_words.pop_front());
      end

      // TRANSMIT OUTPUT REGISTERS
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        bit expected_valid;
        int port;
        port = index * PORTS_PER_PARTITION + x;
        expected_valid = port_words[x].size() > 0 && port_words[x][0].edge_value <= e - 1;
        if (expected_valid !== valid_sampled[x]) begin
          if (expected_valid) begin
            fail($sformatf("port %0d: tx_valid low, expected descriptor %s (granted at edge %0d)",
                           port, hex64(port_words[x][0].word), port_words[x][0].edge_value - OUTPUT_DELAY));
          end else begin
            fail($sformatf("port %0d: tx_valid high with %s, expected no descriptor", port,
                           hex64(data_sampled[64 * x +: 64])));
          end
        end else if (expected_valid && data_sampled[64 * x +: 64] !== port_words[x][0].word) begin
          fail($sformatf("port %0d: tx_data %s, expected %s", port, hex64(data_sampled[64 * x +: 64]),
                         hex64(port_words[x][0].word)));
        end else if (!expected_valid && last_read_known) begin
          idle_data_checks++;
          if (data_sampled[64 * x +: 64] !== last_read_word) begin
            fail($sformatf("port %0d: tx_data %s while tx_valid is low, expected the last word read, %s", port,
                           hex64(data_sampled[64 * x +: 64]), hex64(last_read_word)));
          end
        end
        transfer[x] = expected_valid && valid_sampled[x] === 1'b1 && ready_sampled[x] === 1'b1;
      end

      // GRANT DECISION FROM THE STATE AFTER THE PREVIOUS EDGE
      candidates = 0;
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        strict_choice[x] = -1;
        dwrr_backlog[x] = 0;
        dwrr_any[x] = 0;
        for (int c = 0; c < CLASSES; c++) begin
          int q;
          q = x * CLASSES + c;
          backlogged[q] = queue_words[q].size() > 0;
          dwrr_can[q] = 0;
          if (backlogged[q]) begin
            if (strict_mask[x][c]) begin
              if (strict_choice[x] < 0) strict_choice[x] = c;
            end else begin
              dwrr_backlog[x] = 1;
              if (!deficit_known[q]) begin
                fail($sformatf("model: partition %0d queue %0d is backlogged with an unknown deficit", index, q));
                deficit_known[q] = 1;
              end
              if (deficit[q] >= 0) begin
                dwrr_can[q] = 1;
                dwrr_any[x] = 1;
              end
            end
          end
        end
        port_can[x] = credits[x] > 0 && (strict_choice[x] >= 0 || dwrr_any[x]);
        if (port_can[x]) candidates++;
      end

      granted = 0;
      granted_port = -1;
      granted_class = -1;
      granted_queue = -1;
      if (candidates > 1 && !last_port_known) begin
        fail($sformatf("model: partition %0d port round robin needed before its state is known", index));
      end
      for (int step_index = 1; step_index <= PORTS_PER_PARTITION; step_index++) begin
        int x;
        x = (last_port + step_index) % PORTS_PER_PARTITION;
        if (!granted && port_can[x]) begin
          granted = 1;
          granted_port = x;
        end
      end

      if (granted) begin
        if (strict_choice[granted_port] >= 0) begin
          granted_class = strict_choice[granted_port];
        end else begin
          int eligible;
          eligible = 0;
          for (int c = 0; c < CLASSES; c++) begin
            if (dwrr_can[granted_port * CLASSES + c]) eligible++;
          end
          if (eligible > 1 && !last_class_known[granted_port]) begin
            fail($sformatf("model: partition %0d port %0d class round robin needed before its state is known",
                           index, granted_port));
          end
          for (int step_index = 1; step_index <= CLASSES; step_index++) begin
            int c;
            c = (last_class[granted_port] + step_index) % CLASSES;
            if (granted_class < 0 && dwrr_can[granted_port * CLASSES + c]) granted_class = c;
          end
        end
        granted_queue = granted_port * CLASSES + granted_class;
      end

      // ADMISSION AT THIS EDGE
      has_arrival = 0;
      admitted = 0;
      if (arrivals.size() > 0 && arrivals[0].edge_value == e) begin
        has_arrival = 1;
        arrival = arrivals.pop_front();
        arrival_port = word_port(arrival.word) % PORTS_PER_PARTITION;
        arrival_queue = arrival_port * CLASSES + word_class(arrival.word);
        ready_slots = STORE_SLOTS - held - popped_last_edge;
        admission_events[arrival_port]++;
        if (occupancy[arrival_port] >= unicast_share[arrival_port] || ready_slots <= 0) begin
          drops[arrival_port]++;
        end else begin
          admitted = 1;
        end
      end else if (arrivals.size() > 0 && arrivals[0].edge_value < e) begin
        fail($sformatf("model: partition %0d arrival list out of order", index));
        void'(arrivals.pop_front());
      end

      // REGISTER UPDATES AT THIS EDGE
      popped_now = granted_last_edge ? 1 : 0;

      if (granted) begin
        timed_word_t output_word;
        release_t occupancy_release;
        granted_word = queue_words[granted_queue].pop_front();
        occupancy_release.edge_value = e + RELEASE_DELAY;
        occupancy_release.port = granted_port;
        releases.push_back(occupancy_release);
        credits[granted_port]--;
        output_word.word = granted_word.word;
        output_word.edge_value = e + OUTPUT_DELAY;
        port_words[granted_port].push_back(output_word);
        read_words.push_back(output_word);
        last_port = granted_port;
        last_port_known = 1;
        last_activity_edge[granted_port] = e;
        grant_total++;
        if (!strict_mask[granted_port][granted_class]) begin
          charge_t charge;
          last_class[granted_port] = granted_class;
          last_class_known[granted_port] = 1;
          charge.edge_value = e + CHARGE_DELAY;
          charge.queue_index = granted_queue;
          charge.length = word_length(granted_word.word);
          charges.push_back(charge);
        end else begin
          strict_granted[granted_queue] = 1;
        end
      end

      if (admitted) begin
        queue_words[arrival_queue].push_back(arrival);
        occupancy[arrival_port]++;
        held++;
      end

      held -= popped_now;
      popped_last_edge = popped_now;
      granted_last_edge = granted;

      while (releases.size() > 0 && releases[0].edge_value <= e) begin
        release_t occupancy_release;
        occupancy_release = releases.pop_front();
        occupancy[occupancy_release.port]--;
      end

      while (charges.size() > 0 && charges[0].edge_value <= e) begin
        charge_t charge;
        charge = charges.pop_front();
        deficit[charge.queue_index] -= charge.length;
      end

      // A port whose backlogged DWRR classes all have negative deficits refills at an edge without its grant
      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        if (x != granted_port && dwrr_backlog[x] && !dwrr_any[x]) begin
          for (int c = 0; c < CLASSES; c++) begin
            int q;
            q = x * CLASSES + c;
            if (backlogged[q] && !strict_mask[x][c]) deficit[q] += quantum[q];
          end
        end
      end

      for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
        if (transfer[x]) begin
          void'(port_words[x].pop_front());
          credits[x]++;
        end
        if (port_words[x].size() > TX_CREDITS) begin
          fail($sformatf("model: partition %0d port %0d holds more than its credits", index, x));
        end
      end
    endfunction
  endclass

  // GROUP HEAD AND CHAIN TABLES
  typedef enum int {
    WALK_LAST_MARK,    // ended at a last mark
    WALK_EMPTY_GROUP,  // head not valid, descriptor dropped
    WALK_OVER_LIMIT    // 256 entries without a last mark
  } walk_outcome_t;

  class table_model;
    logic [63:0] heads [GROUPS];
    bit head_written [GROUPS];
    logic [63:0] chains [CHAIN_ENTRIES];
    bit chain_written [CHAIN_ENTRIES];
    logic [31:0] staging;
    bit staging_known;

    function new();
      for (int i = 0; i < CHAIN_ENTRIES; i++) begin
        chains[i] = '0;
        chain_written[i] = 0;
      end
      core_reset();
    endfunction

    // The walker clears every head after a core reset; the chain table keeps its contents.
    function void core_reset();
      for (int g = 0; g < GROUPS; g++) begin
        heads[g] = '0;
        head_written[g] = 1;
      end
      staging = '0;
      staging_known = 0;
    endfunction

    static function bit is_head_address(int address);
      return address >= 'h0800 && address <= 'h0FFF;
    endfunction

    static function bit is_chain_address(int address);
      return address >= 'h1000 && address <= 'h11FF;
    endfunction

    // A half 1 write commits the staged low half with the written high half.
    function void write(int address, logic [31:0] data);
      int entry;
      int half;
      half = address % 2;
      if (half == 0) begin
        staging = data;
        staging_known = 1;
        return;
      end
      if (is_head_address(address)) begin
        entry = (address - 'h0800) / 2;
        heads[entry] = {data, staging};
        head_written[entry] = staging_known;
      end else begin
        entry = (address - 'h1000) / 2;
        chains[entry] = {data, staging};
        chain_written[entry] = staging_known;
      end
    endfunction

    function bit read(int address, output logic [31:0] value);
      logic [63:0] entry_value;
      bit known;
      int entry;
      if (is_head_address(address)) begin
        entry = (address - 'h0800) / 2;
        entry_value = heads[entry];
        known = head_written[entry];
      end else begin
        entry = (address - 'h1000) / 2;
        entry_value = chains[entry];
        known = chain_written[entry];
      end
      value = (address % 2 == 1) ? entry_value[63:32] : entry_value[31:0];
      return known;
    endfunction

    // Targets of one walk, as port * 8 + class, in the order the chain gives them.
    function walk_outcome_t walk_entry(logic [63:0] head, ref int targets[$], ref int visited[$]);
      int entry;
      targets.delete();
      visited.delete();
      if (!head[8]) return WALK_EMPTY_GROUP;
      entry = int'(head[7:0]);
      for (int step_index = 0; step_index < WALK_LIMIT; step_index++) begin
        logic [63:0] chain;
        if (!chain_written[entry]) begin
          fail($sformatf("bench: walk reaches chain entry %0d, which was never written", entry));
          return WALK_LAST_MARK;
        end
        chain = chains[entry];
        visited.push_back(entry);
        for (int t = 0; t < 3; t++) begin
          logic [7:0] target;
          target = chain[8 * t +: 8];
          if (target[7]) targets.push_back(int'(target[6:0]));
        end
        if (chain[40]) return WALK_LAST_MARK;
        entry = int'(chain[39:32]);
      end
      return WALK_OVER_LIMIT;
    endfunction

    function walk_outcome_t walk(int group, ref int targets[$]);
      int visited[$];
      if (!head_written[group]) begin
        fail($sformatf("bench: multicast to group %0d, whose head is not known", group));
        targets.delete();
        return WALK_EMPTY_GROUP;
      end
      return walk_entry(heads[group], targets, visited);
    endfunction
  endclass

  // SCOREBOARD
  // Every descriptor leaves exactly once per expected copy or counts as dropped. Per queue,
  // unicast descriptors leave in fabric order and multicast copies in walk order.
  class descriptor_record;
    logic [63:0] word;
    bit multicast;
    bit lost;
    bit ambiguous;
    bit first_is_new;  // the first target list follows the rewritten head
    bit first_possible;
    bit second_possible;
    int first_targets [$];
    int second_targets [$];
    int generation;
    int walk_index;
    int delivered;
    longint accept_edge;
    longint deliver_edge;
  endclass

  localparam int TENTATIVE = 1 << 30;  // marks a copy that one of two possible walks would send

  class scoreboard;
    descriptor_record records [int];
    int pending_unicast [ALL_QUEUES][$];
    int pending_multicast [ALL_QUEUES][$];
    longint dropped [PORTS];
    longint delivered [PORTS];
    longint delivered_unicast [PORTS];
    longint expected [PORTS];
    int generation;
    longint multicast_accepted;
    walk_outcome_t first_outcome [$];   // of each multicast accepted since the reset, in order
    walk_outcome_t second_outcome [$];  // the other chain's, where a head change leaves two
    int ambiguous_serials [$];
    bit new_seen [int];
    int followed_old_count = 0;
    int followed_new_count = 0;

    function new();
      generation = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      for (int x = 0; x < PORTS; x++) begin
        dropped[x] = 0;
        delivered[x] = 0;
        delivered_unicast[x] = 0;
        expected[x] = 0;
      end
      multicast_accepted = 0;
      first_outcome.delete();
      second_outcome.delete();
    endfunction

    // Walks among the first count accepted that end with the outcome: at least low, at most high.
    function void outcome_bounds(walk_outcome_t outcome, longint count, output longint low, output longint high);
      low = 0;
      high = 0;
      for (longint i = 0; i < count && i < first_outcome.size(); i++) begin
        bit first_is;
        bit second_is;
        first_is = first_outcome[i] == outcome;
        second_is = second_outcome[i] == outcome;
        if (first_is && second_is) low++;
        if (first_is || second_is) high++;
      end
    endfunction

    function void add_unicast(logic [63:0] word, longint e);
      descriptor_record record;
      int serial;
      int target;
      serial = word_serial(word);
      record = new();
      record.word = word;
      record.multicast = 0;
      record.lost = 0;
      record.ambiguous = 0;
      record.first_possible = 1;
      record.second_possible = 0;
      target = word_port(word) * CLASSES + word_class(word);
      record.first_targets.push_back(target);
      record.generation = generation;
      record.delivered = 0;
      record.accept_edge = e;
      record.deliver_edge = -1;
      if (records.exists(serial)) fail($sformatf("bench: serial %0d reused", serial));
      records[serial] = record;
      pending_unicast[target].push_back(serial);
      expected[word_port(word)]++;
    endfunction

    static function void insert_sorted(ref int list[$], input int value);
      int position;
      position = list.size();
      while (position > 0 && (list[position - 1] & ~TENTATIVE) > (value & ~TENTATIVE)) position--;
      list.insert(position, value);
    endfunction

    function void add_multicast(logic [63:0] word, int targets[$], walk_outcome_t outcome, longint e);
      descriptor_record record;
      int serial;
      serial = word_serial(word);
      record = new();
      record.word = word;
      record.multicast = 1;
      record.lost = 0;
      record.ambiguous = 0;
      record.first_possible = 1;
      record.second_possible = 0;
      record.first_targets = targets;
      record.generation = generation;
      record.delivered = 0;
      record.accept_edge = e;
      record.deliver_edge = -1;
      if (records.exists(serial)) fail($sformatf("bench: serial %0d reused", serial));
      records[serial] = record;
      foreach (targets[i]) begin
        pending_multicast[targets[i]].push_back(serial);
        expected[targets[i] / CLASSES]++;
      end
      record.walk_index = int'(multicast_accepted);
      first_outcome.push_back(outcome);
      second_outcome.push_back(outcome);
      multicast_accepted++;
    endfunction

    // The other chain sends the same copies but may end differently.
    function void set_second_outcome(int serial, walk_outcome_t outcome);
      descriptor_record record;
      record = records[serial];
      if (record.generation == generation && record.walk_index < second_outcome.size()) begin
        second_outcome[record.walk_index] = outcome;
      end
    endfunction

    // The walk may follow either of two chains (a head rewritten around it). Its copies are
    // then tentative until the end of the run, and not counted as drops.
    function void make_ambiguous(int serial, int second[$], walk_outcome_t outcome, bit second_is_new);
      descriptor_record record;
      record = records[serial];
      if (record.ambiguous) return;
      if (record.generation == generation && record.walk_index < second_outcome.size()) begin
        second_outcome[record.walk_index] = outcome;
      end
      record.ambiguous = 1;
      record.first_is_new = !second_is_new;
      record.second_possible = 1;
      record.second_targets = second;
      foreach (record.first_targets[i]) begin
        int target;
        target = record.first_targets[i];
        expected[target / CLASSES]--;
        foreach (pending_multicast[target][j]) begin
          if (pending_multicast[target][j] == serial) begin
            pending_multicast[target][j] = serial | TENTATIVE;
            break;
          end
        end
      end
      foreach (second[i]) begin
        insert_sorted(pending_multicast[second[i]], serial | TENTATIVE);
      end
      ambiguous_serials.push_back(serial);
    endfunction

    static function bit take_target(ref int list[$], input int target);
      foreach (list[i]) begin
        if (list[i] == target) begin
          list.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function void deliver(int port, logic [63:0] word, longint e);
      descriptor_record record;
      int serial;
      int target;
      serial = word_serial(word);
      target = word_port(word) * CLASSES + word_class(word);
      if (word_port(word) != port) begin
        fail($sformatf("port %0d: transmitted %s names port %0d", port, hex64(word), word_port(word)));
      end
      if (!records.exists(serial)) begin
        fail($sformatf("port %0d: transmitted %s, which the fabric never sent", port, hex64(word)));
        return;
      end
      record = records[serial];
      record.deliver_edge = e;
      delivered[port]++;
      if (record.lost || record.generation != generation) begin
        fail($sformatf("port %0d: transmitted %s, which a core reset discarded", port, hex64(word)));
        return;
      end
      if (!record.multicast) begin
        if (word !== record.word) begin
          fail($sformatf("port %0d: transmitted %s, sent as %s", port, hex64(word), hex64(record.word)));
        end
        while (pending_unicast[target].size() > 0 && pending_unicast[target][0] != serial) begin
          if (pending_unicast[target][0] > serial) break;
          void'(pending_unicast[target].pop_front());
          dropped[target / CLASSES]++;
        end
        if (pending_unicast[target].size() > 0 && pending_unicast[target][0] == serial) begin
          void'(pending_unicast[target].pop_front());
        end else begin
          fail($sformatf("port %0d: unicast %s out of order or repeated", port, hex64(word)));
        end
        record.delivered++;
        delivered_unicast[port]++;
        return;
      end

      if (word !== copy_word(record.word, target) || word_kind(word) != 1) begin
        fail($sformatf("port %0d: multicast copy %s does not match descriptor %s", port, hex64(word),
                       hex64(record.word)));
      end
      if (!record.ambiguous) begin
        if (!take_target(record.first_targets, target)) begin
          fail($sformatf("port %0d: multicast copy %s is not among the walk's remaining targets", port,
                         hex64(word)));
          return;
        end
      end else begin
        bit in_first;
        bit in_second;
        in_first = record.first_possible && take_target(record.first_targets, target);
        in_second = record.second_possible && take_target(record.second_targets, target);
        if (!in_first) record.first_possible = 0;
        if (!in_second) record.second_possible = 0;
        if (!in_first && !in_second) begin
          fail($sformatf("port %0d: multicast copy %s fits neither the old nor the new chain", port, hex64(word)));
          return;
        end
      end
      while (pending_multicast[target].size() > 0 &&
             (pending_multicast[target][0] & ~TENTATIVE) < serial) begin
        int entry;
        entry = pending_multicast[target].pop_front();
        if ((entry & TENTATIVE) == 0) dropped[target / CLASSES]++;
      end
      if (pending_multicast[target].size() > 0 && (pending_multicast[target][0] & ~TENTATIVE) == serial) begin
        void'(pending_multicast[target].pop_front());
      end else begin
        fail($sformatf("port %0d: multicast copy %s out of walk order", port, hex64(word)));
      end
      record.delivered++;
    endfunction

    // Whatever has not left by the end of a drained run was dropped.
    function void finish();
      for (int q = 0; q < ALL_QUEUES; q++) begin
        while (pending_unicast[q].size() > 0) begin
          void'(pending_unicast[q].pop_front());
          dropped[q / CLASSES]++;
        end
        while (pending_multicast[q].size() > 0) begin
          int entry;
          entry = pending_multicast[q].pop_front();
          if ((entry & TENTATIVE) == 0) dropped[q / CLASSES]++;
        end
      end
      // a walk follows one chain whole, and once one follows the new chain no later one follows the old
      ambiguous_serials.sort();
      foreach (ambiguous_serials[i]) begin
        descriptor_record record;
        bit first_whole;
        bit second_whole;
        bit followed_new;
        record = records[ambiguous_serials[i]];
        if (record.lost) continue;
        first_whole = record.first_possible && record.first_targets.size() == 0;
        second_whole = record.second_possible && record.second_targets.size() == 0;
        if (!first_whole && !second_whole) begin
          fail($sformatf("multicast %s around a head change lost copies: %0d and %0d targets left of the two chains",
                         hex64(record.word), record.first_targets.size(), record.second_targets.size()));
        end else if (first_whole != second_whole) begin
          int group;
          followed_new = first_whole == record.first_is_new;
          group = word_group(record.word);
          if (followed_new) followed_new_count++;
          else followed_old_count++;
          if (followed_new) begin
            new_seen[group] = 1;
          end else if (new_seen.exists(group)) begin
            fail($sformatf("multicast %s followed group %0d's old chain after an earlier one followed the new",
                           hex64(record.word), group));
          end
        end
      end
      if (ambiguous_serials.size() > 0) begin
        $display("head changes: %0d walks around them followed the old chain, %0d the new", followed_old_count,
                 followed_new_count);
      end
      ambiguous_serials.delete();
      new_seen.delete();
    endfunction

    // A core reset discards everything in flight and clears the drop counters.
    function void core_reset();
      for (int q = 0; q < ALL_QUEUES; q++) begin
        foreach (pending_unicast[q][i]) records[pending_unicast[q][i] & ~TENTATIVE].lost = 1;
        foreach (pending_multicast[q][i]) records[pending_multicast[q][i] & ~TENTATIVE].lost = 1;
        pending_unicast[q].delete();
        pending_multicast[q].delete();
      end
      foreach (ambiguous_serials[i]) records[ambiguous_serials[i]].lost = 1;
      ambiguous_serials.delete();
      generation++;
      clear_counts();
    endfunction

    function longint outstanding(int port);
      return expected[port] - delivered[port] - dropped[port];
    endfunction
  endclass

  // CONFIGURATION REGISTERS
  typedef enum int {
    READ_FIXED,       // value known exactly
    READ_TABLE_NEW,   // a table entry never written
    READ_WALKS,
    READ_LEVEL,
    READ_ACCEPTED,
    READ_MARK,
    READ_EMPTY_GROUP_DROPS,
    READ_WALK_LIMIT_ERRORS,
    READ_DROPS,
    READ_OCCUPANCY,
    READ_MULTICAST_OCCUPANCY,
    READ_FREE,
    READ_QUEUE_COUNT
  } read_kind_t;

  class read_expectation;
    int tag;
    int address;
    read_kind_t kind;
    logic [31:0] value;
    bit known;
    int partition;
    int item;
    longint low;
    longint high;
    longint issue_edge;
    longint number;
  endclass

  class register_model;
    logic [15:0] credit_rate [PORTS];
    logic [7:0] credit_burst [PORTS];
    logic [8:0] fill_threshold [PORTS];
    logic [8:0] multicast_threshold [PORTS];
    logic [6:0] xoff_queue_threshold;
    logic [8:0] xoff_free_threshold;
    logic [8:0] unicast_share [PARTITIONS][PORTS_PER_PARTITION];
    logic [8:0] multicast_share [PARTITIONS][PORTS_PER_PARTITION];
    logic [7:0] strict_mask [PARTITIONS][PORTS_PER_PARTITION];
    logic [13:0] quantum [PARTITIONS][QUEUES];

    function new();
      reset();
    endfunction

    function void reset();
      for (int x = 0; x < PORTS; x++) begin
        credit_rate[x] = 16'd37;
        credit_burst[x] = 8'd8;
        fill_threshold[x] = 9'd40;
        multicast_threshold[x] = 9'd22;
      end
      xoff_queue_threshold = 7'd48;
      xoff_free_threshold = 9'd32;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int x = 0; x < PORTS_PER_PARTITION; x++) begin
          unicast_share[p][x] = 9'd40;
          multicast_share[p][x] = 9'd22;
          strict_mask[p][x] = 8'h00;
        end
        for (int q = 0; q < QUEUES; q++) begin
          quantum[p][q] = 14'd512;
        end
      end
    endfunction

    static function bit is_partition_address(int address);
      return address >= 'h2000 && address <= 'h23FF;
    endfunction

    // Returns the kind of a read and, for fixed values, the value.
    function read_kind_t decode_read(int address, output logic [31:0] value, output int partition,
                                     output int item);
      value = '0;
      partition = 0;
      item = 0;
      if (address < 'h0100) begin
        if (address < 'h10) value = 32'(credit_rate[address]);
        else if (address < 'h20) value = 32'(credit_burst[address - 'h10]);
        else if (address < 'h30) value = 32'(fill_threshold[address - 'h20]);
        else if (address == 'h30) value = 32'(xoff_queue_threshold);
        else if (address == 'h31) value = 32'(xoff_free_threshold);
        else if (address == 'h32) return READ_WALKS;
        else if (address == 'h33) return READ_LEVEL;
        else if (address == 'h34) return READ_ACCEPTED;
        else if (address == 'h35) return READ_MARK;
        else if (address == 'h36) return READ_EMPTY_GROUP_DROPS;
        else if (address == 'h37) return READ_WALK_LIMIT_ERRORS;
        else if (address >= 'h40 && address < 'h50) value = 32'(multicast_threshold[address - 'h40]);
        return READ_FIXED;
      end
      if (is_partition_address(address)) begin
        int register_number;
        partition = (address >> 8) & 3;
        register_number = address & 'hFF;
        if (register_number < 'h04) value = 32'(unicast_share[partition][register_number]);
        else if (register_number < 'h08) value = 32'(strict_mask[partition][register_number - 'h04]);
        else if (register_number < 'h0C) value = 32'(multicast_share[partition][register_number - 'h08]);
        else if (register_number >= 'h20 && register_number < 'h40) value = 32'(quantum[partition][register_number - 'h20]);
        else if (register_number >= 'h40 && register_number < 'h44) begin
          item = register_number - 'h40;
          return READ_DROPS;
        end else if (register_number >= 'h44 && register_number < 'h48) begin
          item = register_number - 'h44;
          return READ_OCCUPANCY;
        end else if (register_number == 'h48) begin
          return READ_FREE;
        end else if (register_number >= 'h50 && register_number < 'h54) begin
          item = register_number - 'h50;
          return READ_MULTICAST_OCCUPANCY;
        end else if (register_number >= 'h60 && register_number < 'h80) begin
          item = register_number - 'h60;
          return READ_QUEUE_COUNT;
        end
        return READ_FIXED;
      end
      return READ_FIXED;
    endfunction

    // Applies a write; returns the partition and port whose scheduling or admission it changes, or -1.
    function int write(int address, logic [31:0] data);
      if (address < 'h0100) begin
        if (address < 'h10) credit_rate[address] = data[15:0];
        else if (address < 'h20) credit_burst[address - 'h10] = data[7:0];
        else if (address < 'h30) fill_threshold[address - 'h20] = data[8:0];
        else if (address == 'h30) xoff_queue_threshold = data[6:0];
        else if (address == 'h31) xoff_free_threshold = data[8:0];
        else if (address >= 'h40 && address < 'h50) multicast_threshold[address - 'h40] = data[8:2] == 0 ? 9'd3 : data[8:0];
        return -1;
      end
      if (is_partition_address(address)) begin
        int partition;
        int register_number;
        partition = (address >> 8) & 3;
        register_number = address & 'hFF;
        if (register_number < 'h04) begin
          unicast_share[partition][register_number] = data[8:0];
          return partition * PORTS_PER_PARTITION + register_number;
        end
        if (register_number < 'h08) begin
          strict_mask[partition][register_number - 'h04] = data[7:0];
          return partition * PORTS_PER_PARTITION + register_number - 'h04;
        end
        if (register_number < 'h0C) begin
          multicast_share[partition][register_number - 'h08] = data[8:0];
          return partition * PORTS_PER_PARTITION + register_number - 'h08;
        end
        if (register_number >= 'h20 && register_number < 'h40) begin
          quantum[partition][register_number - 'h20] = data[13:0];
          return partition * PORTS_PER_PARTITION + (register_number - 'h20) / CLASSES;
        end
      end
      return -1;
    endfunction
  endclass

endpackage
