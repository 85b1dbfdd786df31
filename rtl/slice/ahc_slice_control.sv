// Slice issue, line buffer, retry groups and miss control

module ahc_slice_control #(
  parameter int LINES = 40,
  parameter int OP_ENTRIES = 2 * LINES - 64 + 1,
  parameter int ENTRIES = OP_ENTRIES + 4,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            slice_id,
  input  logic                  epoch,

  input  logic                  head_valid,
  input  logic [191:0]          head_flit,
  input  logic                  head_port,
  input  logic                  head_checked,
  input  logic                  head_record_live,
  input  logic                  head_record_match,
  input  logic                  head_record_gen,
  input  logic [3:0]            head_record_group,
  output logic                  pop,
  input  logic                  next_valid,
  input  logic [35:0]           next_key,
  output logic                  invalidate,
  output logic [6:0]            invalidate_address,

  input  logic                  check_read,
  input  logic [6:0]            check_address,
  output logic                  record_read_enable,
  output logic [6:0]            record_read_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           record_read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  record_write_enable,
  output logic [6:0]            record_write_address,
  output logic [63:0]           record_write_data,
  output logic [63:0]           record_write_mask,

  output logic                  queue_write,
  output logic [2:0]            queue_write_index,
  output logic [155:0]          queue_write_data,
  output logic [2:0]            queue_read_index,
  input  logic [155:0]          queue_read_data,

  output logic                  s3_valid,
  output logic                  s3_holds,
  output logic [1:0]            s3_kind,
  output logic [1:0]            s3_ports,
  output logic [5:0]            s3_tag,
  output logic [7:0]            s3_source,
  output logic [3:0]            s3_group,
  output logic [9:0]            s3_op_onehot,
  output logic                  s3_size,
  output logic                  s3_sub,
  output logic [1:0]            s3_word,
  output logic                  s3_half,
  output logic [5:0]            s3_slot,
  output logic [63:0]           s3_operand,
  output logic [63:0]           s3_compare,
  output logic                  s3_from_wbuf,
  output logic                  s3_macro,
  output logic                  s3_allocate,
  output logic [INDEX_BITS-1:0] s3_entry,

  input  logic                  s4_operation,
  input  logic [5:0]            s4_slot,
  input  logic                  s4_half,
  input  logic                  s4_allocate,
  input  logic [INDEX_BITS-1:0] s4_entry,

  input  logic                  sent_valid,
  input  logic                  sent_port,
  input  logic                  sent_holds,

  output logic [1:0]            macro_enable,
  output logic [1:0]            macro_write,
  output logic [5:0]            macro_address [2],
  output logic [INDEX_BITS-1:0] wbuf_read_entry [2],
  output logic                  wbuf_operand_bank,
  output logic                  wbuf_half_bank,

  input  logic                  fill_valid,
  input  logic                  fill_half,
  input  logic [5:0]            fill_slot,
  output logic                  fill_write,
  output logic [1:0]            fill_entry,

  input  logic                  mreq_credit,
  output logic                  mreq_load,
  output logic                  mreq_load_write,
  output logic                  mreq_load_last,
  output logic [43:0]           mreq_load_addr,
  output logic [31:0]           mreq_load_mask,
  output logic [9:0]            mreq_load_id,
  output logic [1:0]            mreq_data_select,

  output logic                  count_misses,
  output logic                  count_grants
);

  localparam logic [1:0] KIND_DONE = 2'd0;
  localparam logic [1:0] KIND_RETRY = 2'd1;
  localparam logic [1:0] KIND_GRANT = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_OWNED = 2'd1;
  localparam logic [1:0] ENTRY_HELD = 2'd2;
  localparam logic [1:0] ENTRY_FILLING = 2'd3;

  localparam logic [1:0] MISS_IDLE = 2'd0;
  localparam logic [1:0] MISS_WRITE0 = 2'd1;
  localparam logic [1:0] MISS_WRITE1 = 2'd2;
  localparam logic [1:0] MISS_READ = 2'd3;

  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_READ = 2'd1;
  localparam logic [1:0] WALK_DATA = 2'd2;
  localparam logic [1:0] WALK_LOOKUP = 2'd3;

  localparam logic SOURCE_HEAD = 1'b0;
  localparam logic SOURCE_WALK = 1'b1;

  localparam int GROUPS = 16;
  localparam int QUEUE = 8;
  localparam int LOCK_LIMIT = LINES - 16;
  localparam int WBUF_WAIT = 8;
  localparam int QUEUE_WAIT = 4;

  typedef struct packed {
    logic        port;
    logic [5:0]  tag;
    logic [7:0]  source;
    logic [3:0]  group;
    logic [3:0]  opcode;
    logic        size;
    logic [3:0]  low;
    logic [63:0] operand;
    logic [63:0] compare;
  } payload_t;

  // Location of a half: bit 7 set for a write buffer entry, else macro in bit 6
  // and row in bits 5:0.
  typedef logic [7:0] location_t;

  // State

  logic [LINES-1:0] line_valid;
  logic [LINES-1:0] line_fill;
  logic [LINES-1:0] line_pair;
  logic [LINES-1:0] line_lock;
  logic [LINES-1:0] line_evict;
  logic [34:0]      line_tag [LINES];
  logic [15:0]      line_dirty [LINES];
  location_t        line_location [LINES][2];

  logic [1:0]       entry_state [ENTRIES];
  logic [5:0]       entry_slot [ENTRIES];
  logic             entry_half [ENTRIES];

  logic [63:0]      row_used [2];

  logic [QUEUE-1:0] queue_valid;
  logic [QUEUE-1:0] queue_allocated;
  logic [34:0]      queue_tag [QUEUE];
  logic [QUEUE-1:0] queue_pair;
  logic [5:0]       queue_slot [QUEUE];
  logic [QUEUE-1:0] queue_older [QUEUE];

  logic [1:0]       pair_active;
  logic [1:0]       pair_landed;
  logic [1:0]       pair_got [2];
  logic [5:0]       pair_slot [2];
  logic [3:0]       pair_group [2];
  logic [1:0]       pair_walk;

  logic [1:0]       miss_state;
  logic [34:0]      miss_old_tag;
  logic [37:0]      miss_new_line;
  logic [15:0]      miss_dirty;
  location_t        miss_location [2];
  logic [5:0]       miss_slot;
  logic             miss_lock;
  logic [1:0]       mreq_credits;
  logic             mreq_credit_q;
  logic             macro_pending;
  logic             macro_pending_sel;
  logic             macro_pending_last;

  logic [5:0]       victim_q;
  logic             victim_valid_q;

  logic [3:0]       used;
  logic [3:0]       reserved [GROUPS];
  logic [3:0]       reserved_total;
  logic [2:0]       avail [2];

  logic [7:0]       chain_length [GROUPS];
  logic [6:0]       chain_tail [GROUPS];
  logic [1:0]       chain_ports [GROUPS];
  logic [GROUPS-1:0] chain_gen;
  logic [7:0]       expected [GROUPS];
  logic [GROUPS-1:0] granted_gen;

  logic [3:0]       waiting_group [GROUPS];
  logic [3:0]       wait_read;
  logic [3:0]       wait_write;
  logic [4:0]       wait_count;

  logic [1:0]       walk_state;
  logic             walk_miss_wait;
  logic [7:0]       walk_done;
  logic [7:0]       walk_left;
  logic [6:0]       walk_cursor;
  logic [34:0]      walk_tag;

  logic [QUEUE-1:0] queue_half;
  logic [QUEUE-1:0] queue_port;

  logic             q_valid;
  logic [2:0]       q_index;
  logic [5:0]       q_slot;
  logic             q_half;
  logic             q_port;
  location_t        q_location;
  logic [2:0]       q_wait_count;
  logic             q_chain;
  logic [INDEX_BITS-1:0] s3_read_entry;

  logic             drain_done_q;
  logic [INDEX_BITS-1:0] drain_entry_q;
  logic [5:0]       drain_slot_q;
  logic             drain_half_q;
  logic             drain_macro_q;
  logic [5:0]       drain_row_q;
  logic             drain_older_q;
  logic [5:0]       drain_older_slot_q;
  logic             drain_older_half_q;
  logic             drain_older_macro_q;
  logic [5:0]       drain_older_row_q;

  // Request at the ingress head

  logic [3:0]  head_opcode;
  logic        head_size;
  logic [43:0] head_address;
  logic [5:0]  head_tag;
  logic        head_retry;
  logic [3:0]  head_group;
  logic        head_bad;
  payload_t    head_payload;
  logic        head_join;

  assign head_opcode = head_flit[3:0];
  assign head_size = head_flit[4];
  assign head_address = head_flit[48:5];
  assign head_tag = head_flit[182:177];
  assign head_retry = head_flit[191];
  assign head_group = head_address[18:15];
  assign head_bad = head_opcode > 4'd9 ||
                    (head_size ? head_address[2:0] != 3'd0 : head_address[1:0] != 2'd0);

  always_comb begin
    head_payload.port = head_port;
    head_payload.tag = head_tag;
    head_payload.source = head_flit[190:183];
    head_payload.group = head_group;
    head_payload.opcode = head_opcode;
    head_payload.size = head_size;
    head_payload.low = head_address[5:2];
    head_payload.operand = head_flit[112:49];
    head_payload.compare = head_flit[176:113];
  end

  // Find an older queued miss to the same line
  always_comb begin
    head_join = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_valid[i] && !queue_allocated[i] && queue_tag[i] == head_address[43:9])
        head_join = 1'b1;
    end
  end

  // ALU queue candidates

  logic             b_valid;
  logic             b_source;
  logic             b_walk;
  logic             b_head;

  logic [QUEUE-1:0] queue_ready;
  logic [QUEUE-1:0] queue_candidates;
  logic             queue_any;
  logic [2:0]       queue_pick;
  logic [QUEUE-1:0] queue_waiting;
  logic             waiting_any;
  logic [2:0]       waiting_pick;
  logic [2:0]       queue_free_index;

  assign b_walk = b_valid && b_source == SOURCE_WALK;
  assign b_head = b_valid && b_source == SOURCE_HEAD;

  // Offer the oldest operation of each landed fill whose port has a
  // response slot, so that a stalled port holds up only its own fill. The
  // operation in the queue issue stage counts as gone while its port has a
  // slot: the stage then either issues it, and the next operation of its
  // fill is loaded in the same cycle, or keeps it and loads nothing. Only an
  // operation given back for want of a slot still holds the ones behind it.
  logic q_leaving;

  assign q_leaving = q_valid && avail[q_port] != 3'd0;

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      logic behind;
      behind = 1'b0;
      for (int j = 0; j < QUEUE; j++) begin
        if (queue_older[i][j] && queue_valid[j] && queue_allocated[j] && queue_pair[j] == queue_pair[i] &&
            !(q_leaving && q_index == 3'(j)))
          behind = 1'b1;
      end
      queue_ready[i] = queue_valid[i] && queue_allocated[i] && pair_landed[queue_pair[i]];
      queue_candidates[i] = queue_ready[i] && !behind && avail[queue_port[i]] != 3'd0 &&
                            !(q_valid && q_index == 3'(i));
    end
    queue_any = |queue_candidates;
    queue_pick = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      if (queue_candidates[i] && (queue_candidates & queue_older[i]) == '0)
        queue_pick = 3'(i);
    end
    queue_waiting = queue_valid & ~queue_allocated;
    waiting_any = |queue_waiting;
    waiting_pick = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      if (queue_waiting[i] && (queue_waiting & queue_older[i]) == '0)
        waiting_pick = 3'(i);
    end
    queue_free_index = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      if (!queue_valid[i])
        queue_free_index = 3'(i);
    end
  end

  // Lookup stage

  logic             a_valid;
  logic             a_source;
  logic             a_ahead;
  logic             a_walk;
  logic [34:0]      lookup_tag;
  logic             lookup_half;
  logic [LINES-1:0] hit_vector;
  logic             hit;
  location_t        select_location;
  logic             select_fill;
  logic             select_pair;
  logic             select_lock;
  logic             select_evict;
  logic [5:0]       select_slot;

  // The compare input is chosen by flops only
  assign a_walk = walk_state == WALK_LOOKUP && !b_walk;

  always_comb begin
    a_valid = 1'b1;
    a_ahead = 1'b0;
    if (a_walk) begin
      a_source = SOURCE_WALK;
    end else begin
      a_source = SOURCE_HEAD;
      a_ahead = b_head;
      a_valid = b_head ? next_valid : head_valid;
    end
  end

  always_comb begin
    if (a_walk)
      lookup_tag = walk_tag;
    else if (b_head)
      lookup_tag = next_key[35:1];
    else
      lookup_tag = head_address[43:9];
    if (b_head)
      lookup_half = next_key[0];
    else
      lookup_half = head_address[5];
  end

  always_comb begin
    for (int l = 0; l < LINES; l++)
      hit_vector[l] = line_valid[l] && line_tag[l] == lookup_tag;
    hit = |hit_vector;
  end

  // Read the state of the line hit
  always_comb begin
    select_location = '0;
    select_fill = 1'b0;
    select_pair = 1'b0;
    select_lock = 1'b0;
    select_evict = 1'b0;
    select_slot = '0;
    for (int l = 0; l < LINES; l++) begin
      if (hit_vector[l]) begin
        select_location = select_location | line_location[l][lookup_half];
        select_fill = select_fill | line_fill[l];
        select_pair = select_pair | line_pair[l];
        select_lock = select_lock | line_lock[l];
        select_evict = select_evict | line_evict[l];
        select_slot = select_slot | 6'(l);
      end
    end
  end

  // Decision stage registers

  logic             b_hit;
  logic [5:0]       b_slot;
  logic             b_half;
  location_t        b_location;
  logic             b_fill;
  logic             b_pair;
  logic             b_lock;
  logic             b_evict;
  location_t        b_location_now;
  logic [34:0]      b_tag;

  // Location moves land in the line state a cycle after their decision. Bring
  // the held location up to date with the moves of the last two cycles, oldest
  // first.
  always_comb begin
    b_location_now = b_location;
    if (s4_operation && s4_allocate && s4_slot == b_slot && s4_half == b_half)
      b_location_now = {1'b1, 7'(s4_entry)};
    if (drain_older_q && drain_older_slot_q == b_slot && drain_older_half_q == b_half)
      b_location_now = {1'b0, drain_older_macro_q, drain_older_row_q};
    if (s3_valid && s3_kind == KIND_DONE && s3_allocate && s3_slot == b_slot && s3_half == b_half)
      b_location_now = {1'b1, 7'(s3_entry)};
    if (drain_done_q && drain_slot_q == b_slot && drain_half_q == b_half)
      b_location_now = {1'b0, drain_macro_q, drain_row_q};
  end

  always_comb begin
    if (b_walk)
      b_tag = walk_tag;
    else
      b_tag = head_address[43:9];
  end

  // Queue issue stage. It holds the oldest queued operation whose line has
  // landed and issues it in a cycle that the decision stage leaves free, so
  // a miss costs no decision cycle beyond its own.

  location_t pick_location;
  location_t q_location_now;

  always_comb begin
    pick_location = '0;
    for (int l = 0; l < LINES; l++) begin
      if (queue_slot[queue_pick] == 6'(l))
        pick_location = line_location[l][queue_half[queue_pick]];
    end
  end

  // Apply the same location moves as for the decision stage
  always_comb begin
    q_location_now = q_location;
    if (s4_operation && s4_allocate && s4_slot == q_slot && s4_half == q_half)
      q_location_now = {1'b1, 7'(s4_entry)};
    if (drain_older_q && drain_older_slot_q == q_slot && drain_older_half_q == q_half)
      q_location_now = {1'b0, drain_older_macro_q, drain_older_row_q};
    if (s3_valid && s3_kind == KIND_DONE && s3_allocate && s3_slot == q_slot && s3_half == q_half)
      q_location_now = {1'b1, 7'(s3_entry)};
    if (drain_done_q && drain_slot_q == q_slot && drain_half_q == q_half)
      q_location_now = {1'b0, drain_macro_q, drain_row_q};
  end

  assign queue_read_index = q_index;

  // Resources

  logic [3:0]            free_unreserved;
  logic                  queue_miss_ok;
  logic                  allocate_any;
  logic [INDEX_BITS-1:0] allocate_entry;
  logic [1:0]            pair_free;
  logic                  new_pair;
  logic [LINES-1:0]      eligible;
  logic                  victim_ok;
  logic                  miss_ok;
  logic [6:0]            locked_count;
  logic                  lock_room;
  logic [5:0]            free_row [2];
  logic [1:0]            free_row_any;
  logic                  wbuf_claim;
  logic                  operand_ok;
  logic                  attach_now;
  logic [34:0]           attach_tag;
  logic                  attach_pair;
  logic [5:0]            attach_slot;

  assign free_unreserved = 4'(QUEUE) - used - reserved_total;

  // An operand from the write buffer holds its bank's read port, so the ports
  // are left to the drain or write-back for a cycle after they have waited too
  // long.
  // A half in a fill entry moves to an operation entry, like a half read from
  // a macro.
  assign operand_ok = b_location_now[7] ?
                      !wbuf_claim && (b_location_now[INDEX_BITS-1:0] < INDEX_BITS'(OP_ENTRIES) ||
                                      allocate_any) :
                      allocate_any;

  always_comb begin
    allocate_any = 1'b0;
    allocate_entry = '0;
    for (int e = OP_ENTRIES - 1; e >= 0; e--) begin
      if (entry_state[e] == ENTRY_FREE) begin
        allocate_any = 1'b1;
        allocate_entry = INDEX_BITS'(e);
      end
    end
    for (int p = 0; p < 2; p++)
      pair_free[p] = !pair_active[p] && entry_state[OP_ENTRIES + 2 * p] == ENTRY_FREE &&
                     entry_state[OP_ENTRIES + 2 * p + 1] == ENTRY_FREE;
    new_pair = !pair_free[0];
  end

  always_comb begin
    for (int l = 0; l < LINES; l++)
      eligible[l] = !line_valid[l] ||
                    (!line_lock[l] && !line_fill[l] && !line_evict[l] &&
                     !(b_valid && b_hit && b_slot == 6'(l)) &&
                     !(s3_valid && s3_kind == KIND_DONE && s3_slot == 6'(l)) &&
                     !(s4_operation && s4_slot == 6'(l)) &&
                     !(drain_done_q && drain_slot_q == 6'(l)));
    victim_ok = victim_valid_q && eligible[victim_q];
    miss_ok = victim_ok && |pair_free && miss_state == MISS_IDLE;
    queue_miss_ok = miss_ok && !walk_miss_wait;
  end

  always_comb begin
    locked_count = '0;
    for (int l = 0; l < LINES; l++)
      locked_count = locked_count + {6'b0, line_lock[l]};
    lock_room = locked_count < 7'(LOCK_LIMIT);
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      free_row[m] = '0;
      free_row_any[m] = !(&row_used[m]);
      for (int r = 63; r >= 0; r--) begin
        if (!row_used[m][r])
          free_row[m] = 6'(r);
      end
    end
  end

  // Retry groups

  logic              oldest_valid;
  logic [3:0]        oldest;
  logic [3:0]        oldest_target;
  logic              head_record_owned;
  logic              head_resend_ok;
  logic              head_consume;
  logic              head_needs_free;
  logic              head_unreserved;
  logic              free_left;
  logic [GROUPS-1:0] granted_short;
  logic              reserve_granted;
  logic [3:0]        granted_pick;
  logic              reserve_oldest;
  logic              reserve_now;
  logic [3:0]        reserve_group;
  logic              grant_ready;
  logic              group_filling;
  logic              walk_complete;
  logic              oldest_prepared;

  assign oldest_valid = wait_count != 5'd0;
  assign oldest = waiting_group[wait_read];
  assign oldest_target = chain_length[oldest] > 8'd8 ? 4'd8 : chain_length[oldest][3:0];

  // A live record of a granted chain decides the resend. A resend that holds such a
  // record but fails the address or request checks still counts as the record's
  // resend, so that the group's expected count reaches 0.
  assign head_record_owned = head_valid && head_retry && head_checked && head_record_live &&
                             expected[head_record_group] != 8'd0 &&
                             head_record_gen == granted_gen[head_record_group];
  assign head_resend_ok = head_record_owned && head_record_match && !head_bad;
  assign head_consume = head_record_owned && !head_resend_ok;
  assign head_needs_free = head_resend_ok && reserved[head_group] == 4'd0;

  // Reserve in order: the resend at the head, granted groups, the oldest group
  assign free_left = head_needs_free ? free_unreserved > 4'd1 : free_unreserved != 4'd0;

  // A resend at the head that holds no reserved entry goes without one, so it
  // is taken off its group's shortfall. Otherwise an entry reserved for the
  // group in the cycle of its last resend stays reserved for good.
  assign head_unreserved = head_record_owned && reserved[head_record_group] == 4'd0;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      granted_short[g] = head_unreserved && head_record_group == 4'(g) ?
                         expected[g] > {4'b0, reserved[g]} + 8'd1 :
                         expected[g] > {4'b0, reserved[g]};
    granted_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (granted_short[g])
        granted_pick = 4'(g);
    end
  end

  // Wait only for the fills that the walk started. New requests of the group
  // are accepted while its chain waits, and a stream of their misses could
  // otherwise hold the grant back without end.
  always_comb begin
    group_filling = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (pair_active[p] && !pair_landed[p] && pair_walk[p] && pair_group[p] == oldest)
        group_filling = 1'b1;
    end
  end

  // The walk reads the records that the chain holds when it starts. Records
  // added later are released by the same grant without a walk, so a chain
  // that grows faster than the walk cannot hold the grant back.
  assign walk_complete = walk_state == WALK_IDLE && walk_done != 8'd0;
  assign oldest_prepared = oldest_valid && expected[oldest] == 8'd0 && walk_complete &&
                           !group_filling;

  assign reserve_granted = |granted_short && free_left;
  assign reserve_oldest = !reserve_granted && oldest_prepared &&
                          reserved[oldest] < oldest_target && free_left;
  assign reserve_now = reserve_granted || reserve_oldest;
  assign reserve_group = reserve_granted ? granted_pick : oldest;

  assign grant_ready = oldest_prepared && reserved[oldest] == oldest_target &&
                       (!chain_ports[oldest][0] || avail[0] != 3'd0) &&
                       (!chain_ports[oldest][1] || avail[1] != 3'd0);

  // Issue

  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [1:0]  issue_ports;
  payload_t    issue_payload;
  logic [3:0]  issue_group;
  logic        issue_from_queue;
  logic        issue_read_macro;
  logic        issue_in_place;
  logic        accept;
  logic        take_reserved;
  logic        do_retry;
  logic        do_grant;
  logic        do_enqueue;
  logic        enqueue_allocated;
  logic        decide_allocate;
  logic        queue_allocate;
  logic        do_allocate;
  logic [34:0] allocate_tag;
  logic        allocate_lock;
  logic        walk_step;
  logic        walk_lock;
  logic        walk_blocked;
  logic        walk_fill_seen;
  logic        head_immediate;
  logic        head_holds;
  logic        issue_holds;
  logic [5:0]  issue_slot;
  location_t   issue_location;
  logic        issue_fill_half;
  logic        issue_allocates;
  logic        q_ready;
  logic        q_first;
  logic        q_take;
  logic        b_idle;
  logic        resend_accept;
  logic        resend_consume;
  logic        can_respond;
  logic        b_done;
  logic [5:0]  miss_victim;
  payload_t    queue_payload;

  assign queue_payload = payload_t'(queue_read_data);
  assign miss_victim = victim_q;
  // A new request that hits and is performed at once waits for nothing, so it
  // takes no queue entry and is never answered RETRY
  assign head_immediate = b_hit && !b_fill && !b_evict && !head_join;
  assign head_holds = !(b_head && !head_retry && head_immediate);

  // The queue issue stage takes a cycle in which the decision stage will not
  // issue. It goes first after QUEUE_WAIT cycles, while the queue is nearly
  // full, and for the next operation of the fill that it issued last, which
  // it loads in the cycle in which the one ahead issues. Its flags come from
  // flops, not from the decision.
  assign b_idle = !grant_ready &&
                  (!b_valid || b_walk || (b_head && head_retry && !head_checked) ||
                   (b_head && avail[head_port] == 3'd0) ||
                   (b_head && !head_bad && !head_retry && !head_immediate &&
                    free_unreserved > 4'd1));
  assign q_ready = q_valid && avail[q_port] != 3'd0 &&
                   (q_location_now[7] ?
                    !wbuf_claim && (q_location_now[INDEX_BITS-1:0] < INDEX_BITS'(OP_ENTRIES) ||
                                    allocate_any) :
                    allocate_any);
  assign q_first = q_chain || q_wait_count == 3'(QUEUE_WAIT) || free_unreserved <= 4'd1;
  assign q_take = q_ready && (q_first || b_idle);

  assign issue_payload = q_take ? queue_payload : head_payload;
  assign can_respond = avail[head_port] != 3'd0 && !q_take;
  assign issue_holds = q_take || head_holds;
  assign issue_slot = q_take ? q_slot : b_slot;
  assign issue_location = q_take ? q_location_now : b_location_now;
  assign issue_fill_half = issue_in_place &&
                           issue_location[INDEX_BITS-1:0] >= INDEX_BITS'(OP_ENTRIES);
  assign issue_allocates = issue_read_macro || issue_fill_half;

  always_comb begin
    pop = 1'b0;
    issue_valid = 1'b0;
    issue_kind = KIND_DONE;
    issue_ports = '0;
    issue_group = issue_payload.group;
    issue_from_queue = 1'b0;
    issue_read_macro = 1'b0;
    issue_in_place = 1'b0;
    accept = 1'b0;
    take_reserved = 1'b0;
    do_retry = 1'b0;
    do_grant = 1'b0;
    do_enqueue = 1'b0;
    enqueue_allocated = 1'b0;
    decide_allocate = 1'b0;
    allocate_lock = 1'b0;
    walk_step = 1'b0;
    walk_lock = 1'b0;
    walk_blocked = 1'b0;
    walk_fill_seen = 1'b0;
    resend_accept = 1'b0;
    resend_consume = 1'b0;

    if (grant_ready) begin
      // Hold the decision stage while the grant waits for the queue issue stage
      if (!q_take) begin
        issue_valid = 1'b1;
        issue_kind = KIND_GRANT;
        issue_ports = chain_ports[oldest];
        issue_group = oldest;
        do_grant = 1'b1;
      end
    end else if (b_walk) begin
      // Make a line of the oldest chain resident and lock it
      if (walk_state != WALK_LOOKUP || (b_hit && b_evict)) begin
        // The walk restarted, or the line is written back first
      end else if (b_hit) begin
        walk_step = 1'b1;
        walk_lock = !b_lock && lock_room;
        walk_fill_seen = b_fill;
      end else if (!lock_room) begin
        walk_step = 1'b1;
      end else if (miss_ok) begin
        walk_step = 1'b1;
        decide_allocate = 1'b1;
        allocate_lock = 1'b1;
      end else begin
        walk_blocked = 1'b1;
      end
    end else if (b_head && !(head_retry && !head_checked)) begin
      if (head_bad || (head_retry && !head_resend_ok)) begin
        if (can_respond) begin
          pop = 1'b1;
          issue_valid = 1'b1;
          issue_kind = KIND_ERROR;
          issue_ports = head_port ? 2'b10 : 2'b01;
          resend_consume = head_consume;
          take_reserved = head_consume && reserved[head_record_group] != 4'd0;
        end
      end else if (!head_retry && !head_immediate && free_unreserved <= {3'b0, reserve_now}) begin
        if (can_respond) begin
          pop = 1'b1;
          issue_valid = 1'b1;
          issue_kind = KIND_RETRY;
          issue_ports = head_port ? 2'b10 : 2'b01;
          do_retry = 1'b1;
        end
      end else if (!head_retry || reserved[head_group] != 4'd0 || free_unreserved != 4'd0) begin
        // Perform, wait for the line, start its fill or queue behind older misses
        if (head_immediate) begin
          if (can_respond && operand_ok) begin
            pop = 1'b1;
            accept = 1'b1;
            issue_valid = 1'b1;
            issue_ports = head_port ? 2'b10 : 2'b01;
            issue_read_macro = !issue_location[7];
            issue_in_place = issue_location[7];
          end
        end else if (b_hit && b_fill && !b_evict && !head_join) begin
          pop = 1'b1;
          accept = 1'b1;
          do_enqueue = 1'b1;
          enqueue_allocated = 1'b1;
        end else if (!b_hit && !head_join && !waiting_any && queue_miss_ok) begin
          pop = 1'b1;
          accept = 1'b1;
          do_enqueue = 1'b1;
          enqueue_allocated = 1'b1;
          decide_allocate = 1'b1;
        end else begin
          pop = 1'b1;
          accept = 1'b1;
          do_enqueue = 1'b1;
          enqueue_allocated = attach_now && b_tag == attach_tag && !b_hit;
        end
        resend_accept = accept && head_retry;
        take_reserved = resend_accept && reserved[head_group] != 4'd0;
      end
    end

    // Issue a queued operation whose line has landed
    if (q_take) begin
      issue_valid = 1'b1;
      issue_ports = issue_payload.port ? 2'b10 : 2'b01;
      issue_from_queue = 1'b1;
      issue_read_macro = !issue_location[7];
      issue_in_place = issue_location[7];
    end
  end

  // Start the fill of the oldest waiting miss beside the decision stage. A
  // waiting miss's line is never resident, because the waiting misses of a
  // line are attached to it when it is allocated or its eviction ends.
  assign queue_allocate = queue_miss_ok && waiting_any && !b_walk;
  assign do_allocate = decide_allocate || queue_allocate;
  assign allocate_tag = queue_allocate ? queue_tag[waiting_pick] : b_tag;

  // Advance the decision stage
  logic load_stale;
  logic held_stale;
  logic b_load;

  assign b_done = b_walk || pop;
  assign b_load = !b_valid || b_done ||
                  (b_head && a_valid && a_source != SOURCE_HEAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_source <= SOURCE_HEAD;
    end else begin
      if (b_load)
        b_valid <= a_valid && !(a_ahead && !pop) && !load_stale;
      else if (held_stale)
        b_valid <= 1'b0;
      if (b_load)
        b_source <= a_source;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      b_hit <= hit;
      b_slot <= select_slot;
      b_half <= lookup_half;
      b_location <= select_location;
      b_fill <= select_fill;
      b_pair <= select_pair;
      b_lock <= select_lock;
      b_evict <= select_evict;
    end else begin
      b_location <= b_location_now;
    end
  end

  // Load the queue issue stage when it is empty or issues, or give its
  // operation back while its port has no response slot
  logic q_load;

  assign q_load = !q_valid || q_take || avail[q_port] == 3'd0;

  // Count the cycles in which a ready operation was held off, across the
  // operations given back for want of a response slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_chain <= 1'b0;
      q_wait_count <= '0;
    end else begin
      if (q_load) begin
        q_valid <= queue_any;
        q_chain <= q_take && queue_pair[queue_pick] == queue_pair[q_index];
      end
      if (q_take)
        q_wait_count <= '0;
      else if (q_ready && q_wait_count != 3'(QUEUE_WAIT))
        q_wait_count <= q_wait_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (q_load) begin
      q_index <= queue_pick;
      q_slot <= queue_slot[queue_pick];
      q_half <= queue_half[queue_pick];
      q_port <= queue_port[queue_pick];
      q_location <= pick_location;
    end else begin
      q_location <= q_location_now;
    end
  end

  // Write-back engine requests

  logic      writeback_half;
  location_t writeback_location;
  logic      writeback_turn;
  logic      writeback_macro;
  logic      writeback_wbuf;
  logic      writeback_holds_wbuf;
  logic      s3_reads_wbuf;
  logic      mreq_ready;

  // Spend a returned write merge credit from mreq_credit_q, a cycle before
  // the counter adds it, so that the 2 credits cover the 4-cycle loop
  // through the column's node.
  assign mreq_ready = mreq_credits != 2'd0 || mreq_credit_q;

  assign s3_reads_wbuf = s3_valid && s3_kind == KIND_DONE && s3_from_wbuf;
  assign writeback_half = miss_state == MISS_WRITE1;
  assign writeback_location = miss_location[writeback_half];
  assign writeback_turn = (miss_state == MISS_WRITE0 || miss_state == MISS_WRITE1) &&
                          mreq_ready && !macro_pending;
  assign writeback_macro = writeback_turn && !writeback_location[7] &&
                           !(issue_read_macro && issue_location[6] == writeback_location[6]);
  assign writeback_wbuf = writeback_turn && writeback_location[7] &&
                          !(s3_reads_wbuf && s3_read_entry[0] == writeback_location[0]);
  assign writeback_holds_wbuf = (miss_state == MISS_WRITE0 || miss_state == MISS_WRITE1) &&
                                writeback_location[7];

  // Drain of write buffer entries into free macro rows

  logic                  drain_any;
  logic [INDEX_BITS-1:0] drain_pick;
  logic                  drain_valid_q;
  logic [INDEX_BITS-1:0] drain_entry;
  logic                  drain_ready;
  logic [1:0]            macro_read;
  logic                  drain_go;
  logic                  drain_macro;
  logic [5:0]            read_row [2];

  // Choose the next entry to drain a cycle ahead, skipping the one being tried
  // now, those that the decision stage and the operand stage use, and those of
  // the next victim, which the check below refuses. Entries outside the bank
  // that the next operand reads go first, and fill entries first among them,
  // since the next fill waits for their pair.
  logic [ENTRIES-1:0] drain_candidate;
  logic [ENTRIES-1:0] drain_preferred;
  logic [ENTRIES-1:0] drain_choice;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      drain_candidate[e] = entry_state[e] == ENTRY_OWNED && entry_slot[e] != victim_q &&
                           !(drain_valid_q && drain_entry == INDEX_BITS'(e)) &&
                           !(drain_done_q && drain_entry_q == INDEX_BITS'(e)) &&
                           !(b_valid && b_location_now[7] &&
                             b_location_now[INDEX_BITS-1:0] == INDEX_BITS'(e)) &&
                           !(q_valid && q_location_now[7] &&
                             q_location_now[INDEX_BITS-1:0] == INDEX_BITS'(e)) &&
                           !(s3_valid && s3_kind == KIND_DONE && s3_entry == INDEX_BITS'(e));
    for (int e = 0; e < ENTRIES; e++)
      drain_preferred[e] = drain_candidate[e] &&
                           !(issue_valid && issue_kind == KIND_DONE && issue_in_place &&
                             issue_location[0] == 1'(e % 2));
    drain_choice = |drain_preferred ? drain_preferred : drain_candidate;
    drain_any = |drain_candidate;
    drain_pick = '0;
    for (int e = OP_ENTRIES - 1; e >= 0; e--) begin
      if (drain_choice[e])
        drain_pick = INDEX_BITS'(e);
    end
    for (int e = ENTRIES - 1; e >= OP_ENTRIES; e--) begin
      if (drain_choice[e])
        drain_pick = INDEX_BITS'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      drain_entry <= '0;
    end else begin
      drain_valid_q <= drain_any;
      drain_entry <= drain_pick;
    end
  end

  // Check the chosen entry against the operations in the decision stage and later
  assign drain_ready = drain_valid_q && entry_state[drain_entry] == ENTRY_OWNED &&
                       entry_slot[drain_entry] != victim_q &&
                       !(b_valid && b_location_now[7] &&
                         b_location_now[INDEX_BITS-1:0] == drain_entry) &&
                       !(q_valid && q_location_now[7] &&
                         q_location_now[INDEX_BITS-1:0] == drain_entry) &&
                       !(s3_valid && s3_kind == KIND_DONE && s3_entry == drain_entry) &&
                       !(s4_operation && s4_entry == drain_entry);

  // Claim the read ports after WBUF_WAIT cycles in which operands kept a
  // needed read from its bank: a write-back, the drain of a fill entry, or
  // any drain while no operation entry is free. A stream of hits to halves in
  // one bank would otherwise hold off every fill.
  logic       wbuf_needed;
  logic       wbuf_blocked;
  logic [2:0] wbuf_wait_count;

  assign wbuf_needed = (writeback_turn && writeback_location[7] &&
                        writeback_location[0] == s3_read_entry[0]) ||
                       (drain_ready && drain_entry[0] == s3_read_entry[0] &&
                        (drain_entry >= INDEX_BITS'(OP_ENTRIES) || !allocate_any));
  assign wbuf_blocked = s3_reads_wbuf && wbuf_needed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_wait_count <= '0;
      wbuf_claim <= 1'b0;
    end else begin
      wbuf_wait_count <= wbuf_blocked && !wbuf_claim ? wbuf_wait_count + 3'd1 : '0;
      wbuf_claim <= wbuf_blocked && !wbuf_claim && wbuf_wait_count == 3'(WBUF_WAIT - 1);
    end
  end

  always_comb begin
    macro_read = '0;
    read_row[0] = '0;
    read_row[1] = '0;
    if (issue_read_macro) begin
      macro_read[issue_location[6]] = 1'b1;
      read_row[issue_location[6]] = issue_location[5:0];
    end
    if (writeback_macro) begin
      macro_read[writeback_location[6]] = 1'b1;
      read_row[writeback_location[6]] = writeback_location[5:0];
    end
    drain_macro = macro_read[0] || !free_row_any[0];
    drain_go = drain_ready && !(s3_reads_wbuf && s3_read_entry[0] == drain_entry[0]) && !writeback_wbuf &&
               !(writeback_holds_wbuf && writeback_location[0] == drain_entry[0]) &&
               !(macro_read[drain_macro] || !free_row_any[drain_macro]);
    for (int m = 0; m < 2; m++) begin
      macro_write[m] = drain_go && drain_macro == 1'(m);
      macro_enable[m] = macro_read[m] || macro_write[m];
      macro_address[m] = macro_write[m] ? free_row[m] : read_row[m];
    end
  end

  // Keep the drained half for the decision stage's location
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done_q <= 1'b0;
      drain_entry_q <= '0;
      drain_slot_q <= '0;
      drain_half_q <= 1'b0;
      drain_macro_q <= 1'b0;
      drain_row_q <= '0;
      drain_older_q <= 1'b0;
      drain_older_slot_q <= '0;
      drain_older_half_q <= 1'b0;
      drain_older_macro_q <= 1'b0;
      drain_older_row_q <= '0;
    end else begin
      drain_older_q <= drain_done_q;
      drain_older_slot_q <= drain_slot_q;
      drain_older_half_q <= drain_half_q;
      drain_older_macro_q <= drain_macro_q;
      drain_older_row_q <= drain_row_q;
      drain_done_q <= drain_go;
      drain_entry_q <= drain_entry;
      drain_slot_q <= entry_slot[drain_entry];
      drain_half_q <= entry_half[drain_entry];
      drain_macro_q <= drain_macro;
      drain_row_q <= free_row[drain_macro];
    end
  end

  // Give each bank's port to the operand first, then the write-back, then the
  // drain. The drain and the write-back share the half output. A bank's
  // entry is chosen from registers only: the write-back of a write buffer
  // half holds its bank's port from the first cycle of its state, whether or
  // not it can send in that cycle, so that the port's entry, and the operand
  // read behind it, wait for no credit or conflict check.
  assign wbuf_operand_bank = s3_read_entry[0];
  assign wbuf_half_bank = writeback_wbuf ? writeback_location[0] : drain_entry[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (s3_reads_wbuf && s3_read_entry[0] == 1'(b))
        wbuf_read_entry[b] = s3_read_entry;
      else if (writeback_holds_wbuf && writeback_location[0] == 1'(b))
        wbuf_read_entry[b] = writeback_location[INDEX_BITS-1:0];
      else
        wbuf_read_entry[b] = drain_entry;
    end
  end

  // Fill returns

  logic       fill_match;
  logic       fill_pair;
  logic [1:0] pair_release;

  always_comb begin
    fill_pair = pair_active[1] && !pair_landed[1] && pair_slot[1] == fill_slot;
    fill_match = fill_valid &&
                 ((pair_active[0] && !pair_landed[0] && pair_slot[0] == fill_slot) || fill_pair);
    fill_write = fill_match;
    fill_entry = {fill_pair, fill_half};
    for (int p = 0; p < 2; p++) begin
      pair_release[p] = pair_active[p] && pair_landed[p] &&
                        (queue_valid & queue_allocated & (p == 1 ? queue_pair : ~queue_pair)) == '0 &&
                        !(do_enqueue && b_pair == 1'(p) && b_hit);
    end
  end

  // Record port

  logic [6:0] head_record_address;
  logic       walk_read;

  assign head_record_address = {head_port, head_tag};
  assign walk_read = walk_state == WALK_READ && !check_read;
  assign record_read_enable = check_read || walk_read;
  assign record_read_address = check_read ? check_address : walk_cursor;

  assign invalidate = resend_accept || resend_consume;
  assign invalidate_address = head_record_address;

  // Write a record at a RETRY. Its valid bit is kept in the ingress, which
  // clears it when the record is consumed. The fields in the macro are never
  // read again then, because a walk reads only its own chain's records.
  assign record_write_enable = do_retry;
  assign record_write_address = head_record_address;
  assign record_write_data = {13'b0, chain_tail[head_group], head_address[43:6], head_group,
                              chain_gen[head_group], 1'b0};
  assign record_write_mask = '1;


  // Memory requests

  logic [43:0] old_line_address;

  assign old_line_address = {miss_old_tag,
                             slice_id ^ miss_old_tag[2:0] ^ miss_old_tag[5:3], 6'b0};

  always_comb begin
    mreq_load = 1'b0;
    mreq_load_write = 1'b1;
    mreq_load_last = 1'b0;
    mreq_load_addr = old_line_address;
    mreq_load_mask = '0;
    mreq_load_id = {epoch, slice_id, miss_slot};
    mreq_data_select = 2'd0;
    count_misses = 1'b0;
    if (macro_pending) begin
      mreq_load = 1'b1;
      mreq_load_last = macro_pending_last;
      mreq_data_select = macro_pending_sel ? 2'd2 : 2'd1;
    end else if (writeback_wbuf) begin
      mreq_load = 1'b1;
      mreq_load_last = writeback_half;
    end else if (miss_state == MISS_READ && mreq_ready) begin
      mreq_load = 1'b1;
      mreq_load_write = 1'b0;
      mreq_load_last = 1'b1;
      mreq_load_addr = {miss_new_line, 6'b0};
      count_misses = 1'b1;
    end
    for (int w = 0; w < 8; w++)
      mreq_load_mask[4*w +: 4] = {4{mreq_load_write && miss_dirty[8 * (mreq_load_last ? 1 : 0) + w]}};
  end

  // Count a grant a cycle late, off the decision path
  always_ff @(posedge clk) begin
    if (!rst_n)
      count_grants <= 1'b0;
    else
      count_grants <= do_grant;
  end

  // Pipeline register E4

  logic [9:0] issue_onehot;

  always_comb begin
    issue_onehot = '0;
    if (issue_payload.opcode <= 4'd9)
      issue_onehot[issue_payload.opcode] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_holds <= 1'b0;
      s3_kind <= KIND_DONE;
      s3_ports <= '0;
      s3_slot <= '0;
      s3_entry <= '0;
      s3_read_entry <= '0;
      s3_from_wbuf <= 1'b0;
      s3_macro <= 1'b0;
      s3_allocate <= 1'b0;
      s3_half <= 1'b0;
      s3_word <= '0;
    end else begin
      s3_valid <= issue_valid;
      s3_holds <= issue_holds;
      s3_kind <= issue_kind;
      s3_ports <= issue_ports;
      s3_slot <= issue_slot;
      s3_entry <= issue_allocates ? allocate_entry : issue_location[INDEX_BITS-1:0];
      s3_read_entry <= issue_location[INDEX_BITS-1:0];
      s3_from_wbuf <= issue_in_place;
      s3_macro <= issue_location[6];
      s3_allocate <= issue_allocates;
      s3_half <= issue_payload.low[3];
      s3_word <= issue_payload.low[2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      s3_tag <= issue_kind == KIND_GRANT ? 6'd0 : issue_payload.tag;
      s3_source <= issue_kind == KIND_GRANT ? 8'd0 : issue_payload.source;
      s3_group <= issue_group;
      s3_op_onehot <= issue_onehot;
      s3_size <= issue_payload.size;
      s3_sub <= issue_payload.low[0];
      if (issue_payload.size) begin
        s3_operand <= issue_payload.operand;
        s3_compare <= issue_payload.compare;
      end else if (issue_payload.low[0]) begin
        s3_operand <= {issue_payload.operand[31:0], 32'b0};
        s3_compare <= {issue_payload.compare[31:0], 32'b0};
      end else begin
        s3_operand <= {32'b0, issue_payload.operand[31:0]};
        s3_compare <= {32'b0, issue_payload.compare[31:0]};
      end
    end
  end

  // Line buffer state

  logic        issue_operation;
  logic [15:0] issue_dirty;
  logic [63:0] row_set [2];
  logic [1:0]  read_done_q;
  logic [5:0]  read_row_q [2];
  logic [63:0] row_clear [2];
  logic [1:0]  victim_rows_q;
  location_t   victim_location_q [2];
  logic        victim_dirty;
  logic        install_now;
  logic        evict_done;
  logic [3:0]  resend_group;
  logic        release_locks;

  assign issue_operation = issue_valid && issue_kind == KIND_DONE;
  assign victim_dirty = line_valid[miss_victim] && line_dirty[miss_victim] != 16'd0;
  assign install_now = do_allocate && !victim_dirty;
  assign evict_done = miss_state == MISS_WRITE1 && (writeback_macro || writeback_wbuf);
  // A resend that is accepted matches its record's line, so the record's group
  // is its own group in both cases
  assign resend_group = head_record_group;
  assign release_locks = (resend_accept || resend_consume) && expected[resend_group] == 8'd1;

  // Release the group's locks a cycle after its last resend, off the decision path
  logic       release_locks_q;
  logic [3:0] release_group_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_locks_q <= 1'b0;
      release_group_q <= '0;
    end else begin
      release_locks_q <= release_locks;
      release_group_q <= resend_group;
    end
  end

  // Attach the waiting misses of a line that becomes resident
  assign attach_now = do_allocate || evict_done;
  assign attach_tag = evict_done ? miss_new_line[37:3] : allocate_tag;
  assign attach_pair = evict_done ? line_pair[miss_slot] : new_pair;
  assign attach_slot = evict_done ? miss_slot : miss_victim;

  // Drop a lookup result that a change of its own line's state makes stale.
  // Changes to other lines leave it valid.
  assign load_stale = (attach_now && lookup_tag == attach_tag) ||
                      (hit &&
                       ((attach_now && select_slot == attach_slot) ||
                        (pair_release[0] && select_slot == pair_slot[0]) ||
                        (pair_release[1] && select_slot == pair_slot[1]))) ||
                      (release_locks_q && a_source == SOURCE_WALK);
  assign held_stale = (attach_now && b_tag == attach_tag) ||
                      (b_hit &&
                       ((attach_now && b_slot == attach_slot) ||
                        (pair_release[0] && b_slot == pair_slot[0]) ||
                        (pair_release[1] && b_slot == pair_slot[1]))) ||
                      (release_locks_q && b_walk);

  always_comb begin
    issue_dirty = '0;
    issue_dirty[{s3_half, s3_word, 1'b0}] = s3_size || !s3_sub;
    issue_dirty[{s3_half, s3_word, 1'b1}] = s3_size || s3_sub;
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      row_set[m] = '0;
      row_clear[m] = '0;
      if (macro_write[m])
        row_set[m][free_row[m]] = 1'b1;
      if (read_done_q[m])
        row_clear[m][read_row_q[m]] = 1'b1;
    end
    for (int h = 0; h < 2; h++) begin
      if (victim_rows_q[h])
        row_clear[victim_location_q[h][6]][victim_location_q[h][5:0]] = 1'b1;
    end
  end

  // Free a clean victim's macro rows a cycle after its replacement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_rows_q <= '0;
      victim_location_q[0] <= '0;
      victim_location_q[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        victim_rows_q[h] <= install_now && line_valid[miss_victim] && !line_location[miss_victim][h][7];
        victim_location_q[h] <= line_location[miss_victim][h];
      end
    end
  end

  // Free a row read in the cycle before, which keeps the read decision off the
  // row bitmap. A row stays taken one cycle longer than it needs to.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_q <= '0;
      read_row_q[0] <= '0;
      read_row_q[1] <= '0;
    end else begin
      read_done_q <= macro_read;
      read_row_q[0] <= read_row[0];
      read_row_q[1] <= read_row[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_used[0] <= '0;
      row_used[1] <= '0;
    end else begin
      for (int m = 0; m < 2; m++)
        row_used[m] <= (row_used[m] & ~row_clear[m]) | row_set[m];
    end
  end

  // Write line tags under gated clocks, since they change only on a miss. The
  // data is chosen by the miss state, which keeps the write-back's last-beat
  // decision off the 1,400 tag inputs.
  for (genvar l = 0; l < LINES; l++) begin : g_tag
    logic        tag_clk;
    logic [34:0] tag_q;

    ahc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((install_now && miss_victim == 6'(l)) || (evict_done && miss_slot == 6'(l))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= miss_state == MISS_WRITE1 ? miss_new_line[37:3] : allocate_tag;
    end

    assign line_tag[l] = tag_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_fill <= '0;
      line_pair <= '0;
      line_lock <= '0;
      line_evict <= '0;
      for (int l = 0; l < LINES; l++) begin
        line_dirty[l] <= '0;
        line_location[l][0] <= '0;
        line_location[l][1] <= '0;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        entry_state[e] <= ENTRY_FREE;
        entry_slot[e] <= '0;
        entry_half[e] <= 1'b0;
      end
    end else begin
      // Move the half of the operation issued in the cycle before into its new
      // write buffer entry
      for (int l = 0; l < LINES; l++) begin
        if (s3_valid && s3_kind == KIND_DONE && s3_slot == 6'(l)) begin
          line_dirty[l] <= line_dirty[l] | issue_dirty;
          if (s3_allocate)
            line_location[l][s3_half] <= {1'b1, 7'(s3_entry)};
        end
      end
      if (issue_operation) begin
        if (issue_allocates) begin
          entry_state[allocate_entry] <= ENTRY_OWNED;
          entry_slot[allocate_entry] <= issue_slot;
          entry_half[allocate_entry] <= issue_payload.low[3];
        end
        if (issue_fill_half)
          entry_state[issue_location[INDEX_BITS-1:0]] <= ENTRY_FREE;
      end

      // Point a drained half at its macro row
      if (drain_done_q) begin
        line_location[drain_slot_q][drain_half_q] <= {1'b0, drain_macro_q, drain_row_q};
        entry_state[drain_entry_q] <= ENTRY_FREE;
      end

      // Hand a victim's halves to the write-back and install the new line
      if (do_allocate) begin
        if (line_valid[miss_victim]) begin
          for (int h = 0; h < 2; h++) begin
            if (line_location[miss_victim][h][7])
              entry_state[line_location[miss_victim][h][INDEX_BITS-1:0]] <=
                victim_dirty ? ENTRY_HELD : ENTRY_FREE;
          end
        end
        line_valid[miss_victim] <= 1'b1;
        line_fill[miss_victim] <= !victim_dirty;
        line_evict[miss_victim] <= victim_dirty;
        line_pair[miss_victim] <= new_pair;
        line_lock[miss_victim] <= allocate_lock && !victim_dirty;
        line_dirty[miss_victim] <= '0;
        entry_state[OP_ENTRIES + 2 * int'(new_pair)] <= ENTRY_FILLING;
        entry_state[OP_ENTRIES + 2 * int'(new_pair) + 1] <= ENTRY_FILLING;
      end

      if (writeback_wbuf)
        entry_state[writeback_location[INDEX_BITS-1:0]] <= ENTRY_FREE;

      // Keep a dirty victim in the lookup until its last beat is sent
      if (evict_done) begin
        line_evict[miss_slot] <= 1'b0;
        line_fill[miss_slot] <= 1'b1;
        line_lock[miss_slot] <= miss_lock;
      end

      // Install a completed fill
      for (int p = 0; p < 2; p++) begin
        if (pair_active[p] && !pair_landed[p] && pair_got[p] == 2'b11) begin
          line_location[pair_slot[p]][0] <= {1'b1, 7'(OP_ENTRIES + 2 * p)};
          line_location[pair_slot[p]][1] <= {1'b1, 7'(OP_ENTRIES + 2 * p + 1)};
          for (int h = 0; h < 2; h++) begin
            entry_state[OP_ENTRIES + 2 * p + h] <= ENTRY_OWNED;
            entry_slot[OP_ENTRIES + 2 * p + h] <= pair_slot[p];
            entry_half[OP_ENTRIES + 2 * p + h] <= 1'(h);
          end
        end
        if (pair_release[p])
          line_fill[pair_slot[p]] <= 1'b0;
      end

      // Lock lines for the oldest chain and release them after its resends
      for (int l = 0; l < LINES; l++) begin
        if (walk_lock && b_slot == 6'(l))
          line_lock[l] <= 1'b1;
      end
      if (release_locks_q) begin
        for (int l = 0; l < LINES; l++) begin
          if (line_tag[l][9:6] == release_group_q)
            line_lock[l] <= 1'b0;
        end
      end
    end
  end

  // Pick the next victim, an empty line first, else round robin from the line
  // after the last victim, passing over lines used since the pointer last
  // passed them
  logic [LINES-1:0] victim_above;
  logic [LINES-1:0] victim_wrapped;
  logic [LINES-1:0] victim_unused;
  logic [LINES-1:0] line_used;
  logic [LINES-1:0] victim_passed;

  assign victim_wrapped = eligible & victim_above;
  assign victim_unused = eligible & ~line_used;

  // Clear the marks of the lines that the pointer passes, or of every line
  // when all were marked
  always_comb begin
    for (int l = 0; l < LINES; l++)
      victim_passed[l] = line_used[miss_victim] || 6'(l) == miss_victim ||
                         (victim_above[miss_victim] ? victim_above[l] && 6'(l) < miss_victim :
                                                      victim_above[l] || 6'(l) < miss_victim);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_used <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (s3_valid && s3_kind == KIND_DONE && s3_slot == 6'(l))
          line_used[l] <= 1'b1;
        else if (do_allocate && victim_passed[l])
          line_used[l] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_q <= '0;
      victim_valid_q <= 1'b0;
      victim_above <= '1;
    end else begin
      logic       found;
      logic [5:0] pick;
      found = |eligible;
      pick = '0;
      for (int l = LINES - 1; l >= 0; l--) begin
        if (eligible[l])
          pick = 6'(l);
      end
      for (int l = LINES - 1; l >= 0; l--) begin
        if (victim_wrapped[l])
          pick = 6'(l);
      end
      for (int l = LINES - 1; l >= 0; l--) begin
        if (victim_unused[l])
          pick = 6'(l);
      end
      for (int l = LINES - 1; l >= 0; l--) begin
        if (victim_unused[l] && victim_above[l])
          pick = 6'(l);
      end
      for (int l = LINES - 1; l >= 0; l--) begin
        if (!line_valid[l])
          pick = 6'(l);
      end
      victim_q <= pick;
      victim_valid_q <= found && !do_allocate;
      if (do_allocate) begin
        for (int l = 0; l < LINES; l++)
          victim_above[l] <= 6'(l) > miss_victim || miss_victim == 6'(LINES - 1);
      end
    end
  end

  // ALU queue state

  assign queue_write = do_enqueue;
  assign queue_write_index = queue_free_index;
  assign queue_write_data = head_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_allocated <= '0;
      queue_pair <= '0;
      for (int i = 0; i < QUEUE; i++) begin
        queue_slot[i] <= '0;
        queue_older[i] <= '0;
      end
    end else begin
      if (issue_from_queue)
        queue_valid[q_index] <= 1'b0;
      for (int i = 0; i < QUEUE; i++) begin
        if (attach_now && queue_waiting[i] && queue_tag[i] == attach_tag) begin
          queue_allocated[i] <= 1'b1;
          queue_pair[i] <= attach_pair;
          queue_slot[i] <= attach_slot;
        end
      end
      if (do_enqueue) begin
        queue_valid[queue_free_index] <= 1'b1;
        queue_allocated[queue_free_index] <= enqueue_allocated;
        queue_pair[queue_free_index] <= b_hit ? b_pair : attach_pair;
        queue_slot[queue_free_index] <= b_hit ? b_slot : attach_slot;
        for (int i = 0; i < QUEUE; i++) begin
          queue_older[queue_free_index][i] <= queue_valid[i];
          queue_older[i][queue_free_index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_enqueue) begin
      queue_tag[queue_free_index] <= head_address[43:9];
      queue_half[queue_free_index] <= head_address[5];
      queue_port[queue_free_index] <= head_port;
    end
  end

  // Fill pairs

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_active <= '0;
      pair_landed <= '0;
      pair_walk <= '0;
      for (int p = 0; p < 2; p++) begin
        pair_got[p] <= '0;
        pair_slot[p] <= '0;
        pair_group[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (pair_active[p] && !pair_landed[p] && pair_got[p] == 2'b11)
          pair_landed[p] <= 1'b1;
        if (pair_release[p]) begin
          pair_active[p] <= 1'b0;
          pair_landed[p] <= 1'b0;
        end
      end
      if (fill_match)
        pair_got[fill_pair][fill_half] <= 1'b1;

      // Wait also for a fill of a chain line that another request started
      for (int p = 0; p < 2; p++) begin
        if (walk_fill_seen && pair_active[p] && !pair_landed[p] && pair_slot[p] == b_slot)
          pair_walk[p] <= 1'b1;
      end
      if (do_allocate) begin
        pair_active[new_pair] <= 1'b1;
        pair_landed[new_pair] <= 1'b0;
        pair_got[new_pair] <= '0;
        pair_slot[new_pair] <= miss_victim;
        pair_group[new_pair] <= allocate_tag[9:6];
        pair_walk[new_pair] <= allocate_lock;
      end
    end
  end

  // Miss engine

  logic mreq_spend;

  assign mreq_spend = writeback_macro || writeback_wbuf ||
                      (miss_state == MISS_READ && mreq_ready && !macro_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_state <= MISS_IDLE;
      mreq_credits <= 2'd2;
      mreq_credit_q <= 1'b0;
      macro_pending <= 1'b0;
      macro_pending_sel <= 1'b0;
      macro_pending_last <= 1'b0;
      miss_slot <= '0;
      miss_lock <= 1'b0;
    end else begin
      mreq_credit_q <= mreq_credit;
      mreq_credits <= mreq_credits + {1'b0, mreq_credit_q} - {1'b0, mreq_spend};
      macro_pending <= writeback_macro;
      macro_pending_sel <= writeback_location[6];
      macro_pending_last <= writeback_half;
      case (miss_state)
        MISS_IDLE: begin
          if (do_allocate) begin
            miss_slot <= miss_victim;
            miss_lock <= allocate_lock;
            miss_state <= victim_dirty ? MISS_WRITE0 : MISS_READ;
          end
        end
        MISS_WRITE0: begin
          if (writeback_macro || writeback_wbuf)
            miss_state <= MISS_WRITE1;
        end
        MISS_WRITE1: begin
          if (writeback_macro || writeback_wbuf)
            miss_state <= MISS_READ;
        end
        default: begin
          if (mreq_spend)
            miss_state <= MISS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (do_allocate) begin
      miss_old_tag <= line_tag[miss_victim];
      miss_new_line <= {allocate_tag, allocate_tag[2:0] ^ allocate_tag[5:3] ^ slice_id};
      miss_dirty <= line_dirty[miss_victim];
      miss_location[0] <= line_location[miss_victim][0];
      miss_location[1] <= line_location[miss_victim][1];
    end
  end

  // Queue entries, reservations and response slots

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      reserved_total <= '0;
      for (int g = 0; g < GROUPS; g++)
        reserved[g] <= '0;
      avail[0] <= 3'd4;
      avail[1] <= 3'd4;
    end else begin
      used <= used + {3'b0, accept && head_holds} - {3'b0, sent_valid && sent_holds};
      reserved_total <= reserved_total + {3'b0, reserve_now} - {3'b0, take_reserved};
      for (int g = 0; g < GROUPS; g++) begin
        reserved[g] <= reserved[g] + {3'b0, reserve_now && reserve_group == 4'(g)} -
                       {3'b0, take_reserved && resend_group == 4'(g)};
      end
      for (int p = 0; p < 2; p++) begin
        avail[p] <= avail[p] - {2'b0, issue_valid && issue_ports[p]} +
                    {2'b0, sent_valid && sent_port == 1'(p)};
      end
    end
  end

  // Chains and grants

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        chain_length[g] <= '0;
        chain_tail[g] <= '0;
        chain_ports[g] <= '0;
        expected[g] <= '0;
        waiting_group[g] <= '0;
      end
      chain_gen <= '0;
      granted_gen <= '0;
      wait_read <= '0;
      wait_write <= '0;
      wait_count <= '0;
    end else begin
      if (do_retry) begin
        if (chain_length[head_group] == 8'd0) begin
          waiting_group[wait_write] <= head_group;
          wait_write <= wait_write + 4'd1;
        end
        chain_tail[head_group] <= head_record_address;
        chain_length[head_group] <= chain_length[head_group] + 8'd1;
        chain_ports[head_group][head_port] <= 1'b1;
      end

      if (do_grant) begin
        granted_gen[oldest] <= chain_gen[oldest];
        chain_gen[oldest] <= !chain_gen[oldest];
        chain_length[oldest] <= '0;
        chain_ports[oldest] <= '0;
        wait_read <= wait_read + 4'd1;
      end

      wait_count <= wait_count + {4'b0, do_retry && chain_length[head_group] == 8'd0} -
                    {4'b0, do_grant};

      // Update each group's count on its own, so that the decision drives only enables
      for (int g = 0; g < GROUPS; g++) begin
        if (do_grant && oldest == 4'(g))
          expected[g] <= chain_length[g];
        else if ((resend_accept || resend_consume) && resend_group == 4'(g))
          expected[g] <= expected[g] - 8'd1;
      end
    end
  end

  // Give the walk the next fill pair. Queued misses would otherwise take every
  // pair that frees while a stream of misses lasts, and the grant would wait.
  always_ff @(posedge clk) begin
    if (!rst_n || do_grant || walk_step)
      walk_miss_wait <= 1'b0;
    else if (walk_blocked)
      walk_miss_wait <= 1'b1;
  end

  // Walk the oldest chain backwards from its tail, once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_done <= '0;
      walk_left <= '0;
      walk_cursor <= '0;
      walk_tag <= '0;
    end else if (do_grant) begin
      walk_state <= WALK_IDLE;
      walk_done <= '0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (oldest_valid && expected[oldest] == 8'd0 && walk_done == 8'd0) begin
            walk_state <= WALK_READ;
            walk_left <= chain_length[oldest];
            walk_cursor <= chain_tail[oldest];
          end
        end
        WALK_READ: begin
          if (walk_read)
            walk_state <= WALK_DATA;
        end
        WALK_DATA: begin
          walk_tag <= record_read_data[43:9];
          walk_cursor <= record_read_data[50:44];
          walk_state <= WALK_LOOKUP;
        end
        default: begin
          if (walk_step) begin
            walk_done <= walk_done + 8'd1;
            walk_left <= walk_left - 8'd1;
            walk_state <= walk_left == 8'd1 ? WALK_IDLE : WALK_READ;
          end
        end
      endcase
    end
  end

endmodule
