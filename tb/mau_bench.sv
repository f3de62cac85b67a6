package mau_bench;

  timeunit 1ns;
  timeprecision 1ps;

  import mau_model::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int MAX_ERRORS = 10;
  localparam int TEMPLATES = 8;
  localparam int INSTRUCTION_WORDS = 16;
  localparam int ACTION_ROWS = 10;
  // cycles from the rise of rp_req to a drain's first low hv_in_ready, with margin
  localparam int DRAIN_SEEN = 12;

  localparam int SHAPE_FIRST_PASS = 0;
  localparam int SHAPE_ALL_CHAIN = 1;
  localparam int SHAPE_MIXED = 2;
  localparam int SHAPE_RANDOM = 3;
  localparam int SHAPE_WRITES = 4;
  localparam int SHAPE_SMALL = 5;
  localparam int SHAPE_OWNERSHIP = 6;

  // expected vectors and reports
  class vector_record;
    int         id;
    longint     accepted;
    bit         chained;
    bit         strict;
    int         epoch;
    bit         measured;
    int         ambiguous;
    int         overtaken;
    int         candidates;
    longint     departed = NEVER;
    int         write_number;
    bit         split;
    bit [511:0] old_data;
    bit [511:0] new_data;
    bit [511:0] seen;
    bit [511:0] data [3];
    longint     low [3];
    longint     high [3];
  endclass

  class report_record;
    int        id;
    longint    due;
    bit        strict;
    int        epoch;
    bit [15:0] index;
    bit [13:0] bytes;
  endclass

  class mau_testbench;
    virtual mau_bench_if bus;

    mau_reference model_new;
    mau_reference model_old;

    vector_record unchained_queue [$];
    vector_record chained_queue [$];
    report_record lane0_queue [$];
    report_record lane1_queue [$];

    // bench state
    string  test_name;
    bit     verbose = 1'b0;
    real    period_ns = 1.0;
    real    rp_period_ns = 10.0;
    real    rp_phase_ns = 3.37;
    longint cycle = 0;
    int     errors = 0;
    int     error_limit = MAX_ERRORS;
    bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

    bit     checking = 1'b0;
    int     offer_percent = 0;
    int     ready_percent = 100;
    bit     ready_low = 1'b0;
    bit     previous_in_ready = 1'b0;
    bit     previous_out_ready = 1'b0;
    int     next_id = 0;
    bit     strict_ok = 1'b0;
    int     strict_epoch = 0;
    bit     measuring = 1'b0;
    int     measured_count = 0;
    longint first_accept = -1;
    longint last_accept = -1;
    real    first_accept_ns = 0.0;
    real    last_accept_ns = 0.0;
    int     max_latency = 0;
    int     max_chained_latency = 0;
    int     accepted_total = 0;
    int     delivered_total = 0;
    int     reports_total = 0;
    int     chained_accepted = 0;
    int     latency_checked = 0;
    int     ambiguous_total = 0;
    int     lane_expected [2] = '{0, 0};
    int     lane_seen [2] = '{0, 0};
    int     lane_hits_seen [2] = '{0, 0};
    bit [511:0] queued_vectors [$];

    // cycle log for the drain tests
    bit     logging = 1'b0;
    bit     in_ready_log [longint];
    bit     out_ready_log [longint];
    vector_record logged [$];
    longint drain_requests [$];
    int     drain_writes [$];
    int     config_writes = 0;
    bit     offer_plan [longint];
    longint hold_from = NEVER;
    longint hold_to = NEVER;
    longint release_from = NEVER;
    longint release_at = NEVER;
    bit     shifting = 1'b0;
    int     judged = 0;
    int     waiting_judged = 0;
    int     boundary_judged = 0;
    int     promised_judged = 0;

    // core reset window, in cycles
    longint core_fall = NEVER;
    longint core_rise = NEVER;

    // register port
    int     port_resets = 0;
    bit     request_outstanding = 1'b0;
    bit     request_is_read = 1'b0;
    longint request_cycle = 0;
    longint acknowledge_cycle = 0;
    bit     previous_ack = 1'b0;
    int     acknowledges = 0;
    logic [31:0] previous_rdata = '0;

    // write whose moment of effect is not yet pinned down
    bit     pending_active = 1'b0;
    bit     pending_memory = 1'b0;
    longint pending_low = 0;
    longint pending_high = NEVER;
    int     pending_records = 0;

    // traffic scenario
    bit [95:0] templates [TEMPLATES];
    int     id_container = 31;
    int     miss_percent = 15;
    int     focus_template = -1;
    int     focus_percent = 0;

    // configuration plan
    bit [31:0] plan_control [4];
    bit [31:0] plan_match_banks [4];
    bit [31:0] plan_action_banks [4];
    bit [31:0] plan_hit_mask [4];
    bit [31:0] plan_miss_mask [4];
    bit [31:0] plan_miss [4];
    bit [31:0] plan_miss_index [4];
    bit [31:0] plan_key_select [4];
    bit [31:0] plan_lane [2];
    bit [39:0] plan_seed [12];
    bit [5:0]  plan_codes [4][2];
    bit        row_used [12][256];
    bit        owner_pass;
    int        owner_rotation;

    // helpers
    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    function int below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // action-data rows in use: zero, every single bit and one pair of bits
    function bit [7:0] action_row_at(int i);
      if (i == 0)
        return 8'h00;
      if (i == ACTION_ROWS - 1)
        return 8'h81;
      return 8'(1 << (i - 1));
    endfunction

    function bit [7:0] action_row();
      return action_row_at(below(ACTION_ROWS));
    endfunction

    function bit [7:0] idle_action_row();
      bit [7:0] row;
      row = 8'(below(256));
      for (int i = 0; i < ACTION_ROWS; i++)
        if (row == action_row_at(i))
          row = 8'h03 + 8'(below(60)) * 8'h04;
      return row;
    endfunction

    function bit [511:0] random_vector();
      bit [511:0] vector;
      for (int i = 0; i < 16; i++)
        vector[32*i +: 32] = random32();
      return vector;
    endfunction

    function void error(string message);
      errors++;
      $display("error: %s (cycle %0d, time %0t)", message, cycle, $realtime);
      if (errors >= error_limit) begin
        $display("stopping after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function int first_difference(bit [511:0] a, bit [511:0] b);
      for (int c = 0; c < 32; c++)
        if (a[16*c +: 16] != b[16*c +: 16])
          return c;
      return -1;
    endfunction

    // expectation
    function bit candidate_allowed(vector_record record, int i);
      longint low;
      longint high;
      if (record.ambiguous == 0)
        return 1'b1;
      low = record.low[i] > pending_low ? record.low[i] : pending_low;
      high = record.high[i] < pending_high ? record.high[i] : pending_high;
      return low < high;
    endfunction

    function bit record_matches(vector_record record, bit [511:0] data);
      for (int i = 0; i < record.candidates; i++)
        if (record.data[i] == data && candidate_allowed(record, i))
          return 1'b1;
      return 1'b0;
    endfunction

    function void resolve(vector_record record, bit [511:0] data);
      longint low;
      longint high;
      if (record.ambiguous == 0)
        return;
      pending_records--;
      low = NEVER;
      high = -NEVER;
      for (int i = 0; i < record.candidates; i++)
        if (record.data[i] == data && candidate_allowed(record, i)) begin
          if (record.low[i] < low)
            low = record.low[i];
          if (record.high[i] > high)
            high = record.high[i];
        end
      if (low > pending_low)
        pending_low = low;
      if (high < pending_high)
        pending_high = high;
    endfunction

    function void push_report(int lane, int id, longint due, bit [15:0] index, bit [13:0] bytes);
      report_record report;
      report = new;
      report.id = id;
      report.due = due;
      report.strict = strict_ok;
      report.epoch = strict_epoch;
      report.index = index;
      report.bytes = bytes;
      lane_expected[lane]++;
      if (lane == 0)
        lane0_queue.push_back(report);
      else
        lane1_queue.push_back(report);
    endfunction

    function void add_candidate(vector_record record, vector_result_t result, longint low, longint high,
                                          ref vector_result_t first);
      int i;
      if (result.unknown)
        error($sformatf("bench: vector %0d needs a memory word that was never written", record.id));
      if (record.candidates == 0)
        first = result;
      if (result.chain != first.chain || result.report != first.report || result.index != first.index
          || result.bytes != first.bytes)
        error($sformatf("bench: a pending write changes the chain or reports of vector %0d", record.id));
      for (i = 0; i < record.candidates; i++)
        if (record.data[i] == result.data) begin
          if (low < record.low[i])
            record.low[i] = low;
          if (high > record.high[i])
            record.high[i] = high;
          return;
        end
      record.data[i] = result.data;
      record.low[i] = low;
      record.high[i] = high;
      record.candidates++;
    endfunction

    function void accept(bit [511:0] data);
      vector_record record;
      vector_result_t first;
      longint slot1;
      longint slot2;
      record = new;
      record.id = next_id++;
      record.accepted = cycle;
      record.strict = strict_ok;
      record.epoch = strict_epoch;
      record.measured = measuring;
      record.candidates = 0;
      record.overtaken = 0;
      slot1 = cycle + 1;
      slot2 = cycle + 9;
      if (!pending_active || slot1 >= pending_high) begin
        record.ambiguous = 0;
        add_candidate(record, model_new.run_vector(data), -NEVER, NEVER, first);
      end else if (!pending_memory) begin
        vector_result_t old_result;
        vector_result_t new_result;
        old_result = model_old.run_vector(data);
        new_result = model_new.run_vector(data);
        record.ambiguous = 1;
        record.write_number = config_writes;
        record.split = old_result.data != new_result.data;
        record.old_data = old_result.data;
        record.new_data = new_result.data;
        add_candidate(record, old_result, slot1, NEVER, first);
        add_candidate(record, new_result, -NEVER, slot1, first);
      end else begin
        record.ambiguous = 1;
        add_candidate(record, model_old.run_vector(data), slot2, NEVER, first);
        add_candidate(record, run_split(model_old, model_new, data), slot1, slot2, first);
        add_candidate(record, model_new.run_vector(data), -NEVER, slot1, first);
      end
      if (record.candidates == 1)
        record.ambiguous = 0;
      if (record.ambiguous) begin
        pending_records++;
        ambiguous_total++;
      end
      record.chained = first.chain;
      if (record.chained) begin
        chained_queue.push_back(record);
        chained_accepted++;
      end else begin
        unchained_queue.push_back(record);
      end
      for (int l = 0; l < 2; l++)
        if (first.report[l])
          push_report(l, record.id, cycle + (model_new.lane_pass(l) == 1 ? 17 : 9), first.index[l], first.bytes[l]);
      accepted_total++;
      if (logging)
        logged.push_back(record);
      if (measuring) begin
        // times of the rising edge that takes the vector in
        if (first_accept < 0) begin
          first_accept = cycle;
          first_accept_ns = $realtime + period_ns / 2.0;
        end
        last_accept = cycle;
        last_accept_ns = $realtime + period_ns / 2.0;
        measured_count++;
      end
    endfunction

    function string describe_output(bit [511:0] data);
      string text;
      int c;
      text = $sformatf("id field %0d", data[16*id_container +: 16]);
      if (unchained_queue.size() > 0) begin
        c = first_difference(unchained_queue[0].data[0], data);
        text = {text, $sformatf(", one-pass head %0d differs in container %0d (expected %h, seen %h)",
                                unchained_queue[0].id, c, unchained_queue[0].data[0][16*c +: 16],
                                data[16*c +: 16])};
      end
      if (chained_queue.size() > 0) begin
        c = first_difference(chained_queue[0].data[0], data);
        text = {text, $sformatf(", two-pass head %0d differs in container %0d (expected %h, seen %h)",
                                chained_queue[0].id, c, chained_queue[0].data[0][16*c +: 16],
                                data[16*c +: 16])};
      end
      foreach (unchained_queue[i])
        if (i > 0 && record_matches(unchained_queue[i], data))
          text = {text, $sformatf(", matches one-pass vector %0d at depth %0d", unchained_queue[i].id, i)};
      foreach (chained_queue[i])
        if (i > 0 && record_matches(chained_queue[i], data))
          text = {text, $sformatf(", matches two-pass vector %0d at depth %0d", chained_queue[i].id, i)};
      return text;
    endfunction

    function void take_output(bit [511:0] data);
      vector_record record;
      int latency;
      int expected;
      if (unchained_queue.size() > 0 && record_matches(unchained_queue[0], data)) begin
        record = unchained_queue.pop_front();
        foreach (chained_queue[i]) begin
          if (chained_queue[i].id > record.id)
            break;
          chained_queue[i].overtaken++;
          if (chained_queue[i].overtaken > 7)
            error($sformatf("two-pass vector %0d overtaken by more than seven vectors", chained_queue[i].id));
        end
      end else if (chained_queue.size() > 0 && record_matches(chained_queue[0], data)) begin
        record = chained_queue.pop_front();
      end else begin
        error($sformatf("hv_out vector not expected: %s", describe_output(data)));
        if (unchained_queue.size() > 0 && unchained_queue[0].data[0][16*id_container +: 16] == data[16*id_container +: 16])
          void'(unchained_queue.pop_front());
        else if (chained_queue.size() > 0 && chained_queue[0].data[0][16*id_container +: 16] == data[16*id_container +: 16])
          void'(chained_queue.pop_front());
        return;
      end
      resolve(record, data);
      record.departed = cycle;
      record.seen = data;
      delivered_total++;
      latency = int'(cycle - record.accepted);
      expected = record.chained ? 17 : 9;
      if (record.strict && strict_ok && record.epoch == strict_epoch)
        latency_checked++;
      if (record.strict && strict_ok && record.epoch == strict_epoch && latency != expected)
        error($sformatf("vector %0d left after %0d cycles, expected %0d", record.id, latency, expected));
      if (record.measured) begin
        if (record.chained && latency > max_chained_latency)
          max_chained_latency = latency;
        if (!record.chained && latency > max_latency)
          max_latency = latency;
      end
    endfunction

    function void take_report(int lane, bit [15:0] index, bit [13:0] bytes);
      report_record report;
      lane_seen[lane]++;
      if (index[15:14] == 2'b00)
        lane_hits_seen[lane]++;
      if ((lane == 0 ? lane0_queue.size() : lane1_queue.size()) == 0) begin
        error($sformatf("lane %0d report not expected (index %h bytes %h)", lane, index, bytes));
        return;
      end
      report = lane == 0 ? lane0_queue.pop_front() : lane1_queue.pop_front();
      reports_total++;
      if (report.index != index || report.bytes != bytes)
        error($sformatf("lane %0d report of vector %0d: index %h bytes %h, expected index %h bytes %h",
                        lane, report.id, index, bytes, report.index, report.bytes));
      if (report.strict && strict_ok && report.epoch == strict_epoch && report.due != cycle)
        error($sformatf("lane %0d report of vector %0d in cycle %0d, expected %0d", lane, report.id, cycle, report.due));
    endfunction

    function void flush_expected();
      lane_expected[0] -= lane0_queue.size();
      lane_expected[1] -= lane1_queue.size();
      foreach (unchained_queue[i])
        if (unchained_queue[i].ambiguous)
          pending_records--;
      foreach (chained_queue[i])
        if (chained_queue[i].ambiguous)
          pending_records--;
      unchained_queue.delete();
      chained_queue.delete();
      lane0_queue.delete();
      lane1_queue.delete();
      model_new.core_reset();
      model_old.core_reset();
      strict_ok = 1'b1;
      strict_epoch++;
    endfunction

    // one clk cycle: judge outputs, then drive inputs
    function void step();
      bit in_ready;
      bit offer;
      bit ready_next;
      in_ready = bus.hv_in_ready === 1'b1;

      // scan shift: every input random, nothing judged
      if (shifting) begin
        bit [31:0] bits;
        bits = random32();
        bus.scan_in = bits[15:0];
        bus.hv_in_valid = bits[16];
        bus.hv_out_ready = bits[17];
        bus.rp_req = bits[18];
        bus.rp_write = bits[19];
        bus.hv_in_data = random_vector();
        bus.rp_addr = 16'(random32());
        bus.rp_wdata = random32();
        previous_in_ready = 1'b0;
        previous_out_ready = 1'b0;
        return;
      end

      if (checking) begin
        if ($isunknown({bus.hv_in_ready, bus.hv_out_valid, bus.cnt0_valid, bus.cnt1_valid}))
          error("control output unknown");
        if (cycle >= core_fall + 5 && cycle <= core_rise + 4 && bus.hv_in_ready !== 1'b0)
          error("hv_in_ready high during core reset");
        if (cycle >= core_fall + 6 && cycle <= core_rise + 4
            && (bus.hv_out_valid !== 1'b0 || bus.cnt0_valid !== 1'b0 || bus.cnt1_valid !== 1'b0))
          error("hv_out_valid or a counter valid high during core reset");
        if (bus.hv_out_valid === 1'b1) begin
          if (!previous_out_ready)
            error("hv_out_valid without hv_out_ready in the previous cycle");
          take_output(bus.hv_out_data);
        end
        if (bus.cnt0_valid === 1'b1)
          take_report(0, bus.cnt0_index, bus.cnt0_bytes);
        if (bus.cnt1_valid === 1'b1)
          take_report(1, bus.cnt1_index, bus.cnt1_bytes);
        if (cycle == core_rise + 4)
          flush_expected();
      end

      if (cycle >= release_at || (cycle >= release_from && in_ready)) begin
        release_from = NEVER;
        release_at = NEVER;
        ready_percent = 100;
      end
      ready_next = !ready_low && !(cycle >= hold_from && cycle <= hold_to) && chance(ready_percent);
      if (!ready_next) begin
        strict_ok = 1'b0;
        strict_epoch++;
      end
      bus.hv_out_ready = ready_next;
      previous_out_ready = ready_next;
      if (logging) begin
        in_ready_log[cycle] = in_ready;
        out_ready_log[cycle] = ready_next;
      end

      offer = checking && previous_in_ready
              && (offer_plan.exists(cycle) || (offer_percent > 0 && chance(offer_percent)));
      if (offer && !previous_in_ready)
        error("bench offered a vector without a promise");
      bus.hv_in_valid = offer;
      if (offer) begin
        bus.hv_in_data = make_vector();
        accept(bus.hv_in_data);
      end else begin
        bus.hv_in_data = random_vector();
      end
      previous_in_ready = checking && in_ready;
    endfunction

    // register port monitor
    function void port_monitor();
      if (checking && bus.rp_rst_n === 1'b1) begin
        if ($isunknown(bus.rp_ack))
          error("rp_ack unknown");
        if (bus.rp_ack === 1'b1 && !previous_ack && !request_outstanding)
          error("rp_ack rose without a request");
        if (bus.rp_ack === 1'b1 && !previous_ack)
          acknowledges++;
        if (bus.rp_ack === 1'b1 && previous_ack && request_outstanding && request_is_read && bus.rp_rdata !== previous_rdata)
          error("rp_rdata changed while rp_ack was high");
      end
      previous_ack = bus.rp_ack === 1'b1;
      previous_rdata = bus.rp_rdata;
    endfunction

    // vectors
    function bit [511:0] make_vector();
      bit [511:0] vector;
      int t;
      if (queued_vectors.size() > 0) begin
        vector = queued_vectors.pop_front();
        vector[16*id_container +: 16] = 16'(next_id);
        return vector;
      end
      vector = random_vector();
      if (!chance(miss_percent)) begin
        t = (focus_template >= 0 && chance(focus_percent)) ? focus_template : below(TEMPLATES);
        vector[95:0] = templates[t];
      end
      vector[16*id_container +: 16] = 16'(next_id);
      return vector;
    endfunction

    // register port master
    // One process drives the port pins. Tasks hand it a command and wait, so a
    // request that a port reset abandons never competes with the next one.
    bit          command_valid = 1'b0;
    bit          command_write;
    bit [15:0]   command_address;
    bit [31:0]   command_data;
    bit [31:0]   command_read_data;
    bit          command_done;

    task port_master();
      int resets;
      longint start;
      forever begin
        while (!command_valid)
          @(negedge bus.clk);
        command_done = 1'b0;
        command_read_data = '0;
        resets = port_resets;
        @(negedge bus.rp_clk);
        start = cycle;
        while (bus.rp_ack === 1'b1 && resets == port_resets && cycle - start <= 5000)
          @(negedge bus.rp_clk);
        if (bus.rp_ack === 1'b1 && resets == port_resets)
          error("rp_ack stuck high before a request");
        if (resets == port_resets && bus.rp_ack !== 1'b1) begin
          bus.rp_write = command_write;
          bus.rp_addr = command_address;
          bus.rp_wdata = command_data;
          bus.rp_req = 1'b1;
          request_outstanding = 1'b1;
          request_is_read = !command_write;
          request_cycle = cycle;
          @(negedge bus.rp_clk);
          while (bus.rp_ack !== 1'b1 && resets == port_resets && cycle - request_cycle <= 20000)
            @(negedge bus.rp_clk);
          if (resets == port_resets && bus.rp_ack !== 1'b1) begin
            error($sformatf("no acknowledge for %s of %h", command_write ? "write" : "read", command_address));
            bus.rp_req = 1'b0;
            request_outstanding = 1'b0;
          end else if (resets == port_resets) begin
            command_read_data = bus.rp_rdata;
            acknowledge_cycle = cycle;
            bus.rp_req = 1'b0;
            @(negedge bus.rp_clk);
            while (bus.rp_ack === 1'b1 && resets == port_resets && cycle - acknowledge_cycle <= 5000)
              @(negedge bus.rp_clk);
            if (bus.rp_ack === 1'b1 && resets == port_resets)
              error("rp_ack stuck high after the request fell");
            if (resets == port_resets) begin
              request_outstanding = 1'b0;
              command_done = 1'b1;
            end
            if (verbose)
              $display("%0d: %s %h %h -> %h, acknowledged at %0d", cycle, command_write ? "write" : "read",
                       command_address, command_data, command_read_data, acknowledge_cycle);
          end
        end
        command_valid = 1'b0;
      end
    endtask

    task port_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                               output bit [31:0] read_data, output bit done);
      while (command_valid)
        @(negedge bus.clk);
      command_write = write;
      command_address = address;
      command_data = data;
      command_valid = 1'b1;
      while (command_valid)
        @(negedge bus.clk);
      read_data = command_read_data;
      done = command_done;
    endtask

    task wait_settled();
      longint start;
      start = cycle;
      while (pending_records > 0) begin
        @(negedge bus.clk);
        if (cycle - start > 20000) begin
          error("vectors seen by a pending write never left");
          return;
        end
      end
    endtask

    task write_register(bit [15:0] address, bit [31:0] data);
      bit [31:0] unused;
      bit done;
      if (!changes_lookups(address)) begin
        model_new.write(address, data);
        model_old.write(address, data);
        port_access(1'b1, address, data, unused, done);
        return;
      end
      model_new.write(address, data);
      pending_active = 1'b1;
      pending_memory = address >= 16'h1000;
      if (!pending_memory)
        config_writes++;
      pending_low = cycle;
      pending_high = NEVER;
      port_access(1'b1, address, data, unused, done);
      if (done && acknowledge_cycle + 1 < pending_high)
        pending_high = acknowledge_cycle + 1;
      if (pending_low >= pending_high)
        error($sformatf("write of %h: vectors saw it both before and after its acknowledge", address));
      wait_settled();
      pending_active = 1'b0;
      pending_high = NEVER;
      model_old.write(address, data);
    endtask

    task read_register(bit [15:0] address);
      bit [31:0] data;
      bit [31:0] expected;
      bit [31:0] known;
      bit done;
      port_access(1'b0, address, 32'h0, data, done);
      expected = model_new.read(address, known);
      if (done && ((data ^ expected) & known) != 0)
        error($sformatf("read of %h returned %h, expected %h (known bits %h)", address, data, expected, known));
    endtask

    // read a location that may hold either of two values, and adopt it
    task read_either(bit [15:0] address, bit [31:0] first, bit [31:0] second);
      bit [31:0] data;
      bit done;
      port_access(1'b0, address, 32'h0, data, done);
      if (!done)
        return;
      if (data != first && data != second)
        error($sformatf("read of %h returned %h, expected %h or %h", address, data, first, second));
      model_new.settle(address, data);
      model_old.settle(address, data);
    endtask

    function bit [31:0] model_value(bit [15:0] address);
      bit [31:0] known;
      return model_new.read(address, known);
    endfunction

    // traffic control
    task wait_cycles(int count);
      repeat (count) @(negedge bus.clk);
    endtask

    task drain();
      longint start;
      int quiet;
      offer_percent = 0;
      ready_low = 1'b0;
      ready_percent = 100;
      start = cycle;
      quiet = 0;
      while (quiet < 24) begin
        @(negedge bus.clk);
        if (unchained_queue.size() == 0 && chained_queue.size() == 0 && lane0_queue.size() == 0
            && lane1_queue.size() == 0)
          quiet++;
        else
          quiet = 0;
        if (cycle - start > 20000) begin
          error($sformatf("pipeline did not drain: %0d one-pass, %0d two-pass, %0d and %0d reports outstanding",
                          unchained_queue.size(), chained_queue.size(), lane0_queue.size(), lane1_queue.size()));
          flush_expected();
          return;
        end
      end
      strict_ok = 1'b1;
    endtask

    task run_vectors(int count, int offer_rate, int ready_rate);
      int target;
      longint start;
      if (verbose)
        $display("%0d: %0d vectors, offered %0d%%, ready %0d%%", cycle, count, offer_rate, ready_rate);
      target = accepted_total + count;
      offer_percent = offer_rate;
      ready_percent = ready_rate;
      start = cycle;
      // A loop with a timing control must not end in break: Verilator then
      // drops the stores made before it.
      while (accepted_total < target && cycle - start <= 100 * count + 2000)
        @(negedge bus.clk);
      if (accepted_total < target)
        error("upstream could not deliver the vectors");
      offer_percent = 0;
    endtask

    // resets
    task core_reset_pulse(int cycles, real fraction);
      @(posedge bus.clk);
      #(fraction * period_ns);
      bus.rst_n = 1'b0;
      core_fall = cycle;
      core_rise = NEVER;
      #(cycles * period_ns);
      bus.rst_n = 1'b1;
      core_rise = cycle;
    endtask

    task port_reset_pulse(int cycles, real fraction);
      @(posedge bus.rp_clk);
      #(fraction * rp_period_ns);
      bus.rp_rst_n = 1'b0;
      bus.rp_req = 1'b0;
      request_outstanding = 1'b0;
      port_resets++;
      model_new.port_reset();
      model_old.port_reset();
      #(cycles * rp_period_ns);
      bus.rp_rst_n = 1'b1;
    endtask

    task both_resets(int core_cycles, int port_cycles, real fraction);
      fork
        core_reset_pulse(core_cycles, fraction);
        begin
          @(posedge bus.clk);
          #(fraction * period_ns);
          bus.rp_rst_n = 1'b0;
          bus.rp_req = 1'b0;
          request_outstanding = 1'b0;
          port_resets++;
          model_new.port_reset();
          model_old.port_reset();
          #(port_cycles * rp_period_ns);
          bus.rp_rst_n = 1'b1;
        end
      join
    endtask

    task initial_reset(bit minimum);
      real start;
      bus.rst_n = 1'b0;
      bus.rp_rst_n = 1'b0;
      core_fall = 0;
      core_rise = NEVER;
      start = minimum ? 0.2 + 0.6 * (below(100) / 100.0) : 0.0;
      if (minimum) begin
        bus.rst_n = 1'b1;
        bus.rp_rst_n = 1'b1;
        #(start);
        bus.rst_n = 1'b0;
        bus.rp_rst_n = 1'b0;
      end
      model_new.core_reset();
      model_old.core_reset();
      model_new.port_reset();
      model_old.port_reset();
      fork
        begin
          #((minimum ? 4 : 12) * period_ns);
          bus.rst_n = 1'b1;
          core_rise = cycle;
        end
        begin
          #((minimum ? 4 : 6) * rp_period_ns);
          bus.rp_rst_n = 1'b1;
        end
        begin
          // Outputs are judged from the sixth rising edge after the fall of the reset:
          // the logic reset acts four or five edges after the fall (Strawberry-MAU
          // interface specification, section Resets), and until then the registers
          // hold their start values. Judging from the third cycle failed a gate-level run from
          // random start values whose lane-1 report was still set in cycle 3.
          repeat (6) @(posedge bus.clk);
          checking = 1'b1;
        end
      join
      while (cycle <= core_rise + 6)
        @(negedge bus.clk);
      @(negedge bus.rp_clk);
    endtask

    // memories that every configuration uses
    task init_memories();
      for (int r = 0; r < INSTRUCTION_WORDS; r++) begin
        int count;
        count = r == 0 ? 7 : 1 + below(3);
        for (int k = 0; k < count; k++)
          write_register(instruction_address(r, r == 0 ? k : below(7)), random32());
        write_register(instruction_address(r, 7), random32());
      end
      for (int b = 0; b < ACTION_BANKS; b++)
        for (int r = 0; r < ACTION_ROWS; r++) begin
          write_register(action_address(b, action_row_at(r), 0), random32());
          write_register(action_address(b, action_row_at(r), 1), random32());
        end
    endtask

    // configuration plans
    function bit [31:0] random_mask(int density);
      bit [31:0] mask;
      case (density)
        0: mask = random32() & random32() & random32();
        1: mask = random32() & random32();
        default: mask = random32();
      endcase
      mask[id_container] = 1'b0;
      return mask;
    endfunction

    function bit [31:0] random_key_select();
      bit [31:0] select;
      select = '0;
      for (int j = 0; j < 5; j++)
        select[6*j +: 6] = 6'(below(12));
      return select;
    endfunction

    function bit [31:0] control_word(bit pass, bit key, int predicate, int table_j);
      bit [31:0] control;
      control = '0;
      control[0] = 1'b1;
      control[1] = pass;
      control[2] = key;
      control[3] = predicate == 1 || predicate == 3;
      control[4] = predicate == 2 || predicate == 3;
      control[6:5] = 2'(table_j);
      return control;
    endfunction

    // codes in disjoint bits of the sixteen written instruction words
    function void plan_code_fields(bit overlap);
      for (int p = 0; p < 2; p++) begin
        int members [$];
        int width;
        for (int t = 0; t < 4; t++)
          if (plan_control[t][0] && plan_control[t][1] == p[0])
            members.push_back(t);
        if (members.size() == 0)
          continue;
        width = 4 / members.size();
        foreach (members[i]) begin
          int t;
          bit [3:0] field;
          t = members[i];
          field = 4'(((1 << width) - 1) << (width * i));
          for (int k = 0; k < 2; k++) begin
            plan_codes[t][k] = 6'(random32() & field);
            if (plan_codes[t][k] == 0)
              plan_codes[t][k] = 6'(field & -field);
            if (overlap)
              plan_codes[t][k] = 6'(below(16));
          end
          plan_miss[t] = {16'h0, action_row(), 2'b00, 6'(overlap ? below(16) : random32() & field)};
        end
      end
    endfunction

    function void plan_shape(int shape, int tables);
      int first_pass [$];
      bit second_seen;
      for (int t = 0; t < 4; t++) begin
        plan_control[t] = '0;
        plan_match_banks[t] = '0;
        plan_action_banks[t] = '0;
        plan_hit_mask[t] = '0;
        plan_miss_mask[t] = '0;
        plan_miss[t] = '0;
        plan_miss_index[t] = '0;
        plan_codes[t][0] = '0;
        plan_codes[t][1] = '0;
      end
      for (int i = 0; i < 4; i++)
        plan_key_select[i] = random_key_select();
      for (int b = 0; b < 12; b++)
        plan_seed[b] = shape == SHAPE_SMALL ? SEED_RESET[b] : {random32(), random32()};
      id_container = 6 + below(26);
      miss_percent = 15;
      for (int i = 0; i < TEMPLATES; i++)
        templates[i] = {random32(), random32(), random32()};

      case (shape)
        SHAPE_FIRST_PASS: begin
          plan_control[0] = control_word(0, 0, 0, 0);
          plan_control[1] = control_word(0, 1, 0, 0);
          plan_match_banks[0] = 12'b0000_0000_0011;
          plan_match_banks[1] = 12'b0000_0000_0100;
          plan_action_banks[0] = 8'b0000_0111;
          plan_action_banks[1] = 8'b1100_1000;
        end
        SHAPE_ALL_CHAIN: begin
          plan_control[0] = control_word(0, 0, 0, 0);
          plan_control[1] = control_word(1, 1, 0, 0);
          plan_match_banks[0] = 12'b0000_0000_0011;
          plan_match_banks[1] = 12'b0000_0011_0000;
          plan_action_banks[0] = 8'b0000_0011;
          plan_action_banks[1] = 8'b0011_0100;
        end
        SHAPE_MIXED: begin
          plan_control[0] = control_word(0, 0, 0, 0);
          plan_control[1] = control_word(0, 1, 0, 0);
          plan_control[2] = control_word(1, 0, 1, 0);
          plan_control[3] = control_word(1, 1, 1, 1);
          plan_match_banks[0] = 12'b0000_0000_0011;
          plan_match_banks[1] = 12'b0000_0000_0100;
          plan_match_banks[2] = 12'b0000_0011_0000;
          plan_match_banks[3] = 12'b0000_0100_0000;
          plan_action_banks[0] = 8'b0000_0011;
          plan_action_banks[1] = 8'b0000_0100;
          plan_action_banks[2] = 8'b0011_0000;
          plan_action_banks[3] = 8'b1100_0010;
        end
        SHAPE_WRITES: begin
          plan_control[0] = control_word(0, 0, 0, 0);
          plan_control[1] = control_word(0, 1, 0, 0);
          plan_control[2] = control_word(1, 0, 1, 1);
          plan_match_banks[0] = 12'b0000_0000_0011;
          plan_match_banks[1] = 12'b0000_0000_1100;
          plan_match_banks[2] = 12'b0000_0011_0000;
          plan_action_banks[0] = 8'b0000_0011;
          plan_action_banks[1] = 8'b0000_0000;
          plan_action_banks[2] = 8'b0011_0100;
        end
        SHAPE_SMALL: begin
          plan_control[0] = control_word(0, 0, 0, 0);
          plan_control[1] = control_word(1, 0, 1, 0);
          plan_match_banks[0] = 12'b0000_0000_0001;
          plan_match_banks[1] = 12'b0000_0000_0010;
          plan_action_banks[0] = 8'b0000_0001;
          plan_action_banks[1] = 8'b0000_0010;
          plan_key_select[1] = '0;
          plan_key_select[3] = '0;
          plan_key_select[2] = plan_key_select[0];
        end
        SHAPE_OWNERSHIP: begin
          for (int t = 0; t < 4; t++) begin
            plan_control[t] = control_word(owner_pass, bit'(below(2)), 0, 0);
            plan_action_banks[t][below(8)] = 1'b1;
            plan_action_banks[t][below(8)] = 1'b1;
          end
          // each bank also listed by a later table, which must not own it
          for (int b = 0; b < 12; b++) begin
            int t;
            t = (b + owner_rotation) % 4;
            plan_match_banks[t][b] = 1'b1;
            if (t < 3 && chance(50))
              plan_match_banks[t + 1 + below(3 - t)][b] = 1'b1;
          end
        end
        default: begin
          second_seen = 1'b0;
          for (int t = 0; t < tables; t++) begin
            bit pass;
            int predicate;
            int table_j;
            pass = t == 0 ? 1'b0 : bit'(below(2));
            if (t == tables - 1 && t > 0 && !second_seen)
              pass = 1'b1;
            second_seen |= pass;
            predicate = pass ? below(4) : (chance(10) ? 1 + below(3) : 0);
            table_j = (pass && chance(80)) ? first_pass[below(first_pass.size())] : below(tables);
            if (!pass)
              first_pass.push_back(t);
            plan_control[t] = control_word(pass, bit'(below(2)), predicate, table_j);
            for (int k = 0; k < 1 + below(3); k++)
              plan_match_banks[t][below(12)] = 1'b1;
            if (chance(20))
              plan_match_banks[t] |= plan_match_banks[below(t + 1)];
            for (int k = 0; k < below(3); k++)
              plan_action_banks[t][below(8)] = 1'b1;
          end
          if (tables > 2 && chance(30))
            plan_control[1 + below(tables - 1)][0] = 1'b0;
        end
      endcase

      for (int t = 0; t < 4; t++) begin
        if (!plan_control[t][0] && shape != SHAPE_RANDOM)
          continue;
        plan_hit_mask[t] = random_mask(below(3));
        plan_miss_mask[t] = random_mask(below(2));
        plan_miss_index[t] = {16'h0, 16'(random32())};
      end
      plan_code_fields(shape == SHAPE_RANDOM && chance(15));

      for (int l = 0; l < 2; l++) begin
        bit [31:0] lane;
        lane = '0;
        lane[0] = shape == SHAPE_WRITES ? 1'b0 : (shape == SHAPE_RANDOM ? bit'(below(4) != 0) : 1'b1);
        lane[2:1] = 2'(shape == SHAPE_RANDOM ? below(tables) : (shape == SHAPE_MIXED ? 2 * l + below(2) : l));
        if (shape == SHAPE_OWNERSHIP)
          lane[2:1] = 2'(2 * l + owner_rotation);
        lane[8:4] = 5'(below(32));
        plan_lane[l] = lane;
      end
    endfunction

    task write_if_changed(bit [15:0] address, bit [31:0] data);
      if (model_value(address) != (data & register_mask(address)))
        write_register(address, data);
    endtask

    task apply_plan();
      for (int t = 0; t < 4; t++) begin
        write_if_changed(16'h10 + 8 * t, plan_control[t]);
        write_if_changed(16'h11 + 8 * t, plan_match_banks[t]);
        write_if_changed(16'h12 + 8 * t, plan_action_banks[t]);
        write_if_changed(16'h13 + 8 * t, plan_hit_mask[t]);
        write_if_changed(16'h14 + 8 * t, plan_miss_mask[t]);
        write_if_changed(16'h15 + 8 * t, plan_miss[t]);
        write_if_changed(16'h16 + 8 * t, plan_miss_index[t]);
      end
      for (int i = 0; i < 4; i++)
        write_if_changed(16'h30 + i, plan_key_select[i]);
      for (int b = 0; b < 12; b++) begin
        write_if_changed(16'h40 + 2 * b, plan_seed[b][31:0]);
        write_if_changed(16'h41 + 2 * b, {24'h0, plan_seed[b][39:32]});
      end
      for (int l = 0; l < 2; l++)
        write_if_changed(16'h38 + l, plan_lane[l]);
    endtask

    function bit [511:0] template_vector(int i);
      bit [511:0] vector;
      vector = '0;
      vector[95:0] = templates[i];
      return vector;
    endfunction

    function bit [39:0] template_key(int t, int i);
      pass_result_t first;
      bit pass;
      pass = model_new.table_pass(t);
      if (!pass)
        return model_new.build_key(template_vector(i), 0, model_new.table_key(t));
      first = model_new.run_pass(template_vector(i), 0, '0, '0);
      return model_new.build_key(first.data, 1, model_new.table_key(t));
    endfunction

    task write_entry(int bank, bit [7:0] row, bit [63:0] word);
      write_register(match_address(bank, row, 0), word[31:0]);
      write_register(match_address(bank, row, 1), word[63:32]);
    endtask

    function bit [63:0] entry_word(int t, bit [39:0] key);
      bit [63:0] word;
      word[63] = 1'b1;
      word[62:23] = key;
      word[22:17] = plan_codes[t][below(2)];
      word[16:9] = action_row();
      word[8:0] = 9'(random32());
      return word;
    endfunction

    // entries for the templates, in the banks each table owns
    // With spread set, template i of table t goes to owned bank (i + t) mod n, so
    // that every owned bank holds entries and each template hits in one bank.
    task install_entries(int percent, bit spread = 1'b0);
      foreach (row_used[b, r])
        row_used[b][r] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        int banks [$];
        bit pass;
        if (!model_new.table_enable(t))
          continue;
        pass = model_new.table_pass(t);
        for (int b = 0; b < 12; b++)
          if (model_new.match_owner(b, pass) == t)
            banks.push_back(b);
        if (banks.size() == 0)
          continue;
        for (int i = 0; i < TEMPLATES; i++) begin
          bit [39:0] key;
          int copies;
          if (!chance(percent))
            continue;
          key = template_key(t, i);
          copies = (!spread && chance(20)) ? 2 : 1;
          for (int k = 0; k < copies; k++) begin
            int bank;
            bit [7:0] row;
            bit [63:0] word;
            bank = spread ? banks[(i + t) % banks.size()] : banks[below(banks.size())];
            row = hash_row(key, model_new.seed(bank));
            if (row_used[bank][row])
              continue;
            row_used[bank][row] = 1'b1;
            word = entry_word(t, key);
            if (!spread && chance(8))
              word[63] = 1'b0;
            write_entry(bank, row, word);
          end
        end
      end
    endtask

    task configure(int shape, int tables);
      if (verbose)
        $display("%0d: configuration of shape %0d with %0d tables", cycle, shape, tables);
      drain();
      plan_shape(shape, tables);
      apply_plan();
      install_entries(70);
    endtask

    // checks every configuration register against the model
    task read_configuration();
      for (int t = 0; t < 4; t++)
        for (int k = 0; k < 8; k++)
          read_register(16'(16'h10 + 8 * t + k));
      for (int a = 16'h30; a < 16'h3A; a++)
        read_register(16'(a));
      for (int a = 16'h40; a < 16'h58; a++)
        read_register(16'(a));
    endtask

    // tests
    task test_workload();
      int rate;
      int chained_rate;
      real traffic_start_ns;
      real traffic_end_ns;
      init_memories();

      configure(SHAPE_FIRST_PASS, 2);
      measuring = 1'b1;
      measured_count = 0;
      first_accept = -1;
      run_vectors(4100, 100, 100);
      measuring = 1'b0;
      rate = int'((1000 * longint'(measured_count - 1)) / (last_accept - first_accept));
      traffic_start_ns = first_accept_ns;
      traffic_end_ns = last_accept_ns;
      $display("one-pass: %0d vectors from cycle %0d to %0d", measured_count, first_accept, last_accept);
      drain();

      configure(SHAPE_ALL_CHAIN, 2);
      measuring = 1'b1;
      measured_count = 0;
      first_accept = -1;
      run_vectors(4100, 100, 100);
      measuring = 1'b0;
      chained_rate = int'((1000 * longint'(measured_count - 1)) / (last_accept - first_accept));
      $display("two-pass: %0d vectors from cycle %0d to %0d", measured_count, first_accept, last_accept);
      drain();

      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE chained_latency_cycles %0d", max_chained_latency);
      $display("FIGURE vectors_per_kcycle %0d", rate);
      $display("FIGURE chained_vectors_per_kcycle %0d", chained_rate);
      $display("FIGURE traffic_start_ns %0.3f", traffic_start_ns);
      $display("FIGURE traffic_end_ns %0.3f", traffic_end_ns);
      if (max_latency != 9 || max_chained_latency != 17)
        error("workload latency differs from 9 and 17 cycles");
      if (rate < 999 || chained_rate < 499)
        error("workload throughput below the specification's");
    endtask

    // distinct words at row 0 and at every single-bit row of every memory, read back
    task check_memory_rows();
      for (int reading = 0; reading < 2; reading++)
        for (int i = 0; i < 9; i++) begin
          int row;
          row = i == 0 ? 0 : 1 << (i - 1);
          for (int b = 0; b < MATCH_BANKS; b++)
            for (int h = 0; h < 2; h++)
              if (!reading)
                write_register(match_address(b, row, h), h == 1 ? random32() & 32'h7FFF_FFFF : random32());
              else
                read_register(match_address(b, row, h));
          for (int b = 0; b < ACTION_BANKS; b++)
            for (int h = 0; h < 2; h++)
              if (!reading)
                write_register(action_address(b, row, h), random32());
              else
                read_register(action_address(b, row, h));
          if (row < WORDS)
            for (int w = 0; w < 8; w++)
              if (!reading)
                write_register(instruction_address(row, w), random32());
              else
                read_register(instruction_address(row, w));
        end
    endtask

    task test_tables();
      int order [5] = '{2, 4, 1, 3, 0};
      check_memory_rows();
      init_memories();
      for (int round = 0; round < 5; round++) begin
        int tables;
        tables = order[round] == 0 ? 1 + below(4) : order[round];
        configure(SHAPE_RANDOM, tables);
        read_configuration();
        run_vectors(500, 90, 100);
        drain();
      end

      // each table owning banks in turn, in each pass
      for (int round = 0; round < 8; round++) begin
        owner_pass = round >= 4;
        owner_rotation = round % 4;
        drain();
        plan_shape(SHAPE_OWNERSHIP, 4);
        apply_plan();
        install_entries(90, 1'b1);
        run_vectors(200, 90, 100);
      end

      for (int round = 0; round < 4; round++)
        miss_action_round(round >= 2);
      key_select_sweep();
      alu_sweep();
      drain();
    endtask

    task test_chaining();
      init_memories();
      configure(SHAPE_MIXED, 4);
      run_vectors(1500, 100, 100);
      configure(SHAPE_ALL_CHAIN, 2);
      run_vectors(600, 100, 100);
      configure(SHAPE_RANDOM, 3);
      run_vectors(600, 100, 100);
      drain();
    endtask

    task test_backpressure();
      init_memories();
      for (int round = 0; round < 3; round++) begin
        configure(round == 1 ? SHAPE_ALL_CHAIN : SHAPE_MIXED, 4);
        offer_percent = 70 + below(31);
        repeat (30) begin
          int mode;
          mode = below(5);
          ready_percent = mode == 0 ? 0 : mode == 1 ? 30 : mode == 2 ? 70 : mode == 3 ? 90 : 100;
          wait_cycles(20 + below(60));
        end
        drain();
      end
      counter_stall_rounds();
    endtask

    // writes and reads under full-rate traffic
    task test_register_traffic();
      init_memories();
      configure(SHAPE_WRITES, 3);
      focus_percent = 60;
      offer_percent = 100;
      ready_percent = 100;
      wait_cycles(50);
      for (int op = 0; op < 48; op++) begin
        int choice;
        choice = below(100);
        if (choice < 30) begin
          int t;
          int i;
          int bank;
          bit [7:0] row;
          bit [39:0] key;
          bit [63:0] word;
          t = below(2) == 0 ? 0 : 2;
          i = below(TEMPLATES);
          key = template_key(t, i);
          bank = t == 0 ? below(2) : 4 + below(2);
          row = hash_row(key, model_new.seed(bank));
          focus_template = i;
          word = entry_word(t, key);
          if (chance(25))
            word[63] = 1'b0;
          write_entry(bank, row, word);
        end else if (choice < 42) begin
          int bank;
          bank = below(2) == 0 ? below(2) : 4 + below(2);
          write_register(action_address(bank, action_row(), 0), random32());
          write_register(action_address(bank, action_row(), 1), random32());
        end else if (choice < 52) begin
          int r;
          r = below(INSTRUCTION_WORDS);
          write_register(instruction_address(r, below(7)), random32());
          write_register(instruction_address(r, 7), random32());
        end else if (choice < 70) begin
          int t;
          int field;
          t = below(2) == 0 ? 0 : 2;
          field = below(3);
          if (field == 0)
            write_register(16'h13 + 8 * t, random_mask(1));
          else if (field == 1)
            write_register(16'h14 + 8 * t, random_mask(1));
          else
            write_register(16'h15 + 8 * t, {16'h0, action_row(), 2'b00, 6'(plan_codes[t][below(2)])});
        end else if (choice < 74) begin
          bit [15:0] unlisted [8] = '{16'h0000, 16'h0001, 16'h0017, 16'h002F, 16'h0035, 16'h003C, 16'h0060, 16'h0ABC};
          write_register(unlisted[below(8)], random32());
        end else if (choice < 87) begin
          bit [15:0] address;
          address = chance(70) ? 16'(16'h10 + below(16'h48)) : 16'(below(16'h1000));
          read_register(address);
        end else begin
          int kind;
          kind = below(3);
          if (kind == 0) begin
            int t;
            int bank;
            t = below(2) == 0 ? 0 : 2;
            bank = t == 0 ? below(2) : 4 + below(2);
            read_register(match_address(bank, hash_row(template_key(t, below(TEMPLATES)), model_new.seed(bank)),
                                        below(2)));
          end
          else if (kind == 1)
            read_register(action_address(below(8), action_row(), below(2)));
          else
            read_register(instruction_address(below(INSTRUCTION_WORDS), below(8)));
        end
      end
      focus_template = -1;
      drain();
      read_configuration();
    endtask

    // core reset in mid-traffic and during a long stall
    task test_core_reset();
      init_memories();
      plan_shape(SHAPE_SMALL, 2);
      apply_plan();
      install_entries(70);
      for (int k = 0; k < 18; k++) begin
        drain();
        apply_plan();
        offer_percent = 100;
        ready_percent = 100;
        while (chained_queue.size() == 0)
          @(negedge bus.clk);
        wait_cycles(k);
        fork
          core_reset_pulse(k % 4 == 3 ? 4 + below(4) : 4, 0.1 + 0.2 * (k % 5));
          begin
            while (bus.rst_n !== 1'b0)
              @(negedge bus.clk);
            while (bus.rst_n !== 1'b1)
              @(negedge bus.clk);
            read_register(16'h0010);
          end
        join
        wait_cycles(40);
      end

      for (int k = 0; k < 4; k++) begin
        drain();
        apply_plan();
        offer_percent = 100;
        ready_percent = 100;
        wait_cycles(30);
        ready_low = 1'b1;
        wait_cycles(20 + 25 * k);
        core_reset_pulse(4, 0.3 + 0.15 * k);
        wait_cycles(10);
        ready_low = 1'b0;
        read_register(16'h0011);
        wait_cycles(40);
      end
      drain();
    endtask

    // an access whose effect on its target is in doubt; the target never affects traffic
    function bit [15:0] idle_target(int kind);
      case (kind)
        0: return match_address(10 + below(2), below(256), 1);
        1: return action_address(below(8), idle_action_row(), 1);
        2: return instruction_address(INSTRUCTION_WORDS + below(48), 7);
        default: return 16'(16'h0054 + below(4));
      endcase
    endfunction

    // a write that a register port reset may have cut short
    task check_doubtful(bit [15:0] address, bit [31:0] previous, bit [31:0] updated);
      model_new.forget(address);
      model_old.forget(address);
      read_either(address, previous, updated & (address < 16'h1000 ? register_mask(address) : 32'hFFFF_FFFF));
    endtask

    task test_port_reset();
      init_memories();
      configure(SHAPE_MIXED, 4);
      offer_percent = 100;
      ready_percent = 100;

      for (int k = 0; k < 12; k++) begin
        bit [15:0] target;
        bit [31:0] previous;
        bit [31:0] data;
        bit [31:0] unused;
        bit done;
        int kind;
        ready_percent = k % 3 == 2 ? 60 : 100;
        kind = k % 5;
        target = idle_target(kind % 4);
        previous = model_value(target);
        data = random32();
        fork
          begin
            if (kind == 4) begin
              port_access(1'b0, match_address(below(6), below(256), 0), 32'h0, unused, done);
            end else begin
              port_access(1'b1, target, data, unused, done);
            end
          end
          begin
            while (bus.rp_req !== 1'b1)
              @(negedge bus.clk);
            repeat (k % 7) @(posedge bus.rp_clk);
            port_reset_pulse(4, 0.2 + 0.3 * (k % 3));
          end
        join
        read_register(16'h0013);
        if (kind != 4)
          check_doubtful(target, previous, data);
        wait_cycles(20);
      end

      for (int k = 0; k < 3; k++) begin
        bit [15:0] target;
        bit [31:0] previous;
        bit [31:0] data;
        bit [31:0] unused;
        bit done;
        ready_percent = 100;
        offer_percent = 100;
        wait_cycles(20);
        ready_low = 1'b1;
        wait_cycles(30);
        target = idle_target(k);
        previous = model_value(target);
        data = random32();
        fork
          begin
            if (k == 2) begin
              port_access(1'b0, action_address(below(8), action_row(), 1), 32'h0, unused, done);
            end else begin
              port_access(1'b1, target, data, unused, done);
            end
          end
          begin
            repeat (10) @(posedge bus.rp_clk);
            port_reset_pulse(4, 0.45);
          end
        join
        fork
          read_register(16'h0013 + 8 * 16'(k));
          begin
            repeat (12) @(posedge bus.rp_clk);
            ready_low = 1'b0;
          end
        join
        if (k != 2)
          check_doubtful(target, previous, data);
      end
      drain();
      read_configuration();
    endtask

    // one access of a kind, with its expected outcome checked afterwards
    task transfer_with_reset(int kind, int offset, bit core, bit port, real fraction);
      bit [15:0] target;
      bit [15:0] staged;
      bit [31:0] previous;
      bit [31:0] previous_staged;
      bit [31:0] known;
      bit [31:0] known_staged;
      bit [31:0] data;
      bit [31:0] low;
      bit [31:0] read_data;
      bit [31:0] seen;
      bit [31:0] seen_staged;
      bit done;
      bit write;
      case (kind)
        0: target = match_address(below(12), below(256), 1);
        1: target = action_address(below(8), below(256), 1);
        2: target = instruction_address(below(64), 7);
        3: target = 16'(16'h0011 + 8 * below(4) + below(6));
        4: target = 16'(16'h0011 + 8 * below(4) + below(6));
        5: target = match_address(below(12), below(256), below(2));
        default: target = instruction_address(below(64), below(7));
      endcase
      write = kind <= 3 || kind == 6;
      staged = kind == 2 ? target - 16'd7 : target - 16'd1;
      data = random32();
      low = random32();
      if (kind <= 2)
        write_register(staged, low);
      previous = model_new.read(target, known);
      previous_staged = model_new.read(staged, known_staged);
      if (write && !port) begin
        model_new.write(target, data);
        model_old.write(target, data);
      end

      fork
        port_access(write, target, data, read_data, done);
        begin
          while (bus.rp_req !== 1'b1)
            @(negedge bus.clk);
          repeat (offset) @(negedge bus.clk);
          if (core && port)
            both_resets(4, 4, fraction);
          else if (core)
            core_reset_pulse(4, fraction);
          else
            port_reset_pulse(4, fraction);
          if (port)
            read_register(16'h0001);
        end
      join
      wait_cycles(12);

      if (kind == 3) begin
        // a configuration write lands before or after the core reset
        model_new.settle(target, previous);
        model_old.settle(target, previous);
        read_either(target, core ? 32'h0 : previous, data & register_mask(target));
      end else if (kind <= 2 && port) begin
        // cut short: the whole word is either old or new
        model_new.forget(target);
        model_old.forget(target);
        port_access(1'b0, target, 32'h0, seen, done);
        port_access(1'b0, staged, 32'h0, seen_staged, done);
        if (!(seen == data && seen_staged == low)
            && !(((seen ^ previous) & known) == 0 && ((seen_staged ^ previous_staged) & known_staged) == 0))
          error($sformatf("word at %h after an interrupted write: %h %h, neither old (%h %h) nor new (%h %h)",
                          target, seen, seen_staged, previous, previous_staged, data, low));
        model_new.settle(target, seen);
        model_old.settle(target, seen);
        model_new.settle(staged, seen_staged);
        model_old.settle(staged, seen_staged);
      end else if (kind <= 2) begin
        read_register(target);
        read_register(staged);
      end else if (kind == 4 && done && read_data != previous && read_data != 0) begin
        error($sformatf("read of %h across a core reset returned %h, expected %h or 0", target, read_data, previous));
      end else if (kind == 5 && done && ((read_data ^ previous) & known) != 0) begin
        error($sformatf("read of %h across a core reset returned %h, expected %h", target, read_data, previous));
      end else if (kind == 6 && !port) begin
        write_register(instruction_address((target - 16'h6000) >> 3, 7), random32());
        read_register(target);
      end
    endtask

    // core reset in every clk cycle of a memory write, then other accesses and the port reset
    task test_reset_transfer();
      offer_percent = 50;
      ready_percent = 90;
      for (int i = 0; i < 102; i++) begin
        int kind;
        int offset;
        bit core;
        bit port;
        real fraction;
        if (i < 64) begin
          kind = i % 3;
          offset = i;
          core = 1'b1;
          port = 1'b0;
          fraction = 0.15 + 0.1 * (i % 8);
        end else if (i < 80) begin
          kind = 3 + (i - 64) % 4;
          offset = 4 * (i - 64);
          core = 1'b1;
          port = 1'b0;
          fraction = 0.35;
        end else if (i < 96) begin
          kind = (i - 80) % 4;
          offset = 10 * ((i - 80) / 2);
          core = 1'b0;
          port = 1'b1;
          fraction = i % 2 ? 0.7 : 0.2;
        end else begin
          kind = (i - 96) % 4;
          offset = 7 * (i - 96) + 1;
          core = 1'b1;
          port = 1'b1;
          fraction = 0.55;
        end
        transfer_with_reset(kind, offset, core, port, fraction);
      end
      drain();
    endtask

    // both resets at their minimum length from a random start, then from busy states
    task test_reset_start();
      read_register(16'h0000);
      read_register(16'h0001);
      read_configuration();
      write_register(action_address(7, 200, 1), random32());
      read_register(action_address(7, 200, 0));
      read_register(action_address(7, 200, 1));

      init_memories();
      configure(SHAPE_MIXED, 4);
      run_vectors(300, 100, 100);
      for (int k = 0; k < 5; k++) begin
        bit [31:0] unused;
        bit done;
        drain();
        apply_plan();
        offer_percent = 100;
        ready_percent = 70;
        wait_cycles(25 + 3 * k);
        ready_low = k % 2 == 1;
        wait_cycles(15);
        fork
          port_access(1'b0, match_address(0, below(256), 1), 32'h0, unused, done);
          begin
            repeat (2 + k) @(posedge bus.rp_clk);
            both_resets(4, 4, 0.1 + 0.2 * k);
          end
        join
        ready_low = 1'b0;
        wait_cycles(10);
        read_register(16'h0010 + 8 * 16'(k % 4));
        write_register(action_address(7, 201 + k, 1), random32());
        read_register(action_address(7, 201 + k, 0));
        wait_cycles(30);
      end
      drain();
    endtask

    // a memory write cut by a register port reset while a stall holds its bubble
    task write_across_port_reset(bit action, int delay, int length, int variant);
      int bank;
      int half;
      bit [7:0] row;
      bit [7:0] other_row;
      bit [15:0] read_address;
      bit [63:0] previous;
      bit [63:0] other;
      bit [63:0] updated;
      bit [63:0] word;
      bit [31:0] expected;
      bit [31:0] seen;
      bit [31:0] unused;
      bit done;
      bit read_done;
      longint requested;
      longint released;
      int answered;

      // banks and rows that the traffic's configuration never reads
      bank = action ? 4 + below(2) : 3 + below(9);
      row = action ? idle_action_row() : 8'(below(256));
      other_row = action ? idle_action_row() : row ^ 8'(1 + below(255));
      if (other_row == row)
        other_row = row ^ 8'h40;
      previous = {random32(), random32()};
      other = {random32(), random32()};
      updated = {random32(), random32()};
      write_word(action, bank, row, previous);
      write_word(action, bank, other_row, other);
      write_register(memory_address(action, bank, row, 0), updated[31:0]);

      offer_percent = 100;
      ready_percent = 100;
      wait_cycles(20);
      fork
        port_access(1'b1, memory_address(action, bank, row, 1), updated[63:32], unused, done);
        begin
          while (bus.rp_req !== 1'b1)
            @(negedge bus.clk);
          requested = cycle;
          while (bus.hv_in_ready !== 1'b0 && cycle - requested < 500)
            @(negedge bus.clk);
          if (bus.hv_in_ready !== 1'b0)
            error("no slot claimed for a memory write");
          wait_cycles(delay);
          ready_low = 1'b1;
          wait_cycles(30);
          port_reset_pulse(length, 0.15 + 0.1 * below(8));
        end
      join
      model_new.forget(memory_address(action, bank, row, 0));
      model_old.forget(memory_address(action, bank, row, 0));

      // a read raised while the stall still holds the write
      half = below(2);
      case (variant)
        0: read_address = memory_address(action, bank, row, half);
        1: read_address = memory_address(action, bank, other_row, half);
        default: read_address = 16'h0000;
      endcase
      answered = acknowledges;
      released = NEVER;
      fork
        port_access(1'b0, read_address, 32'h0, seen, read_done);
        begin
          repeat (12) @(posedge bus.rp_clk);
          released = cycle;
          ready_low = 1'b0;
        end
      join
      repeat (8) @(negedge bus.rp_clk);
      offer_percent = 0;

      if (!read_done)
        error($sformatf("read of %h after a port reset was not acknowledged", read_address));
      if (acknowledges != answered + 1)
        error($sformatf("read of %h after a port reset: %0d acknowledges, expected 1", read_address,
                        acknowledges - answered));
      if (read_done && (variant < 2 || delay <= 7) && acknowledge_cycle <= released)
        error($sformatf("read of %h acknowledged in cycle %0d, while the stall held a write until cycle %0d",
                        read_address, acknowledge_cycle, released));

      port_access(1'b0, memory_address(action, bank, row, 0), 32'h0, word[31:0], done);
      port_access(1'b0, memory_address(action, bank, row, 1), 32'h0, word[63:32], done);
      if (word != previous && word != updated)
        error($sformatf("%s bank %0d row %0d holds %h after a port reset, neither old %h nor new %h",
                        action ? "action-data" : "exact-match", bank, row, word, previous, updated));
      model_new.settle(memory_address(action, bank, row, 0), word[31:0]);
      model_old.settle(memory_address(action, bank, row, 0), word[31:0]);
      model_new.settle(memory_address(action, bank, row, 1), word[63:32]);
      model_old.settle(memory_address(action, bank, row, 1), word[63:32]);
      case (variant)
        0: expected = word[32*half +: 32];
        1: expected = other[32*half +: 32];
        default: expected = ID_VALUE;
      endcase
      if (read_done && seen != expected)
        error($sformatf("read of %h after a port reset returned %h, expected %h", read_address, seen, expected));
      if (verbose)
        $display("%0d: %s write, stall after %0d cycles, reset of %0d, read %h: word %s, read acknowledged at %0d",
                 cycle, action ? "action-data" : "exact-match", delay, length, read_address,
                 word == updated ? "new" : "old", acknowledge_cycle);
    endtask

    function bit [15:0] memory_address(bit action, int bank, int row, int half);
      return action ? action_address(bank, row, half) : match_address(bank, row, half);
    endfunction

    task write_word(bit action, int bank, bit [7:0] row, bit [63:0] word);
      write_register(memory_address(action, bank, row, 0), word[31:0]);
      write_register(memory_address(action, bank, row, 1), word[63:32]);
    endtask

    task test_port_reset_stall();
      init_memories();
      configure(SHAPE_FIRST_PASS, 2);
      for (int k = 0; k < 54; k++)
        write_across_port_reset(k % 2, (k / 2) % 9, k % 4 < 2 ? 4 : 9, k / 18);
      drain();
      read_configuration();
    endtask

    // counter reports under output stalls of 1 to 20 cycles
    task counter_stall_rounds();
      int expected [2];
      int seen [2];
      for (int round = 0; round < 4; round++) begin
        configure(round == 1 ? SHAPE_ALL_CHAIN : (round == 3 ? SHAPE_RANDOM : SHAPE_MIXED), 4);
        for (int l = 0; l < 2; l++)
          plan_lane[l][0] = 1'b1;
        if (round == 2)
          plan_lane[1][2:1] = plan_lane[0][2:1];
        apply_plan();
        expected = lane_expected;
        seen = lane_seen;
        offer_percent = 100;
        ready_percent = 100;
        repeat (50) begin
          wait_cycles(1 + below(30));
          ready_low = 1'b1;
          wait_cycles(1 + below(20));
          ready_low = 1'b0;
        end
        drain();
        for (int l = 0; l < 2; l++) begin
          $display("counter stalls, round %0d lane %0d: %0d reports, %0d expected", round, l, lane_seen[l] - seen[l],
                   lane_expected[l] - expected[l]);
          if (lane_seen[l] - seen[l] != lane_expected[l] - expected[l])
            error($sformatf("lane %0d made %0d reports for %0d vectors", l, lane_seen[l] - seen[l],
                            lane_expected[l] - expected[l]));
        end
      end
    endtask

    // table 0 alone, keyed on vector bytes 0 to 4
    function void plan_single_table();
      plan_shape(SHAPE_FIRST_PASS, 1);
      for (int t = 1; t < 4; t++) begin
        plan_control[t] = '0;
        plan_match_banks[t] = '0;
        plan_action_banks[t] = '0;
      end
      plan_key_select[0] = {6'd4, 6'd3, 6'd2, 6'd1, 6'd0};
      plan_miss_index[0] = 32'h0000_FFFF;
      for (int l = 0; l < 2; l++)
        plan_lane[l] = {23'h0, 5'(below(32)), 1'b0, 2'd0, 1'b1};
    endfunction

    // one table in three exact-match banks, filled to half by cuckoo insertion
    task fill_table(bit random_seeds);
      localparam int KEYS = 384;
      localparam int ABSENT = 64;
      localparam int KICKS = 500;
      bit [39:0] keys [KEYS];
      bit        known_key [bit [39:0]];
      int        banks [3];
      int        slot [3][256];
      int        placed;
      int        kicks;
      int        longest;
      int        hits;
      int        misses;
      bit [11:0] owned;
      bit [39:0] key;
      bit [511:0] vectors [$];

      drain();
      plan_single_table();
      owned = '0;
      while ($countones(owned) < 3)
        owned[below(12)] = 1'b1;
      for (int b = 0, j = 0; b < 12; b++)
        if (owned[b]) begin
          banks[j] = b;
          j++;
        end
      plan_match_banks[0] = owned;
      for (int b = 0; b < 12; b++) begin
        plan_seed[b] = SEED_RESET[b];
        if (random_seeds)
          while (plan_seed[b] == SEED_RESET[b] || plan_seed[b] == 0)
            plan_seed[b] = {random32(), random32()};
      end
      apply_plan();

      for (int i = 0; i < KEYS; i++) begin
        do
          key = {random32(), random32()};
        while (known_key.exists(key));
        known_key[key] = 1'b1;
        keys[i] = key;
      end

      // insertion
      foreach (slot[j, r])
        slot[j][r] = -1;
      placed = 0;
      kicks = 0;
      longest = 0;
      for (int i = 0; i < KEYS; i++) begin
        int current;
        int previous_bank;
        int count;
        bit done;
        current = i;
        previous_bank = -1;
        done = 1'b0;
        count = 0;
        while (!done && count <= KICKS) begin
          for (int j = 0; j < 3; j++) begin
            bit [7:0] row;
            row = hash_row(keys[current], plan_seed[banks[j]]);
            if (!done && slot[j][row] < 0) begin
              slot[j][row] = current;
              done = 1'b1;
            end
          end
          if (!done) begin
            int j;
            int evicted;
            bit [7:0] row;
            j = below(3);
            if (j == previous_bank)
              j = (j + 1 + below(2)) % 3;
            row = hash_row(keys[current], plan_seed[banks[j]]);
            evicted = slot[j][row];
            slot[j][row] = current;
            current = evicted;
            previous_bank = j;
            count++;
          end
        end
        kicks += count;
        if (count > longest)
          longest = count;
        if (done)
          placed++;
        else
          error($sformatf("table fill: key %h not placed after %0d relocations", keys[current], KICKS));
      end
      $display("table fill: banks %0d %0d %0d, %0s seeds, %0d of %0d keys placed, %0d relocations, longest %0d",
               banks[0], banks[1], banks[2], random_seeds ? "random" : "reset", placed, KEYS, kicks, longest);

      for (int j = 0; j < 3; j++)
        for (int r = 0; r < 256; r++)
          if (slot[j][r] >= 0) begin
            bit [63:0] word;
            word[63] = 1'b1;
            word[62:23] = keys[slot[j][r]];
            word[22:17] = 6'(below(INSTRUCTION_WORDS));
            word[16:9] = action_row();
            word[8:0] = 9'(random32());
            write_entry(banks[j], 8'(r), word);
          end

      // every key once, and keys that were never inserted
      for (int i = 0; i < KEYS + ABSENT; i++) begin
        bit [511:0] vector;
        vector = random_vector();
        if (i < KEYS) begin
          vector[39:0] = keys[i];
        end else begin
          do
            key = {random32(), random32()};
          while (known_key.exists(key));
          vector[39:0] = key;
        end
        vectors.push_back(vector);
      end
      for (int i = vectors.size() - 1; i > 0; i--) begin
        int j;
        bit [511:0] swap;
        j = below(i + 1);
        swap = vectors[i];
        vectors[i] = vectors[j];
        vectors[j] = swap;
      end
      queued_vectors = vectors;
      hits = lane_hits_seen[0];
      misses = lane_seen[0] - lane_hits_seen[0];
      run_vectors(KEYS + ABSENT, 100, 100);
      drain();
      hits = lane_hits_seen[0] - hits;
      misses = lane_seen[0] - lane_hits_seen[0] - misses;
      $display("table fill: %0d lookups hit (%0d expected), %0d missed (%0d expected)", hits, placed, misses,
               KEYS + ABSENT - placed);
      if (hits != placed || misses != KEYS + ABSENT - placed)
        error("table fill: lookups do not find the inserted keys");
    endtask

    task test_table_fill();
      init_memories();
      fill_table(1'b0);
      fill_table(1'b1);
    endtask

    // action data of a miss at MISS_ROW and of a hit at the entry's ROW
    // Field f of row r in bank b identifies the row, and its low five bits name
    // the container that a copy from the pass input takes.
    function bit [15:0] marked_field(int bank, bit [7:0] row, int f);
      return {row, 3'(f), 5'(row ^ (row >> 5) ^ 8'(9 * f) ^ 8'(7 * bank))};
    endfunction

    function bit [63:0] marked_row(int bank, bit [7:0] row);
      return {marked_field(bank, row, 3), marked_field(bank, row, 2), marked_field(bank, row, 1),
              marked_field(bank, row, 0)};
    endfunction

    // copy two fields, and two containers named by fields, of action bank b
    function bit [255:0] copy_instruction(int bank, bit hit);
      bit [255:0] word;
      for (int c = 0; c < 32; c++)
        word[8*c +: 8] = {4'(below(16)), 4'(below(16))};
      word[8*(4*bank) +: 8] = hit ? 8'h80 : 8'h10;
      word[8*(4*bank+1) +: 8] = 8'h10;
      word[8*(4*bank+2) +: 8] = 8'h18;
      word[8*(4*bank+3) +: 8] = hit ? 8'h28 : 8'h18;
      return word;
    endfunction

    // the containers of bank b after the pass, worked out from the fields alone
    function bit [511:0] copy_result(bit [511:0] vector, int bank, bit [7:0] row, bit hit);
      bit [511:0] result;
      bit [15:0] field [4];
      result = vector;
      for (int f = 0; f < 4; f++)
        field[f] = marked_field(bank, row, f);
      result[16*(4*bank) +: 16] = hit ? vector[16*(4*bank) +: 16] ^ field[0] : field[0];
      result[16*(4*bank+1) +: 16] = field[1];
      result[16*(4*bank+2) +: 16] = vector[16*field[2][4:0] +: 16];
      result[16*(4*bank+3) +: 16] = hit ? vector[16*(4*bank+3) +: 16] + vector[16*field[3][4:0] +: 16]
                                        : vector[16*field[3][4:0] +: 16];
      return result;
    endfunction

    task write_instruction(int address, bit [255:0] word);
      for (int w = 0; w < 8; w++)
        write_register(instruction_address(address, w), word[32*w +: 32]);
    endtask

    task miss_action_round(bit second);
      int ad [2];
      bit [5:0] miss_code [2];
      bit [5:0] hit_code [2];
      bit [7:0] miss_row [2];
      bit [39:0] keys [2][4];
      bit [7:0] rows [2][4];
      int match_bank [2];
      int tables;
      bit [7:0] used [$];
      bit [511:0] vectors [$];

      drain();
      plan_single_table();
      tables = second ? 2 : 1;
      id_container = 31;
      match_bank = '{1 + below(3), 6 + below(6)};
      // banks 1 to 5, so that neither the key bytes nor the id container are written
      ad[0] = 1 + below(5);
      ad[1] = 1 + (ad[0] + below(4)) % 5;
      for (int t = 0; t < tables; t++) begin
        miss_code[t] = 6'(16 + 8 * t + below(4));
        hit_code[t] = 6'(miss_code[t] + 4);
        miss_row[t] = 8'(below(256));
        plan_control[t] = control_word(t, 0, 0, 0);
        plan_match_banks[t] = 32'(1 << match_bank[t]);
        plan_action_banks[t] = 32'(1 << ad[t]);
        plan_hit_mask[t] = 32'hF << (4 * ad[t]);
        plan_miss_mask[t] = 32'hF << (4 * ad[t]);
        plan_miss[t] = {16'h0, miss_row[t], 2'b00, miss_code[t]};
        plan_miss_index[t] = 32'h0000_FF00 | 32'(t);
        plan_lane[t] = {23'h0, 5'(4 * ad[t] + below(4)), 1'b0, 2'(t), 1'b1};
      end
      plan_key_select[2] = plan_key_select[0];
      apply_plan();

      // four entries per table, each with its own row
      for (int t = 0; t < tables; t++) begin
        write_instruction(miss_code[t], copy_instruction(ad[t], 1'b0));
        write_instruction(hit_code[t], copy_instruction(ad[t], 1'b1));
        used.delete();
        for (int i = 0; i < 4; i++) begin
          bit [63:0] word;
          do
            keys[t][i] = {random32(), random32()};
          while (hash_row(keys[t][i], model_new.seed(match_bank[t])) inside {used});
          used.push_back(hash_row(keys[t][i], model_new.seed(match_bank[t])));
          do
            rows[t][i] = 8'(below(256));
          while (rows[t][i] == miss_row[t]);
          word = {1'b1, keys[t][i], hit_code[t], rows[t][i], 9'h0};
          write_entry(match_bank[t], hash_row(keys[t][i], model_new.seed(match_bank[t])), word);
          write_word(1'b1, ad[t], rows[t][i], marked_row(ad[t], rows[t][i]));
        end
        write_word(1'b1, ad[t], miss_row[t], marked_row(ad[t], miss_row[t]));
        for (int k = 0; k < 8; k++)
          write_word(1'b1, ad[t], miss_row[t] ^ 8'(1 << k), marked_row(ad[t], miss_row[t] ^ 8'(1 << k)));
      end

      // vectors that miss, and vectors that hit in either table or both
      for (int i = 0; i < 96; i++) begin
        bit [511:0] vector;
        bit [511:0] expected;
        bit [7:0] row;
        bit hit;
        vector_result_t result;
        int choice;
        vector = random_vector();
        choice = below(4);
        if (choice == 1 || (choice == 3 && tables == 1))
          vector[39:0] = keys[0][below(4)];
        else if (choice >= 2)
          vector[39:0] = keys[1][below(4)];
        vector[16*id_container +: 16] = 16'(next_id + i);
        expected = vector;
        for (int t = 0; t < tables; t++) begin
          row = miss_row[t];
          hit = 1'b0;
          for (int k = 0; k < 4; k++)
            if (vector[39:0] == keys[t][k]) begin
              row = rows[t][k];
              hit = 1'b1;
            end
          expected = copy_result(expected, ad[t], row, hit);
        end
        result = model_new.run_vector(vector);
        if (result.data != expected)
          error($sformatf("bench: model and fields disagree on a vector, container %0d", first_difference(result.data, expected)));
        vectors.push_back(vector);
      end
      queued_vectors = vectors;
      run_vectors(96, 100, 100);
      drain();
    endtask


    // every key byte of both keys in both passes from each of the 64 vector bytes
    // Tables 0 and 1 look up keys 0 and 1 in the first pass and report on the lanes,
    // tables 2 and 3 look up the same keys in the second pass and write containers
    // on a hit. Each round moves every select on by one byte and keeps the twenty
    // selects apart, so that one vector carries all four keys.
    task key_select_sweep();
      bit [39:0] keys [4];
      bit [5:0]  select [4][5];
      bit [63:0] selected;
      int        banks [4];
      int        start;
      bit [11:0] used;
      bit [511:0] vectors [$];

      drain();
      plan_shape(SHAPE_FIRST_PASS, 2);
      used = '0;
      for (int t = 0; t < 4; t++) begin
        do
          banks[t] = below(12);
        while (used[banks[t]]);
        used[banks[t]] = 1'b1;
        plan_control[t] = control_word(t / 2, t % 2, 0, 0);
        plan_match_banks[t] = 32'(1 << banks[t]);
        plan_action_banks[t] = '0;
        plan_hit_mask[t] = t < 2 ? 32'h0 : 32'h0000_0111 << (t - 1);
        plan_miss_mask[t] = '0;
        plan_miss[t] = '0;
        plan_miss_index[t] = 32'h0000_FF00 | 32'(t);
      end
      for (int l = 0; l < 2; l++)
        plan_lane[l] = {23'h0, 5'(below(32)), 1'b0, 2'(l), 1'b1};
      apply_plan();

      // second-pass codes 1 and 2 set every written container from its action data
      for (int w = 0; w < 4; w++)
        write_instruction(w, {32{8'h10}});
      for (int t = 0; t < 4; t++) begin
        bit [63:0] word;
        for (int j = 0; j < 5; j++)
          keys[t][8*j +: 8] = 8'(1 + below(255));
        word = {1'b1, keys[t], t < 2 ? 6'd0 : 6'(t - 1), 8'h00, 9'(random32())};
        write_entry(banks[t], hash_row(keys[t], model_new.seed(banks[t])), word);
      end

      start = below(64);
      for (int round = 0; round < 64; round++) begin
        selected = '0;
        for (int t = 0; t < 4; t++)
          for (int j = 0; j < 5; j++) begin
            select[t][j] = 6'(start + round + 3 * (5 * t + j));
            selected[select[t][j]] = 1'b1;
          end
        id_container = -1;
        for (int c = 31; c >= 0 && id_container < 0; c--)
          if (!selected[2*c] && !selected[2*c+1] && !plan_hit_mask[2][c] && !plan_hit_mask[3][c])
            id_container = c;
        if (id_container < 0) begin
          error("bench: no container left free for the vector number");
          return;
        end
        drain();
        for (int t = 0; t < 4; t++)
          write_register(16'h30 + 2 * 16'(t / 2) + 16'(t % 2),
                         {2'b00, select[t][4], select[t][3], select[t][2], select[t][1], select[t][0]});
        vectors.delete();
        repeat (2) begin
          bit [511:0] vector;
          vector = random_vector();
          for (int t = 0; t < 4; t++)
            for (int j = 0; j < 5; j++)
              vector[8*select[t][j] +: 8] = keys[t][8*j +: 8];
          vectors.push_back(vector);
        end
        queued_vectors = vectors;
        run_vectors(2, 100, 100);
      end
      drain();
    endtask

    // every operation in every ALU
    // Instruction word w gives ALU c the operation (c + w) mod 16, and each of the
    // sixteen words is reached through an entry of its own, so every ALU runs every
    // operation on several random operands.
    task alu_sweep();
      localparam int REPEATS = 4;
      bit [39:0] keys [16];
      bit        row_taken [2][256];
      bit [511:0] vectors [$];

      for (int round = 0; round < (model_new.num_alus == 32 ? 2 : 1); round++) begin
        drain();
        plan_single_table();
        id_container = 31 - round;
        plan_hit_mask[0] = ~(32'h1 << id_container);
        plan_miss_mask[0] = ~(32'h1 << id_container);
        plan_action_banks[0] = 32'h0000_00FF;
        apply_plan();

        for (int w = 0; w < INSTRUCTION_WORDS; w++) begin
          bit [255:0] word;
          for (int c = 0; c < 32; c++)
            word[8*c +: 8] = {4'((c + w) % 16), 1'(below(2)), 3'(below(8))};
          write_instruction(w, word);
        end

        foreach (row_taken[b, r])
          row_taken[b][r] = 1'b0;
        for (int w = 0; w < INSTRUCTION_WORDS; w++) begin
          int bank;
          bit [7:0] row;
          bank = below(2);
          do begin
            keys[w] = {random32(), random32()};
            row = hash_row(keys[w], model_new.seed(bank));
          end while (row_taken[bank][row]);
          row_taken[bank][row] = 1'b1;
          write_entry(bank, row, {1'b1, keys[w], 6'(w), action_row(), 9'(random32())});
        end

        vectors.delete();
        for (int i = 0; i < REPEATS * INSTRUCTION_WORDS; i++) begin
          bit [511:0] vector;
          vector = random_vector();
          vector[39:0] = keys[i % INSTRUCTION_WORDS];
          vectors.push_back(vector);
        end
        queued_vectors = vectors;
        run_vectors(REPEATS * INSTRUCTION_WORDS, 100, 100);
      end
      drain();
    endtask

    // operand b from every container in every ALU
    // The table owns no exact-match bank, so every vector misses and runs the miss code
    // with the round's action-data row. In round k the field of ALU c names container
    // (c + k) mod 32 under random upper bits and every slot copies the named container,
    // so over the 32 rounds each ALU reads each container.
    task test_operand_crossbar();
      localparam int ROUNDS = 32;
      bit [5:0]   code;
      bit [7:0]   rows [ROUNDS];
      bit         row_taken [256];
      int         banks;
      bit [255:0] word;

      drain();
      plan_single_table();
      plan_match_banks[0] = '0;
      plan_action_banks[0] = 32'h0000_00FF;
      plan_hit_mask[0] = '0;
      plan_miss_mask[0] = 32'hFFFF_FFFF;
      code = 6'(1 + below(63));
      plan_miss[0] = {16'h0, 8'h00, 2'b00, code};
      apply_plan();

      for (int c = 0; c < 32; c++)
        word[8*c +: 8] = {4'd1, 1'b1, 3'(below(8))};
      write_instruction(code, word);

      // one action-data row per round
      banks = (model_new.num_alus + 3) / 4;
      foreach (row_taken[r])
        row_taken[r] = 1'b0;
      for (int k = 0; k < ROUNDS; k++) begin
        do
          rows[k] = 8'(below(256));
        while (row_taken[rows[k]]);
        row_taken[rows[k]] = 1'b1;
        for (int b = 0; b < banks; b++) begin
          bit [63:0] fields;
          for (int f = 0; f < 4; f++)
            fields[16*f +: 16] = {11'(random32()), 5'((4 * b + f + k) % 32)};
          write_word(1'b1, b, rows[k], fields);
        end
      end

      // a random vector and its complement
      // The vector number overwrites the id container, so each round runs twice with the
      // number in another container, and every container carries both values of each bit.
      // The bench reads the id container to report and recover from a mismatch, so it is
      // moved only when the pipeline is empty.
      for (int k = 0; k < ROUNDS; k++) begin
        write_register(16'h15, {16'h0, rows[k], 2'b00, code});
        for (int copy = 0; copy < 2; copy++) begin
          bit [511:0] vectors [$];
          bit [511:0] base;
          drain();
          id_container = 31 - copy;
          base = random_vector();
          for (int i = 0; i < 2; i++) begin
            bit [511:0] vector;
            bit [511:0] expected;
            vector_result_t result;
            vector = i == 0 ? base : ~base;
            vector[16*id_container +: 16] = 16'(next_id + i);
            expected = vector;
            for (int c = 0; c < model_new.num_alus; c++)
              expected[16*c +: 16] = vector[16*((c + k) % 32) +: 16];
            result = model_new.run_vector(vector);
            if (result.data != expected)
              error($sformatf("bench: model and fields disagree on a vector, container %0d",
                              first_difference(result.data, expected)));
            vectors.push_back(vector);
          end
          queued_vectors = vectors;
          run_vectors(2, 100, 100);
        end
      end
      drain();
    endtask


    // drain timing
    function void start_log();
      logging = 1'b1;
      in_ready_log.delete();
      out_ready_log.delete();
      logged.delete();
      drain_requests.delete();
      drain_writes.delete();
    endfunction

    function int nominal_latency(vector_record record);
      return record.chained ? 17 : 9;
    endfunction

    function bit out_ready_held(longint from, longint to);
      for (longint k = from; k <= to; k++)
        if (!out_ready_log.exists(k) || !out_ready_log[k])
          return 1'b0;
      return 1'b1;
    endfunction

    // The exact latency is judged where it is promised: hv_out_ready was high from the
    // cycle before the offer to the vector's last cycle in the block, and no earlier vector
    // that a stall delayed was still in the block nine cycles after the offer. Such a vector
    // keeps later ones waiting in the input buffer for as long as the upstream uses every
    // promise.
    function bit latency_covered(int i);
      if (logged[i].departed == NEVER)
        return 1'b0;
      if (!out_ready_held(logged[i].accepted - 1, logged[i].accepted + nominal_latency(logged[i]) - 1))
        return 1'b0;
      for (int j = i - 1; j >= 0; j--)
        if (logged[j].departed >= logged[i].accepted + 9
            && logged[j].departed - logged[j].accepted != nominal_latency(logged[j]))
          return 1'b0;
      return 1'b1;
    endfunction

    // Each loop counts after its checks, because Verilator 5.046 loses an increment made
    // before a later function call in the same loop body.
    function void judge_latency(string what);
      judged = 0;
      for (int i = 0; i < logged.size(); i++) begin
        bit covered;
        covered = latency_covered(i);
        if (covered && logged[i].departed - logged[i].accepted != nominal_latency(logged[i]))
          error($sformatf("%s: vector %0d offered in cycle %0d left after %0d cycles, expected %0d", what,
                          logged[i].id, logged[i].accepted, logged[i].departed - logged[i].accepted,
                          nominal_latency(logged[i])));
        if (covered)
          judged++;
      end
      latency_checked += judged;
      $display("%s: %0d of %0d latencies checked exactly", what, judged, logged.size());
    endfunction

    // Vectors still in the input buffer when a drain is applied enter XB in the cycles
    // after the apply, in order. The apply is found from the ports: hv_in_ready is low
    // from the drain's start and rises two cycles after the apply.
    function void judge_drains(string what);
      judged = 0;
      foreach (drain_requests[d]) begin
        longint reopen;
        longint applied;
        int waiting;
        reopen = drain_requests[d] + DRAIN_SEEN;
        if (!in_ready_log.exists(reopen) || in_ready_log[reopen])
          error($sformatf("bench: hv_in_ready not low %0d cycles after the request of write %0d", DRAIN_SEEN, d));
        while (in_ready_log.exists(reopen) && !in_ready_log[reopen])
          reopen++;
        applied = reopen - 2;
        waiting = 0;
        foreach (logged[i])
          if (logged[i].accepted < reopen && logged[i].departed != NEVER && logged[i].departed > applied + 2) begin
            longint expected;
            bit held;
            expected = applied + waiting + 1 + (logged[i].chained ? 16 : 8);
            held = out_ready_held(applied - 1, expected - 1);
            if (verbose)
              $display("drain %0d applied %0d: vector %0d offered %0d waiting, left %0d expected %0d", d, applied,
                       logged[i].id, logged[i].accepted, logged[i].departed, expected);
            if (held && logged[i].departed != expected)
              error($sformatf("%s: vector %0d waiting at the apply in cycle %0d left in cycle %0d, expected %0d", what,
                              logged[i].id, applied, logged[i].departed, expected));
            if (held)
              judged++;
            waiting++;
          end
        if (verbose)
          $display("drain %0d requested %0d applied %0d, %0d waiting", d, drain_requests[d], applied, waiting);
      end
      waiting_judged += judged;
      $display("%s: %0d drains, %0d vectors waiting at an apply checked", what, drain_requests.size(), judged);
    endfunction

    // configuration seen at a drain
    function void judge_seen(string what, int i, bit old, string rule);
      bit [511:0] expected;
      expected = old ? logged[i].old_data : logged[i].new_data;
      if (logged[i].seen != expected)
        error($sformatf("%s: vector %0d offered in cycle %0d did not leave with the %s configuration (%s)", what,
                        logged[i].id, logged[i].accepted, old ? "old" : "new", rule));
    endfunction

    function longint reopen_cycle(int d);
      longint reopen;
      reopen = drain_requests[d] + DRAIN_SEEN;
      while (in_ready_log.exists(reopen) && !in_ready_log[reopen])
        reopen++;
      return reopen;
    endfunction

    // Vectors promised before a drain's fall of hv_in_ready take the three slots before its
    // first claim, because claims and slots move only on advancing edges. The drain's first
    // cycle c is the cycle before that fall, provided no vector near it chains and the input
    // buffer's bound allowed ready in c. The bench bounds the buffer from the offers and from
    // the cycles that certainly advanced, those after a cycle with hv_out_ready high.
    function int promised_slots(int d, longint from, ref longint first);
      longint fall;
      int taken;
      int next;
      int count;
      bit offered_now;
      bit offered_before;
      fall = drain_requests[d] + DRAIN_SEEN;
      if (!in_ready_log.exists(fall) || in_ready_log[fall])
        return -1;
      while (in_ready_log.exists(fall - 1) && !in_ready_log[fall - 1])
        fall--;
      if (fall <= drain_requests[d] || !in_ready_log.exists(fall - 1))
        return -1;
      first = fall - 1;
      if (first - 24 > from)
        from = first - 24;

      // every vector offered before the window has certainly left its slots
      next = 0;
      while (next < logged.size() && logged[next].accepted < from) begin
        if (logged[next].departed == NEVER || logged[next].departed - 8 >= from)
          return -1;
        next++;
      end
      taken = next;
      foreach (logged[i])
        if (logged[i].accepted >= from && logged[i].accepted <= first + 1 && logged[i].chained)
          return -1;

      for (longint k = from; k < first; k++)
        if (out_ready_log.exists(k - 1) && out_ready_log[k - 1] && taken < logged.size()
            && logged[taken].accepted <= k - 1)
          taken++;

      // the input buffer's bound in c
      count = 0;
      offered_now = 1'b0;
      offered_before = 1'b0;
      foreach (logged[i]) begin
        if (logged[i].accepted < first)
          count++;
        offered_now |= logged[i].accepted == first;
        offered_before |= logged[i].accepted == first - 1;
      end
      count -= taken;
      if (out_ready_log.exists(first - 1) && out_ready_log[first - 1] && offered_before)
        count--;
      if (count + int'(offered_now) + 1 > 2)
        return -1;
      return taken;
    endfunction

    // The apply is two cycles before hv_in_ready rises if that apply cycle does not stall,
    // which hv_out_ready high in the cycle before it ensures. A vector offered in cycle a takes
    // its first slot at the end of cycle a+1 or later, and leaves at least 8 cycles after that
    // slot, or 16 with two passes. It sees the old configuration if that slot is at or before
    // the apply, else the new.
    function void judge_boundaries(string what);
      int judged_here;
      int promised_here;
      judged_here = 0;
      promised_here = 0;
      foreach (drain_requests[d]) begin
        longint reopen;
        longint applied;
        longint first;
        int taken;
        reopen = reopen_cycle(d);
        applied = NEVER;
        if (out_ready_log.exists(reopen - 3) && out_ready_log[reopen - 3] && in_ready_log.exists(reopen))
          applied = reopen - 2;
        first = NEVER;
        taken = promised_slots(d, d == 0 ? -NEVER : reopen_cycle(d - 1), first);
        if (verbose)
          $display("drain %0d: first cycle %0d, applied %0d, %0d vectors certainly taken before it", d,
                   first, applied, taken);
        foreach (logged[i]) begin
          longint slot_low;
          longint slot_high;
          bit judged_now;
          bit promised;
          if (!logged[i].split || logged[i].write_number != drain_writes[d] || logged[i].departed == NEVER)
            continue;
          slot_low = logged[i].accepted + 1;
          slot_high = logged[i].departed - (logged[i].chained ? 16 : 8);
          promised = taken >= 0 && logged[i].accepted <= first + 1 && i - taken < 3;
          if (promised)
            judge_seen(what, i, 1'b1, "promised before the drain's claims");
          if (applied != NEVER && slot_high <= applied)
            judge_seen(what, i, 1'b1, $sformatf("slot at or before the apply in cycle %0d", applied));
          if (applied != NEVER && slot_low > applied)
            judge_seen(what, i, 1'b0, $sformatf("slot after the apply in cycle %0d", applied));
          judged_now = promised || (applied != NEVER && (slot_high <= applied || slot_low > applied));
          if (judged_now)
            judged_here++;
          if (promised)
            promised_here++;
        end
      end
      boundary_judged += judged_here;
      promised_judged += promised_here;
      $display("%s: configuration checked for %0d vectors at a drain, %0d of them promised before its claims",
               what, judged_here, promised_here);
    endfunction

    // configuration writes under full-rate traffic with chaining
    // Each drain meets either random downstream ready until input reopens or a short output
    // stall near its start, which can leave a vector waiting in the input buffer behind
    // a return and the drain's claims.
    task drain_rounds(int shape, int writes, bit short_stalls);
      configure(shape, 4);
      for (int l = 0; l < 2; l++)
        plan_lane[l][0] = 1'b0;
      apply_plan();
      start_log();
      offer_percent = 100;
      ready_percent = 100;
      wait_cycles(20);
      for (int k = 0; k < writes; k++) begin
        fork
          write_register(16'h13 + 16'(below(2)) + 8 * 16'(below(4)), random_mask(1));
          begin
            while (bus.rp_req !== 1'b1)
              @(negedge bus.clk);
            drain_requests.push_back(request_cycle);
            drain_writes.push_back(config_writes);
            if (short_stalls || chance(50)) begin
              hold_from = request_cycle + 4 + below(10);
              hold_to = hold_from + 1 + below(3);
            end else begin
              wait_cycles(below(8));
              ready_percent = 20 + below(60);
              release_from = request_cycle + DRAIN_SEEN;
            end
          end
        join
        wait_cycles(below(12));
      end
      offer_percent = 0;
      drain();
      logging = 1'b0;
      hold_from = NEVER;
      hold_to = NEVER;
      judge_latency("drains under stalls");
      judge_drains("drains under stalls");
      judge_boundaries("drains under stalls");
    endtask

    // a configuration write applied in a stall cycle
    // Every vector takes two passes, or one, and the upstream uses every promise. The two
    // vectors that leave last before the drain are held in the output buffer from cycle n
    // to n+2, so that the write is applied in the stall of cycle n+2 with the pass stages
    // empty. Input then reopens in cycle n+4.
    task drain_in_stall(bit two_pass, int delay, ref int formed);
      longint last;
      longint before_last;
      longint n;
      drain();
      write_if_changed(16'h0028, two_pass ? 32'h0000_0003 : 32'h0000_0000);
      start_log();
      offer_percent = 100;
      ready_percent = 100;
      wait_cycles(delay);
      n = NEVER;
      fork
        write_register(16'h0016, random32());
        begin
          while (bus.rp_req !== 1'b1)
            @(negedge bus.clk);
          while (cycle < request_cycle + DRAIN_SEEN)
            @(negedge bus.clk);
          last = -1;
          before_last = -1;
          foreach (logged[i]) begin
            longint due;
            due = logged[i].accepted + nominal_latency(logged[i]);
            if (due > last) begin
              before_last = last;
              last = due;
            end else if (due > before_last) begin
              before_last = due;
            end
          end
          if (last == before_last + 1 && before_last - 1 > cycle) begin
            n = before_last - 1;
            hold_from = n;
            hold_to = n + 2;
          end
        end
      join
      wait_cycles(40);
      offer_percent = 0;
      drain();
      logging = 1'b0;
      hold_from = NEVER;
      hold_to = NEVER;

      if (n != NEVER) begin
        formed++;
        if (verbose)
          $display("drain in a stall: %0d passes, n = %0d", two_pass ? 2 : 1, n);
        if (in_ready_log[n + 3] || !in_ready_log[n + 4])
          error($sformatf("drain in a stall: hv_in_ready %b in cycle n+3 and %b in n+4 (n = %0d), expected 0 and 1",
                          in_ready_log[n + 3], in_ready_log[n + 4], n));
        if (!in_ready_log[n + 7])
          error($sformatf("drain in a stall: hv_in_ready low in cycle n+7 (n = %0d)", n));
        judge_latency("drain in a stall");
      end
    endtask

    // vectors offered at a drain's first claims
    // One-pass traffic meets writes that enable or disable table 0, so that old and new
    // configurations give different results. The first round finds the cycle in which the
    // drain starts, counted from an rp_clk falling edge, since both clocks keep their phase.
    // Later rounds offer either one vector in the drain's second cycle, or two vectors that
    // fill the output buffer in its first cycle and two more that wait in the input buffer
    // through the stall that follows. The predicted start moves by up to a cycle either way.
    task drain_boundary_rounds(int rounds);
      longint delay;
      configure(SHAPE_FIRST_PASS, 2);
      for (int l = 0; l < 2; l++)
        plan_lane[l][0] = 1'b0;
      apply_plan();
      start_log();
      delay = NEVER;
      for (int k = 0; k < rounds; k++) begin
        longint falling;
        longint first;
        @(negedge bus.rp_clk);
        falling = cycle;
        wait_cycles(1);
        if (delay != NEVER) begin
          first = falling + delay + (k / 2) % 3 - 1;
          if (k % 2 == 0) begin
            offer_plan[first - 9] = 1'b1;
            offer_plan[first - 8] = 1'b1;
            offer_plan[first] = 1'b1;
            offer_plan[first + 1] = 1'b1;
            hold_from = first - 1;
            hold_to = first + 1;
          end else begin
            offer_plan[first + 1] = 1'b1;
          end
        end
        fork
          write_register(16'h0010, model_value(16'h0010) == 0 ? control_word(0, 0, 0, 0) : 32'h0);
          begin
            while (bus.rp_req !== 1'b1)
              @(negedge bus.clk);
            drain_requests.push_back(request_cycle);
            drain_writes.push_back(config_writes);
          end
        join
        if (delay == NEVER) begin
          longint fall;
          fall = drain_requests[0];
          while (in_ready_log.exists(fall) && in_ready_log[fall])
            fall++;
          delay = fall - 1 - falling;
          if (verbose)
            $display("drain boundary: the drain starts %0d cycles after an rp_clk falling edge", delay);
        end
        wait_cycles(20);
      end
      drain();
      logging = 1'b0;
      hold_from = NEVER;
      hold_to = NEVER;
      offer_plan.delete();
      judge_boundaries("drain boundaries");
    endtask

    task test_drain_stall();
      int formed [2];
      init_memories();
      both_resets(4, 4, 0.3);
      wait_cycles(12);
      formed = '{0, 0};
      for (int k = 0; k < 16; k++)
        drain_in_stall(k < 8, 4 + 3 * (k % 8), formed[k < 8]);
      $display("drain in a stall: formed %0d times with two passes and %0d with one", formed[1], formed[0]);
      if (formed[0] == 0 || formed[1] == 0)
        error("bench: no drain applied in a stall");
      drain_rounds(SHAPE_ALL_CHAIN, 20, 1'b0);
      drain_rounds(SHAPE_MIXED, 20, 1'b0);
      drain_rounds(SHAPE_FIRST_PASS, 20, 1'b0);
      drain_rounds(SHAPE_MIXED, 100, 1'b1);
      if (waiting_judged == 0)
        error("bench: no vector waited in the input buffer at an apply");
      drain_boundary_rounds(24);
      if (boundary_judged == 0 || promised_judged == 0)
        error("bench: no configuration judged at a drain boundary");
    endtask

    // scan shift with random inputs, then both resets at their minimum length
    // The RTL ties scan_out low and has no chains, so shift only opens every clock gate.
    // Every input is driven at random, so that the registers and memories take random
    // contents as the chains would give them. Outputs are not judged until the resets
    // have acted.
    task scan_shift(int cycles);
      real functional_period;
      drain();
      checking = 1'b0;
      functional_period = period_ns;
      period_ns = 10.0;
      @(negedge bus.clk);
      bus.scan_en = 1'b1;
      shifting = 1'b1;
      repeat (cycles) @(negedge bus.clk);
      shifting = 1'b0;
      bus.scan_en = 1'b0;
      bus.scan_in = '0;
      bus.hv_in_valid = 1'b0;
      bus.rp_req = 1'b0;
      @(negedge bus.clk);
      period_ns = functional_period;
      repeat (2) @(negedge bus.clk);

      // memories and registers hold shifted contents
      model_new = new(model_new.num_alus);
      model_old = new(model_old.num_alus);
      initial_reset(1'b1);
    endtask

    task test_scan_shift();
      for (int round = 0; round < 3; round++) begin
        scan_shift(2000 + below(1000));
        read_register(16'h0000);
        read_register(16'h0001);
        read_configuration();
      end
      init_memories();
      configure(SHAPE_MIXED, 4);
      run_vectors(400, 100, 100);
      drain();
    endtask

    // the model follows the block's NUM_ALUS, which the bench may not override
    task read_alu_count();
      bit [31:0] data;
      bit done;
      port_access(1'b0, 16'h0001, 32'h0, data, done);
      if (!done || data[5:0] < 24 || data[5:0] > 32 || data[31:6] != 0) begin
        error($sformatf("PARAM reads %h, outside 24 to 32 ALUs", data));
        return;
      end
      model_new.num_alus = data[5:0];
      model_old.num_alus = data[5:0];
      $display("%0d ALUs", data[5:0]);
    endtask

    // main sequence
    function void setup();
      int seed;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.0;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("max_errors=%d", error_limit));
      verbose = $test$plusargs("verbose");
      random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 17);
      foreach (test_name[i])
        random_state = (random_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
      if (random_state == 0)
        random_state = 1;
      rp_phase_ns = 3.37 + 0.013 * below(400);
      model_new = new(32);
      model_old = new(32);
    endfunction

    // tests named in one run, joined by '+'
    function void split_tests(ref string tests [$]);
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == "+") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
    endfunction

    task run();
      string tests [$];
      split_tests(tests);
      initial_reset(test_name == "reset_start" || $test$plusargs("minimum_reset"));
      read_alu_count();

      foreach (tests[i])
        case (tests[i])
          "workload": test_workload();
          "tables": test_tables();
          "chaining": test_chaining();
          "backpressure": test_backpressure();
          "register_traffic": test_register_traffic();
          "core_reset": test_core_reset();
          "port_reset": test_port_reset();
          "reset_transfer": test_reset_transfer();
          "reset_start": test_reset_start();
          "port_reset_stall": test_port_reset_stall();
          "table_fill": test_table_fill();
          "operand_crossbar": test_operand_crossbar();
          "drain_stall": test_drain_stall();
          "scan_shift": test_scan_shift();
          default: error($sformatf("unknown test %s", tests[i]));
        endcase

      drain();
      $display("%0d vectors accepted (%0d with two passes), %0d delivered, %0d counter reports, %0d cycles",
               accepted_total, chained_accepted, delivered_total, reports_total, cycle);
      $display("%0d latencies checked exactly, %0d vectors with a write pending", latency_checked, ambiguous_total);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
