--- a/tb/scr_ref_pkg.sv	2026-12-24 06:15:11.461745785 +0000
+++ b/tb/scr_ref_pkg.sv	2026-12-24 06:15:11.464949402 +0000
@@ -223,6 +223,20 @@
     end
   endfunction
 
+  // write-back of a chosen candidate, as score_chunk forms it for the winner
+  function automatic void write_candidate(input beat_t data [64], input word_t neighbor [64], input logic [31:0] base,
+                                          input logic tlc, input config_t settings, input int candidate,
+                                          output beat_t written [64], output word_t updated [64]);
+    /*verilator no_inline_task*/
+    cell_mask_t high [64];
+    beat_t scrambled [64];
+    void'(candidate_cost(data, neighbor, seed_of(base, candidate), tlc, settings, high, scrambled));
+    for (int beat = 0; beat < 64; beat++) begin
+      written[beat] = scrambled[beat] & mode_mask(tlc);
+      updated[beat] = {neighbor[beat][63:0], high[beat]};
+    end
+  endfunction
+
   function automatic int state_macro(input int chunk);
     /*verilator no_inline_task*/
     return chunk % 8;
--- a/tb/tuberose_scr_tb.sv	2026-12-24 06:15:11.461842235 +0000
+++ b/tb/tuberose_scr_tb.sv	2026-12-24 06:15:11.465039150 +0000
@@ -25,9 +25,13 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
   localparam logic [7:0] ADDRESS_WR_CHUNKS = 8'h10;
   localparam logic [7:0] ADDRESS_RD_CHUNKS = 8'h14;
+  localparam logic [7:0] ADDRESS_SEED_CTRL = 8'h18;
   localparam logic [31:0] ID_VALUE = 32'h5C520100;
   localparam logic [31:0] THRESH_RESET = 32'h0000_0408;
   localparam logic [31:0] WEIGHT_RESET = 32'h0000_0404;
+  localparam logic [31:0] SEED_CTRL_FIELDS = 32'h0000_0071;
+  localparam int PLANNED_WRITE_LATENCY = 18;
+  localparam int PLANNED_READ_LATENCY = 4;
 
   localparam int FRAME_IDLE = 0;
   localparam int FRAME_CHUNK = 1;
@@ -142,9 +146,22 @@
     logic [23:0] page;
     logic tlc;
     int serial;
+    logic [7:0] seed_choices;
+    logic [7:0] seed_forced;
+    logic seed_plain;
+    logic [2:0] seed_winner;
+    logic seed_checked;
   } write_group_t;
 
   typedef struct packed {
+    int serial;
+    logic [7:0] forced;
+    logic plain;
+    logic [2:0] winner;
+    logic [2:0] chosen;
+  } seed_record_t;
+
+  typedef struct packed {
     beat_t data;
     logic [35:0] user;
     logic last;
@@ -251,6 +268,26 @@
   bit change_pending;
   bit status_copy_reset;
   real change_time;
+  logic [31:0] register_seed_ctrl;
+
+  // The seed override is tracked as the set of SEED_CTRL values that the core snapshot may hold, as a mask
+  // of forced indices and a flag for force = 0. A chunk admitted with more than one is settled by its tag.
+  logic [7:0] seed_forced_options;
+  bit seed_plain_option;
+  logic [7:0] chunk_forced_options;
+  bit chunk_plain_option;
+  beat_t choice_data [4][64];
+  word_t choice_neighbor [4][64];
+  config_t choice_settings [4];
+  int choice_epoch [4];
+  int state_epoch;
+  bit seed_logging;
+  bit seed_chain;
+  int seed_stage;
+  string seed_case;
+  bit seed_pending;
+  seed_record_t seed_records [$];
+  beat_t kept_data [$];
 
   // stream sources
   source_beat_t write_queue [$];
@@ -436,6 +473,51 @@
     end
   endfunction
 
+  // seed override reference
+  function automatic void add_seed_option(input logic [31:0] value);
+    if (value[0]) begin
+      seed_forced_options[value[6:4]] = 1'b1;
+    end else begin
+      seed_plain_option = 1;
+    end
+  endfunction
+
+  function automatic void seed_options_from(input logic [31:0] value);
+    seed_forced_options = '0;
+    seed_plain_option = 0;
+    add_seed_option(value);
+  endfunction
+
+  function automatic logic [7:0] chunk_seed_choices(input logic [2:0] winner);
+    logic [7:0] choices;
+    choices = chunk_forced_options;
+    if (chunk_plain_option) begin
+      choices[winner] = 1'b1;
+    end
+    return choices;
+  endfunction
+
+  function automatic logic [2:0] lowest_choice(input logic [7:0] choices);
+    for (int index = 0; index < 8; index++) begin
+      if (choices[index]) begin
+        return 3'(index);
+      end
+    end
+    return 3'd0;
+  endfunction
+
+  function automatic void keep_choice_inputs(input int serial, input word_t neighbor [64]);
+    int slot;
+    slot = serial % 4;
+    /*verilator unroll_disable*/
+    for (int beat = 0; beat < 64; beat++) begin
+      choice_data[slot][beat] = chunk_data[beat];
+      choice_neighbor[slot][beat] = neighbor[beat];
+    end
+    choice_settings[slot] = chunk_settings;
+    choice_epoch[slot] = state_epoch;
+  endfunction
+
   // write input reference
   function automatic void check_admission(input string what, input bit all_groups, input int macro);
     int remaining;
@@ -460,6 +542,11 @@
     int macro;
     write_group_t group;
     expected_beat_t expected;
+    logic [2:0] cost_winner;
+    logic [7:0] choices;
+    bit exact;
+    bit forced_exact;
+    bit deferred;
     macro = state_macro(chunk_index);
     known = chunk_state_known(chunk_index) && chunk_settings_known;
     for (int beat = 0; beat < 64; beat++) begin
@@ -467,10 +554,23 @@
     end
     score_chunk(chunk_data, neighbor, base_of(chunk_page, 5'(chunk_index)), chunk_tlc, chunk_settings,
                 costs, winner, written, updated);
+    cost_winner = winner;
+    choices = chunk_seed_choices(winner);
+    exact = $countones(choices) == 1;
+    forced_exact = exact && !chunk_plain_option;
+    deferred = known && !exact;
+    if (exact && !choices[winner]) begin
+      winner = lowest_choice(choices);
+      write_candidate(chunk_data, neighbor, base_of(chunk_page, 5'(chunk_index)), chunk_tlc, chunk_settings,
+                      int'(winner), written, updated);
+    end
     for (int beat = 0; beat < 64; beat++) begin
       state_words[macro][state_word(chunk_index, beat)] = updated[beat];
       state_known[macro][state_word(chunk_index, beat)] = known;
     end
+    if (deferred) begin
+      forget_chunk_state(chunk_index);
+    end
     if (!known) begin
       unchecked_chunks++;
     end
@@ -483,6 +583,14 @@
     group.page = chunk_page;
     group.tlc = chunk_tlc;
     group.serial = chunk_serial;
+    group.seed_choices = choices;
+    group.seed_forced = chunk_forced_options;
+    group.seed_plain = chunk_plain_option;
+    group.seed_winner = cost_winner;
+    group.seed_checked = known || forced_exact;
+    if (deferred) begin
+      keep_choice_inputs(chunk_serial, neighbor);
+    end
     write_groups.push_back(group);
     for (int beat = 0; beat < 64; beat++) begin
       expected.data = written[beat];
@@ -492,6 +600,18 @@
       expected.last = (beat == 63);
       write_expected.push_back(expected);
     end
+
+    // a forced chunk's data and tag depend neither on the neighbor state nor on the thresholds
+    if (!known && forced_exact) begin
+      /*verilator unroll_disable*/
+      for (int beat = 0; beat < 64; beat++) begin
+        expected = write_expected[write_expected.size() - 64 + beat];
+        expected.data = written[beat];
+        expected.care = '1;
+        expected.user_care = '1;
+        write_expected[write_expected.size() - 64 + beat] = expected;
+      end
+    end
     if (model_compare) begin
       compare_model_record(costs, winner, written);
     end
@@ -592,6 +712,8 @@
             chunk_tlc = user[3];
             chunk_settings = core_config;
             chunk_settings_known = same_for_mode(registers_config(), core_config, chunk_tlc);
+            chunk_forced_options = seed_forced_options;
+            chunk_plain_option = seed_plain_option;
             chunk_data[0] = data;
             frame_count = 1;
             if (last) begin
@@ -602,6 +724,7 @@
             start_save(edge_index);
           end
           KIND_RESTORE: begin
+            state_epoch++;
             frame_state = FRAME_RESTORE;
             frame_head_edge = edge_index;
             frame_admitted = 0;
@@ -609,6 +732,7 @@
             frame_count = 1;
           end
           default: begin
+            state_epoch++;
             clear_state();
             clear_edge = edge_index;
             clear_waiting = write_groups.size() > 0;
@@ -619,6 +743,8 @@
       FRAME_CHUNK: begin
         if (frame_count == 1) begin
           check_admission($sformatf("chunk index %0d", chunk_index), 0, state_macro(chunk_index));
+          chunk_forced_options |= seed_forced_options;
+          chunk_plain_option |= seed_plain_option;
         end
         if (user[2]) begin
           frame_error = 1;
@@ -754,6 +880,65 @@
     end
   endfunction
 
+  // settles a chunk admitted with more than one possible SEED_CTRL value by its tag, which must then agree with
+  // the data, and logs the seed of every checked chunk
+  function automatic void check_seed_choice(input write_group_t group);
+    int choice;
+    int slot;
+    beat_t written [64];
+    word_t updated [64];
+    expected_beat_t expected;
+    seed_record_t record;
+    if (group.kind != GROUP_CHUNK || !group.seed_checked) begin
+      return;
+    end
+    choice = int'(wr_out_tuser[35:33]);
+    if (!group.seed_plain && group.seed_forced != 8'd0 && !group.seed_forced[choice]) begin
+      fail($sformatf("%s written with seed index %0d, but SEED_CTRL forces %s (force = 1)", describe_group(group), choice,
+                     ($countones(group.seed_forced) == 1) ? $sformatf("index %0d", lowest_choice(group.seed_forced))
+                                                          : $sformatf("one of the indices in %08b", group.seed_forced)));
+    end
+    if (group.seed_plain && group.seed_forced == 8'd0 && choice != int'(group.seed_winner)) begin
+      fail($sformatf("%s written with seed index %0d, but SEED_CTRL holds force = 0 and the cheapest candidate is %0d",
+                     describe_group(group), choice, group.seed_winner));
+    end
+    if ($countones(group.seed_choices) > 1) begin
+      if (!group.seed_choices[choice]) begin
+        fail($sformatf("%s tagged with seed index %0d, which neither the old nor the new SEED_CTRL value gives (%08b)",
+                       describe_group(group), choice, group.seed_choices));
+      end
+      slot = group.serial % 4;
+      write_candidate(choice_data[slot], choice_neighbor[slot], base_of(group.page, 5'(group.chunk)), group.tlc,
+                      choice_settings[slot], choice, written, updated);
+      /*verilator unroll_disable*/
+      for (int beat = 0; beat < 64; beat++) begin
+        expected = write_expected[beat];
+        expected.data = written[beat];
+        expected.care = '1;
+        expected.user[35:33] = 3'(choice);
+        expected.user_care = '1;
+        write_expected[beat] = expected;
+      end
+
+      // a clear or restore taken in behind the chunk already holds the final state
+      if (choice_epoch[slot] == state_epoch) begin
+        /*verilator unroll_disable*/
+        for (int beat = 0; beat < 64; beat++) begin
+          state_words[group.macro][state_word(group.chunk, beat)] = updated[beat];
+          state_known[group.macro][state_word(group.chunk, beat)] = 1;
+        end
+      end
+    end
+    if (seed_logging) begin
+      record.serial = group.serial;
+      record.forced = group.seed_forced;
+      record.plain = group.seed_plain;
+      record.winner = group.seed_winner;
+      record.chosen = 3'(choice);
+      seed_records.push_back(record);
+    end
+  endfunction
+
   function automatic longint save_eligible_edge(input write_group_t group);
     return (last_write_out_edge > group.ready_edge) ? last_write_out_edge : group.ready_edge;
   endfunction
@@ -798,6 +983,9 @@
       end else if (edge_index != last_write_out_edge + 1) begin
         fail($sformatf("%s beat %0d not in the cycle after beat %0d", describe_group(group), write_beats_out, write_beats_out - 1));
       end
+      if (write_beats_out == 0) begin
+        check_seed_choice(group);
+      end
       compare_write_beat(edge_index);
     end else if (!in_grace && write_groups.size() > 0) begin
       group = write_groups[0];
@@ -1001,6 +1189,7 @@
       edges_since_rise = 1;
       ready_seen = 0;
       core_config = registers_config();
+      seed_options_from(register_seed_ctrl);
     end else begin
       edges_since_rise++;
     end
@@ -1146,6 +1335,11 @@
         register_weight = ((register_weight & ~mask) | (data & mask)) & 32'h0000_FFFF;
         mark_change($realtime);
       end
+      6'd6: begin
+        register_seed_ctrl = ((register_seed_ctrl & ~mask) | (data & mask)) & SEED_CTRL_FIELDS;
+        add_seed_option(register_seed_ctrl);
+        mark_change($realtime);
+      end
       default: begin
       end
     endcase
@@ -1211,6 +1405,7 @@
       if (busy === 1'b0 && address_time > change_time) begin
         change_pending = 0;
         core_config = registers_config();
+        seed_options_from(register_seed_ctrl);
         if (address_time > hresetn_rise_time) begin
           status_copy_reset = 0;
         end
@@ -1242,6 +1437,7 @@
       6'd0: expected = ID_VALUE;
       6'd1: expected = register_thresh;
       6'd2: expected = register_weight;
+      6'd6: expected = register_seed_ctrl;
       6'd3, 6'd4, 6'd5: expected = 'x;
       default: expected = '0;
     endcase
@@ -1288,6 +1484,9 @@
       ahb_low_edges = 0;
       mark_change(hresetn_rise_time);
       status_copy_reset = 1;
+
+      // no capture runs while hresetn is low, so the reset value can reach the core only from here on
+      add_seed_option(register_seed_ctrl);
     end
     if (ahb_checks_on) begin
       if (ahb_hreadyout !== 1'b1) begin
@@ -1313,6 +1512,7 @@
     if (hresetn !== 1'b1) begin
       register_thresh = THRESH_RESET;
       register_weight = WEIGHT_RESET;
+      register_seed_ctrl = '0;
     end
     if (address_valid) begin
       data_op = address_op;
@@ -2834,7 +3034,7 @@
       ahb_expect(8'(address), 32'd0);
     end
     for (int address = 0; address < 256; address += 4) begin
-      if (address != 4 && address != 8) begin
+      if (address != 4 && address != 8 && address != 8'h18) begin
         ahb_write(8'(address), random32());
       end
     end
@@ -3014,6 +3214,647 @@
     check_counts();
   endtask
 
+  // seed override runs
+  function automatic logic [31:0] seed_value(input logic force_bit, input int index);
+    logic [31:0] value;
+    value = random32();
+    value[0] = force_bit;
+    value[6:4] = 3'(index);
+    return value;
+  endfunction
+
+  // The first STATUS read comes after the settle limit, so that a design without the register fails on the
+  // chunks that follow and not on STATUS.busy.
+  task automatic program_seed(input logic [31:0] value);
+    ahb_write(ADDRESS_SEED_CTRL, value);
+    #(SETTLE_LIMIT_NS);
+    wait_settled();
+    if (register_seed_ctrl != (value & SEED_CTRL_FIELDS) || $countones(seed_forced_options) + int'(seed_plain_option) != 1) begin
+      fail("bench: SEED_CTRL value not taken");
+    end
+  endtask
+
+  task automatic queue_kept_chunk(input logic [23:0] page, input int chunk, input logic tlc = 1'b0, input bit fresh = 1'b1);
+    if (fresh) begin
+      random_chunk();
+    end
+    /*verilator unroll_disable*/
+    for (int beat = 0; beat < 64; beat++) begin
+      kept_data.push_back(send_data[beat] & mode_mask(tlc));
+    end
+    queue_chunk(page, chunk, tlc);
+  endtask
+
+  task automatic start_loop();
+    loop_data.delete();
+    loop_user.delete();
+    loop_last.delete();
+    kept_data.delete();
+    loop_capture = 1;
+  endtask
+
+  // every chunk written since start_loop goes back through rd_in and must return the data sent
+  task automatic read_back_loop(input bit measure = 1'b0);
+    int beats;
+    wait_write_drained();
+    loop_capture = 0;
+    beats = loop_data.size();
+    if (beats != kept_data.size()) begin
+      fail($sformatf("captured %0d write-back beats for %0d beats sent", beats, kept_data.size()));
+    end
+    read_captured.delete();
+    read_capture = 1;
+    measure_read = measure;
+    measure_read_beats = 0;
+    /*verilator unroll_disable*/
+    for (int beat = 0; beat < beats; beat++) begin
+      push_read(loop_data[beat], loop_user[beat], loop_last[beat]);
+    end
+    wait_read_drained();
+    measure_read = 0;
+    read_capture = 0;
+    /*verilator unroll_disable*/
+    for (int beat = 0; beat < beats; beat++) begin
+      if (read_captured[beat] !== kept_data[beat]) begin
+        fail($sformatf("read-back beat %0d (tag %09h) does not return the written data", beat, loop_user[beat]));
+      end
+    end
+  endtask
+
+  function automatic bit only_option(input seed_record_t record, input logic [31:0] value);
+    logic [7:0] forced;
+    forced = '0;
+    if (value[0]) begin
+      forced[value[6:4]] = 1'b1;
+    end
+    return record.forced == forced && record.plain == !value[0];
+  endfunction
+
+  // The logged chunks must switch from the old value to the new one once and for good. A straddle is a chunk
+  // admitted before the write that keeps the old value while the next one, admitted before its winner is
+  // registered, already takes the new one.
+  function automatic void judge_seed_records(input logic [31:0] old_value, input logic [31:0] new_value, inout int straddles);
+    int old_index;
+    int new_index;
+    bit took_old;
+    bit took_new;
+    bit seen_new;
+    bit previous_old;
+    seen_new = 0;
+    previous_old = 0;
+    for (int i = 0; i < seed_records.size(); i++) begin
+      old_index = old_value[0] ? int'(old_value[6:4]) : int'(seed_records[i].winner);
+      new_index = new_value[0] ? int'(new_value[6:4]) : int'(seed_records[i].winner);
+      took_old = old_index != new_index && int'(seed_records[i].chosen) == old_index;
+      took_new = old_index != new_index && int'(seed_records[i].chosen) == new_index;
+      if (took_old && seen_new) begin
+        fail($sformatf("chunk #%0d written with the old SEED_CTRL %02h after an earlier chunk took the new %02h",
+                       seed_records[i].serial, old_value & SEED_CTRL_FIELDS, new_value & SEED_CTRL_FIELDS));
+      end
+      if (took_new && previous_old && seed_records[i].serial == seed_records[i - 1].serial + 1) begin
+        straddles++;
+      end
+      previous_old = took_old && only_option(seed_records[i], old_value);
+      seen_new = seen_new || took_new;
+    end
+  endfunction
+
+  // the state that chunk would leave if it were chosen by cost, from the state before it
+  function automatic void unforced_state(input int first_beat, input logic [23:0] page, input int chunk,
+                                         input word_t earlier [64], output word_t updated [64]);
+    beat_t data [64];
+    beat_t written [64];
+    cost_set_t costs;
+    logic [2:0] winner;
+    /*verilator unroll_disable*/
+    for (int beat = 0; beat < 64; beat++) begin
+      data[beat] = kept_data[first_beat + beat];
+    end
+    score_chunk(data, earlier, base_of(page, 5'(chunk)), 1'b0, core_config, costs, winner, written, updated);
+  endfunction
+
+  task automatic run_seed_force();
+    logic [23:0] page;
+    word_t earlier [8][64];
+    word_t alternative [64];
+    int first_beat;
+    int dependent;
+    start_run('{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'd2, weight_bl: 8'd24});
+    page = random_page();
+    dependent = 0;
+    start_loop();
+    /*verilator unroll_disable*/
+    for (int index = 0; index < 8; index++) begin
+      program_seed(seed_value(1'b1, index));
+      first_beat = kept_data.size();
+      /*verilator unroll_disable*/
+      for (int chunk = 0; chunk < 8; chunk++) begin
+        load_neighbor(chunk);
+        earlier[chunk] = search_neighbor;
+      end
+      measure_write = 1;
+      measure_write_beats = 0;
+      /*verilator unroll_disable*/
+      for (int chunk = 0; chunk < 8; chunk++) begin
+        queue_kept_chunk(page + 24'(2 * index), chunk);
+      end
+      wait_write_drained();
+      measure_write = 0;
+      if (measure_write_beats != 8 * 64 || measure_write_last - measure_write_first + 1 != longint'(measure_write_beats)) begin
+        fail($sformatf("forced chunks in order took %0d beats in %0d cycles", measure_write_beats,
+                       measure_write_last - measure_write_first + 1));
+      end
+      check_state_by_save();
+
+      // the next wordline is chosen by cost on the state that the forced chunks left
+      program_seed(seed_value(1'b0, random_below(8)));
+      /*verilator unroll_disable*/
+      for (int chunk = 0; chunk < 8; chunk++) begin
+        random_chunk();
+        load_neighbor(chunk);
+        unforced_state(first_beat + 64 * chunk, page + 24'(2 * index), chunk, earlier[chunk], alternative);
+        if (chunk_winner(send_data, search_neighbor, base_of(page + 24'(2 * index + 1), 5'(chunk)), 1'b0, core_config)
+            != chunk_winner(send_data, alternative, base_of(page + 24'(2 * index + 1), 5'(chunk)), 1'b0, core_config)) begin
+          dependent++;
+        end
+        queue_kept_chunk(page + 24'(2 * index + 1), chunk, 1'b0, 1'b0);
+      end
+      wait_write_drained();
+    end
+    $display("chunks whose winner follows the forced state: %0d of 64", dependent);
+    if (dependent == 0) begin
+      fail("bench: no chunk after a forced wordline depends on the state that the forced chunks wrote");
+    end
+    read_back_loop();
+    check_state_by_save();
+    check_counts();
+  endtask
+
+  // one SEED_CTRL write while a stream of in-order chunks is in flight, offset cycles into its second chunk
+  task automatic seed_write_in_stream(input logic [31:0] old_value, input logic [31:0] new_value, input int offset,
+                                      input logic [23:0] page, inout int straddles);
+    int first_serial;
+    int id;
+    program_seed(old_value);
+    seed_records.delete();
+    seed_logging = 1;
+    first_serial = chunk_serial;
+    /*verilator unroll_disable*/
+    for (int chunk = 0; chunk < 8; chunk++) begin
+      queue_kept_chunk(page, chunk);
+    end
+    while (!(chunk_serial > first_serial && frame_state == FRAME_CHUNK && frame_count >= offset)) begin
+      @(negedge clk);
+    end
+    ahb_post(1'b1, ADDRESS_SEED_CTRL, new_value, id);
+    wait_settled();
+    wait_write_drained();
+    seed_logging = 0;
+    if (seed_records.size() != 8) begin
+      fail($sformatf("bench: %0d of 8 chunks logged", seed_records.size()));
+    end
+    judge_seed_records(old_value, new_value, straddles);
+  endtask
+
+  task automatic run_seed_in_flight();
+    logic [23:0] page;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    int index;
+    int straddles;
+    start_run('{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'd3, weight_bl: 8'd12});
+    page = random_page();
+    straddles = 0;
+    start_loop();
+    /*verilator unroll_disable*/
+    for (int turn = 0; turn < 24; turn++) begin
+      index = random_below(8);
+      case (turn % 3)
+        0: begin
+          old_value = seed_value(1'b1, index);
+          new_value = seed_value(1'b0, random_below(8));
+        end
+        1: begin
+          old_value = seed_value(1'b0, random_below(8));
+          new_value = seed_value(1'b1, index);
+        end
+        default: begin
+          old_value = seed_value(1'b1, index);
+          new_value = seed_value(1'b1, (index + 1 + random_below(7)) % 8);
+        end
+      endcase
+      seed_write_in_stream(old_value, new_value, 57 - 8 * (turn / 3) + random_below(7), page + 24'(turn), straddles);
+    end
+    $display("snapshot loads between two back-to-back admissions: %0d", straddles);
+    if (straddles == 0) begin
+      fail("no SEED_CTRL load fell between the admissions of two back-to-back chunks");
+    end
+    read_back_loop();
+    check_state_by_save();
+    check_counts();
+  endtask
+
+  task automatic run_seed_registers();
+    logic [31:0] value;
+    logic [31:0] last;
+    int id;
+    logic [23:0] page;
+
+    // reset value, reads of every size
+    ahb_expect(ADDRESS_SEED_CTRL, 32'd0);
+    repeat (6) begin
+      ahb_read_sized(ADDRESS_SEED_CTRL, value);
+    end
+
+    // byte lanes, halfwords and words
+    ahb_write(ADDRESS_SEED_CTRL, 32'hFFFF_FFFF);
+    ahb_expect(ADDRESS_SEED_CTRL, SEED_CTRL_FIELDS);
+    /*verilator unroll_disable*/
+    for (int lane = 1; lane < 4; lane++) begin
+      ahb_write(ADDRESS_SEED_CTRL + 8'(lane), 32'd0, 3'd0);
+      ahb_expect(ADDRESS_SEED_CTRL, SEED_CTRL_FIELDS);
+    end
+    ahb_write(ADDRESS_SEED_CTRL + 8'd2, 32'd0, 3'd1);
+    ahb_expect(ADDRESS_SEED_CTRL, SEED_CTRL_FIELDS);
+    ahb_write(ADDRESS_SEED_CTRL, 32'hFFFF_0000, 3'd1);
+    ahb_expect(ADDRESS_SEED_CTRL, 32'd0);
+    ahb_write(ADDRESS_SEED_CTRL, 32'h0000_0051, 3'd0);
+    ahb_expect(ADDRESS_SEED_CTRL, 32'h0000_0051);
+    ahb_write(ADDRESS_SEED_CTRL, 32'hFFFF_FF8E);
+    ahb_expect(ADDRESS_SEED_CTRL, 32'd0);
+    /*verilator unroll_disable*/
+    for (int lane = 0; lane < 4; lane++) begin
+      ahb_write(ADDRESS_SEED_CTRL + 8'(lane), random32(), 3'd0);
+      ahb_expect(ADDRESS_SEED_CTRL, register_seed_ctrl);
+    end
+    /*verilator unroll_disable*/
+    for (int half = 0; half < 2; half++) begin
+      ahb_write(ADDRESS_SEED_CTRL + 8'(2 * half), random32(), 3'd1);
+      ahb_expect(ADDRESS_SEED_CTRL, register_seed_ctrl);
+    end
+
+    // the other registers and the next address are separate
+    ahb_write(ADDRESS_SEED_CTRL, 32'h0000_0061);
+    ahb_write(ADDRESS_THRESH, random32());
+    ahb_write(ADDRESS_WEIGHT, random32());
+    ahb_write(8'h1C, random32());
+    ahb_write(ADDRESS_STATUS, random32());
+    ahb_expect(ADDRESS_SEED_CTRL, 32'h0000_0061);
+    ahb_expect(8'h1C, 32'd0);
+    ahb_write(ADDRESS_SEED_CTRL, 32'h0000_0030);
+    ahb_expect(ADDRESS_THRESH, register_thresh);
+    ahb_expect(ADDRESS_WEIGHT, register_weight);
+    wait_settled();
+
+    // a write of the same value, or outside the fields, sets busy, and the next read returns it
+    value = register_seed_ctrl | (random32() & ~SEED_CTRL_FIELDS);
+    ahb_post(1'b1, ADDRESS_SEED_CTRL, value, id);
+    ahb_post(1'b0, ADDRESS_SEED_CTRL, 32'd0, id);
+    ahb_post(1'b0, ADDRESS_STATUS, 32'd0, id);
+    ahb_wait(id);
+    if (ahb_results[id - 1] !== (value & SEED_CTRL_FIELDS)) begin
+      fail("SEED_CTRL read back in the cycle after its write returned another value");
+    end
+    if (ahb_results[id][0] !== 1'b1) begin
+      fail("STATUS.busy not set by a SEED_CTRL write of the same value");
+    end
+    wait_settled();
+    ahb_post(1'b1, ADDRESS_SEED_CTRL + 8'd3, random32(), id, 3'd0);
+    ahb_post(1'b0, ADDRESS_STATUS, 32'd0, id);
+    ahb_wait(id);
+    if (ahb_results[id][0] !== 1'b1) begin
+      fail("STATUS.busy not set by a byte write to SEED_CTRL lane 3");
+    end
+    wait_settled();
+
+    // The last write of a burst lands on every hclk edge from the one where busy was seen clear. Captures
+    // run on their own, so somewhere a capture takes the value just before it, and busy must then hold.
+    start_run('{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'd2, weight_bl: 8'd16});
+    page = random_page();
+    start_loop();
+    /*verilator unroll_disable*/
+    for (int burst = 1; burst <= 24; burst++) begin
+      wait_settled();
+      /*verilator unroll_disable*/
+      for (int i = 0; i < burst; i++) begin
+        value = (i == burst - 1) ? seed_value(1'b1, burst % 8) : seed_value(1'(i), i + 3);
+        ahb_post(1'b1, ADDRESS_SEED_CTRL, value, id);
+      end
+      last = value & SEED_CTRL_FIELDS;
+      ahb_post(1'b0, ADDRESS_STATUS, 32'd0, id);
+      ahb_wait(id);
+      if (ahb_results[id][0] !== 1'b1) begin
+        fail($sformatf("STATUS.busy not set after a burst of %0d SEED_CTRL writes", burst));
+      end
+      wait_settled();
+      if (seed_plain_option || seed_forced_options != (8'd1 << last[6:4])) begin
+        fail("bench: burst value not taken");
+      end
+      queue_kept_chunk(page + 24'(burst), usable_chunk(burst), 1'(burst % 3 == 0));
+      wait_write_drained();
+    end
+
+    // hresetn in the data phase of a write, and a write while in reset
+    program_seed(seed_value(1'b1, 5));
+    ahb_post(1'b1, ADDRESS_SEED_CTRL, seed_value(1'b1, 2), id);
+    while (!(data_valid && data_op.id == id)) begin
+      @(posedge hclk);
+      #(AHB_OUTPUT_DELAY_NS);
+    end
+    hresetn = 1'b0;
+    hresetn_fall_time = $realtime;
+    @(posedge hclk);
+    ahb_post(1'b1, ADDRESS_SEED_CTRL, seed_value(1'b1, 7), id);
+    ahb_wait(id);
+    @(posedge hclk);
+    release_hresetn();
+    ahb_post(1'b0, ADDRESS_SEED_CTRL, 32'd0, id, 3'd2, hclk_edge_count);
+    ahb_post(1'b0, ADDRESS_STATUS, 32'd0, id);
+    ahb_wait(id);
+    if (ahb_results[id - 1] !== 32'd0) begin
+      fail($sformatf("SEED_CTRL read %08h after hresetn", ahb_results[id - 1]));
+    end
+    if (ahb_results[id][0] !== 1'b1) begin
+      fail("STATUS.busy not set after hresetn");
+    end
+    wait_settled();
+    /*verilator unroll_disable*/
+    for (int chunk = 0; chunk < 4; chunk++) begin
+      queue_kept_chunk(page + 24'd30, chunk);
+    end
+    read_back_loop();
+    check_state_by_save();
+    check_counts();
+    force_dropped_before_heads();
+  endtask
+
+  // Writes that drop force and change the index are placed a few cycles ahead of a head, again and again. Sooner
+  // or later a capture lands just before an admission, and that chunk must still be written wholly with one value.
+  task automatic force_dropped_before_heads();
+    logic [23:0] page;
+    logic [31:0] value;
+    int first_serial;
+    int serial;
+    int offset;
+    int index;
+    int id;
+    start_run('{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'd3, weight_bl: 8'd12});
+    page = random_page();
+    index = random_below(8);
+    program_seed(seed_value(1'b1, index));
+    first_serial = chunk_serial;
+    /*verilator unroll_disable*/
+    for (int chunk = 0; chunk < 160; chunk++) begin
+      queue_random_chunk(page + 24'(chunk / 32), chunk % 32);
+    end
+    while (chunk_serial < first_serial + 150) begin
+      offset = 42 + random_below(17);
+      serial = (frame_state == FRAME_CHUNK && frame_count >= offset) ? chunk_serial + 1 : chunk_serial;
+      while (!(chunk_serial == serial && frame_state == FRAME_CHUNK && frame_count >= offset)) begin
+        @(negedge clk);
+      end
+      value = seed_value(1'b0, (index + 1 + random_below(7)) % 8);
+      ahb_post(1'b1, ADDRESS_SEED_CTRL, value, id);
+
+      // force again after the next head
+      while (!(chunk_serial > serial && frame_state == FRAME_CHUNK && frame_count >= 8)) begin
+        @(negedge clk);
+      end
+      index = random_below(8);
+      ahb_write(ADDRESS_SEED_CTRL, seed_value(1'b1, index));
+      wait_settled();
+    end
+    wait_write_drained();
+    check_state_by_save();
+    check_counts();
+  endtask
+
+  task automatic run_seed_resets();
+    logic [23:0] page;
+    logic [31:0] value;
+    int first_serial;
+    int id;
+    int index;
+    int straddles;
+    start_run(CONFIG_RESET);
+    page = random_page();
+
+    // hresetn alone while forced chunks flow
+    index = random_below(8);
+    value = seed_value(1'b1, index);
+    program_seed(value);
+    start_loop();
+    seed_records.delete();
+    seed_logging = 1;
+    first_serial = chunk_serial;
+    /*verilator unroll_disable*/
+    for (int chunk = 0; chunk < 16; chunk++) begin
+      queue_kept_chunk(page, chunk);
+    end
+    while (chunk_serial < first_serial + 3) begin
+      @(negedge clk);
+    end
+    ahb_reset(2);
+    ahb_post(1'b0, ADDRESS_SEED_CTRL, 32'd0, id, 3'd2, hclk_edge_count);
+    ahb_post(1'b0, ADDRESS_STATUS, 32'd0, id);
+    ahb_wait(id);
+    if (ahb_results[id - 1] !== 32'd0) begin
+      fail($sformatf("SEED_CTRL read %08h after hresetn", ahb_results[id - 1]));
+    end
+    if (ahb_results[id][0] !== 1'b1) begin
+      fail("STATUS.busy not set after hresetn");
+    end
+    wait_settled();
+    wait_write_drained();
+    seed_logging = 0;
+    straddles = 0;
+    judge_seed_records(value, 32'd0, straddles);
+    if (!(seed_records.size() == 16 && only_option(seed_records[0], value) && only_option(seed_records[15], 32'd0))) begin
+      fail("bench: hresetn did not fall inside the forced stream");
+    end
+    read_back_loop();
+
+    // rst_n alone, during a forced chunk and during its write-back
+    /*verilator unroll_disable*/
+    for (int turn = 0; turn < 2; turn++) begin
+      value = seed_value(1'b1, (index + 3 + turn) % 8);
+      program_seed(value);
+      /*verilator unroll_disable*/
+      for (int chunk = 0; chunk < 4; chunk++) begin
+        queue_random_chunk(page + 24'd1, usable_chunk(8 * turn + chunk));
+      end
+      if (turn == 0) begin
+        wait_mid_chunk();
+      end else begin
+        wait_mid_write_back();
+      end
+      fork
+        core_reset(8);
+      join_none
+      #(period_ns * 2.0);
+      write_source_drop();
+      read_source_drop();
+      ahb_expect(ADDRESS_SEED_CTRL, value & SEED_CTRL_FIELDS);
+      wait (rst_n === 1'b1);
+      start_loop();
+      /*verilator unroll_disable*/
+      for (int chunk = 0; chunk < 4; chunk++) begin
+        queue_kept_chunk(page + 24'(2 + turn), usable_chunk(16 + 4 * turn + chunk));
+      end
+      wait_core_ready();
+      ahb_expect(ADDRESS_SEED_CTRL, value & SEED_CTRL_FIELDS);
+      read_back_loop();
+    end
+
+    // both resets together while forced
+    program_seed(seed_value(1'b1, (index + 5) % 8));
+    /*verilator unroll_disable*/
+    for (int chunk = 0; chunk < 3; chunk++) begin
+      queue_random_chunk(page + 24'd4, usable_chunk(chunk));
+    end
+    wait_mid_chunk();
+    fork
+      core_reset(8);
+      ahb_reset(2);
+    join_none
+    #(period_ns * 2.0);
+    write_source_drop();
+    read_source_drop();
+    wait (rst_n === 1'b1 && hresetn === 1'b1);
+    ahb_expect(ADDRESS_SEED_CTRL, 32'd0);
+    start_loop();
+    /*verilator unroll_disable*/
+    for (int chunk = 0; chunk < 4; chunk++) begin
+      queue_kept_chunk(page + 24'd5, usable_chunk(24 + chunk));
+    end
+    wait_core_ready();
+    wait_settled();
+    read_back_loop();
+    if (known_chunk_index(0) < 0) begin
+      queue_marked(KIND_CLEAR);
+    end
+    check_state_by_save();
+    check_counts();
+  endtask
+
+  task automatic run_seed_state();
+    logic [23:0] page;
+    cost_set_t costs;
+    logic [2:0] winner;
+    beat_t written [64];
+    word_t updated [64];
+    int highest;
+    int chunk;
+    logic tlc;
+    start_run('{thresh_qlc: 4'd7, thresh_tlc: 3'd3, weight_wl: 8'd3, weight_bl: 8'd20});
+    page = random_page();
+    start_loop();
+
+    // restore, forced chunks on the restored state, and a save
+    program_seed(seed_value(1'b1, random_below(8)));
+    queue_random_restore();
+    /*verilator unroll_disable*/
+    for (int chunk = 0; chunk < 8; chunk++) begin
+      queue_kept_chunk(page, chunk);
+    end
+    queue_marked(KIND_SAVE);
+    wait_write_drained();
+
+    // clear, forced TLC chunks, and a save
+    program_seed(seed_value(1'b1, random_below(8)));
+    queue_marked(KIND_CLEAR);
+    /*verilator unroll_disable*/
+    for (int chunk = 8; chunk < 16; chunk++) begin
+      queue_kept_chunk(page, chunk, 1'b1);
+    end
+    queue_marked(KIND_SAVE);
+    wait_write_drained();
+
+    // both modes mixed on the next wordline
+    program_seed(seed_value(1'b1, random_below(8)));
+    /*verilator unroll_disable*/
+    for (int chunk = 0; chunk < 16; chunk++) begin
+      queue_kept_chunk(page + 24'd1, chunk, 1'(random32()));
+    end
+    queue_marked(KIND_SAVE);
+    wait_write_drained();
+
+    // forced onto the candidate that costs the most
+    /*verilator unroll_disable*/
+    for (int turn = 0; turn < 8; turn++) begin
+      tlc = 1'(turn);
+      chunk = usable_chunk(random_below(32));
+      random_chunk();
+      load_neighbor(chunk);
+      score_chunk(send_data, search_neighbor, base_of(page + 24'd2, 5'(chunk)), tlc, core_config, costs, winner,
+                  written, updated);
+      highest = 0;
+      for (int candidate = 1; candidate < 8; candidate++) begin
+        if (costs[candidate] > costs[highest]) begin
+          highest = candidate;
+        end
+      end
+      if (costs[highest] == costs[winner]) begin
+        fail("bench: every candidate costs the same");
+      end
+      program_seed(seed_value(1'b1, highest));
+      queue_kept_chunk(page + 24'd2, chunk, tlc, 1'b0);
+      wait_write_drained();
+    end
+    read_back_loop();
+    check_state_by_save();
+    check_counts();
+  endtask
+
+  // the workload's sustained write with every chunk forced, and its read-back
+  task automatic run_seed_throughput();
+    logic [23:0] page;
+    start_run('{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'd3, weight_bl: 8'd5});
+    program_seed(seed_value(1'b1, 1 + random_below(7)));
+    queue_random_restore();
+    wait_write_drained();
+    source_noise = 0;
+    page = random_page();
+    start_loop();
+    measure_write = 1;
+    measure_write_beats = 0;
+    /*verilator unroll_disable*/
+    for (int chunk = 24; chunk < 32; chunk++) begin
+      queue_kept_chunk(page, chunk);
+    end
+    /*verilator unroll_disable*/
+    for (int chunk = 0; chunk < 32; chunk++) begin
+      queue_kept_chunk(page + 24'd1, chunk);
+    end
+    /*verilator unroll_disable*/
+    for (int chunk = 0; chunk < 8; chunk++) begin
+      queue_kept_chunk(page + 24'd2, chunk);
+    end
+    wait_write_drained();
+    measure_write = 0;
+    if (measure_write_beats != 48 * 64) begin
+      fail($sformatf("forced workload accepted %0d beats", measure_write_beats));
+    end
+    if (measure_write_last - measure_write_first + 1 != longint'(measure_write_beats)) begin
+      fail($sformatf("forced in-order chunks waited %0d cycles", measure_write_last - measure_write_first + 1 - measure_write_beats));
+    end
+    if (write_latency_max != PLANNED_WRITE_LATENCY) begin
+      fail($sformatf("forced write latency %0d cycles, release 1.1 takes %0d", write_latency_max, PLANNED_WRITE_LATENCY));
+    end
+    $display("FIGURE seed_write_cells_per_cycle %0d", (measure_write_beats * 64) / int'(measure_write_last - measure_write_first + 1));
+    $display("FIGURE seed_write_start_ns %0.1f", measure_write_first_ns);
+    $display("FIGURE seed_write_end_ns %0.1f", measure_write_last_ns);
+    $display("FIGURE seed_write_latency_cycles %0d", write_latency_max);
+    read_back_loop(1'b1);
+    if (read_latency_max != PLANNED_READ_LATENCY) begin
+      fail($sformatf("read latency of forced chunks %0d cycles, release 1.1 takes %0d", read_latency_max, PLANNED_READ_LATENCY));
+    end
+    $display("FIGURE seed_read_cells_per_cycle %0d", (measure_read_beats * 64) / int'(measure_read_last - measure_read_first + 1));
+    $display("FIGURE seed_read_latency_cycles %0d", read_latency_max);
+    check_state_by_save();
+    check_counts();
+  endtask
+
   // each run sits in a process of its own, which keeps the compiled simulator small
   initial begin
     wait (run_started);
@@ -3111,6 +3952,109 @@
     end
   end
 
+  // seed case hosting
+  function automatic string hosted_seed_case(input string host);
+    case (host)
+      "registers": return "seed_registers";
+      "framing": return "seed_force";
+      "order": return "seed_in_flight";
+      "resets": return "seed_resets";
+      "state": return "seed_state";
+      "modes": return "seed_throughput";
+      default: return "";
+    endcase
+  endfunction
+
+  // Reseed as the case's own run does, so that the case draws the same stimulus whatever ran before it.
+  function automatic void restart_random(input string name);
+    int seed;
+    seed = 0;
+    for (int i = 0; i < name.len(); i++) begin
+      seed = seed * 31 + int'(name[i]);
+    end
+    void'($value$plusargs("seed=%d", seed));
+    random_state = {32'h9E37_79B9, 32'(seed)} ^ 64'h0123_4567_89AB_CDEF;
+  endfunction
+
+  // A hosted case starts once its host has finished and holds the end of the run until it is done.
+  task automatic begin_seed_case(input string name, input int stage);
+    if (seed_pending) begin
+      wait (run_finished);
+    end
+    wait (seed_stage == stage || !seed_chain);
+    wait_drained();
+    wait_settled();
+    if (rst_n !== 1'b1 || hresetn !== 1'b1 || test_mode !== 1'b0 || scan_en !== 1'b0) begin
+      fail($sformatf("bench: %s starts with a reset or test mode still applied", name));
+    end
+    source_noise = 1;
+    restart_random(name);
+    $display("%s starts at %0.1f ns", name, $realtime);
+  endtask
+
+  function automatic void end_seed_case(input int stage);
+    seed_stage = stage;
+    if (!seed_chain || stage == 6) begin
+      seed_pending = 0;
+      run_finished = 1;
+    end
+  endfunction
+
+  // the seed cases run in this order for +test=seed
+  initial begin
+    wait (run_started);
+    if (seed_case == "seed_registers" || seed_chain) begin
+      begin_seed_case("seed_registers", 0);
+      run_seed_registers();
+      end_seed_case(1);
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (seed_case == "seed_force" || seed_chain) begin
+      begin_seed_case("seed_force", 1);
+      run_seed_force();
+      end_seed_case(2);
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (seed_case == "seed_in_flight" || seed_chain) begin
+      begin_seed_case("seed_in_flight", 2);
+      run_seed_in_flight();
+      end_seed_case(3);
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (seed_case == "seed_resets" || seed_chain) begin
+      begin_seed_case("seed_resets", 3);
+      run_seed_resets();
+      end_seed_case(4);
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (seed_case == "seed_state" || seed_chain) begin
+      begin_seed_case("seed_state", 4);
+      run_seed_state();
+      end_seed_case(5);
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (seed_case == "seed_throughput" || seed_chain) begin
+      begin_seed_case("seed_throughput", 5);
+      run_seed_throughput();
+      end_seed_case(6);
+    end
+  end
+
   // bench start
   function automatic void init_bench();
     failed = 0;
@@ -3176,6 +4120,16 @@
     change_pending = 0;
     status_copy_reset = 1;
     change_time = 0.0;
+    register_seed_ctrl = '0;
+    seed_options_from('0);
+    chunk_forced_options = '0;
+    chunk_plain_option = 1;
+    state_epoch = 0;
+    seed_logging = 0;
+    seed_chain = 0;
+    seed_stage = 0;
+    seed_case = "";
+    seed_pending = 0;
     write_queue.delete();
     write_presenting = 0;
     write_taken = 0;
@@ -3253,10 +4207,17 @@
     if (!reference_self_test()) begin
       fail("bench: keystream reference does not give the specified sequence for seed 1");
     end
-    if (!(test_name inside {"workload", "read", "idle", "model", "modes", "order", "state", "framing", "resets", "reset_sweep", "registers", "random"})) begin
+    if (!(test_name inside {"workload", "read", "idle", "model", "modes", "order", "state", "framing", "resets", "reset_sweep", "registers", "random",
+                            "seed_force", "seed_in_flight", "seed_registers", "seed_resets", "seed_state", "seed_throughput", "seed"})) begin
       fail($sformatf("unknown test %s", test_name));
     end
     limit_ns = ((test_name == "resets" || test_name == "reset_sweep") ? 200000.0 : 60000.0) * period_ns;
+    seed_chain = test_name == "seed";
+    seed_pending = hosted_seed_case(test_name) != "";
+    seed_case = seed_pending ? hosted_seed_case(test_name) : test_name;
+    if (seed_chain) begin
+      limit_ns = 200000.0 * period_ns;
+    end
     void'($value$plusargs("limit_ns=%f", limit_ns));
     fork
       begin
@@ -3266,7 +4227,7 @@
     join_none
     power_on();
     run_started = 1;
-    wait (run_finished);
+    wait (run_finished && !seed_pending);
     wait_drained();
     if (write_latency >= 0) begin
       $display("FIGURE write_latency_cycles %0d", write_latency_max);
