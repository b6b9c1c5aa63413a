module merino_mac_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import merino_pkg::*;
  import merino_model_pkg::*;
  import merino_tb_pkg::*;

  logic                          clk;
  logic                          rst_n;
  logic [SLICES-1:0]             op_valid;
  logic [SLICES*LANES*8-1:0]     op_data;
  logic [SLICES*8-1:0]           op_scale;
  logic [SLICES*WSEL_WIDTH-1:0]  op_wsel;
  logic [SLICES-1:0]             op_bank;
  logic [SLICES*2-1:0]           op_tag;
  logic [SLICES-1:0]             op_first;
  logic                          pl_valid;
  logic                          pl_ready;
  logic                          pl_first;
  logic [15:0]                   pl_data;
  logic                          pl_bank;
  logic                          res_valid;
  logic [1:0]                    res_tag;
  logic [31:0]                   res_data;
  logic                          casc_in_valid;
  logic                          casc_in_first;
  logic [1:0]                    casc_in_tag;
  logic [31:0]                   casc_in_data;
  logic                          casc_out_valid;
  logic                          casc_out_first;
  logic [1:0]                    casc_out_tag;
  logic [31:0]                   casc_out_data;
  logic                          apb_pclk;
  logic                          apb_presetn;
  logic                          apb_psel;
  logic                          apb_penable;
  logic                          apb_pwrite;
  logic [11:0]                   apb_paddr;
  logic [31:0]                   apb_pwdata;
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;
  logic                          scan_en;
  logic [SCAN_CHAINS-1:0]        scan_in;
  logic [SCAN_CHAINS-1:0]        scan_out;

  merino_mac dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_scale       (op_scale),
    .op_wsel        (op_wsel),
    .op_bank        (op_bank),
    .op_tag         (op_tag),
    .op_first       (op_first),
    .pl_valid       (pl_valid),
    .pl_ready       (pl_ready),
    .pl_first       (pl_first),
    .pl_data        (pl_data),
    .pl_bank        (pl_bank),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .casc_in_valid  (casc_in_valid),
    .casc_in_first  (casc_in_first),
    .casc_in_tag    (casc_in_tag),
    .casc_in_data   (casc_in_data),
    .casc_out_valid (casc_out_valid),
    .casc_out_first (casc_out_first),
    .casc_out_tag   (casc_out_tag),
    .casc_out_data  (casc_out_data),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name;
  int seed;
  longint clk_period_ps;
  longint clk_low_ps;
  longint clk_first_ps;
  longint apb_period_ps;
  longint apb_first_ps;
  longint watchdog_edges;

  // clocks
  longint edge_count;

  // outcome
  logic trace;
  int failures;
  int checked_sums;
  int checked_results;
  int checked_reads;
  int checked_cases;
  int checked_specials;
  longint judge_from;

  // random numbers
  logic [63:0] random_state;

  // wavefront n sits in ring slot n % RING
  wave_t wave_ring [RING];
  longint wave_number [RING];
  int wave_case [RING];
  logic [SLICES*LANES*8-1:0] wave_weight [RING];
  logic [SLICES-1:0] wave_known [RING];
  logic wave_special [RING];
  int wave_load [RING];
  logic wave_mixed [RING];
  directed_t directed [$];

  // generator settings
  logic gen_on;
  logic [1:0] gen_format;
  int gen_density;
  int gen_empty;
  int gen_casc;
  int gen_casc_mismatch;
  int gen_first;
  int gen_zero;
  int gen_special;
  int gen_nan_scale;
  int gen_wide_scale;
  int gen_casc_special;
  logic gen_realistic;
  bank_policy_t gen_bank_policy;
  logic gen_bank;
  longint gen_schedule_start;
  longint last_tag_wave [4];

  // weights as the block holds them
  logic [15:0] weight_pair [SLICES][2][WEIGHT_DEPTH][PAIRS];
  logic weight_known [SLICES][2][WEIGHT_DEPTH][PAIRS];
  int weight_load [SLICES][2][WEIGHT_DEPTH][PAIRS];
  write_t write_queue [$];
  logic [15:0] load_image [2][LOAD_BEATS];

  // preload port
  beat_t beat_queue [$];
  logic beat_offered;
  logic ready_seen;
  int load_beat;
  logic load_bank;
  longint load_ready;
  logic bank_loaded [2];
  longint bank_ready [2];
  longint bank_fresh [2];
  longint load_start;
  int load_count;

  // core reset
  logic rst_request;
  core_reset_t core_resets [$];

  // CTRL in the APB domain and the changes of the core's copy
  logic [31:0] apb_ctrl;
  change_t changes [$];
  longint change_settled;

  // accumulator
  logic [31:0] acc_entry [4];
  longint acc_last [4];
  sum_t result_ring [RING];

  // error flags, CORE_RESET and LOADING as the block should show them
  flag_record_t flag_records [$];
  level_change_t reset_levels [$];
  level_change_t loading_levels [$];

  // STATUS.ENABLED as read, judged at the end of the run, and the open watch
  status_read_t status_reads [$];
  int watch_count;
  int watch_open;

  // workload window
  longint window_first;
  longint window_last;
  longint window_vectors;

  // directed cases
  logic [203:0] case_words [128];
  int case_count;

  // reporting and encoding

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20 || trace)
      $display("FAIL edge %0d: %s", edge_count, text);
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic longint edge_ps(input longint edge_number);
    return clk_first_ps + (edge_number - 1) * clk_period_ps;
  endfunction

  function automatic longint edge_at_or_after(input longint time_ps);
    if (time_ps <= clk_first_ps)
      return 1;
    return (time_ps - clk_first_ps + clk_period_ps - 1) / clk_period_ps + 1;
  endfunction

  function automatic longint edge_at_or_before(input longint time_ps);
    return (time_ps - clk_first_ps) / clk_period_ps + 1;
  endfunction

  function automatic int wave_slot(input longint wave);
    return int'(wave % RING);
  endfunction

  function automatic string sum_text(input sum_t sum);
    if (!sum.valid)
      return "none";
    return $sformatf("tag %0d first %0d data %08h", sum.tag, sum.first, sum.data);
  endfunction

  // element and value generation

  function automatic logic [7:0] random_element(input logic [1:0] format, input int center);
    logic [31:0] random;
    int exponent;
    logic [7:0] element;

    random = random_word();
    if (random_below(100) < gen_zero)
      return format == FORMAT_E2M1 ? {random[7:4], random[8], 3'b000} : {random[8], 7'h00};

    case (format)
      FORMAT_E4M3: begin
        element = random[7:0];
        if (center >= 0) begin
          exponent = center + int'(random[9:8]) - 1;
          exponent = exponent < 0 ? 0 : (exponent > 15 ? 15 : exponent);
          element[6:3] = 4'(exponent);
        end
        if (element[6:0] == 7'h7F)
          element[0] = 1'b0;
      end
      FORMAT_E5M2: begin
        element = random[7:0];
        if (center >= 0) begin
          exponent = center + int'(random[9:8]) - 1;
          exponent = exponent < 0 ? 0 : (exponent > 30 ? 30 : exponent);
          element[6:2] = 5'(exponent);
        end
        if (element[6:2] == 5'h1F)
          element[6] = 1'b0;
      end
      FORMAT_E2M1: begin
        element = random[7:0];
      end
      default: begin
        element = random[7:0];
        if (center >= 0)
          element = {{4{random[4]}}, random[3:0]};
      end
    endcase
    return element;
  endfunction

  function automatic logic [79:0] random_operand(input logic [1:0] format, input int center,
                                                 input logic special);
    logic [79:0] vector;

    for (int lane = 0; lane < LANES; lane++)
      vector[8*lane +: 8] = random_element(format, center);
    if (special && (format == FORMAT_E4M3 || format == FORMAT_E5M2))
      vector[8*random_below(LANES) +: 8] = special_byte(format, random_word());
    return vector;
  endfunction

  function automatic logic [7:0] random_scale();
    int draw;

    draw = random_below(100);
    if (draw < gen_nan_scale)
      return 8'hFF;
    if (draw < gen_nan_scale + gen_wide_scale) begin
      if (random_word() % 2 == 0)
        return 8'(random_below(24));
      return 8'(231 + random_below(24));
    end
    if (gen_realistic)
      return 8'(125 + random_below(5));
    return 8'(119 + random_below(17));
  endfunction

  function automatic logic [31:0] random_fp32();
    logic [31:0] random;

    random = random_word();
    if (random_below(100) < gen_casc_special)
      return special_fp32(random);
    return {random[31], 8'(120 + random_below(14)), random[22:0]};
  endfunction

  function automatic logic [7:0] weight_byte(input weight_style_t style);
    logic [31:0] random;

    random = random_word();
    case (style)
      WEIGHTS_REALISTIC: begin
        if (random[15:12] == 4'd0)
          return 8'h00;
        return {random[7], 4'(4 + random_below(6)), random[2:0]};
      end
      WEIGHTS_ANY: return random[7:0];
      default: return safe_byte(random[7:0]);
    endcase
  endfunction

  function automatic logic [15:0] weight_pair_value(input weight_style_t style);
    return {weight_byte(style), weight_byte(style)};
  endfunction

  // preload sequences

  function automatic void push_idle(input int cycles);
    beat_t beat;

    beat = '0;
    beat.idle = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++)
      beat_queue.push_back(beat);
  endfunction

  function automatic void push_beat(input logic first, input logic bank, input logic [15:0] data);
    beat_t beat;

    beat.idle = 1'b0;
    beat.first = first;
    beat.bank = bank;
    beat.data = data;
    beat_queue.push_back(beat);
  endfunction

  function automatic void push_load(input logic bank, input logic with_first, input int gap_percent,
                                    input weight_style_t style);
    for (int beat = 0; beat < LOAD_BEATS; beat++) begin
      if (gap_percent > 0 && chance(gap_percent))
        push_idle(1 + random_below(3));
      push_beat(with_first && beat == 0, bank, weight_pair_value(style));
    end
  endfunction

  // a vector holds a special element with a chance of one in eight
  function automatic void fill_image(input logic bank, input weight_style_t style);
    logic [1:0] format;

    for (int beat = 0; beat < LOAD_BEATS; beat++) begin
      load_image[bank][beat] = weight_pair_value(style);
      if (style == WEIGHTS_SPECIAL && beat % PAIRS == 0 && chance(12)) begin
        format = random_below(2) == 0 ? FORMAT_E4M3 : FORMAT_E5M2;
        load_image[bank][beat + random_below(PAIRS)][8*random_below(2) +: 8] = special_byte(format, random_word());
      end
    end
  endfunction

  function automatic void push_image(input logic bank, input logic with_first);
    for (int beat = 0; beat < LOAD_BEATS; beat++)
      push_beat(with_first && beat == 0, bank, load_image[bank][beat]);
  endfunction

  // wavefront generation

  function automatic wave_t garbage_wave();
    wave_t wave;
    logic [SLICES*LANES*8-1:0] data;

    for (int word = 0; word < SLICES * LANES / 4; word++)
      data[32*word +: 32] = random_word();
    wave.valid = '0;
    wave.data = data;
    for (int slice = 0; slice < SLICES; slice++) begin
      wave.scale[8*slice +: 8] = 8'(random_word());
      wave.tag[2*slice +: 2] = 2'(random_word());
    end
    wave.wsel = (SLICES * WSEL_WIDTH)'({random_word(), random_word()});
    wave.bank = 16'(random_word());
    wave.first = 16'(random_word());
    wave.casc_valid = 1'b0;
    wave.casc_first = 1'(random_word());
    wave.casc_tag = 2'(random_word());
    wave.casc_data = random_word();
    return wave;
  endfunction

  function automatic logic bank_usable(input logic bank, input longint wave);
    return bank_loaded[bank] && wave >= bank_ready[bank];
  endfunction

  function automatic logic tag_free(input logic [1:0] tag, input longint wave);
    return wave - last_tag_wave[tag] >= ENTRY_GAP;
  endfunction

  // a free tag, or -1 when all four were used in the last three wavefronts
  function automatic int pick_tag(input longint wave);
    int start;

    start = random_below(4);
    for (int step = 0; step < 4; step++) begin
      if (tag_free(2'(start + step), wave))
        return (start + step) % 4;
    end
    return -1;
  endfunction

  function automatic void set_wave_tag(inout wave_t wave, input logic [1:0] tag);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (wave.valid[slice])
        wave.tag[2*slice +: 2] = tag;
    end
    wave.casc_tag = tag;
  endfunction

  function automatic wave_t random_wave(input wave_t garbage, input longint wave_index);
    wave_t wave;
    logic bank;
    logic [WSEL_WIDTH-1:0] vector;
    logic first;
    int tag;
    int casc_tag;
    int center;
    logic slices_usable;

    wave = garbage;

    case (gen_bank_policy)
      BANK_FIXED: bank = gen_bank;
      BANK_SCHEDULE: bank = ((wave_index - gen_schedule_start) / LOAD_BEATS) % 2;
      default: begin
        bank = 1'(random_word());
        if (!bank_usable(bank, wave_index))
          bank = !bank;
      end
    endcase
    // the schedule is trusted to keep to the reload window, and a read of a
    // pair that was never written fails the run
    if (gen_bank_policy == BANK_SCHEDULE)
      slices_usable = wave_index >= gen_schedule_start;
    else
      slices_usable = bank_usable(bank, wave_index);
    vector = WSEL_WIDTH'(random_word());
    first = chance(gen_first);
    center = chance(50) ? (gen_format == FORMAT_E5M2 ? 4 + random_below(24) : 2 + random_below(12)) : -1;
    if (gen_realistic)
      center = 6;

    if (slices_usable && !chance(gen_empty)) begin
      for (int slice = 0; slice < SLICES; slice++)
        wave.valid[slice] = chance(gen_density);
    end
    wave.casc_valid = chance(gen_casc);
    if (wave.valid == '0 && !wave.casc_valid)
      return wave;

    tag = pick_tag(wave_index);
    if (tag < 0) begin
      wave.valid = '0;
      wave.casc_valid = 1'b0;
      return wave;
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      if (wave.valid[slice]) begin
        wave.data[80*slice +: 80] = random_operand(gen_format, center, chance(gen_special));
        wave.scale[8*slice +: 8] = random_scale();
        wave.wsel[WSEL_WIDTH*slice +: WSEL_WIDTH] = vector;
        wave.bank[slice] = bank;
        wave.first[slice] = first;
      end
    end
    set_wave_tag(wave, 2'(tag));
    last_tag_wave[tag] = wave_index;
    wave.casc_first = first;
    wave.casc_data = random_fp32();

    // a cascade tag of its own, still free
    if (wave.casc_valid && chance(gen_casc_mismatch)) begin
      casc_tag = pick_tag(wave_index);
      if (casc_tag >= 0) begin
        wave.casc_tag = 2'(casc_tag);
        wave.casc_first = 1'(random_word());
        last_tag_wave[casc_tag] = wave_index;
      end
    end
    return wave;
  endfunction

  // directed wavefronts

  function automatic void case_wave(inout wave_t wave, input int index);
    int slice;

    slice = index % SLICES;
    wave.valid[slice] = 1'b1;
    wave.data[80*slice +: 80] = case_words[index][199:120];
    wave.scale[8*slice +: 8] = case_words[index][39:32];
    wave.wsel[WSEL_WIDTH*slice +: WSEL_WIDTH] = WSEL_WIDTH'((index / SLICES) % WEIGHT_DEPTH);
    wave.bank[slice] = 1'(index / (SLICES * WEIGHT_DEPTH));
    wave.first[slice] = 1'b1;
  endfunction

  // every slice reads one vector with nonzero INT8 operands, so each element
  // of it shows in the exact sum
  function automatic void readback_wave(inout wave_t wave, input logic bank, input int vector);
    logic [7:0] element;

    for (int slice = 0; slice < SLICES; slice++) begin
      wave.valid[slice] = 1'b1;
      wave.scale[8*slice +: 8] = 8'd127;
      wave.wsel[WSEL_WIDTH*slice +: WSEL_WIDTH] = WSEL_WIDTH'(vector);
      wave.bank[slice] = bank;
      wave.first[slice] = 1'b1;
    end
    for (int lane = 0; lane < SLICES * LANES; lane++) begin
      element = wave.data[8*lane +: 8];
      wave.data[8*lane +: 8] = element == 8'h00 ? 8'h01 : element;
    end
  endfunction

  // about half the slices, or the cascade input alone, all with one tag
  function automatic void tagged_wave(inout wave_t wave, input logic [1:0] tag, input logic first,
                                      input logic cascade_only);
    logic [SLICES-1:0] valid;

    valid = cascade_only ? '0 : 16'(random_word());
    for (int slice = 0; slice < SLICES; slice++) begin
      if (valid[slice]) begin
        wave.valid[slice] = 1'b1;
        wave.data[80*slice +: 80] = random_operand(FORMAT_E4M3, 6, 1'b0);
        wave.scale[8*slice +: 8] = 8'(120 + random_below(15));
        wave.wsel[WSEL_WIDTH*slice +: WSEL_WIDTH] = '0;
        wave.bank[slice] = 1'b0;
        wave.first[slice] = first;
        wave.tag[2*slice +: 2] = tag;
      end
    end
    wave.casc_valid = valid == '0 || chance(30);
    wave.casc_first = first;
    wave.casc_tag = tag;
    wave.casc_data = random_fp32();
  endfunction

  // the weight vector that holds the special weight of a lane
  function automatic logic special_bank(input int lane);
    return lane < WEIGHT_DEPTH;
  endfunction

  function automatic int special_vector(input int lane);
    return lane < WEIGHT_DEPTH ? lane : CLEAN_VECTOR + 1 + lane - WEIGHT_DEPTH;
  endfunction

  // one slice valid, so that no other slice's NaN hides a missed special
  function automatic void special_wave(inout wave_t wave, input int index, input logic weight_side);
    int slice;
    int lane;

    slice = index / LANES;
    lane = index % LANES;
    wave.valid[slice] = 1'b1;
    wave.data[80*slice +: 80] = random_operand(gen_format, -1, 1'b0);
    wave.scale[8*slice +: 8] = 8'(120 + random_below(15));
    wave.bank[slice] = weight_side ? special_bank(lane) : 1'b0;
    wave.wsel[WSEL_WIDTH*slice +: WSEL_WIDTH] = WSEL_WIDTH'(weight_side ? special_vector(lane) : CLEAN_VECTOR);
    wave.first[slice] = 1'b1;
    if (!weight_side)
      wave.data[80*slice + 8*lane +: 8] = special_byte(gen_format, random_word());
  endfunction

  // E5M2 on the clean vector: lanes 0 and 1 cancel, and lane 2 leaves a sum
  // whose leading one sits at its exponent less one. The scale brings every
  // slice near 1.0, so that a leading one found in the wrong place shows
  function automatic void lead_wave(inout wave_t wave, input int index);
    int position;

    for (int slice = 0; slice < SLICES; slice++) begin
      position = (index + slice) % 30;
      wave.valid[slice] = 1'b1;
      wave.data[80*slice +: 80] = '0;
      wave.data[80*slice +: 8] = {random_word() % 2 == 0, 7'h08};
      wave.data[80*slice + 8 +: 8] = wave.data[80*slice +: 8] ^ 8'h80;
      wave.data[80*slice + 16 +: 8] = {random_word() % 2 == 0, 5'(position + 1), 2'(random_word())};
      wave.scale[8*slice +: 8] = 8'(157 - position);
      wave.bank[slice] = 1'b0;
      wave.wsel[WSEL_WIDTH*slice +: WSEL_WIDTH] = WSEL_WIDTH'(CLEAN_VECTOR);
      wave.first[slice] = 1'b1;
    end
  endfunction

  function automatic void generate_wave(input longint wave_index);
    directed_t entry;
    wave_t wave;
    int slot;
    int tag;
    int case_index;
    logic entry_special;

    wave = garbage_wave();
    case_index = -1;
    entry_special = 1'b0;
    if (directed.size() > 0) begin
      entry = directed.pop_front();
      entry_special = entry.kind == DIRECTED_SPECIAL_OPERAND || entry.kind == DIRECTED_SPECIAL_WEIGHT;
      case (entry.kind)
        DIRECTED_CASE: case_wave(wave, entry.index);
        DIRECTED_READBACK: readback_wave(wave, entry.bank, entry.index);
        DIRECTED_TAGGED: tagged_wave(wave, entry.tag, entry.first, entry.cascade_only);
        DIRECTED_SPECIAL_OPERAND: special_wave(wave, entry.index, 1'b0);
        DIRECTED_SPECIAL_WEIGHT: special_wave(wave, entry.index, 1'b1);
        DIRECTED_LEAD: lead_wave(wave, entry.index);
        default: ;
      endcase

      // all but tagged wavefronts take the next free tag
      if (entry.kind != DIRECTED_TAGGED && entry.kind != DIRECTED_EMPTY) begin
        tag = pick_tag(wave_index);
        if (tag < 0) begin
          directed.push_front(entry);
          wave.valid = '0;
          entry_special = 1'b0;
        end else begin
          set_wave_tag(wave, 2'(tag));
          case_index = entry.kind == DIRECTED_CASE ? entry.index : -1;
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (wave.valid[slice])
          last_tag_wave[wave.tag[2*slice +: 2]] = wave_index;
      end
      if (wave.casc_valid)
        last_tag_wave[wave.casc_tag] = wave_index;
    end else if (gen_on) begin
      wave = random_wave(wave, wave_index);
    end

    slot = wave_slot(wave_index);
    wave_ring[slot] = wave;
    wave_number[slot] = wave_index;
    wave_case[slot] = case_index;
    wave_special[slot] = entry_special;
    wave_known[slot] = '0;
    wave_load[slot] = -1;
    wave_mixed[slot] = 1'b0;
  endfunction

  function automatic void push_directed(input directed_kind_t kind, input int index, input logic bank,
                                        input logic [1:0] tag, input logic first, input logic cascade_only);
    directed_t entry;

    entry.kind = kind;
    entry.index = index;
    entry.bank = bank;
    entry.tag = tag;
    entry.first = first;
    entry.cascade_only = cascade_only;
    directed.push_back(entry);
  endfunction

  function automatic void push_case(input int index);
    push_directed(DIRECTED_CASE, index, 1'b0, 2'd0, 1'b1, 1'b0);
  endfunction

  function automatic void push_readback(input logic bank, input int vector);
    push_directed(DIRECTED_READBACK, vector, bank, 2'd0, 1'b1, 1'b0);
  endfunction

  function automatic void push_tagged(input logic [1:0] tag, input logic first, input logic cascade_only);
    push_directed(DIRECTED_TAGGED, 0, 1'b0, tag, first, cascade_only);
  endfunction

  function automatic void push_empty(input int count);
    for (int index = 0; index < count; index++)
      push_directed(DIRECTED_EMPTY, 0, 1'b0, 2'd0, 1'b0, 1'b0);
  endfunction

  // weights

  function automatic void apply_writes(input longint sample_edge);
    write_t write;

    while (write_queue.size() > 0 && write_queue[0].visible <= sample_edge) begin
      write = write_queue.pop_front();
      weight_pair[write.slice][write.bank][write.vector][write.pair] = write.data;
      weight_known[write.slice][write.bank][write.vector][write.pair] = 1'b1;
      weight_load[write.slice][write.bank][write.vector][write.pair] = write.load;
    end
  endfunction

  function automatic void snapshot_weights(input longint sample_edge);
    longint wave_index;
    int slot;
    logic bank;
    int vector;
    logic known;

    for (int slice = 0; slice < SLICES; slice++) begin
      wave_index = sample_edge - SKEW * slice;
      if (wave_index < 1)
        continue;
      slot = wave_slot(wave_index);
      bank = wave_ring[slot].bank[slice];
      vector = int'(wave_ring[slot].wsel[WSEL_WIDTH*slice +: WSEL_WIDTH]);
      known = 1'b1;
      for (int pair = 0; pair < PAIRS; pair++) begin
        wave_weight[slot][80*slice + 16*pair +: 16] = weight_pair[slice][bank][vector][pair];
        known = known & weight_known[slice][bank][vector][pair];
        if (wave_ring[slot].valid[slice]) begin
          if (wave_load[slot] >= 0 && wave_load[slot] != weight_load[slice][bank][vector][pair])
            wave_mixed[slot] = 1'b1;
          wave_load[slot] = weight_load[slice][bank][vector][pair];
        end
      end
      wave_known[slot][slice] = known;
    end
  endfunction

  function automatic void add_loading_level(input longint time_ps, input logic level);
    level_change_t change;

    change.time_ps = time_ps;
    change.level = level;
    loading_levels.push_back(change);
  endfunction

  function automatic void flag_event(input int flag, input longint first_edge, input longint last_edge);
    flag_record_t record;

    record.flags = 3'(1 << flag);
    record.set = 1'b1;
    record.low_ps = edge_ps(first_edge);
    record.high_ps = edge_ps(last_edge);
    flag_records.push_back(record);
  endfunction

  function automatic void take_beat(input longint beat_edge);
    beat_t beat;
    write_t write;
    int slice;

    beat = beat_queue.pop_front();
    if (beat.first) begin
      if (load_beat != 0)
        flag_event(FLAG_RESTART, beat_edge, beat_edge + 6);
      load_beat = 0;
      load_bank = beat.bank;
    end else if (load_beat == 0) begin
      load_bank = beat.bank;
    end else if (beat.bank != load_bank) begin
      flag_event(FLAG_BANK, beat_edge, beat_edge + 6);
    end

    if (load_beat == 0) begin
      load_count++;
      load_ready = 0;
      load_start = beat_edge;
      add_loading_level(edge_ps(beat_edge), 1'b1);
    end
    slice = load_beat / SLICE_BEATS;
    write.visible = beat_edge + WEIGHT_DELAY - slice;
    write.slice = slice;
    write.bank = load_bank;
    write.vector = (load_beat % SLICE_BEATS) / PAIRS;
    write.pair = load_beat % PAIRS;
    write.data = beat.data;
    write.load = load_count;
    write_queue.push_back(write);
    if (beat_edge + WEIGHT_DELAY - (SKEW + 1) * slice > load_ready)
      load_ready = beat_edge + WEIGHT_DELAY - (SKEW + 1) * slice;

    load_beat = (load_beat + 1) % LOAD_BEATS;
    if (load_beat == 0) begin
      add_loading_level(edge_ps(beat_edge), 1'b0);
      bank_fresh[load_bank] = load_ready;
      if (!bank_loaded[load_bank]) begin
        bank_loaded[load_bank] = 1'b1;
        bank_ready[load_bank] = load_ready;
      end
    end
  endfunction

  // expected cascade output

  // the cut between whole and dropped wavefronts of a core reset
  function automatic void wave_modes(input longint wave_index, output wave_mode_t mode, output int open_reset);
    wave_mode_t reset_mode;

    mode = MODE_WHOLE;
    open_reset = -1;
    foreach (core_resets[index]) begin
      if (wave_index < core_resets[index].asserted - CUT_BEFORE)
        continue;
      if (wave_index >= core_resets[index].released + FIRST_OPERAND_WAVE)
        continue;
      if (wave_index >= core_resets[index].cut_high) begin
        reset_mode = MODE_ABSENT;
      end else if (wave_index < core_resets[index].cut_low) begin
        reset_mode = MODE_WHOLE;
      end else begin
        reset_mode = MODE_WHOLE;
        open_reset = index;
      end
      if (reset_mode > mode)
        mode = reset_mode;
    end
    if (mode == MODE_ABSENT)
      open_reset = -1;
  endfunction

  function automatic int latest_change(input longint edge_number, input int below);
    for (int index = below - 1; index >= 0; index--) begin
      if (changes[index].low <= edge_number)
        return index;
    end
    return -1;
  endfunction

  // the CTRL values that wavefront n may have used, one for each range of the
  // edge at which the open change reached the core
  function automatic int control_options(input longint wave_index,
                                         output logic [31:0] enable_format [3],
                                         output logic [31:0] cascade [3],
                                         output longint range_low [3],
                                         output longint range_high [3],
                                         output int open_change);
    longint operand_edge;
    longint cascade_edge;
    int index;
    int earlier_index;
    logic [31:0] earlier;
    logic [31:0] later;
    longint low;
    longint high;
    int count;

    operand_edge = wave_index - CONTROL_DELAY;
    cascade_edge = wave_index - CASC_EN_DELAY;
    open_change = -1;
    for (int option = 0; option < 3; option++) begin
      enable_format[option] = '0;
      cascade[option] = '0;
      range_low[option] = 0;
      range_high[option] = 0;
    end

    index = latest_change(cascade_edge, changes.size());
    if (index < 0)
      return 1;
    later = changes[index].value;
    if (changes[index].high <= operand_edge) begin
      enable_format[0] = later;
      cascade[0] = later;
      return 1;
    end

    earlier_index = latest_change(operand_edge, index);
    earlier = earlier_index < 0 ? 32'h0 : changes[earlier_index].value;
    if (earlier_index >= 0 && changes[earlier_index].high > operand_edge)
      fail($sformatf("bench: CTRL changes %0d and %0d overlap at wavefront %0d", earlier_index, index, wave_index));

    open_change = index;
    low = changes[index].low;
    high = changes[index].high;
    count = 0;
    if (low <= operand_edge) begin
      enable_format[count] = later;
      cascade[count] = later;
      range_low[count] = low;
      range_high[count] = high < operand_edge ? high : operand_edge;
      count++;
    end
    if ((low > operand_edge + 1 ? low : operand_edge + 1) <= (high < cascade_edge ? high : cascade_edge)) begin
      enable_format[count] = earlier;
      cascade[count] = later;
      range_low[count] = low > operand_edge + 1 ? low : operand_edge + 1;
      range_high[count] = high < cascade_edge ? high : cascade_edge;
      count++;
    end
    if (high > cascade_edge) begin
      enable_format[count] = earlier;
      cascade[count] = earlier;
      range_low[count] = low > cascade_edge + 1 ? low : cascade_edge + 1;
      range_high[count] = high;
      count++;
    end
    return count;
  endfunction

  function automatic sum_t expect_wave(input longint wave_index, input wave_mode_t mode,
                                       input logic [31:0] enable_format, input logic [31:0] cascade,
                                       output logic unknown_weights);
    wave_t wave;
    int slot;
    sum_t sum;
    logic taken;
    logic [31:0] value;

    slot = wave_slot(wave_index);
    wave = wave_ring[slot];
    unknown_weights = 1'b0;
    sum.valid = 1'b0;
    sum.first = wave.casc_first;
    sum.tag = wave.casc_tag;
    sum.data = '0;
    if (mode == MODE_ABSENT)
      return sum;

    if ((cascade & CTRL_CASC_EN) != 0 && wave.casc_valid) begin
      sum.valid = 1'b1;
      sum.data = wave.casc_data;
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      taken = mode == MODE_WHOLE && (enable_format & CTRL_ENABLE) != 0 && wave.valid[slice];
      if (taken) begin
        if (!wave_known[slot][slice])
          unknown_weights = 1'b1;
        value = model_vector(enable_format[5:4], wave.data[80*slice +: 80], wave_weight[slot][80*slice +: 80],
                             wave.scale[8*slice +: 8]);
        sum.data = model_add(value, sum.valid ? sum.data : 32'h0);
        sum.first = wave.first[slice];
        sum.tag = wave.tag[2*slice +: 2];
        sum.valid = 1'b1;
      end else if (sum.valid) begin
        sum.data = model_add(32'h0, sum.data);
      end
    end
    if (!sum.valid)
      sum.data = '0;
    return sum;
  endfunction

  function automatic logic same_sum(input sum_t expected, input sum_t observed);
    if (observed.valid !== expected.valid)
      return 1'b0;
    if (!expected.valid)
      return 1'b1;
    return observed.first === expected.first && observed.tag === expected.tag && observed.data === expected.data;
  endfunction

  function automatic void accumulate(input longint wave_index, input sum_t sum);
    longint arrival;
    int slot;

    foreach (core_resets[index]) begin
      if (wave_index == core_resets[index].released) begin
        for (int tag = 0; tag < 4; tag++) begin
          acc_entry[tag] = 32'h0;
          acc_last[tag] = -100;
        end
      end
    end
    if (!sum.valid)
      return;

    arrival = wave_index + CASC_OUT_DELAY;
    if (arrival - acc_last[sum.tag] < ENTRY_GAP) begin
      flag_event(FLAG_COLLISION, arrival, arrival + 6);
      return;
    end
    acc_last[sum.tag] = arrival;
    acc_entry[sum.tag] = sum.first ? sum.data : model_add(acc_entry[sum.tag], sum.data);
    slot = wave_slot(wave_index + RESULT_DELAY);
    result_ring[slot].valid = 1'b1;
    result_ring[slot].first = 1'b0;
    result_ring[slot].tag = sum.tag;
    result_ring[slot].data = acc_entry[sum.tag];
  endfunction

  function automatic void check_cascade(input longint edge_number);
    longint wave_index;
    int slot;
    wave_mode_t base_mode;
    wave_mode_t mode;
    int open_reset;
    int mode_count;
    logic [31:0] enable_format [3];
    logic [31:0] cascade [3];
    longint range_low [3];
    longint range_high [3];
    int open_change;
    int control_count;
    logic mode_matched [2];
    logic control_matched [3];
    logic matched;
    logic unknown_weights;
    sum_t observed;
    sum_t expected;
    sum_t fallback;
    string candidates;
    longint low;
    longint high;
    logic [31:0] case_word;

    wave_index = edge_number - CASC_OUT_DELAY;
    slot = wave_slot(wave_index);
    if (wave_number[slot] != wave_index) begin
      fail($sformatf("bench: wavefront %0d is not in the ring", wave_index));
      return;
    end

    observed.valid = casc_out_valid;
    observed.first = casc_out_first;
    observed.tag = casc_out_tag;
    observed.data = casc_out_data;

    wave_modes(wave_index, base_mode, open_reset);
    mode_count = open_reset >= 0 ? 2 : 1;
    if (base_mode == MODE_ABSENT) begin
      control_count = 1;
      open_change = -1;
    end else begin
      control_count = control_options(wave_index, enable_format, cascade, range_low, range_high, open_change);
    end

    matched = 1'b0;
    mode_matched[0] = 1'b0;
    mode_matched[1] = 1'b0;
    for (int option = 0; option < 3; option++)
      control_matched[option] = 1'b0;
    fallback = '0;
    expected = '0;
    candidates = "";
    for (int mode_option = 0; mode_option < mode_count; mode_option++) begin
      mode = mode_option == 0 ? base_mode : MODE_ABSENT;
      for (int option = 0; option < (mode == MODE_ABSENT ? 1 : control_count); option++) begin
        expected = expect_wave(wave_index, mode, enable_format[option], cascade[option], unknown_weights);
        if (unknown_weights)
          fail($sformatf("bench: wavefront %0d reads weights that were never loaded", wave_index));
        if (mode_option == 0 && option == 0)
          fallback = expected;
        candidates = {candidates, candidates == "" ? "" : " or ", sum_text(expected)};
        if (same_sum(expected, observed)) begin
          matched = 1'b1;
          mode_matched[mode_option] = 1'b1;
          if (mode != MODE_ABSENT)
            control_matched[option] = 1'b1;
        end
      end
    end

    if (!matched) begin
      fail($sformatf("casc_out of wavefront %0d: got %s, expected %s", wave_index, sum_text(observed),
                     candidates));
      accumulate(wave_index, fallback);
      return;
    end
    checked_sums += observed.valid ? 1 : 0;

    // narrow the open reset cut and the open CTRL change
    if (open_reset >= 0 && mode_matched[0] && !mode_matched[1]) begin
      if (core_resets[open_reset].cut_low < wave_index + 1)
        core_resets[open_reset].cut_low = wave_index + 1;
    end
    if (open_reset >= 0 && mode_matched[1] && !mode_matched[0]) begin
      if (core_resets[open_reset].cut_high > wave_index)
        core_resets[open_reset].cut_high = wave_index;
    end
    if (open_change >= 0 && !mode_matched[1]) begin
      low = -1;
      high = -1;
      for (int option = 0; option < control_count; option++) begin
        if (control_matched[option]) begin
          if (low < 0 || range_low[option] < low)
            low = range_low[option];
          if (high < 0 || range_high[option] > high)
            high = range_high[option];
        end
      end
      if (low > changes[open_change].low)
        changes[open_change].low = low;
      if (high >= 0 && high < changes[open_change].high)
        changes[open_change].high = high;
    end

    // every wavefront of the special sweeps gives NaN
    if (wave_special[slot] && base_mode == MODE_WHOLE && !mode_matched[1]) begin
      if (observed.valid === 1'b1 && observed.data === FP32_NAN)
        checked_specials++;
      else
        fail($sformatf("special wavefront %0d gave %s", wave_index, sum_text(observed)));
    end

    // a directed case also against its own word
    if (wave_case[slot] >= 0 && base_mode == MODE_WHOLE && !mode_matched[1]) begin
      case_word = case_words[wave_case[slot]][31:0];
      if (observed.valid !== 1'b1 || observed.data !== case_word)
        fail($sformatf("case %0d: got %s, expected %08h", wave_case[slot], sum_text(observed), case_word));
      checked_cases++;
    end

    // a reload inside its window is hidden, so no wavefront mixes two loads
    if (wave_index >= window_first && wave_index <= window_last && wave_mixed[slot])
      fail($sformatf("wavefront %0d of the workload reads two loads of one bank", wave_index));
    if (wave_index >= window_first && wave_index <= window_last && base_mode == MODE_WHOLE && open_reset < 0
        && open_change < 0 && (enable_format[0] & CTRL_ENABLE) != 0) begin
      for (int slice = 0; slice < SLICES; slice++)
        window_vectors += wave_ring[slot].valid[slice] ? 1 : 0;
    end
    if (trace && wave_index >= window_first && wave_index <= window_last && wave_ring[slot].valid != '1)
      $display("trace: wavefront %0d in the window has valid %04h", wave_index, wave_ring[slot].valid);

    accumulate(wave_index, observed);
  endfunction

  function automatic void check_result(input longint edge_number);
    int slot;
    sum_t expected;

    slot = wave_slot(edge_number);
    expected = result_ring[slot];
    result_ring[slot] = '0;
    if (res_valid !== expected.valid) begin
      fail($sformatf("res_valid %b, expected %b (%s)", res_valid, expected.valid, sum_text(expected)));
      return;
    end
    if (expected.valid) begin
      if (res_tag !== expected.tag || res_data !== expected.data)
        fail($sformatf("result tag %0d data %08h, expected tag %0d data %08h", res_tag, res_data,
                       expected.tag, expected.data));
      checked_results++;
    end
  endfunction

  // pl_ready is low from three edges after rst_n is first sampled low until
  // edge 2 after the release, and rises after that edge
  function automatic void check_ready(input longint edge_number);
    int expected;

    expected = 1;
    foreach (core_resets[index]) begin
      if (edge_number < core_resets[index].asserted)
        continue;
      if (edge_number <= core_resets[index].asserted + 2)
        expected = -1;
      else if (edge_number < core_resets[index].released + FIRST_BEAT - 1)
        expected = 0;
      else
        expected = 1;
    end
    if (expected >= 0 && pl_ready !== 1'(expected))
      fail($sformatf("pl_ready %b after edge %0d, expected %0d", pl_ready, edge_number, expected));
  endfunction

  // drive

  function automatic void drive_reset(input longint next_edge);
    core_reset_t reset;
    change_t change;
    level_change_t level;
    flag_record_t record;

    if (rst_n === rst_request)
      return;
    rst_n = rst_request;
    if (!rst_request) begin
      reset.asserted = next_edge;
      reset.released = NEVER;
      reset.cut_low = next_edge - CUT_BEFORE;
      reset.cut_high = next_edge + CUT_AFTER;
      reset.held = apb_ctrl;
      core_resets.push_back(reset);
      if (changes.size() > 1 && change_settled >= next_edge
          && changes[changes.size() - 1].value != changes[changes.size() - 2].value)
        fail("bench: a core reset meets a CTRL change in flight");
      if (trace)
        $display("trace: rst_n first sampled low at edge %0d", next_edge);
      record.flags = 3'b111;
      record.set = 1'b0;
      record.low_ps = edge_ps(next_edge);
      record.high_ps = edge_ps(next_edge + 24);
      flag_records.push_back(record);
      level.time_ps = edge_ps(next_edge);
      level.level = 1'b1;
      reset_levels.push_back(level);
      add_loading_level(edge_ps(next_edge + 3), 1'b0);
    end else begin
      core_resets[core_resets.size() - 1].released = next_edge;
      if (trace)
        $display("trace: rst_n first sampled high at edge %0d", next_edge);

      // the copy takes at edge 2 the value held when the reset began, and a
      // value written during the reset follows within five periods of each clock
      change.value = core_resets[core_resets.size() - 1].held;
      change.low = next_edge + 2;
      change.high = next_edge + 2;
      changes.push_back(change);
      change_settled = change.high;
      if (apb_ctrl != change.value) begin
        change.value = apb_ctrl;
        change.low = next_edge + 3;
        change.high = edge_at_or_before(edge_ps(next_edge + 2) + 5 * apb_period_ps + 5 * clk_period_ps);
        changes.push_back(change);
        change_settled = change.high;
        if (trace)
          $display("trace: CTRL %02h reaches the core between edges %0d and %0d", apb_ctrl, change.low,
                   change.high);
      end
      level.time_ps = edge_ps(next_edge);
      level.level = 1'b0;
      reset_levels.push_back(level);
      load_beat = 0;
    end
  endfunction

  function automatic void drive_operands(input longint next_edge);
    longint wave_index;
    int slot;

    apply_writes(next_edge);
    for (int slice = 0; slice < SLICES; slice++) begin
      wave_index = next_edge - SKEW * slice;
      if (wave_index < 1) begin
        op_valid[slice] = 1'b0;
        op_data[80*slice +: 80] = '0;
        op_scale[8*slice +: 8] = '0;
        op_wsel[WSEL_WIDTH*slice +: WSEL_WIDTH] = '0;
        op_bank[slice] = 1'b0;
        op_tag[2*slice +: 2] = '0;
        op_first[slice] = 1'b0;
        continue;
      end
      slot = wave_slot(wave_index);
      op_valid[slice] = wave_ring[slot].valid[slice];
      op_data[80*slice +: 80] = wave_ring[slot].data[80*slice +: 80];
      op_scale[8*slice +: 8] = wave_ring[slot].scale[8*slice +: 8];
      op_wsel[WSEL_WIDTH*slice +: WSEL_WIDTH] = wave_ring[slot].wsel[WSEL_WIDTH*slice +: WSEL_WIDTH];
      op_bank[slice] = wave_ring[slot].bank[slice];
      op_tag[2*slice +: 2] = wave_ring[slot].tag[2*slice +: 2];
      op_first[slice] = wave_ring[slot].first[slice];
    end
    snapshot_weights(next_edge);
  endfunction

  function automatic void drive_cascade(input longint next_edge);
    longint wave_index;
    int slot;

    wave_index = next_edge - CASC_IN_DELAY;
    if (wave_index < 1) begin
      casc_in_valid = 1'b0;
      casc_in_first = 1'b0;
      casc_in_tag = '0;
      casc_in_data = random_word();
      return;
    end
    slot = wave_slot(wave_index);
    casc_in_valid = wave_ring[slot].casc_valid;
    casc_in_first = wave_ring[slot].casc_first;
    casc_in_tag = wave_ring[slot].casc_tag;
    casc_in_data = wave_ring[slot].casc_data;
  endfunction

  function automatic void drive_preload();
    logic [31:0] random;

    random = random_word();
    beat_offered = 1'b0;
    pl_valid = 1'b0;
    pl_first = random[16];
    pl_bank = random[17];
    pl_data = random[15:0];
    if (beat_queue.size() == 0)
      return;
    if (beat_queue[0].idle) begin
      void'(beat_queue.pop_front());
      return;
    end
    pl_valid = 1'b1;
    pl_first = beat_queue[0].first;
    pl_bank = beat_queue[0].bank;
    pl_data = beat_queue[0].data;
    beat_offered = 1'b1;
  endfunction

  // outputs are read after the falling edge, and the next inputs are driven then
  function automatic void core_step();
    longint this_edge;
    longint next_edge;

    this_edge = edge_count;
    next_edge = edge_count + 1;
    if (this_edge >= judge_from) begin
      check_cascade(this_edge);
      check_result(this_edge);
      check_ready(this_edge);
    end
    if (beat_offered && ready_seen)
      take_beat(this_edge);
    ready_seen = pl_ready === 1'b1;

    drive_reset(next_edge);
    generate_wave(next_edge);
    drive_operands(next_edge);
    drive_cascade(next_edge);
    drive_preload();
  endfunction

  always @(negedge clk)
    core_step();

  // clocks and watchdog

  task automatic run_clk();
    clk = 1'b0;
    #(real'(clk_low_ps) / 1000.0);
    forever begin
      edge_count++;
      clk = 1'b1;
      #(real'(clk_period_ps - clk_low_ps) / 1000.0);
      clk = 1'b0;
      #(real'(clk_low_ps) / 1000.0);
    end
  endtask

  task automatic run_apb_clk();
    apb_pclk = 1'b0;
    #(real'(apb_first_ps) / 1000.0);
    forever begin
      apb_pclk = 1'b1;
      #(real'(apb_period_ps / 2) / 1000.0);
      apb_pclk = 1'b0;
      #(real'(apb_period_ps - apb_period_ps / 2) / 1000.0);
    end
  endtask

  task automatic run_watchdog();
    while (edge_count < watchdog_edges)
      @(posedge clk);
    fail("watchdog: the run did not end");
    $display("%0d failures", failures);
    $display("BENCH FAIL");
    $error("the run did not end");
    $finish;
  endtask

  // waits

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_edge(input longint edge_number);
    while (edge_count < edge_number)
      @(posedge clk);
  endtask

  task automatic wait_apb(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  task automatic wait_beats_done();
    while (beat_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_directed_done();
    while (directed.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_bank_ready(input logic bank);
    while (!bank_loaded[bank] || edge_count < bank_ready[bank])
      @(posedge clk);
  endtask

  task automatic wait_bank_fresh(input logic bank);
    wait_beats_done();
    wait_until_edge(bank_fresh[bank]);
  endtask

  task automatic wait_change_settled();
    wait_until_edge(change_settled + CONTROL_DELAY + 4);
  endtask

  // APB

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic allow_wait, output logic [31:0] read_data, output logic slave_error,
                              output longint setup_ps, output longint done_ps);
    int wait_states;
    logic ready;

    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : random_word();
    @(posedge apb_pclk);
    setup_ps = now_ps();
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    wait_states = 0;
    forever begin
      #(real'(apb_period_ps / 4) / 1000.0);
      ready = apb_pready;
      read_data = apb_prdata;
      slave_error = apb_pslverr;
      @(posedge apb_pclk);
      if (ready === 1'b1)
        break;
      wait_states++;
      if (wait_states > 16) begin
        fail($sformatf("APB access to %03h never completes", address));
        break;
      end
      @(negedge apb_pclk);
    end
    done_ps = now_ps();
    if (wait_states > 0 && !allow_wait)
      fail($sformatf("APB access to %03h took %0d wait states", address, wait_states));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_word());
    apb_paddr = 12'(random_word());
    checked_reads++;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic slave_error,
                          output longint setup_ps);
    longint done_ps;

    apb_transfer(1'b0, address, 32'h0, 1'b0, read_data, slave_error, setup_ps, done_ps);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data, output logic slave_error,
                           output longint done_ps);
    logic [31:0] read_data;
    longint setup_ps;

    apb_transfer(1'b1, address, write_data, 1'b0, read_data, slave_error, setup_ps, done_ps);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] read_data;
    logic slave_error;
    longint setup_ps;

    apb_read(address, read_data, slave_error, setup_ps);
    if (slave_error !== expected_error || read_data !== expected)
      fail($sformatf("read %03h gave %08h error %b, expected %08h error %b", address, read_data, slave_error,
                     expected, expected_error));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] write_data,
                              input logic expected_error);
    logic slave_error;
    longint done_ps;

    apb_write(address, write_data, slave_error, done_ps);
    if (slave_error !== expected_error)
      fail($sformatf("write %03h gave error %b, expected %b", address, slave_error, expected_error));
  endtask

  // the new value reaches the core's copy within five apb_pclk and five clk periods
  task automatic write_ctrl(input logic [31:0] value, input logic [11:0] address = ADDR_CTRL);
    logic slave_error;
    longint done_ps;
    change_t change;
    core_reset_t last_reset;

    wait_until_edge(change_settled + 8);
    apb_write(address, value, slave_error, done_ps);
    if (slave_error !== 1'b0)
      fail("write to CTRL gave an error");
    apb_ctrl = value & CTRL_BITS;
    gen_format = apb_ctrl[5:4];

    // a write during a core reset reaches the copy after the release
    last_reset = core_resets[core_resets.size() - 1];
    if (last_reset.released == NEVER) begin
      if (done_ps < edge_ps(last_reset.asserted))
        fail("bench: a CTRL write meets the start of a core reset");
      if (trace)
        $display("trace: CTRL %02h written during the core reset", apb_ctrl);
      return;
    end
    if (done_ps < edge_ps(last_reset.released + 3))
      fail("bench: a CTRL write meets the end of a core reset");

    change.value = apb_ctrl;
    change.low = edge_at_or_after(done_ps);
    change.high = edge_at_or_before(done_ps + 5 * apb_period_ps + 5 * clk_period_ps);
    changes.push_back(change);
    change_settled = change.high;
    if (trace)
      $display("trace: CTRL %02h reaches the core between edges %0d and %0d", apb_ctrl, change.low, change.high);
  endtask

  // 1 or 0 where every event and clear settles the flag for a read that
  // starts at read_ps, and -1 where the order or the crossing leaves it open
  function automatic int flag_expected(input int flag, input longint read_ps);
    longint seen_ps;
    longint unseen_ps;
    longint latest_ps;
    logic can_set;
    logic can_clear;

    seen_ps = read_ps - 3 * apb_period_ps;
    unseen_ps = read_ps + apb_period_ps;
    latest_ps = -1;
    can_set = 1'b1;
    can_clear = 1'b1;
    foreach (flag_records[index]) begin
      if (!flag_records[index].flags[flag] || flag_records[index].low_ps > unseen_ps)
        continue;
      if (flag_records[index].high_ps <= seen_ps && flag_records[index].low_ps >= latest_ps) begin
        can_set = flag_records[index].set;
        can_clear = !flag_records[index].set;
      end else if (flag_records[index].set) begin
        can_set = 1'b1;
      end else begin
        can_clear = 1'b1;
      end
      if (flag_records[index].high_ps > latest_ps)
        latest_ps = flag_records[index].high_ps;
    end
    if (can_set && can_clear)
      return -1;
    return can_set ? 1 : 0;
  endfunction

  function automatic int level_expected(input logic loading, input longint from_ps, input longint to_ps);
    level_change_t change;
    longint latest_ps;
    logic level;
    int count;

    latest_ps = -1;
    level = 1'b0;
    count = loading ? loading_levels.size() : reset_levels.size();
    for (int index = 0; index < count; index++) begin
      change = loading ? loading_levels[index] : reset_levels[index];
      if (change.time_ps <= from_ps && change.time_ps >= latest_ps) begin
        latest_ps = change.time_ps;
        level = change.level;
      end
    end
    for (int index = 0; index < count; index++) begin
      change = loading ? loading_levels[index] : reset_levels[index];
      if (change.time_ps > from_ps && change.time_ps <= to_ps && change.level != level)
        return -1;
    end
    return int'(level);
  endfunction

  task automatic check_error_flags();
    logic [31:0] read_data;
    logic slave_error;
    longint setup_ps;
    int expected;

    apb_read(ADDR_ERROR, read_data, slave_error, setup_ps);
    if (slave_error !== 1'b0 || read_data[31:3] !== '0)
      fail($sformatf("ERROR read %08h error %b", read_data, slave_error));
    for (int flag = 0; flag < 3; flag++) begin
      expected = flag_expected(flag, setup_ps);
      if (expected < 0)
        fail($sformatf("bench: ERROR bit %0d is read while it may change", flag));
      else if (read_data[flag] !== 1'(expected))
        fail($sformatf("ERROR bit %0d is %b, expected %0d", flag, read_data[flag], expected));
    end
  endtask

  task automatic clear_flags(input logic [2:0] mask);
    logic slave_error;
    longint done_ps;
    flag_record_t record;

    apb_write(ADDR_ERROR, {29'h0, mask}, slave_error, done_ps);
    if (slave_error !== 1'b0)
      fail("write to ERROR gave an error");
    record.flags = mask;
    record.set = 1'b0;
    record.low_ps = done_ps;
    record.high_ps = done_ps + 7 * apb_period_ps;
    flag_records.push_back(record);
  endtask

  // read, clear, wait ten periods, read again
  task automatic check_and_clear_flags(input logic [2:0] mask);
    check_error_flags();
    clear_flags(mask);
    wait_apb(10);
    check_error_flags();
  endtask

  // a read that may meet a change fails the run only where the scenario
  // arranged a settled state
  task automatic check_status(input logic settled = 1'b1);
    logic [31:0] read_data;
    logic slave_error;
    longint setup_ps;
    longint from_ps;
    longint to_ps;
    int core_reset;
    int loading;

    apb_read(ADDR_STATUS, read_data, slave_error, setup_ps);
    from_ps = setup_ps - 3 * apb_period_ps - 10 * clk_period_ps;
    to_ps = setup_ps + apb_period_ps;
    core_reset = level_expected(1'b0, from_ps, to_ps);
    loading = level_expected(1'b1, from_ps, to_ps);
    if (read_data[7:4] !== STATUS_REV)
      fail($sformatf("STATUS.REV is %0d, expected %0d", read_data[7:4], STATUS_REV));
    if (slave_error !== 1'b0 || read_data[31:8] !== '0 || read_data[3] !== 1'b0)
      fail($sformatf("STATUS read %08h error %b", read_data, slave_error));
    status_reads.push_back('{setup_ps: setup_ps, enabled: read_data[2], watch: watch_open});
    if (settled && (core_reset < 0 || loading < 0))
      fail("bench: STATUS is read while it may change");
    if (core_reset >= 0 && read_data[0] !== 1'(core_reset))
      fail($sformatf("STATUS.CORE_RESET is %b, expected %0d", read_data[0], core_reset));
    if (loading >= 0 && read_data[1] !== 1'(loading))
      fail($sformatf("STATUS.LOADING is %b, expected %0d", read_data[1], loading));
  endtask

  // ENABLED for a read that starts at read_ps: 1 or 0, or -1 where a change
  // of the core's copy may meet the synchronizer's first edge. A change
  // reaches the read that starts at the third apb_pclk edge after it, and a
  // core reset clears the copy at the third edge that samples rst_n low
  function automatic int enabled_expected(input longint read_ps);
    longint sample_ps;
    int change_index;
    int reset_index;
    longint low;
    longint high;
    logic value;
    logic level;

    sample_ps = read_ps - 2 * apb_period_ps;
    change_index = 0;
    reset_index = 0;
    level = 1'b0;
    forever begin
      if (reset_index < core_resets.size() && (change_index >= changes.size()
          || core_resets[reset_index].asserted + 2 <= changes[change_index].low)) begin
        low = core_resets[reset_index].asserted + 2;
        high = low;
        value = 1'b0;
        reset_index++;
      end else if (change_index < changes.size()) begin
        low = changes[change_index].low;
        high = changes[change_index].high;
        value = (changes[change_index].value & CTRL_ENABLE) != 0;
        change_index++;
      end else begin
        break;
      end
      if (edge_ps(low) > sample_ps)
        break;
      if (edge_ps(high) < sample_ps)
        level = value;
      else if (value != level)
        return -1;
    end
    return int'(level);
  endfunction

  function automatic logic enabled_settled(input longint read_ps);
    longint last;

    last = 0;
    foreach (changes[index]) begin
      if (changes[index].high > last)
        last = changes[index].high;
    end
    foreach (core_resets[index]) begin
      if (core_resets[index].asserted + 2 > last)
        last = core_resets[index].asserted + 2;
    end
    return edge_ps(last) < read_ps - 2 * apb_period_ps;
  endfunction

  task automatic begin_watch();
    watch_count++;
    watch_open = watch_count;
  endtask

  // STATUS read in turn until ENABLED must show every change so far, for at
  // least the given number of edges
  task automatic watch_enabled(input int edges = 0);
    longint start;
    int reads;

    start = edge_count;
    if (watch_open == 0)
      begin_watch();
    reads = 0;
    do begin
      check_status(1'b0);
      reads++;
    end while (!enabled_settled(status_reads[status_reads.size() - 1].setup_ps) && reads < 12);
    if (reads >= 12)
      fail("bench: ENABLED is not settled after twelve STATUS reads");
    watch_open = 0;
    wait_until_edge(start + edges);
  endtask

  // every read against the changes as the cascade narrowed them, and each
  // watch from a read of the old value to one of the new
  function automatic void check_enabled_reads();
    int expected;
    int judged;
    int first_expected [int];
    int last_expected [int];
    int watch;

    judged = 0;
    foreach (status_reads[index]) begin
      expected = enabled_expected(status_reads[index].setup_ps);
      if (trace)
        $display("trace: STATUS read at %0d ps shows ENABLED %b, expected %0d, watch %0d",
                 status_reads[index].setup_ps, status_reads[index].enabled, expected, status_reads[index].watch);
      if (expected >= 0) begin
        judged++;
        if (status_reads[index].enabled !== 1'(expected))
          fail($sformatf("STATUS.ENABLED in the read that starts at %0d ps is %b, expected %0d",
                         status_reads[index].setup_ps, status_reads[index].enabled, expected));
      end
      watch = status_reads[index].watch;
      if (watch > 0) begin
        if (!first_expected.exists(watch))
          first_expected[watch] = expected;
        last_expected[watch] = expected;
      end
    end
    for (watch = 1; watch <= watch_count; watch++) begin
      if (!first_expected.exists(watch) || first_expected[watch] < 0 || last_expected[watch] < 0
          || first_expected[watch] == last_expected[watch])
        fail($sformatf("bench: watch %0d of STATUS.ENABLED does not span a change of the copy", watch));
    end
    $display("ENABLED judged in %0d of %0d STATUS reads", judged, status_reads.size());
  endfunction

  // resets

  task automatic assert_core_reset();
    rst_request = 1'b0;
    wait (rst_n === 1'b0);
  endtask

  task automatic release_core_reset();
    rst_request = 1'b1;
    wait (rst_n === 1'b1);
  endtask

  // the block starts in reset, and the APB domain leaves it first
  task automatic bring_up(input logic [31:0] ctrl_value, input logic second_bank, input weight_style_t style,
                          input logic reset_values = 1'b0);
    wait_apb(6);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    wait_apb(4);
    expect_read(ADDR_ID, ID_VALUE, 1'b0);
    check_status();
    if (reset_values) begin
      expect_read(ADDR_CTRL, 32'h0, 1'b0);
      check_error_flags();
    end

    // beats are offered from before the release, so the first is taken at edge 3
    wait_until_edge(judge_from + 8);
    if (style == WEIGHTS_SPECIAL) begin
      push_image(1'b0, 1'b1);
      if (second_bank)
        push_image(1'b1, 1'b0);
    end else begin
      push_load(1'b0, 1'b1, 0, style);
      if (second_bank)
        push_load(1'b1, 1'b0, 0, style);
    end
    wait_until_edge(159);
    release_core_reset();
    wait_edges(20);
    write_ctrl(ctrl_value);
    wait_apb(4);
    check_status();
  endtask

  task automatic traffic_defaults();
    gen_on = 1'b1;
    gen_density = 90;
    gen_empty = 5;
    gen_casc = 50;
    gen_casc_mismatch = 0;
    gen_first = 25;
    gen_zero = 10;
    gen_special = 0;
    gen_nan_scale = 0;
    gen_wide_scale = 3;
    gen_casc_special = 0;
    gen_realistic = 1'b0;
    gen_bank_policy = BANK_RANDOM;
  endtask

  // drain the pipeline, then read what must be settled
  task automatic finish_traffic();
    gen_on = 1'b0;
    wait_directed_done();
    wait_edges(RESULT_DELAY + 8);
    wait_apb(4);
    check_error_flags();
    expect_read(ADDR_CTRL, apb_ctrl, 1'b0);
  endtask

  // tests

  task automatic test_formats();
    logic [1:0] format;

    bring_up(CTRL_ENABLE | CTRL_CASC_EN, 1'b1, WEIGHTS_SAFE);
    traffic_defaults();
    gen_format = FORMAT_E4M3;
    wait_bank_ready(1'b0);
    for (int step = 0; step < 4; step++) begin
      format = 2'(step);
      if (step > 0)
        write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | {26'h0, format, 4'h0});
      gen_first = step == 2 ? 60 : 25;
      wait_edges(200);
    end
    finish_traffic();
    check_status();
  endtask

  task automatic load_cases();
    case_count = 0;
    while (case_count < 128 && case_words[case_count][203:200] != 4'hF)
      case_count++;
    if (case_count == 0 || case_count >= 128)
      fail($sformatf("the case list has %0d cases and no end", case_count));
    if (case_count > CLEAN_VECTOR * SLICES)
      fail($sformatf("bench: %0d cases reach the vectors of the sweeps", case_count));
    for (int index = 0; index < case_count; index++) begin
      if (model_vector(case_words[index][201:200], case_words[index][199:120], case_words[index][119:40],
                       case_words[index][39:32]) !== case_words[index][31:0])
        fail($sformatf("the model disagrees with case %0d", index));
    end
  endtask

  // case c sits in slice c mod 16, vector (c / 16) mod D, bank c / (16 D)
  function automatic void case_image(input logic bank);
    int index;

    fill_image(bank, WEIGHTS_SPECIAL);
    for (int beat = 0; beat < LOAD_BEATS; beat++) begin
      index = int'(bank) * SLICES * WEIGHT_DEPTH + (beat % SLICE_BEATS) / PAIRS * SLICES + beat / SLICE_BEATS;
      if (index < case_count)
        load_image[bank][beat] = case_words[index][40 + 16*(beat % PAIRS) +: 16];
    end
  endfunction

  // the sweeps' vectors of every slice
  function automatic void sweep_image();
    logic [79:0] weights;
    logic bank;
    int vector;

    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane <= LANES; lane++) begin
        for (int pair = 0; pair < PAIRS; pair++)
          weights[16*pair +: 16] = weight_pair_value(WEIGHTS_SAFE);
        if (lane == LANES) begin
          bank = 1'b0;
          vector = CLEAN_VECTOR;
          weights[23:0] = {SWEEP_SMALL, SWEEP_WEIGHT, SWEEP_WEIGHT};
        end else begin
          bank = special_bank(lane);
          vector = special_vector(lane);
          weights[8*lane +: 8] = {random_word() % 2 == 0, 7'h7F};
        end
        for (int pair = 0; pair < PAIRS; pair++)
          load_image[bank][beat_index(slice, vector, pair)] = weights[16*pair +: 16];
      end
    end
  endfunction

  task automatic test_special();
    logic [1:0] format;

    $readmemh("tests/cases/arith_cases.hex", case_words);
    load_cases();
    case_image(1'b0);
    case_image(1'b1);
    sweep_image();
    bring_up(CTRL_ENABLE | CTRL_CASC_EN, 1'b1, WEIGHTS_SPECIAL);
    traffic_defaults();
    gen_format = FORMAT_E4M3;
    wait_bank_ready(1'b1);

    for (int step = 0; step < 4; step++) begin
      format = 2'(step);
      gen_on = 1'b0;
      write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | {26'h0, format, 4'h0});
      wait_change_settled();
      for (int index = 0; index < case_count; index++) begin
        if (case_words[index][201:200] == format)
          push_case(index);
      end
      wait_directed_done();

      // special elements, NaN and extreme scales, special cascade inputs
      gen_on = 1'b1;
      gen_special = 20;
      gen_nan_scale = 4;
      gen_wide_scale = 20;
      gen_casc = 60;
      gen_casc_special = 30;
      wait_edges(90);
    end
    // every lane of every slice with a special operand and with a special
    // weight, then the leading one of the sum at each position
    gen_on = 1'b0;
    wait_directed_done();
    for (int step = 0; step < 2; step++) begin
      format = 2'(step);
      write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | {26'h0, format, 4'h0});
      wait_change_settled();
      for (int index = 0; index < SLICES * LANES; index++) begin
        push_directed(DIRECTED_SPECIAL_OPERAND, index, 1'b0, 2'd0, 1'b1, 1'b0);
        push_directed(DIRECTED_SPECIAL_WEIGHT, index, 1'b0, 2'd0, 1'b1, 1'b0);
      end
      if (format == FORMAT_E5M2) begin
        for (int index = 0; index < 30; index++)
          push_directed(DIRECTED_LEAD, index, 1'b0, 2'd0, 1'b1, 1'b0);
      end
      wait_directed_done();
    end
    finish_traffic();
    if (checked_cases != case_count)
      fail($sformatf("%0d of %0d cases were checked", checked_cases, case_count));
    if (checked_specials != 4 * SLICES * LANES)
      fail($sformatf("%0d special wavefronts gave NaN, %0d expected", checked_specials, 4 * SLICES * LANES));
  endtask

  task automatic test_sparse();
    bring_up(CTRL_ENABLE | CTRL_CASC_EN | 32'h10, 1'b1, WEIGHTS_SAFE);
    traffic_defaults();
    gen_format = FORMAT_E5M2;
    gen_density = 25;
    gen_empty = 30;
    gen_casc = 40;
    gen_casc_mismatch = 30;
    gen_first = 40;
    wait_bank_ready(1'b0);
    wait_edges(250);
    gen_on = 1'b0;
    wait_edges(25);
    gen_on = 1'b1;
    gen_density = 60;
    gen_empty = 10;
    wait_edges(200);
    gen_on = 1'b0;
    wait_edges(7);
    gen_on = 1'b1;
    gen_density = 5;
    gen_empty = 0;
    gen_casc = 70;
    wait_edges(200);
    finish_traffic();
  endtask

  task automatic test_cascade();
    bring_up(CTRL_ENABLE | CTRL_CASC_EN, 1'b1, WEIGHTS_SAFE);
    traffic_defaults();
    gen_format = FORMAT_E4M3;
    gen_density = 70;
    gen_empty = 15;
    gen_casc = 90;
    wait_bank_ready(1'b0);
    wait_edges(180);
    write_ctrl(CTRL_ENABLE);
    wait_edges(180);
    write_ctrl(CTRL_ENABLE | CTRL_CASC_EN);
    wait_edges(120);
    write_ctrl(CTRL_CASC_EN);
    wait_edges(120);
    write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h30);
    wait_edges(100);

    // ENABLE and CASC_EN change in one write, so every wavefront must be
    // added to its cascade input whole or be dropped whole
    write_ctrl(32'h30);
    wait_edges(80);
    write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h30);
    wait_edges(80);
    finish_traffic();
  endtask

  task automatic readback(input logic bank);
    for (int vector = 0; vector < WEIGHT_DEPTH; vector++) begin
      push_readback(bank, vector);
      push_readback(bank, vector);
    end
    wait_directed_done();
  endtask

  task automatic test_preload();
    bring_up(CTRL_ENABLE | 32'h30, 1'b1, WEIGHTS_ANY);
    traffic_defaults();
    gen_on = 1'b0;
    wait_bank_ready(1'b0);
    readback(1'b0);
    wait_bank_ready(1'b1);
    readback(1'b1);
    wait_edges(RESULT_DELAY);
    check_error_flags();
    check_status();

    // a load abandoned after 100 beats, then restarted
    push_beat(1'b1, 1'b0, weight_pair_value(WEIGHTS_ANY));
    for (int beat = 1; beat < 100; beat++) begin
      if (chance(20))
        push_idle(1);
      push_beat(1'b0, 1'b0, weight_pair_value(WEIGHTS_ANY));
    end
    wait_beats_done();
    wait_edges(10);
    check_status();
    push_load(1'b0, 1'b1, 10, WEIGHTS_ANY);
    wait_edges(100);
    readback(1'b1);
    wait_bank_fresh(1'b0);
    readback(1'b0);
    wait_edges(RESULT_DELAY);
    check_and_clear_flags(3'b010);

    // a load into bank 1 that names bank 0 on three beats
    for (int beat = 0; beat < LOAD_BEATS; beat++)
      push_beat(beat == 0, beat >= 150 && beat < 153 ? 1'b0 : 1'b1, weight_pair_value(WEIGHTS_ANY));
    wait_edges(100);
    readback(1'b0);
    wait_bank_fresh(1'b1);
    readback(1'b1);
    readback(1'b0);
    wait_edges(RESULT_DELAY);
    check_and_clear_flags(3'b100);
    check_status();
    finish_traffic();
  endtask

  task automatic test_bank_hazard();
    bring_up(CTRL_ENABLE | 32'h30, 1'b1, WEIGHTS_ANY);
    traffic_defaults();
    gen_format = FORMAT_INT8;
    gen_density = 100;
    gen_empty = 0;
    gen_casc = 0;
    gen_bank_policy = BANK_FIXED;
    gen_bank = 1'b0;

    // bank 0 reloaded while every wavefront reads it
    push_load(1'b0, 1'b0, 0, WEIGHTS_ANY);
    wait_bank_ready(1'b1);
    wait_beats_done();

    // bank 1 reloaded with gaps while every wavefront reads it
    push_load(1'b1, 1'b1, 30, WEIGHTS_ANY);
    gen_bank = 1'b1;
    wait_beats_done();
    wait_edges(40);

    // both banks read while bank 0 is reloaded
    gen_bank_policy = BANK_RANDOM;
    push_load(1'b0, 1'b1, 0, WEIGHTS_ANY);
    wait_edges(200);
    finish_traffic();
  endtask

  task automatic hazard_sequence(input int sequence_number);
    case (sequence_number)
      0: begin
        push_tagged(2'd0, 1'b1, 1'b0);
        push_tagged(2'd0, 1'b0, 1'b0);
      end
      1: begin
        push_tagged(2'd1, 1'b1, 1'b0);
        push_empty(1);
        push_tagged(2'd1, 1'b0, 1'b1);
      end
      2: begin
        push_tagged(2'd2, 1'b1, 1'b0);
        push_empty(2);
        push_tagged(2'd2, 1'b0, 1'b0);
      end
      3: begin
        // every tag in turn, then each again four cycles later
        push_tagged(2'd3, 1'b1, 1'b0);
        push_tagged(2'd0, 1'b1, 1'b0);
        push_tagged(2'd1, 1'b1, 1'b1);
        push_tagged(2'd2, 1'b1, 1'b0);
        push_tagged(2'd3, 1'b0, 1'b0);
        push_tagged(2'd0, 1'b0, 1'b0);
        push_tagged(2'd1, 1'b0, 1'b0);
        push_tagged(2'd2, 1'b0, 1'b1);
      end
      4: begin
        // dropped sums do not restart the four cycles
        push_tagged(2'd0, 1'b1, 1'b0);
        push_empty(1);
        push_tagged(2'd0, 1'b0, 1'b0);
        push_empty(1);
        push_tagged(2'd0, 1'b0, 1'b0);
        push_tagged(2'd0, 1'b0, 1'b1);
        push_empty(2);
        push_tagged(2'd0, 1'b0, 1'b0);
      end
      default: begin
        push_tagged(2'd1, 1'b0, 1'b0);
        push_tagged(2'd1, 1'b0, 1'b0);
        push_tagged(2'd1, 1'b1, 1'b0);
        push_tagged(2'd1, 1'b0, 1'b0);
        push_tagged(2'd1, 1'b0, 1'b0);
        push_tagged(2'd2, 1'b1, 1'b0);
        push_tagged(2'd1, 1'b0, 1'b0);
      end
    endcase
    wait_directed_done();
    wait_edges(RESULT_DELAY + 8);
    wait_apb(4);
  endtask

  task automatic test_acc_hazard();
    bring_up(CTRL_ENABLE | CTRL_CASC_EN, 1'b0, WEIGHTS_SAFE);
    traffic_defaults();
    gen_on = 1'b0;
    wait_bank_ready(1'b0);
    for (int sequence_number = 0; sequence_number < 6; sequence_number++) begin
      hazard_sequence(sequence_number);
      if (sequence_number == 3)
        check_error_flags();
      else
        check_and_clear_flags(3'b001);
    end
    finish_traffic();
  endtask

  task automatic test_apb();
    bring_up(CTRL_ENABLE | CTRL_CASC_EN, 1'b1, WEIGHTS_SAFE, 1'b1);

    // address map
    expect_read(12'h00D, ID_VALUE, 1'b0);
    expect_read(12'h00E, ID_VALUE, 1'b0);
    expect_read(12'h00A, 32'h0, 1'b0);
    write_ctrl(32'hFFFF_FFFF, 12'h003);
    expect_read(ADDR_CTRL, 32'h33, 1'b0);
    expect_read(12'h010, 32'h0, 1'b1);
    expect_read(12'h01C, 32'h0, 1'b1);
    expect_read(12'h100, 32'h0, 1'b1);
    expect_read(12'h810, 32'h0, 1'b1);
    expect_read(12'hFFF, 32'h0, 1'b1);
    expect_write(12'h010, 32'h0, 1'b1);
    expect_write(12'h800, 32'h0, 1'b1);
    expect_write(12'hFFC, 32'h0, 1'b1);
    expect_read(ADDR_CTRL, 32'h33, 1'b0);
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    check_status(1'b0);
    expect_write(ADDR_STATUS, 32'h0, 1'b0);
    check_status(1'b0);
    expect_read(ADDR_CTRL, 32'h33, 1'b0);
    expect_write(ADDR_ID, 32'h0, 1'b0);
    expect_read(ADDR_ID, ID_VALUE, 1'b0);
    expect_write(ADDR_ERROR, 32'h0, 1'b0);
    check_status(1'b0);
    check_error_flags();

    // format and enable changes in flight
    traffic_defaults();
    gen_density = 100;
    gen_empty = 0;
    wait_bank_ready(1'b0);
    write_ctrl(CTRL_ENABLE | CTRL_CASC_EN);
    wait_edges(60);
    write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h10);
    wait_edges(60);
    write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h20);
    wait_edges(60);
    write_ctrl(CTRL_CASC_EN | 32'h20);
    watch_enabled(60);
    write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h30);
    watch_enabled(60);
    write_ctrl(CTRL_ENABLE | 32'h00);
    wait_edges(60);

    // each error flag once
    gen_on = 1'b0;
    wait_beats_done();
    wait_edges(4);
    push_tagged(2'd3, 1'b1, 1'b0);
    push_tagged(2'd3, 1'b0, 1'b0);
    for (int beat = 0; beat < 30; beat++)
      push_beat(beat == 0, 1'b1, weight_pair_value(WEIGHTS_SAFE));
    for (int beat = 0; beat < 10; beat++)
      push_beat(beat == 0, 1'b1, weight_pair_value(WEIGHTS_SAFE));
    push_beat(1'b0, 1'b0, weight_pair_value(WEIGHTS_SAFE));
    wait_directed_done();
    wait_beats_done();
    wait_edges(RESULT_DELAY + 8);
    wait_apb(4);
    check_error_flags();
    clear_flags(3'b010);
    wait_apb(10);
    check_error_flags();
    clear_flags(3'b101);
    wait_apb(10);
    check_error_flags();
    finish_traffic();
    check_status();
  endtask

  task automatic test_core_reset();
    longint asserted;

    bring_up(CTRL_ENABLE | CTRL_CASC_EN, 1'b1, WEIGHTS_SAFE);
    traffic_defaults();
    gen_format = FORMAT_E4M3;
    gen_density = 100;
    gen_empty = 0;
    gen_casc = 60;
    gen_bank_policy = BANK_FIXED;
    gen_bank = 1'b0;
    wait_bank_ready(1'b0);
    wait_beats_done();

    // a load into bank 1 that names bank 0 on one beat, whose flag the reset must clear
    for (int beat = 0; beat < LOAD_BEATS; beat++)
      push_beat(beat == 0, beat == 40 ? 1'b0 : 1'b1, weight_pair_value(WEIGHTS_SAFE));
    push_load(1'b1, 1'b0, 0, WEIGHTS_SAFE);
    wait_edges(50);
    wait_apb(4);
    check_error_flags();

    // reset in mid-traffic and mid-load, with CTRL written during it
    begin_watch();
    check_status(1'b0);
    assert_core_reset();
    asserted = edge_count;
    wait_edges(10);
    write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h30);
    wait_until_edge(asserted + 95);
    check_status();
    watch_open = 0;
    check_error_flags();
    wait_until_edge(asserted + 150);
    release_core_reset();

    // operands and beats offered in every cycle show the first accepted edges
    watch_enabled(300);
    gen_bank_policy = BANK_RANDOM;
    wait_beats_done();
    wait_edges(100);
    finish_traffic();
    check_status();
  endtask

  task automatic test_apb_reset();
    logic [31:0] read_data;
    logic slave_error;
    logic ready;
    longint asserted_ps;
    longint release_ps;
    change_t change;

    bring_up(CTRL_ENABLE | CTRL_CASC_EN | 32'h30, 1'b1, WEIGHTS_ANY);
    traffic_defaults();
    gen_format = FORMAT_INT8;
    gen_density = 80;
    gen_bank_policy = BANK_FIXED;
    gen_bank = 1'b0;
    wait_bank_ready(1'b0);
    wait_beats_done();

    // a collision whose flag must survive the APB reset
    gen_on = 1'b0;
    wait_edges(4);
    push_tagged(2'd2, 1'b1, 1'b0);
    push_tagged(2'd2, 1'b0, 1'b0);
    wait_directed_done();
    gen_on = 1'b1;
    push_load(1'b1, 1'b1, 30, WEIGHTS_ANY);
    wait_edges(RESULT_DELAY + 8);
    wait_apb(4);
    check_error_flags();

    // an APB reset alone, for five periods. The core's copy returns to the
    // reset value within five periods of each clock after edge 0, which comes
    // 5.5 periods after the reset is applied
    wait_until_edge(change_settled + 8);
    begin_watch();
    check_status(1'b0);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    asserted_ps = now_ps();
    change.value = 32'h0;
    change.low = edge_at_or_after(asserted_ps);
    change.high = edge_at_or_before(asserted_ps + 11 * apb_period_ps - apb_period_ps / 2 + 5 * clk_period_ps);
    changes.push_back(change);
    change_settled = change.high;
    repeat (4)
      @(negedge apb_pclk);
    #(real'(apb_period_ps / 4) / 1000.0);
    if (apb_pready !== 1'b0)
      fail("apb_pready is high during the APB reset");
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_ctrl = 32'h0;

    // edge 0 is the next rising edge, and the access phase sampled at edge 2 must wait
    #(real'(apb_period_ps / 4) / 1000.0);
    if (apb_pready !== 1'b0)
      fail("apb_pready is high at edge 0 after the APB reset");
    @(posedge apb_pclk);
    release_ps = now_ps();
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_CTRL;
    #(real'(apb_period_ps / 4) / 1000.0);
    if (apb_pready !== 1'b0)
      fail("apb_pready is high at edge 1 after the APB reset");
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    #(real'(apb_period_ps / 4) / 1000.0);
    if (apb_pready !== 1'b0)
      fail("an access completes at edge 2 after the APB reset");
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    #(real'(apb_period_ps / 4) / 1000.0);
    ready = apb_pready;
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(posedge apb_pclk);
    if (ready !== 1'b1)
      fail("the access phase sampled at edge 3 after the APB reset does not complete");
    if (read_data !== 32'h0 || slave_error !== 1'b0)
      fail($sformatf("CTRL after the APB reset reads %08h error %b", read_data, slave_error));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    watch_enabled();

    // no operands are taken now
    if (release_ps != asserted_ps + 6 * apb_period_ps - apb_period_ps / 2)
      fail($sformatf("bench: the APB reset is applied %0d ps before edge 0", release_ps - asserted_ps));
    wait_edges(100);
    check_error_flags();
    check_status();

    // enabled again: the entries kept their values
    gen_first = 5;
    write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h30);
    wait_edges(150);
    check_and_clear_flags(3'b001);
    finish_traffic();
  endtask

  // every slice is valid in every cycle. Bank b serves 80 D wavefronts from
  // s_m, and the load of its successor starts at s_m + 20, inside the reload
  // window from s_m - 17 to s_m + 44
  task automatic test_workload();
    longint start;

    bring_up(CTRL_ENABLE | CTRL_CASC_EN, 1'b1, WEIGHTS_REALISTIC);
    traffic_defaults();
    gen_format = FORMAT_E4M3;
    gen_realistic = 1'b1;
    gen_density = 100;
    gen_empty = 0;
    gen_casc = 100;
    gen_first = 20;
    gen_zero = 5;
    gen_wide_scale = 0;
    for (int load = 2; load < 6; load++)
      push_load(1'(load % 2), 1'b0, 0, WEIGHTS_REALISTIC);

    start = load_start + LOAD_BEATS - 20;
    gen_schedule_start = start;
    gen_bank_policy = BANK_SCHEDULE;
    window_first = start;
    window_last = start + 4 * LOAD_BEATS - 1;
    wait_until_edge(window_last + 1);
    finish_traffic();

    if (window_vectors == 0 || 10 * window_vectors % (window_last - window_first + 1) != 0)
      fail($sformatf("%0d slice vectors checked in the window", window_vectors));
    $display("FIGURE macs_per_cycle %0d", 10 * window_vectors / (window_last - window_first + 1));
    if (10 * window_vectors / (window_last - window_first + 1) != 10 * SLICES)
      fail("the workload does not reach 160 MAC per cycle");
  endtask

  task automatic test_disable();
    bring_up(CTRL_ENABLE | CTRL_CASC_EN | 32'h20, 1'b1, WEIGHTS_SAFE);
    traffic_defaults();
    gen_format = FORMAT_E2M1;
    gen_density = 95;
    gen_empty = 0;
    gen_bank_policy = BANK_FIXED;
    gen_bank = 1'b0;
    wait_bank_ready(1'b0);
    wait_edges(40);
    write_ctrl(CTRL_CASC_EN | 32'h20);
    wait_edges(60);
    write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h20);
    wait_edges(60);
    write_ctrl(32'h20);
    wait_edges(60);
    write_ctrl(CTRL_ENABLE | CTRL_CASC_EN | 32'h30);
    wait_edges(80);

    // a core reset, and a second one from the first cycle after it
    push_load(1'b1, 1'b1, 0, WEIGHTS_SAFE);
    assert_core_reset();
    wait_edges(130);
    release_core_reset();
    assert_core_reset();
    wait_edges(130);
    release_core_reset();
    wait_edges(100);
    push_load(1'b1, 1'b1, 0, WEIGHTS_SAFE);
    wait_bank_fresh(1'b1);
    gen_bank_policy = BANK_RANDOM;
    wait_edges(80);
    finish_traffic();
  endtask

  // run

  task automatic initialize();
    string period_text;
    real period_ns;

    failures = 0;
    checked_sums = 0;
    checked_results = 0;
    checked_reads = 0;
    checked_cases = 0;
    checked_specials = 0;
    edge_count = 0;
    judge_from = 128;
    watchdog_edges = 8000;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    period_ns = 0.0;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    if (WEIGHT_DEPTH != DEPTH)
      fail($sformatf("the block holds %0d weight vectors a bank, not %0d", WEIGHT_DEPTH, DEPTH));
    if (period_ns <= 0.0) begin
      fail("no +period_ns given");
      period_ns = 1.111;
    end
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_low_ps = clk_period_ps - clk_period_ps / 2;
    clk_first_ps = clk_low_ps;
    apb_period_ps = 10037;
    apb_first_ps = 3142 + (seed * 1913) % 6000;

    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(test_name.len());
    for (int index = 0; index < test_name.len(); index++)
      random_state = random_state ^ (64'(test_name[index]) << (8 * (index % 7)));
    void'(random_word());

    for (int slot = 0; slot < RING; slot++) begin
      wave_ring[slot] = '0;
      wave_number[slot] = -1;
      wave_case[slot] = -1;
      wave_special[slot] = 1'b0;
      wave_weight[slot] = '0;
      wave_known[slot] = '0;
      wave_load[slot] = -1;
      wave_mixed[slot] = 1'b0;
      result_ring[slot] = '0;
    end
    directed.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int vector = 0; vector < WEIGHT_DEPTH; vector++) begin
          for (int pair = 0; pair < PAIRS; pair++) begin
            weight_pair[slice][bank][vector][pair] = '0;
            weight_known[slice][bank][vector][pair] = 1'b0;
            weight_load[slice][bank][vector][pair] = 0;
          end
        end
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int beat = 0; beat < LOAD_BEATS; beat++)
        load_image[bank][beat] = '0;
    end
    for (int index = 0; index < 128; index++)
      case_words[index] = '1;
    case_count = 0;
    write_queue.delete();
    beat_queue.delete();
    beat_offered = 1'b0;
    ready_seen = 1'b0;
    load_beat = 0;
    load_bank = 1'b0;
    load_ready = 0;
    load_start = 0;
    load_count = 0;
    for (int bank = 0; bank < 2; bank++) begin
      bank_loaded[bank] = 1'b0;
      bank_ready[bank] = 0;
      bank_fresh[bank] = 0;
    end
    for (int tag = 0; tag < 4; tag++) begin
      last_tag_wave[tag] = -100;
      acc_entry[tag] = 32'h0;
      acc_last[tag] = -100;
    end

    gen_on = 1'b0;
    gen_format = FORMAT_E4M3;
    gen_density = 0;
    gen_empty = 0;
    gen_casc = 0;
    gen_casc_mismatch = 0;
    gen_first = 0;
    gen_zero = 0;
    gen_special = 0;
    gen_nan_scale = 0;
    gen_wide_scale = 0;
    gen_casc_special = 0;
    gen_realistic = 1'b0;
    gen_bank_policy = BANK_RANDOM;
    gen_bank = 1'b0;
    gen_schedule_start = 0;
    window_first = 1;
    window_last = 0;
    window_vectors = 0;

    // the block starts in reset, and what it shows before judge_from is not read
    core_resets.delete();
    core_resets.push_back('{asserted: 1, released: NEVER, cut_low: 0, cut_high: 0, held: 32'h0});
    changes.delete();
    change_settled = 0;
    apb_ctrl = 32'h0;
    flag_records.delete();
    flag_records.push_back('{flags: 3'b111, set: 1'b0, low_ps: 0, high_ps: clk_first_ps + 24 * clk_period_ps});
    reset_levels.delete();
    reset_levels.push_back('{time_ps: 0, level: 1'b1});
    loading_levels.delete();
    loading_levels.push_back('{time_ps: 0, level: 1'b0});
    status_reads.delete();
    watch_count = 0;
    watch_open = 0;

    rst_request = 1'b0;
    rst_n = 1'b0;
    op_valid = '0;
    op_data = '0;
    op_scale = '0;
    op_wsel = '0;
    op_bank = '0;
    op_tag = '0;
    op_first = '0;
    pl_valid = 1'b0;
    pl_first = 1'b0;
    pl_data = '0;
    pl_bank = 1'b0;
    casc_in_valid = 1'b0;
    casc_in_first = 1'b0;
    casc_in_tag = '0;
    casc_in_data = '0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  initial begin
    initialize();
    fork
      run_clk();
      run_apb_clk();
      run_watchdog();
    join_none

    case (test_name)
      "formats": test_formats();
      "special": test_special();
      "sparse": test_sparse();
      "cascade": test_cascade();
      "preload": test_preload();
      "bank_hazard": test_bank_hazard();
      "acc_hazard": test_acc_hazard();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "workload": test_workload();
      "disable": test_disable();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    check_enabled_reads();

    if (trace) begin
      foreach (changes[index])
        $display("trace: CTRL %02h reached the core between edges %0d and %0d", changes[index].value,
                 changes[index].low, changes[index].high);
    end
    if (checked_sums < 20 || checked_results < 10)
      fail($sformatf("only %0d sums and %0d results were checked", checked_sums, checked_results));
    $display("checked %0d sums, %0d results and %0d register accesses in %0d cycles", checked_sums,
             checked_results, checked_reads, edge_count);
    $display("FIGURE cycles %0d", edge_count);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
      $error("the run failed");
    end
    $finish;
  end

endmodule
