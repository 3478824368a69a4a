// Matrix issue unit

module aida_fe_issue
  import aida_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         push_valid,
  input  logic [1:0]   push_thread,
  input  logic         push_lane,
  input  logic         push_load,
  input  logic         push_clear,
  input  logic         push_move,
  input  logic [3:0]   push_code,
  input  logic         push_size,
  input  logic [2:0]   push_rd,
  input  logic [2:0]   push_rs1,
  input  logic [2:0]   push_rs2,
  input  logic [2:0]   push_vrow,
  input  logic [3:0]   push_shamt,
  input  logic [7:0]   push_rowmask,
  input  logic [13:0]  push_base,
  input  logic [13:0]  push_pitch,

  output logic [3:0]   queue_full,
  output logic [3:0]   strided_pending,
  output logic [3:0]   thread_quiet,

  output logic         sc_valid,
  output logic         sc_store,
  output logic [1:0]   sc_thread,
  output logic [2:0]   sc_reg,
  output logic [13:0]  sc_base,
  output logic [13:0]  sc_pitch,
  output logic [7:0]   sc_rowmask,
  input  logic         sc_ready,
  input  logic         ld_done,
  input  logic [3:0]   sc_busy_thread,

  output logic [3:0]   op_valid,
  output logic [15:0]  op_code,
  output logic [3:0]   op_size,
  output logic [7:0]   op_thread,
  output logic [11:0]  op_rd,
  output logic [11:0]  op_rs1,
  output logic [11:0]  op_rs2,
  output logic [11:0]  op_vrow,
  output logic [15:0]  op_shamt,
  output logic [31:0]  op_rowmask,

  output logic         accc_valid,
  output logic         accc_op,
  output logic [1:0]   accc_thread,
  output logic [2:0]   accc_reg,
  output logic [2:0]   accc_row,
  output logic         accc_rowen
);

  // Queue entry layout
  localparam int F_PITCH = 0;
  localparam int F_BASE = 14;
  localparam int F_ROWMASK = 28;
  localparam int F_SHAMT = 36;
  localparam int F_VROW = 40;
  localparam int F_RS2 = 43;
  localparam int F_RS1 = 46;
  localparam int F_RD = 49;
  localparam int F_SIZE = 52;
  localparam int F_CODE = 53;
  localparam int F_WRITES = 57;
  localparam int F_READS_RD = 58;
  localparam int F_READS_RS2 = 59;
  localparam int F_MOVE = 60;
  localparam int F_CLEAR = 61;
  localparam int F_LOAD = 62;
  localparam int F_LANE = 63;
  localparam int ENTRY_BITS = 64;

  // Scoreboard distances in cycles after the issue cycle
  localparam int LAST_WRITE = LANE_WB_EDGE + ROW_GROUPS - 1;
  localparam logic [2:0] RAW_HOLD = 3'(RAW_DISTANCE - 1);
  localparam logic [2:0] MOVE_HOLD = 3'(ACC_MOVE_WRITE_EDGE - 2);
  localparam logic [2:0] LOAD_HOLD = 3'd2;
  localparam logic [3:0] DRAIN_WRITES = 4'(LAST_WRITE);
  localparam logic [3:0] DRAIN_MOVE = 4'(ACC_MOVE_WRITE_EDGE);
  localparam logic [3:0] DOT_HOLD = 4'(ACC_AFTER_DOT - 1);

  typedef enum logic [1:0] {
    EXCL_IDLE,
    EXCL_DRAIN,
    EXCL_LOAD
  } excl_state_t;

  logic [ENTRY_BITS-1:0] push_entry;
  logic [3:0]            push_select;
  logic                  push_strided;
  logic                  push_writes;
  logic                  push_reads_rs2;
  logic                  push_reads_rd;

  logic [ENTRY_BITS-1:0] head [4];
  logic [3:0]            head_valid;
  logic [3:0]            queue_empty;
  logic [3:0]            pop;
  logic [3:0]            consumed_q;
  logic [3:0]            head_live;

  logic [2:0]            raw_count_q [4][8];
  logic [7:0]            load_busy_q [4];
  logic [3:0]            read_lock_q [4];
  logic [3:0]            dot_count_q [4];
  logic [3:0]            done_count_q [4];
  logic [2:0]            strided_count_q [4];
  logic [1:0]            handshake_q [4];
  logic [3:0]            drain_count_q;
  logic [2:0]            interval_count_q;
  excl_state_t           excl_state_q;
  logic [1:0]            excl_thread_q;
  logic [3:0]            waited_q;
  logic [1:0]            lane_first_q;
  logic [1:0]            excl_first_q;
  logic [1:0]            clear_first_q;

  logic [3:0]            raw_ok;
  logic [3:0]            head_store;
  logic [3:0]            head_writes;
  logic [3:0]            head_dot;
  logic [3:0]            strided_free;
  logic [3:0]            store_free;
  logic [3:0]            other_ready;
  logic                  store_ready;
  logic [1:0]            other_pick;
  logic [ENTRY_BITS-1:0] other_entry;
  logic [3:0]            writer_blocked;
  logic [3:0]            excl_ready;
  logic [3:0]            clear_ready;
  logic                  writers_open;
  logic                  interval_open;
  logic                  load_request;
  logic                  load_waiting;
  logic                  load_fire;
  logic                  move_fire;
  logic                  lane_fire;
  logic [1:0]            lane_pick;
  logic [1:0]            excl_pick;
  logic [1:0]            clear_pick;
  logic                  clear_fire;
  logic                  store_fire;
  logic [ENTRY_BITS-1:0] lane_entry;
  logic [ENTRY_BITS-1:0] excl_entry_q;
  logic [3:0]            store_candidate;
  logic [1:0]            store_thread;
  logic [ENTRY_BITS-1:0] store_entry;
  logic [2:0]            lane_interval;
  logic [3:0]            lane_read_window;
  logic [3:0]            lane_done;

  // Loads in flight, oldest first, and a next load chosen while they run
  logic [1:0]            slot_valid_q;
  logic [1:0]            slot_thread_q [2];
  logic [2:0]            slot_rd_q [2];
  logic [1:0]            slot_valid_next;
  logic [1:0]            slot_thread_next [2];
  logic [2:0]            slot_rd_next [2];
  logic [3:0]            load_thread_busy;
  logic                  chain_q;
  logic [3:0]            chain_ready;
  logic [1:0]            chain_pick;
  logic                  store_wants;
  logic                  chain_capture;
  logic                  last_done;

  // Pick the first request at or after the pointer
  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] first);
    logic [1:0] index;
    round_robin = first;
    for (int i = 3; i >= 0; i--) begin
      index = first + 2'(i);
      if (request[index]) begin
        round_robin = index;
      end
    end
  endfunction

  // Count down, reloading when a longer hold is asked for
  function automatic logic [3:0] hold4(input logic [3:0] current, input logic load, input logic [3:0] value);
    logic [3:0] next;
    next = current == 4'd0 ? 4'd0 : current - 4'd1;
    if (load && value > next) begin
      next = value;
    end
    return next;
  endfunction

  // Build the entry and its scoreboard flags at push
  assign push_writes = push_lane && push_code <= LOP_SRA;
  assign push_reads_rs2 = push_lane && (push_code <= LOP_MAXU || push_code == LOP_MAC || push_code == LOP_DOT);
  assign push_reads_rd = push_lane && push_code == LOP_MAC;
  assign push_strided = push_load || (push_lane && push_code == LOP_STORE);

  always_comb begin
    push_entry = '0;
    push_entry[F_LANE] = push_lane;
    push_entry[F_LOAD] = push_load;
    push_entry[F_CLEAR] = push_clear;
    push_entry[F_MOVE] = push_move;
    push_entry[F_READS_RS2] = push_reads_rs2;
    push_entry[F_READS_RD] = push_reads_rd;
    push_entry[F_WRITES] = push_writes;
    push_entry[F_CODE +: 4] = push_code;
    push_entry[F_SIZE] = push_size;
    push_entry[F_RD +: 3] = push_rd;
    push_entry[F_RS1 +: 3] = push_rs1;
    push_entry[F_RS2 +: 3] = push_rs2;
    push_entry[F_VROW +: 3] = push_vrow;
    push_entry[F_SHAMT +: 4] = push_shamt;
    push_entry[F_ROWMASK +: 8] = push_rowmask;
    push_entry[F_BASE +: 14] = push_base;
    push_entry[F_PITCH +: 14] = push_pitch;
  end

  // Queue per thread
  for (genvar t = 0; t < 4; t++) begin : g_queue
    assign push_select[t] = push_valid && push_thread == 2'(t);

    aida_fe_mqueue #(
      .WIDTH(ENTRY_BITS)
    ) u_queue (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .push(push_select[t]),
      .push_data(push_entry),
      .pop(consumed_q[t]),
      .head(head[t]),
      .head_valid(head_valid[t]),
      .full(queue_full[t]),
      .empty(queue_empty[t])
    );
  end

  // Pop a queue in the cycle after its head fired, so that the late fire decision reaches no queue register.
  // Lane operations issue at most every second cycle, so a consumed head costs them no issue slot.
  assign head_live = head_valid & ~consumed_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      consumed_q <= 4'd0;
    end else begin
      consumed_q <= pop;
    end
  end

  // Judge each thread's head
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [2:0] rs1;
      logic [2:0] rs2;
      logic [2:0] rd;
      logic       busy_rs1;
      logic       busy_rs2;
      logic       busy_rd;
      rs1 = head[t][F_RS1 +: 3];
      rs2 = head[t][F_RS2 +: 3];
      rd = head[t][F_RD +: 3];
      busy_rs1 = raw_count_q[t][rs1] != 3'd0 || load_busy_q[t][rs1];
      busy_rs2 = raw_count_q[t][rs2] != 3'd0 || load_busy_q[t][rs2];
      busy_rd = raw_count_q[t][rd] != 3'd0 || load_busy_q[t][rd];
      raw_ok[t] = !busy_rs1 && !(head[t][F_READS_RS2] && busy_rs2) && !(head[t][F_READS_RD] && busy_rd);
      head_store[t] = head[t][F_CODE +: 4] == LOP_STORE;
      head_dot[t] = head[t][F_CODE +: 4] == LOP_DOT;
      head_writes[t] = head[t][F_WRITES];
      strided_free[t] = !sc_busy_thread[t] && handshake_q[t] == 2'd0 && !load_thread_busy[t];
      // The strided unit takes no store while a load is in flight
      store_free[t] = handshake_q[t] == 2'd0 && excl_state_q != EXCL_LOAD;
      writer_blocked[t] = head_live[t] && head[t][F_LANE] && head_writes[t] && raw_ok[t];
      excl_ready[t] = head_live[t] && read_lock_q[t] == 4'd0
                      && ((head[t][F_LOAD] && strided_free[t]) || (head[t][F_MOVE] && dot_count_q[t] == 4'd0));
      clear_ready[t] = head_live[t] && head[t][F_CLEAR] && dot_count_q[t] == 4'd0;
      // A load may follow any load in flight, its own thread's too, since the strided unit runs loads in order
      chain_ready[t] = head_live[t] && read_lock_q[t] == 4'd0
                       && ((head[t][F_LOAD] && !sc_busy_thread[t]) || (head[t][F_MOVE] && dot_count_q[t] == 4'd0));
    end
  end

  assign writers_open = excl_state_q == EXCL_IDLE;
  assign interval_open = interval_count_q == 3'd0;

  // Choose the one store that may issue from flops alone, so that the strided port data settle early.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      store_candidate[t] = head_live[t] && head[t][F_LANE] && head_store[t];
    end
  end

  assign store_thread = round_robin(store_candidate, lane_first_q);
  assign store_entry = head[store_thread];

  // Judge stores apart from other lane operations, because sc_ready arrives late
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      other_ready[t] = head_live[t] && head[t][F_LANE] && !head_store[t] && raw_ok[t] && interval_open
                       && (!head_writes[t] || writers_open);
    end
  end

  // A store may follow the thread's own earlier store, because the strided unit keeps stores in order
  assign store_ready = store_candidate[store_thread] && raw_ok[store_thread] && interval_open && !load_waiting
                       && store_free[store_thread];

  // Issue one lane operation
  // Let a ready store go first. The late sc_ready then only selects between two finished picks.
  assign other_pick = round_robin(other_ready, lane_first_q);
  assign other_entry = head[other_pick];
  assign store_fire = store_ready && sc_ready;
  assign lane_fire = store_fire || |other_ready;
  assign lane_pick = store_fire ? store_thread : other_pick;
  assign lane_entry = store_fire ? store_entry : other_entry;

  always_comb begin
    if (lane_entry[F_CODE +: 4] == LOP_STORE) begin
      lane_interval = 3'(STORE_INTERVAL - 1);
      lane_read_window = 4'(STORE_INTERVAL + 1);
      lane_done = 4'(STORE_INTERVAL + 1);
    end else if (lane_entry[F_CODE +: 4] == LOP_MAC) begin
      lane_interval = 3'(MAC_INTERVAL - 1);
      lane_read_window = 4'(MAC_INTERVAL + 1);
      lane_done = 4'(LAST_WRITE);
    end else if (lane_entry[F_CODE +: 4] == LOP_DOT) begin
      lane_interval = 3'(ISSUE_INTERVAL - 1);
      lane_read_window = 4'(ISSUE_INTERVAL + 1);
      lane_done = 4'(DOT_ACC_EDGE);
    end else begin
      lane_interval = 3'(ISSUE_INTERVAL - 1);
      lane_read_window = 4'(ISSUE_INTERVAL + 1);
      lane_done = 4'(LAST_WRITE);
    end
  end

  // Run the exclusive load or move once the writes have drained
  assign excl_pick = round_robin(excl_ready, excl_first_q);
  // The chosen head stays ready during the drain because only its own thread could change its scoreboard.
  // While loads hold the write port, the next exclusive head in turn follows them at once if it is a load, unless a
  // register writer or a store waits; no writer issues meanwhile, so nothing needs to drain.
  assign chain_pick = round_robin(chain_ready, excl_first_q);
  assign store_wants = store_candidate[store_thread] && raw_ok[store_thread] && handshake_q[store_thread] == 2'd0;
  assign chain_capture = excl_state_q == EXCL_LOAD && !chain_q && |chain_ready && head[chain_pick][F_LOAD]
                         && waited_q == 4'd0 && !store_wants;
  assign load_request = (excl_state_q == EXCL_DRAIN && drain_count_q == 4'd0 && excl_entry_q[F_LOAD])
                        || (excl_state_q == EXCL_LOAD && chain_q);
  assign load_fire = load_request && sc_ready;
  assign move_fire = excl_state_q == EXCL_DRAIN && drain_count_q == 4'd0 && excl_entry_q[F_MOVE];

  // Clear an accumulator when the command port is free
  assign clear_pick = round_robin(clear_ready, clear_first_q);
  assign clear_fire = |clear_ready && !move_fire;

  // Pop what fired
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      pop[t] = (lane_fire && lane_pick == 2'(t))
               || ((load_fire || move_fire) && excl_thread_q == 2'(t))
               || (clear_fire && clear_pick == 2'(t));
    end
  end

  // Drive the strided unit, a waiting load ahead of a store
  assign load_waiting = (excl_state_q == EXCL_DRAIN && excl_entry_q[F_LOAD]) || (excl_state_q == EXCL_LOAD && chain_q);

  always_comb begin
    sc_valid = load_request || store_fire;
    sc_store = !load_request;
    if (load_waiting) begin
      sc_thread = excl_thread_q;
      sc_reg = excl_entry_q[F_RD +: 3];
      sc_base = excl_entry_q[F_BASE +: 14];
      sc_pitch = excl_entry_q[F_PITCH +: 14];
      sc_rowmask = excl_entry_q[F_ROWMASK +: 8];
    end else begin
      sc_thread = store_thread;
      sc_reg = store_entry[F_RS1 +: 3];
      sc_base = store_entry[F_BASE +: 14];
      sc_pitch = store_entry[F_PITCH +: 14];
      sc_rowmask = store_entry[F_ROWMASK +: 8];
    end
  end

  // Keep the loads in flight in the order that the strided unit finishes them
  always_comb begin
    if (ld_done) begin
      slot_valid_next = {1'b0, slot_valid_q[1]};
      slot_thread_next[0] = slot_thread_q[1];
      slot_rd_next[0] = slot_rd_q[1];
    end else begin
      slot_valid_next = slot_valid_q;
      slot_thread_next[0] = slot_thread_q[0];
      slot_rd_next[0] = slot_rd_q[0];
    end
    slot_thread_next[1] = slot_thread_q[1];
    slot_rd_next[1] = slot_rd_q[1];
    if (load_fire) begin
      if (!slot_valid_next[0]) begin
        slot_valid_next[0] = 1'b1;
        slot_thread_next[0] = excl_thread_q;
        slot_rd_next[0] = excl_entry_q[F_RD +: 3];
      end else begin
        slot_valid_next[1] = 1'b1;
        slot_thread_next[1] = excl_thread_q;
        slot_rd_next[1] = excl_entry_q[F_RD +: 3];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_valid_q <= 2'b00;
    end else begin
      slot_valid_q <= slot_valid_next;
    end
  end

  always_ff @(posedge clk_core) begin
    slot_thread_q <= slot_thread_next;
    slot_rd_q <= slot_rd_next;
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      load_thread_busy[t] = (slot_valid_q[0] && slot_thread_q[0] == 2'(t)) || (slot_valid_q[1] && slot_thread_q[1] == 2'(t));
    end
  end

  // The write port returns to the other writers when the last load in flight is done and none follows
  assign last_done = ld_done && !slot_valid_q[1] && !chain_q && !chain_capture;

  // Sequence the write-port exclusion
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      excl_state_q <= EXCL_IDLE;
      excl_thread_q <= 2'd0;
      excl_first_q <= 2'd0;
      waited_q <= 4'd0;
      chain_q <= 1'b0;
    end else begin
      case (excl_state_q)
        EXCL_IDLE: begin
          if (|excl_ready && waited_q == 4'd0) begin
            excl_state_q <= EXCL_DRAIN;
            excl_thread_q <= excl_pick;
            excl_entry_q <= head[excl_pick];
            excl_first_q <= excl_pick + 2'd1;
          end
          if (lane_fire && head_writes[lane_pick]) begin
            waited_q[lane_pick] <= 1'b0;
          end
        end
        EXCL_DRAIN: begin
          waited_q <= waited_q | writer_blocked;
          if (move_fire) begin
            excl_state_q <= EXCL_IDLE;
          end else if (load_fire) begin
            excl_state_q <= EXCL_LOAD;
          end
        end
        default: begin
          waited_q <= waited_q | writer_blocked;
          if (chain_capture) begin
            chain_q <= 1'b1;
            excl_thread_q <= chain_pick;
            excl_entry_q <= head[chain_pick];
            excl_first_q <= chain_pick + 2'd1;
          end else if (load_fire) begin
            chain_q <= 1'b0;
          end
          if (last_done) begin
            excl_state_q <= EXCL_IDLE;
          end
        end
      endcase
    end
  end

  // Track issue interval, drain and round-robin pointers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      interval_count_q <= 3'd0;
      drain_count_q <= 4'd0;
      lane_first_q <= 2'd0;
      clear_first_q <= 2'd0;
    end else begin
      if (lane_fire) begin
        interval_count_q <= lane_interval;
        lane_first_q <= lane_pick + 2'd1;
      end else if (interval_count_q != 3'd0) begin
        interval_count_q <= interval_count_q - 3'd1;
      end
      if (move_fire) begin
        drain_count_q <= hold4(drain_count_q, 1'b1, DRAIN_MOVE);
      end else begin
        drain_count_q <= hold4(drain_count_q, lane_fire && head_writes[lane_pick], DRAIN_WRITES);
      end
      if (clear_fire) begin
        clear_first_q <= clear_pick + 2'd1;
      end
    end
  end

  // Keep the per-thread scoreboard
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        for (int g = 0; g < 8; g++) begin
          raw_count_q[t][g] <= 3'd0;
        end
        load_busy_q[t] <= 8'd0;
        read_lock_q[t] <= 4'd0;
        dot_count_q[t] <= 4'd0;
        done_count_q[t] <= 4'd0;
        strided_count_q[t] <= 3'd0;
        handshake_q[t] <= 2'd0;
      end
    end else begin
      for (int t = 0; t < 4; t++) begin
        logic lane_here;
        logic move_here;
        logic load_here;
        logic clear_here;
        logic [3:0] done_value;
        lane_here = lane_fire && lane_pick == 2'(t);
        move_here = move_fire && excl_thread_q == 2'(t);
        load_here = load_fire && excl_thread_q == 2'(t);
        clear_here = clear_fire && clear_pick == 2'(t);
        for (int g = 0; g < 8; g++) begin
          if (lane_here && head_writes[t] && lane_entry[F_RD +: 3] == 3'(g)) begin
            raw_count_q[t][g] <= RAW_HOLD;
          end else if (move_here && excl_entry_q[F_RD +: 3] == 3'(g)) begin
            raw_count_q[t][g] <= MOVE_HOLD;
          end else if (ld_done && slot_thread_q[0] == 2'(t) && slot_rd_q[0] == 3'(g)) begin
            raw_count_q[t][g] <= LOAD_HOLD;
          end else if (raw_count_q[t][g] != 3'd0) begin
            raw_count_q[t][g] <= raw_count_q[t][g] - 3'd1;
          end
        end
        for (int g = 0; g < 8; g++) begin
          load_busy_q[t][g] <= (slot_valid_next[0] && slot_thread_next[0] == 2'(t) && slot_rd_next[0] == 3'(g))
                               || (slot_valid_next[1] && slot_thread_next[1] == 2'(t) && slot_rd_next[1] == 3'(g));
        end
        read_lock_q[t] <= hold4(read_lock_q[t], lane_here, lane_read_window);
        dot_count_q[t] <= hold4(dot_count_q[t], lane_here && head_dot[t], DOT_HOLD);
        if (lane_here) begin
          done_value = lane_done;
        end else if (move_here) begin
          done_value = 4'(ACC_MOVE_WRITE_EDGE);
        end else begin
          done_value = 4'd1;
        end
        done_count_q[t] <= hold4(done_count_q[t], lane_here || move_here || clear_here, done_value);
        strided_count_q[t] <= strided_count_q[t] + 3'(push_select[t] && push_strided) - 3'(consumed_q[t] && (head[t][F_LOAD] || (head[t][F_LANE] && head_store[t])));
        handshake_q[t] <= {handshake_q[t][0], (load_here || (store_fire && lane_here))};
      end
    end
  end

  // Report thread state to decode
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic in_flight;
      in_flight = sc_busy_thread[t] || handshake_q[t] != 2'd0 || load_thread_busy[t];
      strided_pending[t] = strided_count_q[t] != 3'd0 || in_flight;
      thread_quiet[t] = queue_empty[t] && done_count_q[t] == 4'd0 && !in_flight;
    end
  end

  // Lane op port, one register copy per lane
  logic       op_valid_q [LANES];
  logic [3:0] op_code_q [LANES];
  logic       op_size_q [LANES];
  logic [1:0] op_thread_q [LANES];
  logic [2:0] op_rd_q [LANES];
  logic [2:0] op_rs1_q [LANES];
  logic [2:0] op_rs2_q [LANES];
  logic [2:0] op_vrow_q [LANES];
  logic [3:0] op_shamt_q [LANES];
  logic [7:0] op_rowmask_q [LANES];

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        op_valid_q[k] <= 1'b0;
      end else begin
        op_valid_q[k] <= lane_fire;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < LANES; k++) begin
      if (lane_fire) begin
        op_code_q[k] <= lane_entry[F_CODE +: 4];
        op_size_q[k] <= lane_entry[F_SIZE];
        op_thread_q[k] <= lane_pick;
        op_rd_q[k] <= lane_entry[F_RD +: 3];
        op_rs1_q[k] <= lane_entry[F_RS1 +: 3];
        op_rs2_q[k] <= lane_entry[F_RS2 +: 3];
        op_vrow_q[k] <= lane_entry[F_VROW +: 3];
        op_shamt_q[k] <= lane_entry[F_SHAMT +: 4];
        op_rowmask_q[k] <= lane_entry[F_ROWMASK +: 8];
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_port
    assign op_valid[k] = op_valid_q[k];
    assign op_code[4*k +: 4] = op_code_q[k];
    assign op_size[k] = op_size_q[k];
    assign op_thread[2*k +: 2] = op_thread_q[k];
    assign op_rd[3*k +: 3] = op_rd_q[k];
    assign op_rs1[3*k +: 3] = op_rs1_q[k];
    assign op_rs2[3*k +: 3] = op_rs2_q[k];
    assign op_vrow[3*k +: 3] = op_vrow_q[k];
    assign op_shamt[4*k +: 4] = op_shamt_q[k];
    assign op_rowmask[8*k +: 8] = op_rowmask_q[k];
  end

  // Accumulator command port
  logic [7:0] excl_rowmask;

  assign excl_rowmask = excl_entry_q[F_ROWMASK +: 8];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      accc_valid <= 1'b0;
    end else begin
      accc_valid <= move_fire || clear_fire;
    end
  end

  always_ff @(posedge clk_core) begin
    if (move_fire) begin
      accc_op <= 1'b1;
      accc_thread <= excl_thread_q;
      accc_reg <= excl_entry_q[F_RD +: 3];
      accc_row <= excl_entry_q[F_VROW +: 3];
      accc_rowen <= excl_rowmask[excl_entry_q[F_VROW +: 3]];
    end else if (clear_fire) begin
      accc_op <= 1'b0;
      accc_thread <= clear_pick;
      accc_reg <= 3'd0;
      accc_row <= 3'd0;
      accc_rowen <= 1'b0;
    end
  end

  // Check lane write slots and issue spacing
  // These flops feed only the assertions and have no load in synthesis.
  logic [LAST_WRITE:0] write_slots_q;
  logic [LAST_WRITE:0] write_slots_next;
  logic [3:0]  since_issue_q;
  logic [3:0]  last_interval_q;

  always_comb begin
    write_slots_next = write_slots_q >> 1;
    if (lane_fire && head_writes[lane_pick]) begin
      write_slots_next[LANE_WB_EDGE - 1] = 1'b1;
      write_slots_next[LAST_WRITE - 1] = 1'b1;
    end
    if (move_fire) begin
      write_slots_next[ACC_MOVE_WRITE_EDGE - 1] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_slots_q <= '0;
      since_issue_q <= 4'hF;
      last_interval_q <= 4'd0;
    end else begin
      write_slots_q <= write_slots_next;
      if (lane_fire) begin
        since_issue_q <= 4'd1;
        last_interval_q <= 4'(lane_interval) + 4'd1;
      end else if (since_issue_q != 4'hF) begin
        since_issue_q <= since_issue_q + 4'd1;
      end
    end
  end

  a_writer_slot_free: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10)
    !(lane_fire && head_writes[lane_pick]) || !(write_slots_q[LANE_WB_EDGE] || write_slots_q[LAST_WRITE]));
  a_move_slot_free: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10)
    !move_fire || !write_slots_q[ACC_MOVE_WRITE_EDGE]);
  a_load_after_drain: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10)
    !load_fire || write_slots_q == '0);
  a_no_writer_during_load: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10)
    excl_state_q != EXCL_LOAD || !(lane_fire && head_writes[lane_pick]));
  a_issue_interval: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10)
    !lane_fire || since_issue_q >= last_interval_q);
  a_load_done_in_flight: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10)
    !ld_done || (excl_state_q == EXCL_LOAD && slot_valid_q[0]));
  a_load_slot_free: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10)
    !load_fire || !slot_valid_q[1] || ld_done);
  a_loads_hold_port: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10)
    (slot_valid_q == 2'b00 && !chain_q) || excl_state_q == EXCL_LOAD);
  a_store_with_handshake: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10)
    !store_fire || (sc_valid && sc_ready && sc_store));

endmodule
