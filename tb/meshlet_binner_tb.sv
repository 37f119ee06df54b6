`timescale 1ns/1ps

module meshlet_binner_tb;

  import mlb_pkg::*;

  // case capacity
  localparam int RECORD_DEPTH = 16384;
  localparam int PAYLOAD_DEPTH = 65536;
  localparam int SURVIVOR_DEPTH = 16384;
  localparam int REPLAY_DEPTH = 65536;

  // reset and pipeline timing
  localparam int RESET_LOW_CYCLES = 3;
  localparam int RELEASE_EDGES = 4;
  localparam int DECISION_EDGES = 22;
  localparam int ISSUE_EDGES = 10;

  // run limits
  localparam int DRAIN_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 100000;

  // clear run
  localparam logic [7:0] CLEAR_TYPE = 8'h07;
  localparam int ALIGN_DEPTH = 64;
  localparam int ALIGN_PAIR = 1;
  localparam int ALIGN_REPLAY_START = 2;

  typedef enum int {
    TRIGGER_RECORD,
    TRIGGER_PAYLOAD,
    TRIGGER_SURVIVOR,
    TRIGGER_REPLAY,
    TRIGGER_ALL,
    TRIGGER_IDLE
  } trigger_t;

  typedef enum int {
    SLOT_FREE,
    SLOT_WAITING,
    SLOT_COMPLETE
  } slot_state_t;

  logic clk;
  logic rst_n;
  logic record_valid;
  logic [255:0] record_data;
  logic record_ready;
  logic survivor_valid;
  logic [31:0] survivor_data;
  logic survivor_ready;
  logic payload_valid;
  logic [127:0] payload_data;
  logic payload_ready;
  logic replay_valid;
  logic [95:0] replay_data;
  logic replay_ready;
  logic [3:0] error_flags;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  meshlet_binner dut (
    .clk(clk),
    .rst_n(rst_n),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_ready(record_ready),
    .survivor_valid(survivor_valid),
    .survivor_data(survivor_data),
    .survivor_ready(survivor_ready),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .payload_ready(payload_ready),
    .replay_valid(replay_valid),
    .replay_data(replay_data),
    .replay_ready(replay_ready),
    .error_flags(error_flags),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [271:0] record_words [RECORD_DEPTH];
  logic [159:0] payload_words [PAYLOAD_DEPTH];
  logic [31:0] survivor_words [SURVIVOR_DEPTH];
  logic [111:0] replay_words [REPLAY_DEPTH];
  logic [31:0] meta_words [8];
  int record_count;
  int payload_count;
  int survivor_count;
  int replay_count;
  logic [3:0] expected_flags;
  logic [3:0] unpredicted_flags;
  logic record_issues [RECORD_DEPTH];
  logic record_meshlet [RECORD_DEPTH];

  // run options
  string cases_dir;
  string case_name;
  string test_name;
  string reset_list;
  int seed;
  int survivor_stall;
  int replay_stall;
  int max_cycles;
  int power_up_traffic;
  real period_ns;

  // reset sequence
  trigger_t triggers [16];
  int trigger_total;
  bit reset_active;
  bit reset_traffic;
  int reset_cycle;
  bit trigger_armed;
  trigger_t trigger_kind;
  int trigger_target;
  int trigger_seen;
  int trigger_delay;
  bit trigger_fired;
  bit idle_request;

  // stream progress
  int cycle;
  int case_start;
  bit case_running;
  int record_next;
  int record_offer_cycle;
  int payload_next;
  int payload_offer_cycle;
  int survivors_received;
  int replay_received;
  int accept_edge [RECORD_DEPTH];
  int last_issue_edge;
  int recent_record_edge;
  int recent_payload_edge;
  int quiet_cycles;
  bit bench_failed;

  // previous cycle
  bit record_shake_last;
  bit survivor_pending;
  logic [31:0] survivor_held;
  bit replay_pending;
  logic [95:0] replay_held;

  // back-pressure generators
  logic [31:0] random_state;
  logic [31:0] survivor_random;
  logic [31:0] replay_random;
  int survivor_hold;
  int replay_hold;

  // record interval
  int previous_record_edge;
  bit previous_was_meshlet;
  bit payload_dropped;
  longint interval_sum;
  int interval_count;

  // Records taken while 31 slots are in use must still come every ten cycles,
  // because admission no longer reserves a slot for each record in flight.
  bit last_slot_thirty;
  int near_full_count;
  int near_full_max;

  // cull latency
  int match_next;
  int previous_survivor_edge;
  int arriving_accept;
  bit batch_full_seen;
  int batch_full_accept;
  int batch_full_leave;
  int latency_min;
  int latency_max;
  int latency_count;
  int latency_skipped;
  int arriving_record;

  // replay pairs
  bit segment_open;
  bit segment_break;
  int segment_first_cycle;
  int segment_first_pair;
  int segment_last_cycle;
  int segment_last_pair;
  real pair_cycles_max;
  int segment_count;

  // clear run: flags predicted after every edge
  bit clear_run;
  logic [3:0] flags_predicted;
  logic [3:0] flags_raised [4];
  logic [3:0] flags_cleared [4];
  int flags_checked;
  int clear_count;
  int clear_edge;

  // clear run: payload decode for flags 2 and 3
  slot_state_t slot_state [32];
  int slot_triangles [32];
  int slot_vertices [32];
  int decode_slot;
  int triangle_beats_left;
  int vertex_beats_left;
  int next_triangle;

  // clear run: replays seen on payload_ready
  bit payload_ready_last;
  bit replay_running;
  int replay_wait;

  // clear run: items timed against each other from align.mem
  logic [47:0] align_words [ALIGN_DEPTH];
  int align_count;
  int align_next;
  bit align_scheduled;
  int align_record_cycle;
  int align_payload_cycle;
  int align_record_edge;
  int align_payload_edge;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // ready with random gaps and occasional long holds
  function automatic logic stall_ready(inout logic [31:0] state, inout int hold, input int percent);
    logic [31:0] value;
    if (percent == 0)
      return 1'b1;
    if (hold > 0) begin
      hold--;
      return 1'b0;
    end
    value = next_random(state);
    if (value[31:23] == 9'd0) begin
      hold = 32 + int'(value[8:0]);
      return 1'b0;
    end
    return int'(value[15:0] % 100) >= percent;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = next_random(random_state);
    return word;
  endfunction

  function automatic string trigger_name(input trigger_t kind);
    case (kind)
      TRIGGER_RECORD: return "in record traffic";
      TRIGGER_PAYLOAD: return "in payload traffic";
      TRIGGER_SURVIVOR: return "in survivor traffic";
      TRIGGER_REPLAY: return "in replay traffic";
      TRIGGER_ALL: return "with traffic on every stream";
      default: return "with the streams idle";
    endcase
  endfunction

  task automatic fail(input string reason);
    if (!bench_failed)
      $display("BENCH FAIL %s (case %s, cycle %0d)", reason, case_name, cycle);
    bench_failed = 1;
    $finish;
  endtask

  // case loading
  task automatic load_case();
    string path;
    logic [7:0] kind;
    logic [8:0] size;

    path = {cases_dir, "/", case_name, "/"};
    for (int i = 0; i < 8; i++)
      meta_words[i] = '0;
    $readmemh({path, "meta.mem"}, meta_words);
    record_count = int'(meta_words[0]);
    payload_count = int'(meta_words[1]);
    survivor_count = int'(meta_words[2]);
    replay_count = int'(meta_words[3]);
    expected_flags = meta_words[4][3:0];
    unpredicted_flags = meta_words[4][7:4];
    if (record_count > RECORD_DEPTH || payload_count > PAYLOAD_DEPTH || survivor_count > SURVIVOR_DEPTH
        || replay_count > REPLAY_DEPTH)
      fail("case larger than the bench arrays");
    if (record_count == 0)
      fail("case has no records");
    if (record_count > 0)
      $readmemh({path, "records.mem"}, record_words, 0, record_count - 1);
    if (payload_count > 0)
      $readmemh({path, "payload.mem"}, payload_words, 0, payload_count - 1);
    if (survivor_count > 0)
      $readmemh({path, "survivors.mem"}, survivor_words, 0, survivor_count - 1);
    if (replay_count > 0)
      $readmemh({path, "replay.mem"}, replay_words, 0, replay_count - 1);
    if (clear_run) begin
      align_count = int'(meta_words[6]);
      if (align_count == 0 || align_count > ALIGN_DEPTH)
        fail($sformatf("clear run needs 1 to %0d aligned items, case has %0d", ALIGN_DEPTH, align_count));
      $readmemh({path, "align.mem"}, align_words, 0, align_count - 1);
    end

    // items that take an issue window
    for (int i = 0; i < record_count; i++) begin
      kind = record_words[i][255:248];
      size = record_words[i][8:0];
      record_meshlet[i] = kind == PKT_MESHLET;
      record_issues[i] = kind == PKT_MESHLET || kind == PKT_FLUSH
                         || (kind == PKT_BIN_SIZE && size >= 9'd64 && size <= 9'd256);
    end
  endtask

  // fresh pass from the first cycle with rst_n high
  task automatic start_case();
    case_running = 1;
    case_start = cycle;
    record_next = 0;

    // first record offered at once, whatever its gap
    record_offer_cycle = cycle;
    payload_next = 0;
    payload_offer_cycle = payload_count > 0 ? cycle + int'(payload_words[0][143:128]) : cycle;
    survivors_received = 0;
    replay_received = 0;
    last_issue_edge = -1000000;
    recent_record_edge = -1000000;
    recent_payload_edge = -1000000;
    previous_record_edge = -1000000;
    previous_was_meshlet = 0;
    payload_dropped = 0;
    match_next = 0;
    previous_survivor_edge = -1000000;
    arriving_accept = -1000000;
    batch_full_seen = 0;
    segment_open = 0;
    segment_break = 0;
    survivor_pending = 0;
    replay_pending = 0;
    trigger_seen = 0;
    clear_start();
  endtask

  task automatic close_segment();
    real ratio;
    if (segment_open && segment_last_pair > segment_first_pair) begin
      ratio = real'(segment_last_cycle - segment_first_cycle) / real'(segment_last_pair - segment_first_pair);
      if (segment_count == 0 || ratio > pair_cycles_max)
        pair_cycles_max = ratio;
      segment_count++;
    end
    segment_open = 0;
  endtask

  // first cycle of a survivor beat
  task automatic survivor_arrives();
    logic [23:0] id;
    int found;
    int decision_edge;
    int latency;
    bit ambiguous;
    bit overflow;
    bit queued;

    id = survivor_data[23:0];
    found = -1;
    arriving_record = -1;
    for (int j = match_next; j < record_next; j++)
      if (found < 0 && record_meshlet[j] && record_words[j][183:160] == id)
        found = j;
    if (found < 0)
      return;
    match_next = found + 1;
    arriving_record = found;

    // a record with the same ID accepted later could also be the source
    ambiguous = 0;
    for (int j = found + 1; j < record_next; j++)
      if (record_meshlet[j] && record_words[j][183:160] == id)
        ambiguous = 1;

    // latency is taken only for beats that leave on their own path: a record accepted before the
    // slot 31 beat of the batch ahead left is held in the overflow entries until the replay ends,
    // and a beat whose decision finds an earlier beat still unsent waits in the queue
    decision_edge = accept_edge[found] + DECISION_EDGES;
    overflow = batch_full_seen && accept_edge[found] > batch_full_accept && accept_edge[found] < batch_full_leave;
    queued = previous_survivor_edge > decision_edge;
    arriving_accept = accept_edge[found];

    if (ambiguous || overflow || queued) begin
      latency_skipped++;
      return;
    end
    latency = cycle - accept_edge[found] - 1;
    if (latency != DECISION_EDGES)
      fail($sformatf("survivor beat %06h first valid in cycle %0d of its record", id, latency + 1));
    if (latency_count == 0 || latency > latency_max)
      latency_max = latency;
    if (latency_count == 0 || latency < latency_min)
      latency_min = latency;
    latency_count++;
  endtask

  task automatic clear_start();
    flags_predicted = '0;
    for (int i = 0; i < 4; i++) begin
      flags_raised[i] = '0;
      flags_cleared[i] = '0;
    end
    for (int slot = 0; slot < 32; slot++)
      slot_state[slot] = SLOT_FREE;
    triangle_beats_left = 0;
    vertex_beats_left = 0;
    clear_edge = -1000000;
    payload_ready_last = 0;
    replay_running = 0;
    replay_wait = 0;
    align_next = 0;
    align_scheduled = 0;
    align_record_edge = -1;
    align_payload_edge = -1;
  endtask

  function automatic int align_kind();
    return int'(align_words[align_next][47:40]);
  endfunction

  function automatic int align_offset();
    return int'($signed(align_words[align_next][39:32]));
  endfunction

  function automatic int align_record();
    return int'(align_words[align_next][31:16]);
  endfunction

  function automatic int align_beat();
    return int'(align_words[align_next][15:0]);
  endfunction

  // flags 0 and 1 of a record taken at an edge
  task automatic record_flags(input logic [255:0] word, input int edge_number);
    logic [31:0] radius;
    int effect;

    effect = (edge_number + 1) % 4;
    radius = word[127:96];
    case (word[255:248])
      PKT_MESHLET:
        if ((radius[30:23] == 8'hff && radius[22:0] != '0) || (radius[31] && radius[30:23] != '0))
          flags_raised[effect][1] = 1'b1;
      PKT_PLANE:
        if (word[242:240] >= 3'd6)
          flags_raised[effect][0] = 1'b1;
      PKT_CAMERA, PKT_PROJECTION, PKT_FLUSH: ;
      PKT_BIN_SIZE:
        if (word[8:0] < 9'd64 || word[8:0] > 9'd256)
          flags_raised[effect][0] = 1'b1;
      CLEAR_TYPE: begin
        flags_cleared[effect] |= word[3:0];
        clear_edge = edge_number;
        clear_count++;
      end
      default:
        flags_raised[effect][0] = 1'b1;
    endcase
  endtask

  // flags 2 and 3 of a payload beat taken at an edge
  task automatic payload_flags(input logic [127:0] beat, input int edge_number);
    int effect;
    int slot;
    bit bad;

    effect = (edge_number + 1) % 4;
    bad = 0;
    if (triangle_beats_left > 0) begin
      for (int lane = 0; lane < 4; lane++)
        if (next_triangle + lane < slot_triangles[decode_slot])
          for (int corner = 0; corner < 3; corner++)
            if (int'(beat[32*lane + 8*corner +: 8]) >= slot_vertices[decode_slot])
              bad = 1;
      if (bad)
        flags_raised[effect][3] = 1'b1;
      next_triangle += 4;
      triangle_beats_left--;
    end else if (vertex_beats_left > 0) begin
      vertex_beats_left--;
      if (vertex_beats_left == 0)
        slot_state[decode_slot] = SLOT_COMPLETE;
    end else begin
      slot = int'(beat[4:0]);
      if (slot_state[slot] == SLOT_WAITING) begin
        decode_slot = slot;
        next_triangle = 0;
        triangle_beats_left = (slot_triangles[slot] + 3) / 4;
        vertex_beats_left = (slot_vertices[slot] + 3) / 4;
      end else begin
        flags_raised[effect][2] = 1'b1;
      end
    end
  endtask

  task automatic assign_slot();
    int slot;
    if (arriving_record < 0)
      fail($sformatf("survivor beat %08h matches no record", survivor_data));
    slot = int'(survivor_data[28:24]);
    slot_state[slot] = SLOT_WAITING;
    slot_triangles[slot] = int'(record_words[arriving_record][189:184]) + 1;
    slot_vertices[slot] = int'(record_words[arriving_record][195:190]) + 1;
  endtask

  // flags, replays and clear admission
  task automatic clear_sample(input bit settled);
    int index;

    index = cycle % 4;
    flags_predicted = (flags_predicted & ~flags_cleared[index]) | flags_raised[index];
    flags_cleared[index] = '0;
    flags_raised[index] = '0;
    if (error_flags !== flags_predicted)
      fail($sformatf("error_flags %0h after edge %0d, expected %0h", error_flags, cycle, flags_predicted));
    flags_checked++;
    if (!settled)
      return;

    // replay start and end
    if (!payload_ready && payload_ready_last) begin
      replay_running = 1;
      if (recent_payload_edge < cycle)
        replay_wait = cycle - recent_payload_edge;
    end
    if (payload_ready && !payload_ready_last && replay_running) begin
      replay_running = 0;
      for (int slot = 0; slot < 32; slot++)
        slot_state[slot] = SLOT_FREE;
    end
    payload_ready_last = payload_ready;
    if (record_ready && !payload_ready)
      fail("record_ready high in a cycle of a replay");

    // a clear takes no issue window
    if (cycle == clear_edge + 1 && !record_ready)
      fail($sformatf("record_ready low in the second cycle after the clear at edge %0d", clear_edge));

    // beat on the replay start edge
    if (align_next < align_count && align_kind() == ALIGN_REPLAY_START && align_payload_edge == cycle
        && payload_ready)
      fail($sformatf("payload beat %0d taken at edge %0d, which starts no replay", align_beat(), cycle));
  endtask

  // cycles of the next aligned clear and payload beat
  // the cycle in which a replay starts is not fixed, so the beat meant for that edge
  // follows the batch's last beat by as many edges as the previous replay did
  task automatic align_schedule();
    int offset;

    if (align_next >= align_count || align_scheduled)
      return;
    if (record_next != align_record() || payload_next != align_beat())
      return;
    if (align_kind() == ALIGN_PAIR) begin
      if (cycle < record_offer_cycle || cycle < payload_offer_cycle
          || survivors_received < int'(payload_words[payload_next][159:144]) || !record_ready || !payload_ready)
        return;
      offset = align_offset();
      align_record_cycle = offset < 0 ? cycle - offset : cycle;
      align_payload_cycle = offset < 0 ? cycle : cycle + offset;
    end else begin
      if (replay_wait == 0)
        fail("no replay timed before the payload beat meant for a replay start");
      align_payload_cycle = recent_payload_edge + replay_wait - 1;
      align_record_cycle = -1;
      if (align_payload_cycle < cycle)
        fail($sformatf("payload beat %0d due in cycle %0d, reached only in cycle %0d", align_beat(),
                       align_payload_cycle, cycle));
    end
    align_scheduled = 1;
  endtask

  // items behind an aligned pair in either stream wait until both are taken, so
  // that no flag of theirs meets the clear
  function automatic bit record_held();
    if (!clear_run || align_next >= align_count)
      return 0;
    if (record_next > align_record())
      return 1;
    if (record_next == align_record())
      return !align_scheduled || align_record_cycle < 0 || cycle < align_record_cycle;
    return 0;
  endfunction

  function automatic bit payload_held();
    if (!clear_run || align_next >= align_count)
      return 0;
    if (payload_next > align_beat())
      return 1;
    if (payload_next == align_beat())
      return !align_scheduled || cycle < align_payload_cycle;
    return 0;
  endfunction

  task automatic align_complete();
    if (align_next >= align_count || align_record_edge < 0 || align_payload_edge < 0)
      return;
    if (align_kind() == ALIGN_PAIR) begin
      if (align_payload_edge - align_record_edge != align_offset())
        fail($sformatf("clear at edge %0d and payload beat %0d at edge %0d, meant to be %0d edges apart",
                       align_record_edge, align_beat(), align_payload_edge, align_offset()));
      $display("clear %0h at edge %0d, payload beat %0d at edge %0d", record_words[align_record()][3:0],
               align_record_edge, align_beat(), align_payload_edge);
    end else begin
      $display("payload beat %0d at the replay start edge %0d, clear %0h offered from then and taken at edge %0d",
               align_beat(), align_payload_edge, record_words[align_record()][3:0], align_record_edge);
    end
    align_next++;
    align_scheduled = 0;
    align_record_edge = -1;
    align_payload_edge = -1;
  endtask

  // one clock cycle, sampled a quarter period after the edge
  task automatic step();
    bit record_shake;
    bit payload_shake;
    bit survivor_shake;
    bit replay_shake;
    bit settled;
    int next_edge;
    int pair;
    logic [255:0] junk;
    trigger_t kind;

    @(posedge clk);
    #(period_ns / 4.0);
    cycle++;
    next_edge = cycle + 1;
    settled = !reset_active && case_running;

    // outputs hold until taken
    if (settled && survivor_pending && (!survivor_valid || survivor_data != survivor_held))
      fail($sformatf("survivor beat %0h dropped or changed before survivor_ready", survivor_held));
    if (settled && replay_pending && (!replay_valid || replay_data != replay_held))
      fail($sformatf("replay beat %0h dropped or changed before replay_ready", replay_held));
    if (settled && record_shake_last && record_ready)
      fail("record_ready high in the cycle after a record handshake");

    if (clear_run && case_running)
      clear_sample(settled);

    // error flags cleared by reset
    if (reset_active && cycle >= reset_cycle + RESET_LOW_CYCLES && error_flags != 4'd0)
      fail($sformatf("error_flags %0h after reset", error_flags));

    // every port flop low from the cycle after e1 to the cycle after r0+2, so no stream
    // can complete a transfer one edge early on release
    if (reset_active && cycle >= reset_cycle + 2 && cycle < reset_cycle + RESET_LOW_CYCLES + RELEASE_EDGES
        && (record_ready || payload_ready || survivor_valid || replay_valid))
      fail($sformatf("port active in reset (ready %b %b, valid %b %b), rst_n sampled low at edge %0d",
                     record_ready, payload_ready, survivor_valid, replay_valid, reset_cycle + 1));

    // nothing extra on the outputs
    if (settled && survivor_valid && survivors_received >= survivor_count)
      fail($sformatf("extra survivor beat %0h", survivor_data));
    if (settled && replay_valid && replay_received >= replay_count)
      fail($sformatf("extra replay beat %0h", replay_data));

    // new beats; with replay_ready high every pair takes 64/TESTERS cycles, empty masks included,
    // so a pair that the model does not walk shows in the spacing of the beats
    if (settled && survivor_valid && !survivor_pending) begin
      survivor_arrives();
      if (clear_run)
        assign_slot();
    end
    if (settled && replay_valid && !replay_pending) begin
      pair = int'(replay_words[replay_received][111:96]);
      if (segment_break || !segment_open || pair <= segment_last_pair) begin
        close_segment();
        segment_open = 1;
        segment_first_cycle = cycle;
        segment_first_pair = pair;
      end else if (replay_stall == 0 && cycle != segment_last_cycle + (pair - segment_last_pair) * (64 / TESTERS)) begin
        fail($sformatf("replay beat %0d (pair %0d) in cycle %0d, %0d cycles after pair %0d", replay_received, pair,
                       cycle, cycle - segment_last_cycle, segment_last_pair));
      end
      segment_last_cycle = cycle;
      segment_last_pair = pair;
      segment_break = 0;
    end
    if (settled && !payload_ready && cycle > case_start + RELEASE_EDGES + 1)
      payload_dropped = 1;

    // reset pin and a fresh pass once it rises
    rst_n = !(reset_active && cycle < reset_cycle + RESET_LOW_CYCLES);
    if (reset_active && cycle == reset_cycle + RESET_LOW_CYCLES)
      start_case();

    // inputs
    if (reset_active && cycle > reset_cycle && cycle < reset_cycle + RESET_LOW_CYCLES) begin
      record_valid = reset_traffic;
      record_data = random_word();
      payload_valid = reset_traffic;
      junk = random_word();
      payload_data = junk[127:0];
    end else if (case_running) begin
      if (clear_run && settled)
        align_schedule();
      record_valid = record_next < record_count && cycle >= record_offer_cycle && !record_held();
      record_data = record_valid ? record_words[record_next][255:0] : '0;
      payload_valid = payload_next < payload_count && cycle >= payload_offer_cycle
                      && survivors_received >= int'(payload_words[payload_next][159:144]) && !payload_held();
      payload_data = payload_valid ? payload_words[payload_next][127:0] : '0;
    end else begin
      record_valid = 0;
      payload_valid = 0;
    end
    if (reset_active) begin
      survivor_ready = 1;
      replay_ready = 1;
    end else begin
      survivor_ready = stall_ready(survivor_random, survivor_hold, survivor_stall);
      replay_ready = stall_ready(replay_random, replay_hold, replay_stall);
    end

    // handshakes at the next edge
    record_shake = record_valid && record_ready;
    payload_shake = payload_valid && payload_ready;
    survivor_shake = survivor_valid && survivor_ready;
    replay_shake = replay_valid && replay_ready;
    if (record_shake || payload_shake || survivor_shake || replay_shake || reset_active)
      quiet_cycles = 0;
    else
      quiet_cycles++;

    // a handshake may still complete at the edge after reset is sampled, because the port flops
    // clear from the registered pin, but none from the next edge until the fourth after release
    if (reset_active && cycle >= reset_cycle + 2 && cycle <= reset_cycle + RESET_LOW_CYCLES + RELEASE_EDGES - 1) begin
      if (record_shake)
        fail($sformatf("record handshake at edge %0d, reset sampled at edge %0d", next_edge, reset_cycle + 1));
      if (payload_shake)
        fail($sformatf("payload handshake at edge %0d, reset sampled at edge %0d", next_edge, reset_cycle + 1));
      if (survivor_shake)
        fail($sformatf("survivor handshake at edge %0d, reset sampled at edge %0d", next_edge, reset_cycle + 1));
      if (replay_shake)
        fail($sformatf("replay handshake at edge %0d, reset sampled at edge %0d", next_edge, reset_cycle + 1));
    end
    if (reset_active && cycle == reset_cycle + RESET_LOW_CYCLES + RELEASE_EDGES) begin
      if (!record_shake)
        fail($sformatf("record offered from release not accepted at edge %0d (rst_n sampled high at %0d)",
                       next_edge, reset_cycle + RESET_LOW_CYCLES + 1));
      if (!payload_ready)
        fail($sformatf("payload_ready low in the cycle before edge %0d", next_edge));
      reset_active = 0;
    end

    if (case_running && cycle >= case_start) begin

      // record stream
      if (record_shake) begin
        accept_edge[record_next] = next_edge;
        if (clear_run) begin
          record_flags(record_words[record_next][255:0], next_edge);
          if (align_next < align_count && record_next == align_record())
            align_record_edge = next_edge;
        end
        if (record_issues[record_next]) begin
          if (next_edge - last_issue_edge < ISSUE_EDGES)
            fail($sformatf("record %0d accepted %0d edges after the previous issue", record_next,
                           next_edge - last_issue_edge));
          last_issue_edge = next_edge;
        end
        if (record_meshlet[record_next] && previous_was_meshlet && record_words[record_next][271:256] == 16'd0
            && !payload_dropped && survivor_stall == 0) begin
          interval_sum += next_edge - previous_record_edge;
          interval_count++;
        end
        if (record_meshlet[record_next] && previous_was_meshlet && record_words[record_next][271:256] == 16'd0
            && last_slot_thirty && survivor_stall == 0) begin
          near_full_count++;
          if (next_edge - previous_record_edge > near_full_max)
            near_full_max = next_edge - previous_record_edge;
        end
        previous_record_edge = next_edge;
        recent_record_edge = next_edge;
        previous_was_meshlet = record_meshlet[record_next];
        payload_dropped = 0;
        record_next++;
        if (record_next < record_count)
          record_offer_cycle = next_edge + int'(record_words[record_next][271:256]);
        segment_break = 1;
      end

      // payload stream
      if (payload_shake) begin
        if (clear_run) begin
          payload_flags(payload_words[payload_next][127:0], next_edge);
          if (align_next < align_count && payload_next == align_beat()) begin
            align_payload_edge = next_edge;
            if (align_kind() == ALIGN_REPLAY_START)
              align_record_cycle = next_edge;
          end
        end
        recent_payload_edge = next_edge;
        payload_next++;
        if (payload_next < payload_count)
          payload_offer_cycle = next_edge + int'(payload_words[payload_next][143:128]);
        segment_break = 1;
      end

      // survivor stream
      if (survivor_shake && !reset_active) begin
        if (survivor_data != survivor_words[survivors_received])
          fail($sformatf("survivor beat %0d is %08h, expected %08h", survivors_received, survivor_data,
                         survivor_words[survivors_received]));
        survivors_received++;
        previous_survivor_edge = next_edge;
        last_slot_thirty = survivor_data[28:24] == 5'd30;
        if (survivor_data[28:24] == 5'd31) begin
          batch_full_seen = 1;
          batch_full_accept = arriving_accept;
          batch_full_leave = next_edge;
        end
      end

      // replay stream
      if (replay_shake && !reset_active) begin
        if (replay_data != replay_words[replay_received][95:0])
          fail($sformatf("replay beat %0d (pair %0d) is %024h, expected %024h", replay_received,
                         replay_words[replay_received][111:96], replay_data, replay_words[replay_received][95:0]));
        replay_received++;
      end

      if (clear_run)
        align_complete();
    end

    record_shake_last = record_shake;
    survivor_pending = survivor_valid && !survivor_ready;
    survivor_held = survivor_data;
    replay_pending = replay_valid && !replay_ready;
    replay_held = replay_data;

    // reset triggers
    if (trigger_armed && case_running && !reset_active && !trigger_fired) begin
      kind = trigger_kind;
      if ((kind == TRIGGER_RECORD && record_shake) || (kind == TRIGGER_PAYLOAD && payload_shake)
          || (kind == TRIGGER_SURVIVOR && survivor_shake) || (kind == TRIGGER_REPLAY && replay_shake)
          || (kind == TRIGGER_ALL && record_valid && payload_valid && next_edge - recent_record_edge < 16
              && next_edge - recent_payload_edge < 16 && next_edge - previous_survivor_edge < 16))
        trigger_seen++;
      if (trigger_seen >= trigger_target)
        trigger_fired = 1;
    end
    if (trigger_fired && trigger_delay > 0)
      trigger_delay--;
    else if ((trigger_fired && trigger_armed) || idle_request) begin
      $display("reset %s: rst_n low at edges %0d to %0d", idle_request ? "with the streams idle" : trigger_name(trigger_kind),
               cycle + 1, cycle + RESET_LOW_CYCLES);
      reset_active = 1;
      reset_traffic = !idle_request;
      reset_cycle = cycle;
      rst_n = 0;
      case_running = 0;
      close_segment();
      trigger_armed = 0;
      idle_request = 0;
    end

    // watchdog
    if (quiet_cycles > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no transfer for %0d cycles (records %0d/%0d, payload %0d/%0d, survivors %0d/%0d, replay %0d/%0d)",
                     quiet_cycles, record_next, record_count, payload_next, payload_count, survivors_received,
                     survivor_count, replay_received, replay_count));
    if (cycle > max_cycles)
      fail($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
  endtask

  function automatic bit case_complete();
    return case_running && !reset_active && record_next == record_count && payload_next == payload_count
           && survivors_received == survivor_count && replay_received == replay_count;
  endfunction

  // run the pass to its end, drain and check the flags
  task automatic finish_case();
    while (!case_complete())
      step();
    for (int i = 0; i < DRAIN_CYCLES; i++)
      step();
    close_segment();
    if ((error_flags & ~unpredicted_flags) != (expected_flags & ~unpredicted_flags))
      fail($sformatf("error_flags %0h at the end, expected %0h (flags %0h not predicted by the model)", error_flags,
                     expected_flags, unpredicted_flags));
    if (clear_run && align_next != align_count)
      fail($sformatf("aligned item %0d of %0d never reached", align_next, align_count));
  endtask

  task automatic arm_trigger(input trigger_t kind);
    int limit;
    logic [31:0] value;

    value = next_random(random_state);
    case (kind)
      TRIGGER_RECORD: limit = record_count;
      TRIGGER_PAYLOAD: limit = payload_count;
      TRIGGER_SURVIVOR: limit = survivor_count;
      TRIGGER_REPLAY: limit = replay_count;
      default: limit = 8;
    endcase
    if (limit == 0)
      fail($sformatf("case has no traffic for the reset %s", trigger_name(kind)));
    trigger_kind = kind;
    trigger_target = 1 + int'(value[15:0] % ((limit + 1) / 2));
    trigger_delay = int'(value[17:16] % 3);
    trigger_seen = 0;
    trigger_fired = 0;
    trigger_armed = 1;
  endtask

  task automatic parse_resets();
    string name;
    trigger_total = 0;
    name = "";
    for (int i = 0; i <= reset_list.len(); i++) begin
      if (i == reset_list.len() || reset_list[i] == ",") begin
        if (name != "") begin
          if (trigger_total == 16)
            fail("too many resets");
          case (name)
            "record": triggers[trigger_total] = TRIGGER_RECORD;
            "payload": triggers[trigger_total] = TRIGGER_PAYLOAD;
            "survivor": triggers[trigger_total] = TRIGGER_SURVIVOR;
            "replay": triggers[trigger_total] = TRIGGER_REPLAY;
            "all": triggers[trigger_total] = TRIGGER_ALL;
            "idle": triggers[trigger_total] = TRIGGER_IDLE;
            default: fail({"unknown reset trigger ", name});
          endcase
          trigger_total++;
        end
        name = "";
      end else begin
        name = {name, reset_list.substr(i, i)};
      end
    end
  endtask

  initial begin
    clk = 0;
    rst_n = 0;
    record_valid = 0;
    record_data = '0;
    payload_valid = 0;
    payload_data = '0;
    survivor_ready = 1;
    replay_ready = 1;
    scan_en = 0;
    scan_in = '0;

    // options
    period_ns = 1.0;
    cases_dir = "tests/cases";
    case_name = "workload";
    test_name = "";
    reset_list = "";
    seed = 1;
    survivor_stall = 0;
    replay_stall = 0;
    max_cycles = 20000000;
    power_up_traffic = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stream=%s", reset_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("survivor_stall=%d", survivor_stall));
    void'($value$plusargs("replay_stall=%d", replay_stall));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("power_up_traffic=%d", power_up_traffic));

    // bench state
    bench_failed = 0;
    cycle = 0;
    case_start = 0;
    case_running = 0;
    record_next = 0;
    record_offer_cycle = 0;
    payload_next = 0;
    payload_offer_cycle = 0;
    survivors_received = 0;
    replay_received = 0;
    last_issue_edge = -1000000;
    recent_record_edge = -1000000;
    recent_payload_edge = -1000000;
    quiet_cycles = 0;
    record_shake_last = 0;
    survivor_pending = 0;
    survivor_held = '0;
    replay_pending = 0;
    replay_held = '0;
    random_state = 32'h9e3779b9 ^ seed;
    survivor_random = 32'h2545f491 ^ (seed * 7);
    replay_random = 32'h6c8e9cf5 ^ (seed * 13);
    survivor_hold = 0;
    replay_hold = 0;
    previous_record_edge = 0;
    previous_was_meshlet = 0;
    payload_dropped = 0;
    interval_sum = 0;
    interval_count = 0;
    last_slot_thirty = 0;
    near_full_count = 0;
    near_full_max = 0;
    match_next = 0;
    previous_survivor_edge = 0;
    arriving_accept = -1000000;
    batch_full_seen = 0;
    batch_full_accept = 0;
    batch_full_leave = 0;
    latency_min = 0;
    latency_max = 0;
    latency_count = 0;
    latency_skipped = 0;
    segment_open = 0;
    segment_break = 0;
    segment_first_cycle = 0;
    segment_first_pair = 0;
    segment_last_cycle = 0;
    segment_last_pair = 0;
    pair_cycles_max = 0.0;
    segment_count = 0;
    trigger_armed = 0;
    trigger_fired = 0;
    trigger_seen = 0;
    trigger_target = 0;
    trigger_delay = 0;
    trigger_kind = TRIGGER_RECORD;
    idle_request = 0;
    clear_run = test_name == "clear";
    flags_checked = 0;
    clear_count = 0;
    align_count = 0;
    arriving_record = -1;
    for (int i = 0; i < 5; i++)
      void'(next_random(random_state));

    load_case();
    parse_resets();

    // power-up reset at the minimum length
    reset_active = 1;
    reset_traffic = power_up_traffic != 0;
    reset_cycle = 0;
    record_valid = reset_traffic;
    payload_valid = reset_traffic;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // resets in mid-traffic
    for (int t = 0; t < trigger_total; t++) begin
      while (reset_active)
        step();
      if (triggers[t] == TRIGGER_IDLE) begin
        finish_case();
        for (int i = 0; i < 5 + int'(next_random(random_state) % 20); i++)
          step();
        idle_request = 1;
        step();
      end else begin
        arm_trigger(triggers[t]);
        while (!reset_active) begin
          if (case_complete())
            fail($sformatf("no point for the reset %s in the pass", trigger_name(triggers[t])));
          step();
        end
      end
    end
    while (reset_active)
      step();
    finish_case();

    // figures
    $display("FIGURE testers %0d", TESTERS);
    if (test_name == "workload") begin
      if (interval_count == 0)
        fail("no record interval measured");
      $display("FIGURE record_interval_cycles %0.2f", real'(interval_sum) / real'(interval_count));
    end
    if (test_name == "full_and_empty") begin
      if (near_full_count < 100)
        fail($sformatf("only %0d records measured with 31 slots in use", near_full_count));
      else if (near_full_max != ISSUE_EDGES)
        fail($sformatf("records with 31 slots in use came up to %0d cycles apart", near_full_max));
      $display("FIGURE near_full_record_interval_max_cycles %0d", near_full_max);
    end
    if (survivor_stall == 0 && latency_count > 0) begin
      $display("FIGURE cull_latency_max_cycles %0d", latency_max);
      $display("FIGURE cull_latency_min_cycles %0d", latency_min);
    end else if (survivor_stall == 0 && test_name == "workload") begin
      fail("no cull latency measured");
    end
    if (clear_run)
      $display("clear run: %0d clears, %0d aligned items, error_flags checked after %0d edges", clear_count,
               align_count, flags_checked);
    if (replay_stall == 0 && segment_count > 0)
      $display("FIGURE replay_pair_cycles %0.2f", pair_cycles_max);
    else if (replay_stall == 0 && test_name == "workload")
      fail("no replay pair rate measured");
    $display("cycles %0d, records %0d, payload beats %0d, survivors %0d, replay beats %0d, latency samples %0d (%0d skipped), replays timed %0d",
             cycle, record_count, payload_count, survivor_count, replay_count, latency_count, latency_skipped,
             segment_count);
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
