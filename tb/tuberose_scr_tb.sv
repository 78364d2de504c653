`timescale 1ns/1ps

module tuberose_scr_tb;

  import scr_ref_pkg::*;

  localparam int RESET_GRACE = 4;
  localparam int WRITE_LATENCY_LIMIT = 20;
  localparam int READ_LATENCY_LIMIT = 6;
  localparam int READY_LIMIT_CYCLES = 48;
  localparam int READ_READY_CYCLES = 8;
  localparam int ADMIT_SLACK = 3;
  localparam int SAVE_START_LIMIT = 20;
  localparam int CLEAR_CYCLES = 256;
  localparam int HISTORY_DEPTH = 400;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_OFFSET_NS = 0.37;
  localparam real AHB_OUTPUT_DELAY_NS = 0.6;
  localparam real STATUS_WINDOW_NS = 105.0;
  localparam real SETTLE_LIMIT_NS = 102.5;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_THRESH = 8'h04;
  localparam logic [7:0] ADDRESS_WEIGHT = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_WR_CHUNKS = 8'h10;
  localparam logic [7:0] ADDRESS_RD_CHUNKS = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h5C520100;
  localparam logic [31:0] THRESH_RESET = 32'h0000_0408;
  localparam logic [31:0] WEIGHT_RESET = 32'h0000_0404;

  localparam int FRAME_IDLE = 0;
  localparam int FRAME_CHUNK = 1;
  localparam int FRAME_RESTORE = 2;

  localparam int GROUP_CHUNK = 0;
  localparam int GROUP_SAVE = 1;

  // ports
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  beat_t wr_in_tdata;
  logic [35:0] wr_in_tuser;
  logic wr_in_tlast;
  logic wr_in_tvalid;
  logic wr_in_tready;
  beat_t wr_out_tdata;
  logic [35:0] wr_out_tuser;
  logic wr_out_tlast;
  logic wr_out_tvalid;
  beat_t rd_in_tdata;
  logic [35:0] rd_in_tuser;
  logic rd_in_tlast;
  logic rd_in_tvalid;
  logic rd_in_tready;
  beat_t rd_out_tdata;
  logic [35:0] rd_out_tuser;
  logic rd_out_tlast;
  logic rd_out_tvalid;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  tuberose_scr dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .wr_in_tdata(wr_in_tdata),
    .wr_in_tuser(wr_in_tuser),
    .wr_in_tlast(wr_in_tlast),
    .wr_in_tvalid(wr_in_tvalid),
    .wr_in_tready(wr_in_tready),
    .wr_out_tdata(wr_out_tdata),
    .wr_out_tuser(wr_out_tuser),
    .wr_out_tlast(wr_out_tlast),
    .wr_out_tvalid(wr_out_tvalid),
    .rd_in_tdata(rd_in_tdata),
    .rd_in_tuser(rd_in_tuser),
    .rd_in_tlast(rd_in_tlast),
    .rd_in_tvalid(rd_in_tvalid),
    .rd_in_tready(rd_in_tready),
    .rd_out_tdata(rd_out_tdata),
    .rd_out_tuser(rd_out_tuser),
    .rd_out_tlast(rd_out_tlast),
    .rd_out_tvalid(rd_out_tvalid),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct packed {
    beat_t data;
    logic [35:0] user;
    logic last;
    int idle_before;
    longint not_before;
  } source_beat_t;

  typedef struct packed {
    beat_t data;
    beat_t care;
    logic [35:0] user;
    logic [35:0] user_care;
    logic last;
  } expected_beat_t;

  typedef struct packed {
    int kind;
    longint ready_edge;
    int count;
    int macro;
    int chunk;
    logic [23:0] page;
    logic tlc;
    int serial;
  } write_group_t;

  typedef struct packed {
    beat_t data;
    logic [35:0] user;
    logic last;
    longint accept_edge;
  } read_beat_t;

  typedef struct packed {
    logic write;
    logic [7:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic select;
    logic [1:0] trans;
    logic ready;
    int id;
    longint not_before;
  } ahb_op_t;

  // run control
  real period_ns;
  string test_name;
  logic [63:0] random_state;
  bit failed;
  bit run_started;
  bit run_finished;
  bit core_checks_on;
  bit ahb_checks_on;
  bit source_noise;
  longint edge_count;
  longint hclk_edge_count;
  int unchecked_chunks;

  // core reset tracking
  int core_low_edges;
  longint edges_since_rise;
  real core_fall_time;
  real core_rise_time;
  real hresetn_fall_time;
  real hresetn_rise_time;
  bit ready_seen;
  longint ready_edge;
  real ready_delay_max;
  bit ready_delay_valid;

  // write input reference
  int frame_state;
  int frame_count;
  bit frame_admitted;
  longint frame_head_edge;
  bit after_reset_dropping;
  beat_t chunk_data [64];
  logic [23:0] chunk_page;
  int chunk_index;
  logic chunk_tlc;
  config_t chunk_settings;
  bit chunk_settings_known;
  longint clear_edge;
  bit clear_waiting;
  longint clear_busy_until;
  longint restore_end_edge;
  longint last_write_accept_edge;
  int chunk_serial;
  bit operation_waiting;
  longint operation_edge;
  int operation_serial;

  // neighbor state reference
  word_t state_words [8][256];
  bit state_known [8][256];

  // write output reference
  write_group_t write_groups [$];
  expected_beat_t write_expected [$];
  int write_beats_out;
  int write_out_beats;
  longint last_write_out_edge;
  int write_latency;
  int write_latency_max;

  // read reference
  bit read_in_chunk;
  int read_count;
  int read_accepted_beats;
  logic [35:0] read_tag;
  logic [31:0] read_lfsr;
  read_beat_t read_expected [$];
  int read_latency;
  int read_latency_max;

  // core status reference
  int count_written;
  int count_read;
  bit frame_error;
  real sample_time [$];
  int sample_written [$];
  int sample_read [$];
  logic [1:0] sample_frame [$];
  logic [1:0] sample_ready [$];

  // register reference
  logic [31:0] register_thresh;
  logic [31:0] register_weight;
  config_t core_config;
  bit change_pending;
  bit status_copy_reset;
  real change_time;

  // stream sources
  source_beat_t write_queue [$];
  bit write_presenting;
  bit write_taken;
  bit write_drop;
  int write_idle;
  source_beat_t read_queue [$];
  bit read_presenting;
  bit read_taken;
  bit read_drop;
  int read_idle;

  // ahb engine
  ahb_op_t ahb_queue [$];
  ahb_op_t address_op;
  bit address_valid;
  ahb_op_t data_op;
  bit data_valid;
  bit data_taken;
  real data_address_time;
  int ahb_next_id;
  int ahb_completed_id;
  logic [31:0] ahb_results [int];
  int ahb_low_edges;
  bit scenario_reads_done;
  bit scenario_ahb_done;

  // stimulus buffers
  beat_t send_data [64];
  word_t search_neighbor [64];
  beat_t restore_image [STATE_BEATS];
  logic [255:0] model_words [16384];

  // captures and measurements
  bit model_compare;
  int model_record;
  bit loop_capture;
  beat_t loop_data [$];
  logic [35:0] loop_user [$];
  logic loop_last [$];
  bit save_capture;
  beat_t saved_image [$];
  bit read_capture;
  beat_t read_captured [$];
  bit measure_write;
  longint measure_write_first;
  longint measure_write_last;
  int measure_write_beats;
  real measure_write_first_ns;
  real measure_write_last_ns;
  bit measure_read;
  longint measure_read_first;
  longint measure_read_last;
  int measure_read_beats;
  real measure_read_first_ns;
  real measure_read_last_ns;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // failure and random stimulus
  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, time %0.3f ns, core edge %0d)", reason, test_name, $realtime, edge_count);
      $error("%s", reason);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random32();
    return next_random(random_state);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic beat_t random_beat();
    return random_beat_from(random_state);
  endfunction

  // Every task is copied into each caller when the bench is verilated, so loops that would also be unrolled
  // carry a pragma against it. Without it the generated C++ grew past a gigabyte.
  function automatic void random_chunk();
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      send_data[beat] = random_beat();
    end
  endfunction

  function automatic logic [35:0] random_user();
    return {4'(random32()), random32()};
  endfunction

  function automatic string hex_beat(input beat_t value);
    return $sformatf("%064h", value);
  endfunction

  function automatic config_t registers_config();
    config_t settings;
    settings.thresh_qlc = register_thresh[3:0];
    settings.thresh_tlc = register_thresh[10:8];
    settings.weight_wl = register_weight[7:0];
    settings.weight_bl = register_weight[15:8];
    return settings;
  endfunction

  function automatic bit same_for_mode(input config_t first, input config_t second, input logic tlc);
    return mode_threshold(first, tlc) == mode_threshold(second, tlc)
        && first.weight_wl == second.weight_wl
        && first.weight_bl == second.weight_bl;
  endfunction

  function automatic string describe_group(input write_group_t group);
    if (group.kind == GROUP_SAVE) begin
      return $sformatf("save #%0d", group.serial);
    end
    return $sformatf("chunk #%0d (index %0d, page %06h, %s)", group.serial, group.chunk, group.page, group.tlc ? "TLC" : "QLC");
  endfunction

  // neighbor state reference
  function automatic void clear_state();
    for (int macro = 0; macro < 8; macro++) begin
      for (int word = 0; word < 256; word++) begin
        state_words[macro][word] = '0;
        state_known[macro][word] = 1;
      end
    end
  endfunction

  function automatic void forget_state();
    for (int macro = 0; macro < 8; macro++) begin
      for (int word = 0; word < 256; word++) begin
        state_known[macro][word] = 0;
      end
    end
  endfunction

  function automatic bit chunk_state_known(input int chunk);
    bit known;
    known = 1;
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      known = known & state_known[state_macro(chunk)][state_word(chunk, beat)];
    end
    return known;
  endfunction

  function automatic void forget_chunk_state(input int chunk);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      state_known[state_macro(chunk)][state_word(chunk, beat)] = 0;
    end
  endfunction

  // status reference
  function automatic void push_sample();
    sample_time.push_back($realtime);
    sample_written.push_back(count_written);
    sample_read.push_back(count_read);
    sample_frame.push_back(frame_error ? 2'b10 : 2'b01);
    sample_ready.push_back(ready_seen ? 2'b10 : 2'b01);
    if (sample_time.size() > HISTORY_DEPTH) begin
      void'(sample_time.pop_front());
      void'(sample_written.pop_front());
      void'(sample_read.pop_front());
      void'(sample_frame.pop_front());
      void'(sample_ready.pop_front());
    end
  endfunction

  // write input reference
  function automatic void check_admission(input string what, input bit all_groups, input int macro);
    int remaining;
    for (int i = 0; i < write_groups.size(); i++) begin
      if (all_groups || write_groups[i].kind == GROUP_SAVE || write_groups[i].macro == macro) begin
        remaining = write_groups[i].count - (i == 0 ? write_beats_out : 0);
        if (remaining > ADMIT_SLACK) begin
          fail($sformatf("%s admitted while %s still had %0d of %0d output beats to go",
                         what, describe_group(write_groups[i]), remaining, write_groups[i].count));
        end
      end
    end
  endfunction

  function automatic void complete_chunk(input longint edge_index);
    word_t neighbor [64];
    beat_t written [64];
    word_t updated [64];
    cost_set_t costs;
    logic [2:0] winner;
    bit known;
    int macro;
    write_group_t group;
    expected_beat_t expected;
    macro = state_macro(chunk_index);
    known = chunk_state_known(chunk_index) && chunk_settings_known;
    for (int beat = 0; beat < 64; beat++) begin
      neighbor[beat] = state_words[macro][state_word(chunk_index, beat)];
    end
    score_chunk(chunk_data, neighbor, base_of(chunk_page, 5'(chunk_index)), chunk_tlc, chunk_settings,
                costs, winner, written, updated);
    for (int beat = 0; beat < 64; beat++) begin
      state_words[macro][state_word(chunk_index, beat)] = updated[beat];
      state_known[macro][state_word(chunk_index, beat)] = known;
    end
    if (!known) begin
      unchecked_chunks++;
    end
    chunk_serial++;
    group.kind = GROUP_CHUNK;
    group.ready_edge = edge_index;
    group.count = 64;
    group.macro = macro;
    group.chunk = chunk_index;
    group.page = chunk_page;
    group.tlc = chunk_tlc;
    group.serial = chunk_serial;
    write_groups.push_back(group);
    for (int beat = 0; beat < 64; beat++) begin
      expected.data = written[beat];
      expected.care = known ? '1 : '0;
      expected.user = make_tuser(KIND_DATA, beat == 0, chunk_tlc, 5'(chunk_index), chunk_page, winner);
      expected.user_care = known ? '1 : 36'h1_FFFF_FFFF;
      expected.last = (beat == 63);
      write_expected.push_back(expected);
    end
    if (model_compare) begin
      compare_model_record(costs, winner, written);
    end
  endfunction

  // the bench reference against the model vectors, before the chunk leaves the design
  function automatic void compare_model_record(input cost_set_t costs, input logic [2:0] winner, input beat_t written [64]);
    logic [255:0] header;
    logic [255:0] costs_word;
    header = model_words[1 + 130 * model_record];
    costs_word = model_words[1 + 130 * model_record + 129];
    for (int candidate = 0; candidate < 8; candidate++) begin
      if (costs[candidate] !== costs_word[32 * candidate +: 22]) begin
        fail($sformatf("model chunk %0d: candidate %0d costs %0d in the bench and %0d in the model", model_record,
                       candidate, costs[candidate], costs_word[32 * candidate +: 22]));
      end
    end
    if (winner !== header[98:96]) begin
      fail($sformatf("model chunk %0d: bench winner %0d, model winner %0d", model_record, winner, header[98:96]));
    end
    for (int beat = 0; beat < 64; beat++) begin
      if (written[beat] !== model_words[1 + 130 * model_record + 65 + beat]) begin
        fail($sformatf("model chunk %0d beat %0d: bench and model write-back differ", model_record, beat));
      end
    end
    model_record++;
  endfunction

  function automatic void start_save(input longint edge_index);
    write_group_t group;
    expected_beat_t expected;
    int low_macro;
    int word;
    chunk_serial++;
    group = '0;
    group.kind = GROUP_SAVE;
    group.ready_edge = edge_index;
    group.count = STATE_BEATS;
    group.macro = -1;
    group.serial = chunk_serial;
    write_groups.push_back(group);
    for (int beat = 0; beat < STATE_BEATS; beat++) begin
      low_macro = 2 * (beat / 256);
      word = beat % 256;
      expected.data = {state_words[low_macro + 1][word], state_words[low_macro][word]};
      expected.care = {{128{state_known[low_macro + 1][word]}}, {128{state_known[low_macro][word]}}};
      expected.user = make_tuser(KIND_SAVE, beat == 0, 1'b0, 5'd0, 24'd0, 3'd0);
      expected.user_care = '1;
      expected.last = (beat == STATE_BEATS - 1);
      write_expected.push_back(expected);
    end
  endfunction

  function automatic void restore_beat(input beat_t data, input int beat);
    int low_macro;
    int word;
    low_macro = 2 * (beat / 256);
    word = beat % 256;
    state_words[low_macro][word] = data[127:0];
    state_words[low_macro + 1][word] = data[255:128];
    state_known[low_macro][word] = 1;
    state_known[low_macro + 1][word] = 1;
  endfunction

  function automatic void write_accept(input beat_t data, input logic [35:0] user, input logic last,
                                       input longint edge_index);
    last_write_accept_edge = edge_index;
    if (measure_write) begin
      if (measure_write_beats == 0) begin
        measure_write_first = edge_index;
        measure_write_first_ns = $realtime;
      end
      measure_write_last = edge_index;
      measure_write_last_ns = $realtime;
      measure_write_beats++;
    end
    case (frame_state)
      FRAME_IDLE: begin
        if (!user[2]) begin
          if (!after_reset_dropping) begin
            frame_error = 1;
          end
          return;
        end
        after_reset_dropping = 0;
        if (int'(user[1:0]) != KIND_DATA) begin
          operation_waiting = write_groups.size() > 0;
          operation_edge = edge_index;
          operation_serial = chunk_serial;
        end
        case (int'(user[1:0]))
          KIND_DATA: begin
            frame_state = FRAME_CHUNK;
            frame_head_edge = edge_index;
            frame_admitted = 0;
            chunk_page = user[32:9];
            chunk_index = int'(user[8:4]);
            chunk_tlc = user[3];
            chunk_settings = core_config;
            chunk_settings_known = same_for_mode(registers_config(), core_config, chunk_tlc);
            chunk_data[0] = data;
            frame_count = 1;
            if (last) begin
              frame_error = 1;
            end
          end
          KIND_SAVE: begin
            start_save(edge_index);
          end
          KIND_RESTORE: begin
            frame_state = FRAME_RESTORE;
            frame_head_edge = edge_index;
            frame_admitted = 0;
            restore_beat(data, 0);
            frame_count = 1;
          end
          default: begin
            clear_state();
            clear_edge = edge_index;
            clear_waiting = write_groups.size() > 0;
            clear_busy_until = clear_waiting ? 64'h7FFF_FFFF_FFFF_FFFF : edge_index + CLEAR_CYCLES + 8;
          end
        endcase
      end
      FRAME_CHUNK: begin
        if (frame_count == 1) begin
          check_admission($sformatf("chunk index %0d", chunk_index), 0, state_macro(chunk_index));
        end
        if (user[2]) begin
          frame_error = 1;
        end
        if (last != (frame_count == 63)) begin
          frame_error = 1;
        end
        chunk_data[frame_count] = data;
        frame_count++;
        if (frame_count == 64) begin
          complete_chunk(edge_index);
          frame_state = FRAME_IDLE;
        end
      end
      default: begin
        if (frame_count == 1) begin
          check_admission("restore", 1, -1);
        end
        restore_beat(data, frame_count);
        frame_count++;
        if (frame_count == STATE_BEATS) begin
          frame_state = FRAME_IDLE;
          restore_end_edge = edge_index;
        end
      end
    endcase
  endfunction

  // read reference
  function automatic void read_accept(input beat_t data, input logic [35:0] user, input logic last,
                                      input longint edge_index);
    read_beat_t expected;
    logic [31:0] next_state;
    beat_t stream;
    if (measure_read) begin
      if (measure_read_beats == 0) begin
        measure_read_first = edge_index;
        measure_read_first_ns = $realtime;
      end
      measure_read_last = edge_index;
      measure_read_last_ns = $realtime;
      measure_read_beats++;
    end
    read_accepted_beats++;
    if (user[2]) begin
      read_in_chunk = 1;
      read_count = 0;
      read_tag = user;
      read_lfsr = seed_of(base_of(user[32:9], user[8:4]), int'(user[35:33]));
    end else if (!read_in_chunk) begin
      return;
    end
    stream = keystream(read_lfsr, next_state);
    read_lfsr = next_state;
    expected.data = (data ^ stream) & mode_mask(read_tag[3]);
    expected.user = make_tuser(KIND_DATA, read_count == 0, read_tag[3], read_tag[8:4], read_tag[32:9], read_tag[35:33]);
    expected.last = (read_count == 63) || last;
    expected.accept_edge = edge_index;
    read_expected.push_back(expected);
    read_count++;
    if (expected.last) begin
      read_in_chunk = 0;
    end
  endfunction

  // core reset effect on the reference
  function automatic void flush_core(input longint edge_index);
    for (int i = 0; i < write_groups.size(); i++) begin
      if (write_groups[i].kind == GROUP_CHUNK) begin
        forget_chunk_state(write_groups[i].chunk);
      end
    end
    if (edge_index < clear_busy_until || frame_state == FRAME_RESTORE || edge_index < restore_end_edge + 16) begin
      forget_state();
    end
    clear_waiting = 0;
    operation_waiting = 0;
    if (clear_busy_until > edge_index) begin
      clear_busy_until = edge_index;
    end
    write_groups.delete();
    write_expected.delete();
    write_beats_out = 0;
    frame_state = FRAME_IDLE;
    after_reset_dropping = 1;
    read_expected.delete();
    read_in_chunk = 0;
    count_written = 0;
    count_read = 0;
    frame_error = 0;
  endfunction

  // write output checks
  function automatic void compare_write_beat(input longint edge_index);
    expected_beat_t expected;
    write_group_t group;
    group = write_groups[0];
    expected = write_expected.pop_front();
    if (((wr_out_tdata ^ expected.data) & expected.care) !== '0) begin
      fail($sformatf("wr_out_tdata of %s beat %0d: expected %s got %s (tuser expected %09h got %09h)",
                     describe_group(group), write_beats_out, hex_beat(expected.data & expected.care),
                     hex_beat(wr_out_tdata & expected.care), expected.user, wr_out_tuser));
    end
    if (((wr_out_tuser ^ expected.user) & expected.user_care) !== '0) begin
      fail($sformatf("wr_out_tuser of %s beat %0d: expected %09h got %09h", describe_group(group), write_beats_out,
                     expected.user, wr_out_tuser));
    end
    if (wr_out_tlast !== expected.last) begin
      fail($sformatf("wr_out_tlast of %s beat %0d: expected %0b got %0b", describe_group(group), write_beats_out,
                     expected.last, wr_out_tlast));
    end
    if (loop_capture && group.kind == GROUP_CHUNK) begin
      loop_data.push_back(wr_out_tdata);
      loop_user.push_back(wr_out_tuser);
      loop_last.push_back(wr_out_tlast);
    end
    if (save_capture && group.kind == GROUP_SAVE) begin
      saved_image.push_back(wr_out_tdata);
    end
    write_beats_out++;
    write_out_beats++;
    last_write_out_edge = edge_index;
    if (write_beats_out == group.count) begin
      if (group.kind == GROUP_CHUNK) begin
        count_written++;
      end
      void'(write_groups.pop_front());
      write_beats_out = 0;
      if (clear_waiting && write_groups.size() == 0) begin
        clear_waiting = 0;
        clear_busy_until = edge_index + CLEAR_CYCLES + 8;
      end
    end
  endfunction

  function automatic longint save_eligible_edge(input write_group_t group);
    return (last_write_out_edge > group.ready_edge) ? last_write_out_edge : group.ready_edge;
  endfunction

  function automatic void check_write_output(input longint edge_index, input bit in_grace, input bit in_reset);
    write_group_t group;
    int latency;
    int due;
    if (in_reset) begin
      if (wr_out_tvalid !== 1'b0) begin
        fail("wr_out_tvalid not low in core reset");
      end
      return;
    end
    if (wr_out_tvalid !== 1'b0 && wr_out_tvalid !== 1'b1) begin
      fail("wr_out_tvalid unknown");
    end
    if (wr_out_tvalid === 1'b1) begin
      if (write_groups.size() == 0) begin
        fail($sformatf("wr_out beat with nothing due (tuser %09h)", wr_out_tuser));
      end
      group = write_groups[0];
      if (write_beats_out == 0) begin
        if (group.kind == GROUP_CHUNK) begin
          latency = int'(edge_index - group.ready_edge);
          if (latency < 1 || latency > WRITE_LATENCY_LIMIT) begin
            fail($sformatf("%s write latency %0d cycles", describe_group(group), latency));
          end
          if (write_latency < 0) begin
            write_latency = latency;
          end else if (latency != write_latency) begin
            fail($sformatf("%s write latency %0d cycles, earlier chunks took %0d", describe_group(group), latency, write_latency));
          end
          if (latency > write_latency_max) begin
            write_latency_max = latency;
          end
        end else if (edge_index <= group.ready_edge) begin
          fail($sformatf("%s output before its request", describe_group(group)));
        end else if (edge_index - save_eligible_edge(group) > SAVE_START_LIMIT) begin
          fail($sformatf("%s started %0d cycles after it could", describe_group(group), edge_index - save_eligible_edge(group)));
        end
      end else if (edge_index != last_write_out_edge + 1) begin
        fail($sformatf("%s beat %0d not in the cycle after beat %0d", describe_group(group), write_beats_out, write_beats_out - 1));
      end
      compare_write_beat(edge_index);
    end else if (!in_grace && write_groups.size() > 0) begin
      group = write_groups[0];
      if (write_beats_out > 0) begin
        fail($sformatf("%s stopped after %0d of %0d beats", describe_group(group), write_beats_out, group.count));
      end
      if (group.kind == GROUP_CHUNK) begin
        due = (write_latency >= 0) ? write_latency : WRITE_LATENCY_LIMIT + 1;
        if (edge_index - group.ready_edge >= due) begin
          fail($sformatf("%s write-back missing %0d cycles after its last beat", describe_group(group), due));
        end
      end else if (edge_index - save_eligible_edge(group) >= SAVE_START_LIMIT) begin
        fail($sformatf("%s did not start %0d cycles after it could", describe_group(group), SAVE_START_LIMIT));
      end
    end
  endfunction

  // read output checks
  function automatic void compare_read_beat();
    read_beat_t expected;
    expected = read_expected.pop_front();
    if (rd_out_tdata !== expected.data) begin
      fail($sformatf("rd_out_tdata of the beat accepted at edge %0d: expected %s got %s", expected.accept_edge,
                     hex_beat(expected.data), hex_beat(rd_out_tdata)));
    end
    if (rd_out_tuser !== expected.user) begin
      fail($sformatf("rd_out_tuser of the beat accepted at edge %0d: expected %09h got %09h", expected.accept_edge,
                     expected.user, rd_out_tuser));
    end
    if (rd_out_tlast !== expected.last) begin
      fail($sformatf("rd_out_tlast of the beat accepted at edge %0d: expected %0b got %0b", expected.accept_edge,
                     expected.last, rd_out_tlast));
    end
    if (expected.last) begin
      count_read++;
    end
    if (read_capture) begin
      read_captured.push_back(rd_out_tdata);
    end
  endfunction

  function automatic void check_read_output(input longint edge_index, input bit in_grace, input bit in_reset);
    int latency;
    int due;
    if (in_reset) begin
      if (rd_out_tvalid !== 1'b0) begin
        fail("rd_out_tvalid not low in core reset");
      end
      return;
    end
    if (rd_out_tvalid !== 1'b0 && rd_out_tvalid !== 1'b1) begin
      fail("rd_out_tvalid unknown");
    end
    due = (read_latency >= 0) ? read_latency : READ_LATENCY_LIMIT + 1;
    if (in_grace) begin
      while (read_expected.size() > 0 && edge_index - read_expected[0].accept_edge > longint'(due)) begin
        void'(read_expected.pop_front());
      end
    end
    if (rd_out_tvalid === 1'b1) begin
      if (read_expected.size() == 0) begin
        fail($sformatf("rd_out beat with nothing due (tuser %09h)", rd_out_tuser));
      end
      latency = int'(edge_index - read_expected[0].accept_edge);
      if (latency < 1 || latency > READ_LATENCY_LIMIT) begin
        fail($sformatf("read latency %0d cycles for the beat accepted at edge %0d", latency, read_expected[0].accept_edge));
      end
      if (read_latency < 0) begin
        read_latency = latency;
      end else if (latency != read_latency) begin
        fail($sformatf("read latency %0d cycles, earlier beats took %0d", latency, read_latency));
      end
      if (latency > read_latency_max) begin
        read_latency_max = latency;
      end
      compare_read_beat();
    end else if (!in_grace && read_expected.size() > 0) begin
      if (edge_index - read_expected[0].accept_edge >= longint'(due)) begin
        fail($sformatf("rd_out beat missing for the beat accepted at edge %0d", read_expected[0].accept_edge));
      end
    end
  endfunction

  // ready checks
  function automatic bit write_path_quiet(input longint edge_index);
    return frame_state == FRAME_IDLE
        && write_groups.size() == 0
        && edge_index >= last_write_out_edge + 4
        && edge_index >= last_write_accept_edge + 3
        && edge_index >= clear_busy_until
        && edge_index >= restore_end_edge + 4
        && ready_seen
        && edge_index >= ready_edge + 4;
  endfunction

  function automatic int earlier_beats_left(input int serial);
    int remaining;
    remaining = 0;
    for (int i = 0; i < write_groups.size(); i++) begin
      if (write_groups[i].serial <= serial) begin
        remaining += write_groups[i].count - (i == 0 ? write_beats_out : 0);
      end
    end
    return remaining;
  endfunction

  function automatic void check_write_ready(input longint edge_index, input bit in_grace, input bit in_reset);
    real delay;
    real release_time;
    if (in_reset) begin
      if (wr_in_tready !== 1'b0) begin
        fail("wr_in_tready not low in core reset");
      end
      return;
    end
    if (in_grace) begin
      return;
    end
    if (wr_in_tready !== 1'b0 && wr_in_tready !== 1'b1) begin
      fail("wr_in_tready unknown");
    end
    release_time = (hresetn_rise_time > core_rise_time) ? hresetn_rise_time : core_rise_time;
    if (!ready_seen) begin
      if (wr_in_tready === 1'b1) begin
        ready_seen = 1;
        ready_edge = edge_index;
        delay = ($realtime - period_ns - release_time) / period_ns;
        if (hresetn === 1'b1) begin
          ready_delay_valid = 1;
          if (delay > ready_delay_max) begin
            ready_delay_max = delay;
          end
          if (delay > real'(READY_LIMIT_CYCLES)) begin
            fail($sformatf("wr_in_tready rose %0.2f core cycles after the resets", delay));
          end
        end
      end else if ($realtime - release_time > period_ns * real'(READY_LIMIT_CYCLES + 1) && hresetn === 1'b1) begin
        fail($sformatf("wr_in_tready still low %0d core cycles after the resets", READY_LIMIT_CYCLES + 1));
      end
      return;
    end

    // a save, restore or clear waits in the input stage and holds the port until the write-backs before it
    // have left, apart from the one beat that the registered ready may let in right behind it
    if (operation_waiting) begin
      if (earlier_beats_left(operation_serial) <= ADMIT_SLACK + 1) begin
        operation_waiting = 0;
      end else if (edge_index >= operation_edge + 2 && wr_in_tready !== 1'b0) begin
        fail($sformatf("wr_in_tready high %0d cycles after a marked head that still waits for %0d write-back beats",
                       edge_index - operation_edge, earlier_beats_left(operation_serial)));
      end
    end

    if ((frame_state == FRAME_CHUNK || frame_state == FRAME_RESTORE) && edge_index > frame_head_edge) begin
      if (frame_admitted) begin
        if (wr_in_tready !== 1'b1) begin
          fail($sformatf("wr_in_tready low at beat %0d of an admitted %s", frame_count,
                         frame_state == FRAME_CHUNK ? "chunk" : "restore"));
        end
      end else if (wr_in_tready === 1'b1) begin
        frame_admitted = 1;
        if (clear_busy_until > edge_index) begin
          clear_busy_until = edge_index;
        end
      end
    end
    if (edge_index >= clear_edge + 2 && edge_index < clear_edge + CLEAR_CYCLES) begin
      if (wr_in_tready !== 1'b0) begin
        fail($sformatf("wr_in_tready high %0d cycles into a clear", edge_index - clear_edge));
      end
    end
    if (write_path_quiet(edge_index) && wr_in_tready !== 1'b1) begin
      fail("wr_in_tready low with the write path idle");
    end
  endfunction

  function automatic void check_read_ready(input bit in_grace, input bit in_reset);
    if (in_reset) begin
      if (rd_in_tready !== 1'b0) begin
        fail("rd_in_tready not low in core reset");
      end
    end else if (!in_grace && $realtime - core_rise_time > period_ns * real'(READ_READY_CYCLES + 1)
                 && rd_in_tready !== 1'b1) begin
      fail($sformatf("rd_in_tready not high %0d cycles after rst_n rose", edges_since_rise));
    end
  endfunction

  // per core edge
  function automatic void core_edge(input longint edge_index);
    bit in_grace;
    bit in_reset;
    bit write_transfer;
    bit read_transfer;
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      if (core_low_edges == RESET_GRACE + 1) begin
        core_checks_on = 1;
      end
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      edges_since_rise = 1;
      ready_seen = 0;
      core_config = registers_config();
    end else begin
      edges_since_rise++;
    end
    in_grace = core_low_edges >= 1 && core_low_edges <= RESET_GRACE;
    in_reset = core_low_edges > RESET_GRACE;
    if (!core_checks_on) begin
      return;
    end
    check_write_output(edge_index, in_grace, in_reset);
    check_read_output(edge_index, in_grace, in_reset);
    check_write_ready(edge_index, in_grace, in_reset);
    check_read_ready(in_grace, in_reset);
    write_transfer = wr_in_tvalid === 1'b1 && wr_in_tready === 1'b1;
    read_transfer = rd_in_tvalid === 1'b1 && rd_in_tready === 1'b1;
    if (write_transfer) begin
      write_accept(wr_in_tdata, wr_in_tuser, wr_in_tlast, edge_index);
    end
    if (read_transfer) begin
      read_accept(rd_in_tdata, rd_in_tuser, rd_in_tlast, edge_index);
    end
    if (core_low_edges == RESET_GRACE) begin
      flush_core(edge_index);
    end
    if (core_low_edges == 0 && edges_since_rise >= 3) begin
      push_sample();
    end
  endfunction

  always @(posedge clk) begin
    core_edge(edge_count);
    if (wr_in_tvalid === 1'b1 && wr_in_tready === 1'b1) begin
      write_taken = 1;
    end
    if (rd_in_tvalid === 1'b1 && rd_in_tready === 1'b1) begin
      read_taken = 1;
    end
    edge_count <= edge_count + 1;
  end

  // stream sources, driven on the falling edge
  function automatic bit config_holds_beat(input source_beat_t beat);
    return beat.user[2] && beat.user[1:0] == 2'(KIND_DATA) && !same_for_mode(registers_config(), core_config, beat.user[3]);
  endfunction

  function automatic void drive_write_source();
    source_beat_t beat;
    if (write_taken) begin
      write_taken = 0;
      write_presenting = 0;
      write_idle = 0;
    end
    if (write_drop) begin
      write_drop = 0;
      write_presenting = 0;
    end
    if (write_presenting) begin
      return;
    end
    if (write_queue.size() > 0) begin
      beat = write_queue[0];
      if (write_idle >= beat.idle_before && edge_count >= beat.not_before && !config_holds_beat(beat)) begin
        void'(write_queue.pop_front());
        wr_in_tdata = beat.data;
        wr_in_tuser = beat.user;
        wr_in_tlast = beat.last;
        wr_in_tvalid = 1'b1;
        write_presenting = 1;
        return;
      end
    end
    wr_in_tvalid = 1'b0;
    if (source_noise) begin
      wr_in_tdata = random_beat();
      wr_in_tuser = random_user();
      wr_in_tlast = 1'(random32());
    end
    write_idle++;
  endfunction

  function automatic void drive_read_source();
    source_beat_t beat;
    if (read_taken) begin
      read_taken = 0;
      read_presenting = 0;
      read_idle = 0;
    end
    if (read_drop) begin
      read_drop = 0;
      read_presenting = 0;
    end
    if (read_presenting) begin
      return;
    end
    if (read_queue.size() > 0) begin
      beat = read_queue[0];
      if (read_idle >= beat.idle_before && edge_count >= beat.not_before) begin
        void'(read_queue.pop_front());
        rd_in_tdata = beat.data;
        rd_in_tuser = beat.user;
        rd_in_tlast = beat.last;
        rd_in_tvalid = 1'b1;
        read_presenting = 1;
        return;
      end
    end
    rd_in_tvalid = 1'b0;
    if (source_noise) begin
      rd_in_tdata = random_beat();
      rd_in_tuser = random_user();
      rd_in_tlast = 1'(random32());
    end
    read_idle++;
  endfunction

  always @(negedge clk) begin
    drive_write_source();
    drive_read_source();
  end

  // ahb engine
  function automatic logic [31:0] lane_mask(input logic [7:0] address, input logic [2:0] size);
    case (size)
      3'd0: return 32'h0000_00FF << (8 * address[1:0]);
      3'd1: return 32'h0000_FFFF << (16 * address[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void mark_change(input real when);
    change_pending = 1;
    change_time = when;
  endfunction

  function automatic void apply_write(input logic [7:0] address, input logic [2:0] size, input logic [31:0] data);
    logic [31:0] mask;
    mask = lane_mask(address, size);
    case (address[7:2])
      6'd1: begin
        register_thresh = ((register_thresh & ~mask) | (data & mask)) & 32'h0000_070F;
        mark_change($realtime);
      end
      6'd2: begin
        register_weight = ((register_weight & ~mask) | (data & mask)) & 32'h0000_FFFF;
        mark_change($realtime);
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void status_window(input real address_time, output int written_low, output int written_high,
                                        output int read_low, output int read_high, output logic [1:0] frame_allowed,
                                        output logic [1:0] ready_allowed);
    real top;
    bit found;
    found = 0;
    written_low = 32'h7FFF_FFFF;
    written_high = 0;
    read_low = 32'h7FFF_FFFF;
    read_high = 0;
    frame_allowed = 2'b00;
    ready_allowed = 2'b00;
    top = 0.0;
    for (int i = sample_time.size() - 1; i >= 0; i--) begin
      if (sample_time[i] <= address_time + HCLK_PERIOD_NS) begin
        if (!found) begin
          found = 1;
          top = sample_time[i];
        end
        if (sample_time[i] < top - STATUS_WINDOW_NS) begin
          break;
        end
        written_low = (sample_written[i] < written_low) ? sample_written[i] : written_low;
        written_high = (sample_written[i] > written_high) ? sample_written[i] : written_high;
        read_low = (sample_read[i] < read_low) ? sample_read[i] : read_low;
        read_high = (sample_read[i] > read_high) ? sample_read[i] : read_high;
        frame_allowed = frame_allowed | sample_frame[i];
        ready_allowed = ready_allowed | sample_ready[i];
      end
    end
    if (!found || (status_copy_reset && address_time - hresetn_rise_time < SETTLE_LIMIT_NS)) begin
      written_low = 0;
      read_low = 0;
      frame_allowed[0] = 1;
      ready_allowed[0] = 1;
    end
  endfunction

  function automatic void check_busy(input logic busy, input real address_time);
    bit core_held;
    real reference;
    core_held = rst_n === 1'b0 && core_fall_time < change_time - 10.0;
    if (change_pending) begin
      if (address_time <= change_time + HCLK_PERIOD_NS + 0.01 && busy !== 1'b1) begin
        fail("STATUS.busy not set right after a register write or the end of hresetn");
      end
      if (core_held && busy !== 1'b1) begin
        fail("STATUS.busy cleared while the core was held in reset");
      end
      reference = change_time;
      if (core_rise_time > reference) begin
        reference = core_rise_time;
      end
      if (rst_n === 1'b1 && hresetn === 1'b1 && core_fall_time < core_rise_time
          && address_time > reference + SETTLE_LIMIT_NS && busy !== 1'b0) begin
        fail($sformatf("STATUS.busy still set %0.1f ns after the change", address_time - change_time));
      end
      if (busy === 1'b0 && address_time > change_time) begin
        change_pending = 0;
        core_config = registers_config();
        if (address_time > hresetn_rise_time) begin
          status_copy_reset = 0;
        end
      end
    end else if (busy !== 1'b0) begin
      fail("STATUS.busy set with no register change pending");
    end
  endfunction

  function automatic string core_reset_note();
    if (rst_n !== 1'b1) begin
      return $sformatf(" (rst_n low since %0.2f ns)", core_fall_time);
    end
    return $sformatf(" (rst_n high since %0.2f ns)", core_rise_time);
  endfunction

  function automatic void check_register_read(input logic [7:0] address, input logic [31:0] value, input real address_time);
    int written_low;
    int written_high;
    int read_low;
    int read_high;
    logic [1:0] frame_allowed;
    logic [1:0] ready_allowed;
    logic [31:0] expected;
    if ($isunknown(value)) begin
      fail($sformatf("ahb_hrdata unknown reading 0x%02h", address));
    end
    case (address[7:2])
      6'd0: expected = ID_VALUE;
      6'd1: expected = register_thresh;
      6'd2: expected = register_weight;
      6'd3, 6'd4, 6'd5: expected = 'x;
      default: expected = '0;
    endcase
    if (address[7:2] > 6'd5 || address[7:2] < 6'd3) begin
      if (value !== expected) begin
        fail($sformatf("register 0x%02h read %08h, expected %08h", address, value, expected));
      end
      return;
    end
    status_window(address_time, written_low, written_high, read_low, read_high, frame_allowed, ready_allowed);
    if (address[7:2] == 6'd3) begin
      if (value[31:3] !== '0) begin
        fail($sformatf("STATUS read %08h with reserved bits set", value));
      end
      check_busy(value[0], address_time);
      if (!frame_allowed[value[1]]) begin
        fail($sformatf("STATUS.frame_err read %0b in the read at %0.2f ns, expected %0b%s", value[1], address_time,
                       frame_allowed[1], core_reset_note()));
      end
      if (!ready_allowed[value[2]]) begin
        fail($sformatf("STATUS.core_ready read %0b in the read at %0.2f ns, expected %0b%s", value[2], address_time,
                       ready_allowed[1], core_reset_note()));
      end
    end else if (address[7:2] == 6'd4) begin
      if (value[31:16] !== '0 || int'(value[15:0]) < written_low || int'(value[15:0]) > written_high) begin
        fail($sformatf("WR_CHUNKS read %08h in the read at %0.2f ns, expected %0d to %0d%s", value, address_time,
                       written_low, written_high, core_reset_note()));
      end
    end else begin
      if (value[31:16] !== '0 || int'(value[15:0]) < read_low || int'(value[15:0]) > read_high) begin
        fail($sformatf("RD_CHUNKS read %08h in the read at %0.2f ns, expected %0d to %0d%s", value, address_time,
                       read_low, read_high, core_reset_note()));
      end
    end
  endfunction

  function automatic void ahb_edge();
    if (hresetn !== 1'b1) begin
      ahb_low_edges++;
      if (ahb_low_edges >= 2) begin
        ahb_checks_on = 1;
      end
    end else if (ahb_low_edges > 0) begin
      ahb_low_edges = 0;
      mark_change(hresetn_rise_time);
      status_copy_reset = 1;
    end
    if (ahb_checks_on) begin
      if (ahb_hreadyout !== 1'b1) begin
        fail("ahb_hreadyout not 1");
      end
      if (ahb_hresp !== 1'b0) begin
        fail("ahb_hresp not OKAY");
      end
    end
    if (data_valid) begin
      if (data_op.write) begin
        if (data_taken && hresetn === 1'b1) begin
          apply_write(data_op.address, data_op.size, ahb_hwdata);
        end
      end else begin
        ahb_results[data_op.id] = ahb_hrdata;
        if (data_taken && hresetn === 1'b1 && ahb_checks_on) begin
          check_register_read(data_op.address, ahb_hrdata, data_address_time);
        end
      end
      ahb_completed_id = data_op.id;
    end
    if (hresetn !== 1'b1) begin
      register_thresh = THRESH_RESET;
      register_weight = WEIGHT_RESET;
    end
    if (address_valid) begin
      data_op = address_op;
      data_valid = 1;
      data_taken = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1 && hresetn === 1'b1;
      data_address_time = $realtime;
      address_valid = 0;
    end else begin
      data_valid = 0;
    end
  endfunction

  always @(posedge hclk) begin
    ahb_edge();
    hclk_edge_count <= hclk_edge_count + 1;
  end

  function automatic void drive_ahb();
    ahb_op_t op;
    if (data_valid && data_op.write) begin
      ahb_hwdata = data_op.wdata;
    end else if (source_noise) begin
      ahb_hwdata = random32();
    end
    if (ahb_queue.size() > 0 && hclk_edge_count >= ahb_queue[0].not_before) begin
      op = ahb_queue.pop_front();
      ahb_hsel = op.select;
      ahb_haddr = op.address;
      ahb_htrans = op.trans;
      ahb_hwrite = op.write;
      ahb_hsize = op.size;
      ahb_hready = op.ready;
      ahb_hburst = 3'(random32());
      ahb_hprot = 4'(random32());
      address_op = op;
      address_valid = 1;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hready = 1'b1;
      if (source_noise) begin
        ahb_haddr = 8'(random32());
        ahb_hwrite = 1'(random32());
      end
      ahb_hsize = 3'd2;
    end
  endfunction

  always @(negedge hclk) begin
    drive_ahb();
  end

  // ahb tasks
  task automatic ahb_post(input logic write, input logic [7:0] address, input logic [31:0] data, output int id,
                           input logic [2:0] size = 3'd2, input longint not_before = 0, input logic select = 1'b1,
                           input logic [1:0] trans = 2'b10, input logic ready = 1'b1);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.size = size;
    op.wdata = data;
    op.select = select;
    op.trans = trans;
    op.ready = ready;
    op.id = ahb_next_id;
    op.not_before = not_before;
    ahb_next_id++;
    ahb_queue.push_back(op);
    id = op.id;
  endtask

  task automatic ahb_wait(input int id);
    while (ahb_completed_id < id) begin
      @(posedge hclk);
    end
    #0.01;
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    int id;
    ahb_post(1'b1, address, data, id, size);
    ahb_wait(id);
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    int id;
    ahb_post(1'b0, address, 32'd0, id);
    ahb_wait(id);
    data = ahb_results[id];
  endtask

  // reads return the whole word whatever the size, so any lane of the register will do
  task automatic ahb_read_sized(input logic [7:0] address, output logic [31:0] data);
    int id;
    logic [2:0] size;
    logic [7:0] lane;
    size = 3'(random_below(3));
    lane = (size == 3'd0) ? 8'(random_below(4)) : (size == 3'd1) ? 8'(2 * random_below(2)) : 8'd0;
    ahb_post(1'b0, address + lane, 32'd0, id, size);
    ahb_wait(id);
    data = ahb_results[id];
  endtask

  task automatic ahb_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%02h read %08h, expected %08h", address, value, expected));
    end
  endtask

  task automatic wait_settled(input real limit_ns = 1000.0);
    logic [31:0] value;
    real start;
    start = $realtime;
    forever begin
      ahb_read(ADDRESS_STATUS, value);
      if (value[0] === 1'b0) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        fail("STATUS.busy did not clear");
      end
    end
  endtask

  task automatic program_config(input config_t settings);
    logic [31:0] thresh;
    logic [31:0] weight;
    thresh = random32();
    thresh[3:0] = settings.thresh_qlc;
    thresh[10:8] = settings.thresh_tlc;
    weight = random32();
    weight[7:0] = settings.weight_wl;
    weight[15:8] = settings.weight_bl;
    ahb_write(ADDRESS_THRESH, thresh);
    ahb_write(ADDRESS_WEIGHT, weight);
    wait_settled();
    if (registers_config() != settings || core_config != settings) begin
      fail("bench: configuration not taken");
    end
  endtask

  function automatic config_t random_config();
    config_t settings;
    settings.thresh_qlc = 4'(5 + random_below(7));
    settings.thresh_tlc = 3'(2 + random_below(5));
    settings.weight_wl = 8'(1 + random_below(12));
    settings.weight_bl = 8'(1 + random_below(12));
    return settings;
  endfunction

  // reset tasks
  task automatic core_reset(input int cycles, input bit aligned = 1'b1);
    if (aligned) begin
      @(posedge clk);
      #(period_ns * 0.3);
    end
    rst_n = 1'b0;
    core_fall_time = $realtime;
    ready_seen = 0;
    #(period_ns * real'(cycles));
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  // hresetn changes an output delay after the hclk edge, as from a real reset controller. A change at the
  // edge itself races the gated clocks of the registers, which rise a few delta cycles later.
  task automatic release_hresetn();
    hresetn_rise_time = $realtime;
    #(AHB_OUTPUT_DELAY_NS);
    hresetn = 1'b1;
  endtask

  task automatic ahb_reset(input int cycles);
    @(posedge hclk);
    #(AHB_OUTPUT_DELAY_NS);
    hresetn = 1'b0;
    hresetn_fall_time = $realtime;
    repeat (cycles) @(posedge hclk);
    release_hresetn();
  endtask

  task automatic wait_core_ready(input int limit = 200);
    int count;
    count = 0;
    while (!ready_seen || rst_n !== 1'b1) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail("wr_in_tready did not rise after the core reset");
      end
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_fall_time = $realtime;
    hresetn_fall_time = $realtime;
    repeat (5) @(posedge hclk);
    release_hresetn();
    #(period_ns * 20.0);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    wait_core_ready();
    wait_settled();
  endtask

  // stream tasks
  task automatic push_write(input beat_t data, input logic [35:0] user, input logic last, input int idle_before = 0,
                            input longint not_before = 0);
    source_beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.idle_before = idle_before;
    beat.not_before = not_before;
    write_queue.push_back(beat);
  endtask

  task automatic push_read(input beat_t data, input logic [35:0] user, input logic last, input int idle_before = 0,
                           input longint not_before = 0);
    source_beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.idle_before = idle_before;
    beat.not_before = not_before;
    read_queue.push_back(beat);
  endtask

  function automatic int random_gap(input int max_gap);
    if (max_gap <= 0) begin
      return 0;
    end
    return (random_below(4) == 0) ? random_below(max_gap + 1) : 0;
  endfunction

  function automatic logic [35:0] body_user();
    logic [35:0] user;
    user = random_user();
    user[2] = 1'b0;
    return user;
  endfunction

  task automatic queue_chunk(input logic [23:0] page, input int chunk, input logic tlc, input int max_gap = 0, input int last_beat = 63, input int extra_head = -1);
    logic [35:0] user;
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      if (beat == 0) begin
        user = make_tuser(KIND_DATA, 1'b1, tlc, 5'(chunk), page, 3'(random32()));
      end else begin
        user = body_user();
      end
      if (beat == extra_head) begin
        user[2] = 1'b1;
      end
      push_write(send_data[beat], user, beat == last_beat, (beat == 0) ? 0 : random_gap(max_gap));
    end
  endtask

  task automatic queue_random_chunk(input logic [23:0] page, input int chunk, input logic tlc = 1'b0, input int max_gap = 0);
    random_chunk();
    queue_chunk(page, chunk, tlc, max_gap);
  endtask

  task automatic queue_marked(input int kind);
    logic [35:0] user;
    user = random_user();
    user[1:0] = 2'(kind);
    user[2] = 1'b1;
    push_write(random_beat(), user, 1'(random32()));
  endtask

  task automatic queue_restore();
    logic [35:0] user;
    for (int beat = 0; beat < STATE_BEATS; beat++) begin
      user = random_user();
      if (beat == 0) begin
        user[1:0] = 2'(KIND_RESTORE);
        user[2] = 1'b1;
      end
      push_write(restore_image[beat], user, 1'(random32()));
    end
  endtask

  task automatic queue_random_restore();
    for (int beat = 0; beat < STATE_BEATS; beat++) begin
      restore_image[beat] = random_beat();
    end
    queue_restore();
  endtask

  task automatic queue_read_chunk(input logic [35:0] tag, input int beats = 64,
                                  input int last_beat = 63, input int max_gap = 0);
    logic [35:0] user;
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == 0) begin
        user = tag;
        user[1:0] = 2'(random32());
        user[2] = 1'b1;
      end else begin
        user = body_user();
      end
      push_read(send_data[beat], user, beat == last_beat, (beat == 0) ? 0 : random_gap(max_gap));
    end
  endtask

  task automatic queue_random_read(input int beats = 64, input int max_gap = 0, input bit cut = 1'b0);
    logic [35:0] tag;
    random_chunk();
    tag = random_user();
    queue_read_chunk(tag, beats, (beats < 64 && !cut) ? beats - 1 : 63, max_gap);
  endtask

  // the chunk of one candidate scrambles to runs of equal levels with a flat histogram, so that candidate
  // costs nothing when the weights are zero
  task automatic queue_level_runs(input logic [23:0] page, input int chunk, input logic tlc, input int candidate,
                                  input int run);
    logic [31:0] state;
    logic [31:0] next_state;
    logic [3:0] level;
    logic [3:0] gray;
    beat_t pattern;
    state = seed_of(base_of(page, 5'(chunk)), candidate);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      pattern = random_beat();
      for (int position = 0; position < 64; position++) begin
        level = 4'(((64 * beat + position) / run) % (tlc ? 8 : 16));
        gray = level ^ (level >> 1);
        for (int page_bit = 0; page_bit < (tlc ? 3 : 4); page_bit++) begin
          pattern[64 * page_bit + position] = gray[page_bit];
        end
      end
      send_data[beat] = pattern ^ keystream(state, next_state);
      state = next_state;
    end
    queue_chunk(page, chunk, tlc);
  endtask

  task automatic write_source_drop();
    write_queue.delete();
    write_drop = 1;
  endtask

  task automatic read_source_drop();
    read_queue.delete();
    read_drop = 1;
  endtask

  task automatic wait_write_drained(input int limit = 20000);
    int count;
    count = 0;
    while (write_queue.size() > 0 || write_presenting || frame_state != FRAME_IDLE || write_groups.size() > 0
           || edge_count < clear_busy_until) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("write path did not drain (%0d beats queued, %0d groups due)", write_queue.size(), write_groups.size()));
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_read_drained(input int limit = 20000);
    int count;
    count = 0;
    while (read_queue.size() > 0 || read_presenting || read_expected.size() > 0) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail("read path did not drain");
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_drained();
    wait_write_drained();
    wait_read_drained();
  endtask

  task automatic clear_and_wait();
    queue_marked(KIND_CLEAR);
    wait_write_drained();
  endtask

  task automatic check_state_by_save();
    queue_marked(KIND_SAVE);
    wait_write_drained();
  endtask

  task automatic check_counts();
    #(STATUS_WINDOW_NS + 50.0);
    ahb_expect(ADDRESS_WR_CHUNKS, 32'(count_written));
    ahb_expect(ADDRESS_RD_CHUNKS, 32'(count_read));
  endtask

  task automatic random_status_reads(input int reads);
    logic [31:0] value;
    logic [7:0] addresses [6];
    addresses = '{ADDRESS_ID, ADDRESS_THRESH, ADDRESS_WEIGHT, ADDRESS_STATUS, ADDRESS_WR_CHUNKS, ADDRESS_RD_CHUNKS};
    for (int i = 0; i < reads; i++) begin
      ahb_read_sized(addresses[random_below(6)], value);
      repeat (random_below(6)) @(posedge hclk);
    end
  endtask

  function automatic logic [23:0] random_page();
    return 24'(random32());
  endfunction

  function automatic int usable_chunk(input int preferred);
    int chunk;
    chunk = known_chunk_index(preferred);
    return (chunk < 0) ? preferred % 32 : chunk;
  endfunction

  function automatic int known_chunk_index(input int preferred);
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 32; offset++) begin
      if (chunk_state_known((preferred + offset) % 32)) begin
        return (preferred + offset) % 32;
      end
    end
    return -1;
  endfunction

  task automatic random_traffic(input int chunks, input int reads, input bit tlc_too = 1'b0);
    logic [23:0] page;
    page = random_page();
    for (int i = 0; i < chunks; i++) begin
      queue_random_chunk(page, usable_chunk(random_below(32)), tlc_too ? 1'(random32()) : 1'b0, random_below(3));
    end
    for (int i = 0; i < reads; i++) begin
      queue_random_read(64, random_below(3));
    end
  endtask

  function automatic void load_neighbor(input int chunk);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      search_neighbor[beat] = state_words[state_macro(chunk)][state_word(chunk, beat)];
    end
  endfunction

  // runs
  task automatic start_run(input config_t settings);
    program_config(settings);
    clear_and_wait();
  endtask

  task automatic run_workload();
    logic [23:0] page;
    start_run('{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'd3, weight_bl: 8'd5});
    queue_random_restore();
    wait_write_drained();
    source_noise = 0;
    page = random_page();
    measure_write = 1;
    /*verilator unroll_disable*/
    for (int chunk = 24; chunk < 32; chunk++) begin
      queue_random_chunk(page, chunk);
    end
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 32; chunk++) begin
      queue_random_chunk(page + 24'd1, chunk);
    end
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 8; chunk++) begin
      queue_random_chunk(page + 24'd2, chunk);
    end
    wait_write_drained();
    measure_write = 0;
    if (measure_write_beats != 48 * 64) begin
      fail($sformatf("workload accepted %0d beats", measure_write_beats));
    end
    if (measure_write_last - measure_write_first + 1 != longint'(measure_write_beats)) begin
      fail($sformatf("in-order chunks waited %0d cycles", measure_write_last - measure_write_first + 1 - measure_write_beats));
    end
    $display("FIGURE write_cells_per_cycle %0d", (measure_write_beats * 64) / int'(measure_write_last - measure_write_first + 1));
    $display("FIGURE workload_start_ns %0.1f", measure_write_first_ns);
    $display("FIGURE workload_end_ns %0.1f", measure_write_last_ns);
    check_state_by_save();
    check_counts();
  endtask

  task automatic run_read();
    logic [23:0] page;
    beat_t original [$];
    int beats;
    start_run(random_config());
    page = random_page();
    loop_capture = 1;
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 40; chunk++) begin
      random_chunk();
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 64; beat++) begin
        original.push_back(send_data[beat] & mode_mask(chunk >= 32));
      end
      queue_chunk((chunk >= 32) ? page + 24'd1 : page, chunk % 32, chunk >= 32);
    end
    wait_write_drained();
    loop_capture = 0;
    source_noise = 0;
    beats = loop_data.size();
    if (beats != 40 * 64) begin
      fail($sformatf("captured %0d write-back beats", beats));
    end
    read_capture = 1;
    measure_read = 1;
    for (int beat = 0; beat < beats; beat++) begin
      push_read(loop_data[beat], loop_user[beat], loop_last[beat]);
    end
    wait_read_drained();
    measure_read = 0;
    read_capture = 0;
    for (int beat = 0; beat < beats; beat++) begin
      if (read_captured[beat] !== original[beat]) begin
        fail($sformatf("read beat %0d does not return the written data", beat));
      end
    end
    $display("FIGURE read_cells_per_cycle %0d", (measure_read_beats * 64) / int'(measure_read_last - measure_read_first + 1));
    $display("FIGURE read_start_ns %0.1f", measure_read_first_ns);
    $display("FIGURE read_end_ns %0.1f", measure_read_last_ns);
    check_counts();
  endtask

  task automatic run_idle();
    real start;
    start_run(random_config());
    source_noise = 0;
    repeat (16) @(posedge clk);
    start = $realtime;
    repeat (2000) @(posedge clk);
    $display("FIGURE idle_start_ns %0.1f", start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    source_noise = 1;
    queue_random_chunk(random_page(), 9);
    queue_random_read();
    wait_drained();
    check_counts();
  endtask

  task automatic run_model();
    int file;
    int chunks;
    int record;
    config_t settings;
    config_t current;
    logic [35:0] user;
    logic [255:0] header;
    file = $fopen("tests/cases/model_chunks.memh", "r");
    if (file == 0) begin
      fail("tests/cases/model_chunks.memh not found");
    end
    $fclose(file);
    for (int i = 0; i < 16384; i++) begin
      model_words[i] = 'x;
    end
    $readmemh("tests/cases/model_chunks.memh", model_words);
    if ($isunknown(model_words[0][15:0]) || model_words[0][15:0] == 16'd0) begin
      fail("model vectors hold no chunks");
    end
    chunks = int'(model_words[0][15:0]);
    if (1 + 130 * chunks > 16384 || $isunknown(model_words[130 * chunks])) begin
      fail($sformatf("model vectors shorter than %0d chunks", chunks));
    end
    current = CONFIG_RESET;
    clear_and_wait();
    model_compare = 1;
    model_record = 0;
    for (record = 0; record < chunks; record++) begin
      header = model_words[1 + 130 * record];
      settings.thresh_qlc = header[67:64];
      settings.thresh_tlc = header[74:72];
      settings.weight_wl = header[87:80];
      settings.weight_bl = header[95:88];
      if (settings != current) begin
        wait_write_drained();
        program_config(settings);
        current = settings;
      end
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 64; beat++) begin
        send_data[beat] = model_words[2 + 130 * record + beat];
      end
      user = header[35:0];
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 64; beat++) begin
        push_write(send_data[beat], (beat == 0) ? user : {user[35:3], 1'b0, user[1:0]}, beat == 63);
      end
    end
    wait_write_drained();
    model_compare = 0;
    if (model_record != chunks) begin
      fail($sformatf("bench scored %0d of %0d model chunks", model_record, chunks));
    end
    $display("model chunks checked: %0d", chunks);
    check_counts();
  endtask

  task automatic send_with_tie(input logic tlc);
    logic [23:0] page;
    logic [7:0] weight_wl;
    logic [7:0] weight_bl;
    int first;
    int second;
    int chunk;
    bit found;
    config_t settings;
    found = 0;
    for (int attempt = 0; attempt < 40 && !found; attempt++) begin
      random_chunk();
      page = random_page();
      chunk = random_below(32);
      load_neighbor(chunk);
      found = find_tie(send_data, search_neighbor, base_of(page, 5'(chunk)), tlc, tlc ? 4'd3 : 4'd7, weight_wl,
                       weight_bl, first, second);
    end
    if (!found) begin
      fail("bench: no tie found");
    end
    settings = '{thresh_qlc: 4'd7, thresh_tlc: 3'd3, weight_wl: weight_wl, weight_bl: weight_bl};
    if (chunk_winner(send_data, search_neighbor, base_of(page, 5'(chunk)), tlc, settings) != first) begin
      fail("bench: tie search and scoring disagree");
    end
    $display("tie of candidates %0d and %0d with weights %0d and %0d", first, second, weight_wl, weight_bl);
    program_config(settings);
    queue_chunk(page, chunk, tlc);
    wait_write_drained();
  endtask

  // quad-level cells as page bits
  function automatic beat_t level_beat(input logic [3:0] levels [64]);
    beat_t pattern;
    logic [3:0] gray;
    pattern = '0;
    /*verilator unroll_disable*/
    for (int position = 0; position < 64; position++) begin
      gray = levels[position] ^ (levels[position] >> 1);
      for (int page_bit = 0; page_bit < 4; page_bit++) begin
        pattern[64 * page_bit + position] = gray[page_bit];
      end
    end
    return pattern;
  endfunction

  // turns the patterns in send_data into data that the candidate scrambles back to them
  function automatic void unscramble(input logic [23:0] page, input int chunk, input int candidate);
    logic [31:0] state;
    logic [31:0] next_state;
    state = seed_of(base_of(page, 5'(chunk)), candidate);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      send_data[beat] = send_data[beat] ^ keystream(state, next_state);
      state = next_state;
    end
  endfunction

  function automatic void quad_terms(input logic [23:0] page, input int chunk, input logic [3:0] threshold,
                                     output int histogram [8], output int wordline [8], output int bitline [8]);
    /*verilator unroll_disable*/
    for (int candidate = 0; candidate < 8; candidate++) begin
      candidate_terms(send_data, search_neighbor, seed_of(base_of(page, 5'(chunk)), candidate), 1'b0, threshold,
                      histogram[candidate], wordline[candidate], bitline[candidate]);
    end
  endfunction

  function automatic int lowest_other(input int histogram [8], input int wordline [8], input int bitline [8],
                                      input int weight_wl, input int weight_bl, input int skip);
    int lowest;
    int cost;
    lowest = 32'h7FFF_FFFF;
    for (int candidate = 0; candidate < 8; candidate++) begin
      cost = histogram[candidate] + weight_wl * wordline[candidate] + weight_bl * bitline[candidate];
      if (candidate != skip && cost < lowest) begin
        lowest = cost;
      end
    end
    return lowest;
  endfunction

  function automatic int cheapest(input int histogram [8], input int wordline [8], input int bitline [8],
                                  input int weight_wl, input int weight_bl);
    int winner;
    int cost;
    int lowest;
    winner = 0;
    lowest = 32'h7FFF_FFFF;
    for (int candidate = 0; candidate < 8; candidate++) begin
      cost = histogram[candidate] + weight_wl * wordline[candidate] + weight_bl * bitline[candidate];
      if (cost < lowest) begin
        lowest = cost;
        winner = candidate;
      end
    end
    return winner;
  endfunction

  task automatic send_checked(input logic [23:0] page, input int chunk, input config_t settings, input int expected);
    if (chunk_winner(send_data, search_neighbor, base_of(page, 5'(chunk)), 1'b0, settings) != expected) begin
      fail("bench: weight search and scoring disagree");
    end
    program_config(settings);
    queue_chunk(page, chunk, 1'b0);
    wait_write_drained();
  endtask

  // the first 32 beats put every level at the head of every 16-cell group, 4 cells and then 12, so each
  // partial count takes the values 4 and 12. The other beats hold single-cell gaps that set the wordline term,
  // which is tuned until the candidate wins by at most 3, so a count short by 4 costs it the chunk.
  task automatic send_partial_counts(input int candidate);
    logic [3:0] levels [64];
    int gaps [64];
    int histogram [8];
    int wordline [8];
    int bitline [8];
    int lowest_wordline;
    int margin;
    int change;
    int turn;
    int weight;
    int high_index;
    int low_index;
    logic [23:0] page;
    int chunk;
    bit found;
    page = random_page();
    chunk = usable_chunk(random_below(32));
    load_neighbor(chunk);
    for (int beat = 0; beat < 64; beat++) begin
      gaps[beat] = 16;
    end
    found = 0;
    turn = 0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 60 && !found; attempt++) begin
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 64; beat++) begin
        high_index = 0;
        low_index = 0;
        for (int position = 0; position < 64; position++) begin
          if (beat < 32) begin
            levels[position] = 4'((position % 16 < 4) ? beat : beat + 8);
          end else if (position <= 2 * gaps[beat] ? position % 2 == 0 : high_index < 32) begin
            levels[position] = 4'(8 + high_index % 8);
            high_index++;
          end else begin
            levels[position] = 4'(low_index % 8);
            low_index++;
          end
        end
        send_data[beat] = level_beat(levels);
      end
      unscramble(page, chunk, candidate);
      quad_terms(page, chunk, 4'd8, histogram, wordline, bitline);
      if (histogram[candidate] != 0) begin
        fail("bench: partial count pattern is not flat");
      end
      /*verilator unroll_disable*/
      for (int weight_wl = 0; weight_wl < 256 && !found; weight_wl++) begin
        margin = lowest_other(histogram, wordline, bitline, weight_wl, 0, candidate) - weight_wl * wordline[candidate];
        if (margin >= 1 && margin <= 3) begin
          found = 1;
          weight = weight_wl;
        end
      end
      lowest_wordline = 32'h7FFF_FFFF;
      for (int other = 0; other < 8; other++) begin
        if (other != candidate && wordline[other] < lowest_wordline) begin
          lowest_wordline = wordline[other];
        end
      end
      change = lowest_wordline + 3 - wordline[candidate];
      /*verilator unroll_disable*/
      while (change != 0 && !found) begin
        turn++;
        if (change > 0 && gaps[32 + turn % 32] < 30) begin
          gaps[32 + turn % 32]++;
          change--;
        end else if (change < 0 && gaps[32 + turn % 32] > 0) begin
          gaps[32 + turn % 32]--;
          change++;
        end
      end
    end
    if (!found) begin
      fail("bench: no close win for the partial count pattern");
    end
    $display("partial counts: candidate %0d wins by %0d with wordline weight %0d", candidate, margin, weight);
    send_checked(page, chunk, '{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'(weight), weight_bl: 8'd0}, candidate);
  endtask

  // every cell scrambles to one level for the candidate, so its level count reaches 4096 and its histogram
  // term is 7680. The weights place the cheapest other candidate inside the given window around that cost.
  task automatic send_single_level(input int candidate, input logic [3:0] level, input int window_low,
                                   input int window_high);
    logic [3:0] levels [64];
    int histogram [8];
    int wordline [8];
    int bitline [8];
    int cost;
    int lowest;
    int weight_wl;
    int weight_bl;
    logic [23:0] page;
    int chunk;
    bit found;
    for (int position = 0; position < 64; position++) begin
      levels[position] = level;
    end
    found = 0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      page = random_page();
      chunk = usable_chunk(random_below(32));
      load_neighbor(chunk);
      for (int beat = 0; beat < 64; beat++) begin
        send_data[beat] = level_beat(levels);
      end
      unscramble(page, chunk, candidate);
      quad_terms(page, chunk, 4'd8, histogram, wordline, bitline);
      if (histogram[candidate] != 7680) begin
        fail("bench: single level pattern has the wrong histogram");
      end
      /*verilator unroll_disable*/
      for (int wl = 0; wl < 256 && !found; wl++) begin
        /*verilator unroll_disable*/
        for (int bl = 0; bl < 256 && !found; bl++) begin
          cost = histogram[candidate] + wl * wordline[candidate] + bl * bitline[candidate];
          lowest = lowest_other(histogram, wordline, bitline, wl, bl, candidate);
          if (lowest - cost >= window_low && lowest - cost <= window_high) begin
            found = 1;
            weight_wl = wl;
            weight_bl = bl;
          end
        end
      end
    end
    if (!found) begin
      fail($sformatf("bench: no weights for the single level %0d chunk", level));
    end
    send_checked(page, chunk, '{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'(weight_wl), weight_bl: 8'(weight_bl)},
                 (window_low > 0) ? candidate : cheapest(histogram, wordline, bitline, weight_wl, weight_bl));
  endtask

  // bit 1 of the bitline weight decides the winner of a chunk on the third wordline of its chunk index
  task automatic send_bitline_weight();
    int histogram [8];
    int wordline [8];
    int bitline [8];
    int weight_wl;
    int weight_bl;
    int winner;
    logic [23:0] page;
    int chunk;
    bit found;
    found = 0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      page = random_page();
      chunk = usable_chunk(random_below(32));
      queue_random_chunk(page, chunk);
      queue_random_chunk(page + 24'd1, chunk);
      wait_write_drained();
      load_neighbor(chunk);
      random_chunk();
      quad_terms(page + 24'd2, chunk, 4'd8, histogram, wordline, bitline);
      /*verilator unroll_disable*/
      for (int wl = 0; wl < 16 && !found; wl++) begin
        /*verilator unroll_disable*/
        for (int bl = 2; bl < 256 && !found; bl += 4) begin
          winner = cheapest(histogram, wordline, bitline, wl, bl);
          if (winner != cheapest(histogram, wordline, bitline, wl, bl - 2)) begin
            found = 1;
            weight_wl = wl;
            weight_bl = bl;
          end
        end
      end
    end
    if (!found) begin
      fail("bench: no bitline weight decides a chunk");
    end
    $display("bitline weight %0d picks candidate %0d, weight %0d candidate %0d", weight_bl, winner, weight_bl - 2,
             cheapest(histogram, wordline, bitline, weight_wl, weight_bl - 2));
    send_checked(page + 24'd2, chunk, '{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'(weight_wl),
                                        weight_bl: 8'(weight_bl)}, winner);
  endtask

  // a level count that lost its top bit would make the single level term 4096
  task automatic send_count_edges();
    send_partial_counts(random_below(8));
    send_partial_counts(random_below(8));
    /*verilator unroll_disable*/
    for (int level = 0; level < 16; level++) begin
      send_single_level(random_below(8), 4'(level), -3584 + 64, -64);
    end
    send_single_level(random_below(8), 4'd0, 64, 512 - 64);
    send_bitline_weight();
  endtask

  task automatic run_modes();
    logic [23:0] page;
    start_run(CONFIG_RESET);
    page = random_page();
    loop_capture = 1;
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 8; chunk++) begin
      queue_random_chunk(page, chunk);
    end
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 8; chunk++) begin
      queue_random_chunk(page + 24'd1, chunk, 1'b1);
    end
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 8; chunk++) begin
      queue_random_chunk(page + 24'd2, chunk, 1'(random32()));
    end
    wait_write_drained();
    loop_capture = 0;
    for (int beat = 0; beat < loop_data.size(); beat++) begin
      push_read(loop_data[beat], loop_user[beat], loop_last[beat], random_gap(2));
    end
    wait_read_drained();

    // candidate 0 of this chunk has a zero seed and takes the substitute
    queue_random_chunk(24'h5A5A5A, 19);
    random_chunk();
    queue_read_chunk(make_tuser(KIND_DATA, 1'b1, 1'b0, 5'd19, 24'h5A5A5A, 3'd0), 64, 63, 1);
    random_chunk();
    queue_read_chunk(make_tuser(KIND_DATA, 1'b1, 1'b1, 5'd19, 24'h5A5A5A, 3'd0), 64, 63, 1);
    wait_drained();
    send_with_tie(1'b0);
    send_with_tie(1'b1);
    program_config('{thresh_qlc: 4'd11, thresh_tlc: 3'd2, weight_wl: 8'd6, weight_bl: 8'd9});
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 32; chunk++) begin
      queue_random_chunk(page + 24'd7, chunk, chunk[0] ^ chunk[2]);
    end
    wait_write_drained();
    program_config('{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'd0, weight_bl: 8'd0});
    /*verilator unroll_disable*/
    for (int candidate = 0; candidate < 8; candidate++) begin
      queue_level_runs(page + 24'd8, 8 + candidate, 1'b0, candidate, 64);
      queue_level_runs(page + 24'd9, 8 + candidate, 1'b1, candidate, 64);
      queue_level_runs(page + 24'd10, 16 + candidate, 1'b0, candidate, 16);
      queue_level_runs(page + 24'd11, 16 + candidate, 1'b1, 7 - candidate, 4);
    end
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 4; chunk++) begin
      queue_random_chunk(page + 24'd3, chunk, chunk[0]);
    end
    wait_write_drained();
    program_config('{thresh_qlc: 4'd15, thresh_tlc: 3'd7, weight_wl: 8'd255, weight_bl: 8'd255});
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 4; chunk++) begin
      queue_random_chunk(page + 24'd4, chunk, chunk[0]);
    end
    wait_write_drained();
    program_config('{thresh_qlc: 4'd0, thresh_tlc: 3'd0, weight_wl: 8'd255, weight_bl: 8'd255});
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 4; chunk++) begin
      queue_random_chunk(page + 24'd5, chunk, chunk[0]);
    end
    wait_write_drained();
    program_config('{thresh_qlc: 4'd1, thresh_tlc: 3'd1, weight_wl: 8'd255, weight_bl: 8'd255});
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      send_data[beat] = '0;
    end
    queue_chunk(page + 24'd6, 12, 1'b0);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      send_data[beat] = '1;
    end
    queue_chunk(page + 24'd6, 13, 1'b1);
    wait_write_drained();
    send_count_edges();
    check_state_by_save();
    check_counts();
  endtask

  task automatic run_order();
    logic [23:0] page;
    int pairs [3][2];
    start_run('{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'd2, weight_bl: 8'd40});
    queue_random_restore();
    wait_write_drained();
    page = random_page();
    pairs = '{'{3, 11}, '{3, 3}, '{3, 5}};
    /*verilator unroll_disable*/
    for (int pair = 0; pair < 3; pair++) begin
      queue_random_chunk(page, pairs[pair][0]);
      queue_random_chunk(page + 24'd1, pairs[pair][1]);
      wait_write_drained();
    end
    /*verilator unroll_disable*/
    for (int pair = 0; pair < 3; pair++) begin
      queue_random_chunk(page + 24'd2, pairs[pair][0]);
      queue_random_chunk(page + 24'd3, pairs[pair][1]);
    end
    queue_random_chunk(page + 24'd4, 3);
    queue_random_chunk(page + 24'd4, 3);
    queue_random_chunk(page + 24'd4, 3);
    wait_write_drained();
    check_state_by_save();
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      queue_random_chunk(page + 24'(random_below(4)), random_below(32), random_below(4) == 0, random_below(3));
      if (random_below(2) == 0) begin
        queue_random_read(64, random_below(2));
      end
    end
    random_status_reads(60);
    wait_drained();
    check_state_by_save();
    check_counts();
  endtask

  task automatic run_state();
    logic [23:0] page;
    start_run('{thresh_qlc: 4'd9, thresh_tlc: 3'd3, weight_wl: 8'd3, weight_bl: 8'd20});
    page = random_page();
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 32; chunk++) begin
      queue_random_chunk(page, chunk);
    end
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 32; chunk++) begin
      queue_random_chunk(page + 24'd1, chunk);
    end
    save_capture = 1;
    queue_marked(KIND_SAVE);
    wait_write_drained();
    save_capture = 0;
    if (saved_image.size() != STATE_BEATS) begin
      fail($sformatf("captured %0d state beats", saved_image.size()));
    end
    for (int beat = 0; beat < STATE_BEATS; beat++) begin
      restore_image[beat] = saved_image[beat];
    end
    queue_marked(KIND_CLEAR);
    queue_marked(KIND_SAVE);
    queue_random_chunk(page + 24'd2, 0);
    queue_marked(KIND_SAVE);
    wait_write_drained();
    queue_restore();
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < 32; chunk++) begin
      queue_random_chunk(page + 24'd2, chunk);
    end
    queue_marked(KIND_SAVE);
    queue_random_chunk(page + 24'd3, 7);
    queue_marked(KIND_CLEAR);
    queue_random_chunk(page + 24'd3, 8);
    queue_random_restore();
    queue_random_chunk(page + 24'd3, 9);
    queue_random_chunk(page + 24'd3, 17);
    queue_marked(KIND_SAVE);
    queue_marked(KIND_SAVE);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      queue_random_read();
    end
    wait_drained();
    check_counts();
  endtask

  task automatic expect_frame_error(input logic expected);
    logic [31:0] value;
    #(STATUS_WINDOW_NS + 50.0);
    ahb_read(ADDRESS_STATUS, value);
    if (value[1] !== expected) begin
      fail($sformatf("STATUS.frame_err read %0b, expected %0b", value[1], expected));
    end
  endtask

  task automatic quiet_core_reset();
    wait_drained();
    core_reset(8);
    wait_core_ready();
    expect_frame_error(1'b0);
  endtask

  task automatic run_framing();
    logic [23:0] page;
    int read_cuts [6] = '{1, 2, 7, 33, 62, 63};
    logic [35:0] tag;
    start_run(random_config());
    page = random_page();
    quiet_core_reset();
    queue_random_chunk(page, 0);
    wait_write_drained();
    expect_frame_error(1'b0);
    random_chunk();
    queue_chunk(page, 1, 1'b0, 0, 9);
    queue_random_chunk(page, 2);
    wait_write_drained();
    expect_frame_error(1'b1);
    quiet_core_reset();
    random_chunk();
    queue_chunk(page, 3, 1'b0, 1, 62);
    queue_random_chunk(page, 4);
    wait_write_drained();
    expect_frame_error(1'b1);
    quiet_core_reset();
    random_chunk();
    queue_chunk(page, 5, 1'b1, 0, -1);
    queue_random_chunk(page, 6);
    wait_write_drained();
    expect_frame_error(1'b1);
    quiet_core_reset();
    random_chunk();
    queue_chunk(page, 7, 1'b0, 0, 63, 30);
    wait_write_drained();
    expect_frame_error(1'b1);
    quiet_core_reset();
    queue_random_chunk(page, 8);
    wait_write_drained();
    expect_frame_error(1'b0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      push_write(random_beat(), body_user(), 1'(random32()));
    end
    queue_random_chunk(page, 9);
    wait_write_drained();
    expect_frame_error(1'b1);
    quiet_core_reset();
    random_chunk();
    tag = random_user();
    queue_read_chunk(tag, 10, 9);
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      push_read(random_beat(), body_user(), 1'(random32()));
    end
    queue_read_chunk(random_user(), 21, -1, 1);
    foreach (read_cuts[i]) begin
      random_chunk();
      queue_read_chunk(random_user(), read_cuts[i], -1, i % 2);
    end
    random_chunk();
    queue_read_chunk(random_user(), 64, -1);
    push_read(random_beat(), body_user(), 1'b1);
    queue_read_chunk(random_user(), 1, 0);
    queue_read_chunk(random_user(), 64, 63, 2);
    wait_read_drained();
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      push_read(send_data[beat], (beat == 0) ? tag | 36'h4 : body_user(), beat == 63);
    end
    wait_read_drained();
    random_traffic(4, 4, 1'b1);
    wait_drained();
    check_counts();
  endtask

  // first-cycle accesses after a reset
  task automatic first_cycle_core_accesses(input logic [23:0] page);
    int chunk;
    logic [35:0] tag;
    chunk = known_chunk_index(random_below(32));
    if (chunk < 0) begin
      queue_marked(KIND_CLEAR);
      chunk = random_below(32);
    end
    random_chunk();
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      push_write(send_data[beat], (beat == 0) ? make_tuser(KIND_DATA, 1'b1, 1'b0, 5'(chunk), page, 3'd0) : body_user(),
                 beat == 63, 0, (beat == 0) ? edge_count : 0);
    end
    tag = random_user();
    random_chunk();
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      push_read(send_data[beat], (beat == 0) ? (tag | 36'h4) : body_user(), beat == 63, 0, (beat == 0) ? edge_count : 0);
    end
  endtask

  task automatic first_cycle_ahb_accesses();
    int write_id;
    int read_id;
    logic [31:0] value;
    logic [31:0] expected;
    value = random32();
    value[3:0] = register_thresh[3:0];
    expected = register_thresh;
    expected[10:8] = value[10:8];
    ahb_post(1'b1, ADDRESS_THRESH, value, write_id, 3'd2, hclk_edge_count);
    ahb_post(1'b0, ADDRESS_THRESH, 32'd0, read_id, 3'd2, hclk_edge_count);
    ahb_wait(read_id);
    if (ahb_results[read_id] !== expected) begin
      fail($sformatf("THRESH read %08h right after the first write %08h", ahb_results[read_id], value));
    end
  endtask

  task automatic wait_mid_chunk();
    int count;
    int target;
    count = 0;
    target = 10 + random_below(40);
    while (!(frame_state == FRAME_CHUNK && frame_count >= target)) begin
      @(negedge clk);
      count++;
      if (count > 5000) begin
        fail("bench: no chunk in flight");
      end
    end
  endtask

  task automatic wait_mid_write_back();
    int count;
    int target;
    count = 0;
    target = 10 + random_below(40);
    while (!(write_groups.size() > 0 && write_groups[0].kind == GROUP_CHUNK && write_beats_out >= target)) begin
      @(negedge clk);
      count++;
      if (count > 5000) begin
        fail("bench: no write-back in flight");
      end
    end
  endtask

  task automatic wait_sources_empty();
    int count;
    count = 0;
    while (write_queue.size() > 0 || write_presenting || frame_state != FRAME_IDLE
           || read_queue.size() > 0 || read_presenting || read_in_chunk) begin
      @(negedge clk);
      count++;
      if (count > 20000) begin
        fail("bench: stream sources did not empty");
      end
    end
  endtask

  task automatic wait_mid_state_operation(input int kind);
    int count;
    int target;
    count = 0;
    target = 20 + random_below(200);
    while (!((kind == KIND_SAVE && write_groups.size() > 0 && write_groups[0].kind == GROUP_SAVE && write_beats_out >= target)
             || (kind == KIND_RESTORE && frame_state == FRAME_RESTORE && frame_count >= target)
             || (kind == KIND_CLEAR && edge_count >= clear_edge + longint'(target) && clear_busy_until > edge_count))) begin
      @(negedge clk);
      count++;
      if (count > 5000) begin
        fail("bench: no state operation in flight");
      end
    end
  endtask

  // a core reset in the middle of a save, a restore or a clear
  task automatic reset_in_state_operation(input int kind, input logic [23:0] page);
    queue_random_chunk(page, usable_chunk(random_below(32)));
    if (kind == KIND_RESTORE) begin
      queue_random_restore();
    end else begin
      queue_marked(kind);
    end
    queue_random_chunk(page, usable_chunk(random_below(32)));
    wait_mid_state_operation(kind);
    fork
      core_reset(8);
    join_none
    #(period_ns * 2.0);
    write_source_drop();
    wait (rst_n === 1'b1);
    if (kind != KIND_SAVE) begin
      queue_marked(KIND_CLEAR);
    end
    queue_random_chunk(page, usable_chunk(random_below(32)));
    wait_write_drained();
    check_state_by_save();
  endtask

  task automatic reset_scenario(input int scenario, input logic [23:0] page);
    scenario_reads_done = 0;
    scenario_ahb_done = 0;
    random_traffic(3 + random_below(3), 3 + random_below(3));
    fork
      begin
        random_status_reads(8);
        scenario_reads_done = 1;
      end
    join_none
    case (scenario)
      0: wait_mid_chunk();
      1: wait_mid_write_back();
      default: wait_sources_empty();
    endcase
    if (scenario == 2) begin
      ahb_reset(2);
      first_cycle_core_accesses(page);
      first_cycle_ahb_accesses();
      scenario_ahb_done = 1;
    end else begin
      fork
        core_reset(8);
        if (scenario == 3) begin
          ahb_reset(2);
          first_cycle_ahb_accesses();
          scenario_ahb_done = 1;
        end
      join_none
      #(period_ns * 2.0);
      write_source_drop();
      read_source_drop();
      wait (rst_n === 1'b1);
      first_cycle_core_accesses(page);
      if (scenario != 3) begin
        first_cycle_ahb_accesses();
        scenario_ahb_done = 1;
      end
    end
    wait (scenario_ahb_done && scenario_reads_done);
    wait_settled();
    wait_drained();
  endtask

  task automatic run_resets();
    logic [23:0] page;
    logic [31:0] value;
    int write_id;
    start_run(CONFIG_RESET);
    queue_random_restore();
    wait_write_drained();
    page = random_page();
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int scenario = 0; scenario < 4; scenario++) begin
        reset_scenario(scenario, page + 24'(scenario));
      end
    end
    reset_in_state_operation(KIND_SAVE, page);
    reset_in_state_operation(KIND_RESTORE, page);
    reset_in_state_operation(KIND_CLEAR, page);
    queue_random_restore();
    wait_write_drained();

    // core reset in each cycle of the first snapshot round
    /*verilator unroll_disable*/
    for (int offset = 0; offset < READY_LIMIT_CYCLES; offset++) begin
      core_reset(8);
      repeat (offset) @(posedge clk);
      core_reset(8);
      wait_core_ready();
      queue_random_chunk(page, usable_chunk(offset), 1'b0, 1);
      queue_random_read(64, 1);
      wait_drained();
    end

    // ahb reset in each cycle of a write and the rounds after it
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 20; offset++) begin
      value = random32();
      value[3:0] = register_thresh[3:0];
      random_traffic(2, 2);
      ahb_post(1'b1, ADDRESS_THRESH, value, write_id);
      repeat (offset) @(posedge hclk);
      ahb_reset(2);
      if (offset % 2 == 0) begin
        ahb_post(1'b0, ADDRESS_THRESH + 8'(offset % 4), 32'd0, write_id, 3'd0, hclk_edge_count);
        ahb_wait(write_id);
      end else begin
        first_cycle_ahb_accesses();
      end
      wait_settled();
      queue_random_chunk(page + 24'd7, usable_chunk(offset));
      wait_drained();
    end

    // register write during a long core reset
    program_config('{thresh_qlc: 4'd6, thresh_tlc: 3'd4, weight_wl: 8'd4, weight_bl: 8'd4});
    fork
      core_reset(300);
    join_none
    #(period_ns * 20.0);
    ahb_write(ADDRESS_WEIGHT, 32'h0000_0907);
    ahb_expect(ADDRESS_WEIGHT, 32'h0000_0907);
    repeat (20) begin
      ahb_read(ADDRESS_STATUS, value);
      if (value[0] !== 1'b1) begin
        fail("STATUS.busy cleared while the core was in reset");
      end
    end
    wait (rst_n === 1'b1);
    wait_core_ready();
    wait_settled();
    queue_random_chunk(page + 24'd8, usable_chunk(21));
    wait_write_drained();

    // status copies during a core reset, from every phase of a round
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 24; offset++) begin
      random_traffic(1, 1);
      wait_drained();
      repeat (offset) @(posedge clk);
      fork
        core_reset(40);
      join_none
      #(period_ns * 12.0);
      repeat (3) begin
        ahb_read_sized(ADDRESS_STATUS, value);
        ahb_read_sized(ADDRESS_WR_CHUNKS, value);
        ahb_read_sized(ADDRESS_RD_CHUNKS, value);
      end
      wait (rst_n === 1'b1);
      wait_core_ready();
    end

    // test mode reset, with the mode pin moved between clock edges
    @(negedge clk);
    test_mode = 1'b1;
    random_traffic(2, 2);
    repeat (90) @(posedge clk);
    core_reset(8);
    wait_core_ready();
    @(negedge clk);
    test_mode = 1'b0;
    if (known_chunk_index(0) < 0) begin
      queue_marked(KIND_CLEAR);
    end
    random_traffic(2, 2);
    wait_drained();
    check_state_by_save();
    check_counts();
  endtask

  task automatic run_reset_sweep();
    logic [23:0] page;
    int chunk;
    int target;
    start_run(random_config());
    page = random_page();

    // write input beats
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      chunk = usable_chunk(beat);
      if (!chunk_state_known(chunk)) begin
        queue_marked(KIND_CLEAR);
      end
      queue_random_chunk(page, chunk);
      while (!(frame_state == FRAME_CHUNK && frame_count == beat + 1) && !(beat == 63 && write_groups.size() > 0)) begin
        @(negedge clk);
      end
      core_reset(8, 1'b0);
      queue_random_chunk(page, usable_chunk(chunk + 1));
      wait_write_drained();
    end

    // write-back beats
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      chunk = usable_chunk(beat);
      if (!chunk_state_known(chunk)) begin
        queue_marked(KIND_CLEAR);
      end
      target = write_out_beats + beat + 1;
      queue_random_chunk(page, chunk);
      while (write_out_beats < target) begin
        @(negedge clk);
      end
      core_reset(8, 1'b0);
      chunk = known_chunk_index(chunk + 1);
      if (chunk < 0) begin
        queue_marked(KIND_CLEAR);
        chunk = beat % 32;
      end
      queue_random_chunk(page, chunk);
      wait_write_drained();
    end

    // read input beats
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 64; beat++) begin
      target = read_accepted_beats + beat + 1;
      queue_random_read();
      while (read_accepted_beats < target) begin
        @(negedge clk);
      end
      core_reset(8, 1'b0);
      queue_random_read();
      wait_read_drained();
    end
    check_counts();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] expected;
    int id;
    logic [23:0] page;
    config_t old_settings;
    config_t new_settings;
    int chunk;

    // reset values
    ahb_expect(ADDRESS_ID, ID_VALUE);
    ahb_expect(ADDRESS_THRESH, THRESH_RESET);
    ahb_expect(ADDRESS_WEIGHT, WEIGHT_RESET);
    ahb_expect(ADDRESS_WR_CHUNKS, 32'd0);
    ahb_expect(ADDRESS_RD_CHUNKS, 32'd0);
    #(STATUS_WINDOW_NS + 50.0);
    ahb_expect(ADDRESS_STATUS, 32'h0000_0004);

    // unlisted addresses and read-only registers
    for (int address = 8'h18; address < 256; address += 4) begin
      ahb_expect(8'(address), 32'd0);
    end
    for (int address = 0; address < 256; address += 4) begin
      if (address != 4 && address != 8) begin
        ahb_write(8'(address), random32());
      end
    end
    ahb_expect(ADDRESS_ID, ID_VALUE);
    ahb_expect(ADDRESS_THRESH, THRESH_RESET);
    ahb_expect(ADDRESS_WEIGHT, WEIGHT_RESET);
    ahb_expect(8'h1C, 32'd0);

    // byte lanes
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      ahb_write(ADDRESS_THRESH + 8'(lane), random32(), 3'd0);
      ahb_expect(ADDRESS_THRESH, register_thresh);
      ahb_write(ADDRESS_WEIGHT + 8'(lane), random32(), 3'd0);
      ahb_expect(ADDRESS_WEIGHT, register_weight);
    end
    /*verilator unroll_disable*/
    for (int half = 0; half < 2; half++) begin
      ahb_write(ADDRESS_THRESH + 8'(2 * half), random32(), 3'd1);
      ahb_expect(ADDRESS_THRESH, register_thresh);
      ahb_write(ADDRESS_WEIGHT + 8'(2 * half), random32(), 3'd1);
      ahb_expect(ADDRESS_WEIGHT, register_weight);
    end
    ahb_post(1'b1, ADDRESS_THRESH, random32(), id, 3'd0);
    ahb_post(1'b1, ADDRESS_THRESH + 8'd1, random32(), id, 3'd0);
    ahb_post(1'b1, ADDRESS_WEIGHT + 8'd1, random32(), id, 3'd0);
    ahb_post(1'b1, ADDRESS_WEIGHT, random32(), id, 3'd0);
    ahb_post(1'b0, ADDRESS_THRESH, 32'd0, id);
    ahb_post(1'b0, ADDRESS_WEIGHT, 32'd0, id);
    ahb_wait(id);

    // transfers that are not taken
    expected = register_weight;
    ahb_post(1'b1, ADDRESS_WEIGHT, random32(), id, 3'd2, 0, 1'b0);
    ahb_post(1'b1, ADDRESS_WEIGHT, random32(), id, 3'd2, 0, 1'b1, 2'b00);
    ahb_post(1'b1, ADDRESS_WEIGHT, random32(), id, 3'd2, 0, 1'b1, 2'b01);
    ahb_post(1'b0, ADDRESS_ID, 32'd0, id, 3'd2, 0, 1'b0);
    ahb_post(1'b1, ADDRESS_WEIGHT, random32(), id, 3'd2, 0, 1'b1, 2'b10, 1'b0);
    ahb_post(1'b0, ADDRESS_ID, 32'd0, id, 3'd2, 0, 1'b0);
    ahb_post(1'b1, ADDRESS_WEIGHT, random32(), id, 3'd2, 0, 1'b1, 2'b11, 1'b0);
    ahb_wait(id);
    ahb_expect(ADDRESS_WEIGHT, expected);

    // reads in the cycles after a write
    value = random32();
    ahb_post(1'b1, ADDRESS_WEIGHT, value, id);
    ahb_post(1'b0, ADDRESS_WEIGHT, 32'd0, id);
    ahb_post(1'b0, ADDRESS_STATUS, 32'd0, id);
    ahb_wait(id);
    if (ahb_results[id - 1] !== (value & 32'h0000_FFFF)) begin
      fail("WEIGHT read back in the cycle after its write returned the old value");
    end
    if (ahb_results[id][0] !== 1'b1) begin
      fail("STATUS.busy not set right after a write");
    end
    wait_settled();
    ahb_expect(ADDRESS_STATUS, 32'h0000_0004);

    // ahb reset in the data phase of a write, and a write while in reset
    ahb_write(ADDRESS_WEIGHT, 32'h0000_0A0B);
    ahb_post(1'b1, ADDRESS_THRESH, 32'h0000_0102, id);
    while (!(data_valid && data_op.id == id)) begin
      @(posedge hclk);
      #(AHB_OUTPUT_DELAY_NS);
    end
    hresetn = 1'b0;
    hresetn_fall_time = $realtime;
    @(posedge hclk);
    ahb_post(1'b1, ADDRESS_WEIGHT, 32'h0000_1111, id);
    ahb_wait(id);
    @(posedge hclk);
    release_hresetn();
    ahb_expect(ADDRESS_THRESH, THRESH_RESET);
    ahb_expect(ADDRESS_WEIGHT, WEIGHT_RESET);
    wait_settled();

    // register writes in the middle of a chunk
    page = random_page();
    start_run('{thresh_qlc: 4'd8, thresh_tlc: 3'd4, weight_wl: 8'd2, weight_bl: 8'd10});
    queue_random_restore();
    wait_write_drained();
    old_settings = core_config;
    new_settings = '{thresh_qlc: 4'd6, thresh_tlc: 3'd2, weight_wl: 8'd9, weight_bl: 8'd1};
    chunk = 5;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 50; attempt++) begin
      random_chunk();
      load_neighbor(chunk);
      if (chunk_winner(send_data, search_neighbor, base_of(page, 5'(chunk)), 1'b0, old_settings)
          != chunk_winner(send_data, search_neighbor, base_of(page, 5'(chunk)), 1'b0, new_settings)) begin
        break;
      end
    end
    queue_chunk(page, chunk, 1'b0, 4);
    queue_random_chunk(page + 24'd1, chunk + 1);
    queue_random_chunk(page + 24'd1, chunk + 2);
    queue_chunk(page + 24'd1, chunk, 1'b0);
    while (!(frame_state == FRAME_CHUNK && frame_count >= 16)) begin
      @(posedge clk);
    end
    ahb_write(ADDRESS_THRESH, 32'h0000_0206);
    ahb_write(ADDRESS_WEIGHT, 32'h0000_0109);
    if (frame_state != FRAME_CHUNK || chunk_page != page) begin
      fail("bench: register writes missed the running chunk");
    end
    wait_settled();
    wait_write_drained();
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      queue_random_chunk(page + 24'd2, i);
      queue_random_read();
    end
    wait_drained();

    // counts across a core reset
    check_counts();
    core_reset(8);
    wait_core_ready();
    check_counts();
    random_traffic(3, 3, 1'b1);
    random_status_reads(40);
    wait_drained();
    check_state_by_save();
    check_counts();
  endtask

  task automatic run_random();
    logic [23:0] page;
    int action;
    int count;
    start_run(random_config());
    page = random_page();
    /*verilator unroll_disable*/
    for (int step = 0; step < 60; step++) begin
      action = random_below(20);
      count = 1 + random_below(6);
      if (action < 10) begin
        repeat (count) begin
          queue_random_chunk(page + 24'(random_below(3)), usable_chunk(random_below(32)), random_below(3) == 0,
                             random_below(3));
        end
      end else if (action < 14) begin
        repeat (count) begin
          queue_random_read(1 + random_below(64), random_below(2), random_below(2) == 0);
        end
      end else if (action == 14) begin
        queue_marked(KIND_SAVE);
      end else if (action == 15) begin
        queue_marked(random_below(2) == 0 ? KIND_CLEAR : KIND_SAVE);
      end else if (action == 16) begin
        queue_random_restore();
      end else if (action == 17) begin
        wait_write_drained();
        program_config(random_config());
      end else if (action == 18) begin
        random_status_reads(10);
      end else begin
        if (random_below(2) == 0) begin
          wait_drained();
        end
        fork
          core_reset(8 + random_below(8));
        join_none
        #(period_ns * 2.0);
        write_source_drop();
        read_source_drop();
        wait (rst_n === 1'b1);
        wait_core_ready();
        if (known_chunk_index(0) < 0) begin
          queue_marked(KIND_CLEAR);
        end
      end
      repeat (random_below(100)) @(posedge clk);
    end
    wait_drained();
    check_state_by_save();
    check_counts();
  endtask

  // each run sits in a process of its own, which keeps the compiled simulator small
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "read") begin
      run_read();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "idle") begin
      run_idle();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "model") begin
      run_model();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "modes") begin
      run_modes();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "order") begin
      run_order();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "state") begin
      run_state();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "framing") begin
      run_framing();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      run_registers();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      run_random();
      run_finished = 1;
    end
  end

  // bench start
  function automatic void init_bench();
    failed = 0;
    run_started = 0;
    run_finished = 0;
    core_checks_on = 0;
    ahb_checks_on = 0;
    source_noise = 1;
    edge_count = 0;
    hclk_edge_count = 0;
    unchecked_chunks = 0;
    core_low_edges = 0;
    edges_since_rise = 0;
    core_fall_time = 0.0;
    core_rise_time = 0.0;
    hresetn_fall_time = 0.0;
    hresetn_rise_time = 0.0;
    ready_seen = 0;
    ready_edge = 0;
    ready_delay_max = 0.0;
    ready_delay_valid = 0;
    frame_state = FRAME_IDLE;
    frame_count = 0;
    frame_admitted = 0;
    frame_head_edge = 0;
    after_reset_dropping = 1;
    clear_edge = -1000;
    clear_waiting = 0;
    clear_busy_until = -1000;
    write_out_beats = 0;
    read_accepted_beats = 0;
    restore_end_edge = -1000;
    last_write_accept_edge = -1000;
    chunk_serial = 0;
    operation_waiting = 0;
    operation_edge = 0;
    operation_serial = 0;
    chunk_index = 0;
    chunk_page = '0;
    chunk_tlc = 1'b0;
    chunk_settings = CONFIG_RESET;
    chunk_settings_known = 1;
    forget_state();
    write_groups.delete();
    write_expected.delete();
    write_beats_out = 0;
    last_write_out_edge = -1000;
    write_latency = -1;
    write_latency_max = 0;
    read_in_chunk = 0;
    read_count = 0;
    read_tag = '0;
    read_lfsr = '0;
    read_expected.delete();
    read_latency = -1;
    read_latency_max = 0;
    count_written = 0;
    count_read = 0;
    frame_error = 0;
    register_thresh = THRESH_RESET;
    register_weight = WEIGHT_RESET;
    core_config = CONFIG_RESET;
    change_pending = 0;
    status_copy_reset = 1;
    change_time = 0.0;
    write_queue.delete();
    write_presenting = 0;
    write_taken = 0;
    write_drop = 0;
    write_idle = 0;
    read_queue.delete();
    read_presenting = 0;
    read_taken = 0;
    read_drop = 0;
    read_idle = 0;
    ahb_queue.delete();
    address_valid = 0;
    data_valid = 0;
    data_taken = 0;
    data_address_time = 0.0;
    ahb_next_id = 0;
    ahb_completed_id = -1;
    ahb_low_edges = 0;
    model_compare = 0;
    model_record = 0;
    loop_capture = 0;
    save_capture = 0;
    read_capture = 0;
    measure_write = 0;
    measure_write_beats = 0;
    measure_read = 0;
    measure_read_beats = 0;
    wr_in_tvalid = 1'b0;
    wr_in_tdata = '0;
    wr_in_tuser = '0;
    wr_in_tlast = 1'b0;
    rd_in_tvalid = 1'b0;
    rd_in_tdata = '0;
    rd_in_tuser = '0;
    rd_in_tlast = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
  endfunction

  function automatic bit reference_self_test();
    logic [31:0] next_state;
    beat_t stream;
    stream = keystream(32'h0000_0001, next_state);
    return stream[63:0] == 64'h8010_0401_0000_0001 && next_state == 32'h6D01_9D51;
  endfunction

  initial begin
    int seed;
    real limit_ns;
    init_bench();
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 0;
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h9E37_79B9, 32'(seed)} ^ 64'h0123_4567_89AB_CDEF;
    if (!reference_self_test()) begin
      fail("bench: keystream reference does not give the specified sequence for seed 1");
    end
    if (!(test_name inside {"workload", "read", "idle", "model", "modes", "order", "state", "framing", "resets", "reset_sweep", "registers", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    limit_ns = ((test_name == "resets" || test_name == "reset_sweep") ? 200000.0 : 60000.0) * period_ns;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    fork
      begin
        #(limit_ns);
        fail("watchdog: run did not finish");
      end
    join_none
    power_on();
    run_started = 1;
    wait (run_finished);
    wait_drained();
    if (write_latency >= 0) begin
      $display("FIGURE write_latency_cycles %0d", write_latency_max);
    end
    if (read_latency >= 0) begin
      $display("FIGURE read_latency_cycles %0d", read_latency_max);
    end
    if (ready_delay_valid) begin
      $display("longest wait from rst_n rising to wr_in_tready: %0.2f core cycles", ready_delay_max);
    end
    if (unchecked_chunks > 0) begin
      $display("chunks scored on unknown neighbor state or settings: %0d", unchecked_chunks);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
