module txiq_estimator #(
  parameter int unsigned IMAGE_TAPS = 2,
  localparam int unsigned SET_WIDTH = 32 * IMAGE_TAPS + 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 est_start,
  input  logic                 est_pair,
  input  logic [1:0]           est_chain,
  input  logic [2:0]           est_tag,
  input  logic [9:0]           est_length,
  input  logic                 est_last,
  input  logic [9:0]           max_updates,
  input  logic [3:0]           forget_shift,
  input  logic                 est_clear,
  output logic                 est_busy,
  output logic                 est_done,
  output logic                 est_safe,
  output logic                 est_overflow,
  output logic [15:0]          est_updates,
  output logic                 est_update_start,

  output logic                 est_read,
  output logic                 est_read_pair,
  output logic [8:0]           est_ref_addr,
  output logic [8:0]           est_obs_addr,
  input  logic [31:0]          est_ref_word,
  input  logic [31:0]          est_obs_word,

  input  logic [5:0]           lag_a,
  input  logic [35:0]          inverse_gain_a,
  input  logic [5:0]           lag_b,
  input  logic [35:0]          inverse_gain_b,

  output logic                 coef_valid,
  output logic [1:0]           coef_chain,
  output logic [SET_WIDTH-1:0] coef_data,
  input  logic                 coef_ready,

  output logic                 state_csb,
  output logic                 state_web,
  output logic [3:0]           state_wmask,
  output logic [7:0]           state_addr,
  output logic [31:0]          state_din,
  input  logic [31:0]          state_dout,

  output logic                 weight_csb,
  output logic                 weight_web,
  output logic [3:0]           weight_wmask,
  output logic [7:0]           weight_addr,
  output logic [31:0]          weight_din,
  input  logic [31:0]          weight_dout
);

  localparam logic [31:0] INITIAL_DIAGONAL = 32'h2000_0000;
  localparam logic [31:0] INITIAL_SCALE = {6'b111010, 4'd0, 22'h20_0000};
  localparam logic signed [5:0] EXPONENT_MIN = -6'sd16;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    SEND,
    FINISH
  } state_t;

  // operand and control codes
  typedef enum logic [2:0] {
    A_WORD_REAL,
    A_WORD_COMPLEX,
    A_KEEP,
    A_OBSERVATION,
    A_P,
    A_K
  } a_select_t;

  typedef enum logic [2:0] {
    B_Y,
    B_Y_PREVIOUS,
    B_HALF,
    B_GAIN,
    B_RECIPROCAL,
    B_P,
    B_E
  } b_select_t;

  typedef enum logic [2:0] {
    SOURCE_ZERO,
    SOURCE_DESTINATION,
    SOURCE_SAMPLE,
    SOURCE_STATE,
    SOURCE_WEIGHT
  } source_t;

  typedef enum logic [2:0] {
    DEST_NONE,
    DEST_P,
    DEST_Q,
    DEST_E,
    DEST_K,
    DEST_STATE,
    DEST_WEIGHT
  } dest_t;

  typedef enum logic [2:0] {
    SHIFT_P,
    SHIFT_Q,
    SHIFT_OBSERVATION,
    SHIFT_E,
    SHIFT_K,
    SHIFT_STATE,
    SHIFT_WEIGHT
  } shift_t;

  typedef struct packed {
    logic      valid;
    a_select_t a_select;
    logic [1:0] a_index;
    b_select_t b_select;
    logic [1:0] b_index;
    logic      conj_a;
    logic      conj_b;
    logic      negate;
    logic      pair_sign;
    logic      real_only;
    shift_t    shift;
    source_t   source;
    dest_t     dest;
    logic [1:0] dest_index;
  } issue_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] amount;
    logic       real_only;
    source_t    source;
    dest_t      dest;
    logic [1:0] dest_index;
    logic       forward;
  } pipe_t;

  // update schedule
  typedef struct packed {
    issue_t     issue;
    logic       weight_access;
    logic       weight_write;
    logic [3:0] weight_offset;
  } step_t;

  typedef step_t [63:0] schedule_t;

  localparam int unsigned SIZE = IMAGE_TAPS + 2;
  localparam int unsigned ENTRIES = SIZE * (SIZE + 1) / 2;
  localparam int unsigned STATE_WORDS = SIZE * SIZE;
  localparam int unsigned SET_WORDS = IMAGE_TAPS + 1;
  localparam int unsigned SET_OFFSET = 8;

  if (IMAGE_TAPS < 1 || IMAGE_TAPS > 2) begin : g_taps_check
    $error("txiq_estimator supports IMAGE_TAPS of 1 or 2");
  end

  function automatic int unsigned larger(input int unsigned first, input int unsigned second);
    return (first > second) ? first : second;
  endfunction

  // entries of M in read order: the diagonal, then the upper triangle column by column
  function automatic logic [3:0] entry_position(input int unsigned entry);
    int unsigned count;
    logic [3:0]  position;
    position = {2'(entry), 2'(entry)};
    count = SIZE;
    for (int unsigned column = 1; column < SIZE; column++) begin
      for (int unsigned row = 0; row < column; row++) begin
        if (count == entry) begin
          position = {2'(row), 2'(column)};
        end
        count++;
      end
    end
    return position;
  endfunction

  function automatic issue_t idle_issue();
    issue_t value;
    value = '0;
    value.a_select = A_KEEP;
    value.b_select = B_Y;
    value.shift = SHIFT_P;
    value.source = SOURCE_DESTINATION;
    value.dest = DEST_NONE;
    return value;
  endfunction

  // regressor element as the B operand
  function automatic issue_t regressor(input int unsigned element);
    issue_t value;
    value = idle_issue();
    value.valid = 1'b1;
    value.conj_b = 1'b1;
    if (element > 0 && element < IMAGE_TAPS) begin
      value.b_select = B_Y_PREVIOUS;
    end
    if (element == IMAGE_TAPS) begin
      value.b_select = B_HALF;
      value.conj_b = 1'b0;
    end
    if (element == IMAGE_TAPS + 1) begin
      value.pair_sign = 1'b1;
    end
    return value;
  endfunction

  function automatic schedule_t build_schedule();
    schedule_t   steps;
    issue_t      value;
    logic [3:0]  position;
    int unsigned row;
    int unsigned column;
    int unsigned cycle;
    int unsigned offset;
    int unsigned write;
    int unsigned e_last;
    int unsigned k_first;
    int unsigned last_use [SIZE];
    logic        free;

    for (int unsigned index = 0; index < 64; index++) begin
      steps[index] = '0;
      steps[index].issue = idle_issue();
    end

    // p = M u, each word three cycles after its read
    cycle = 0;
    offset = 0;
    for (int unsigned entry = 0; entry < ENTRIES; entry++) begin
      position = entry_position(entry);
      row = int'(position[3:2]);
      column = int'(position[1:0]);
      if (row == column) begin
        cycle = larger(cycle, offset + 3);
        value = regressor(row);
        value.a_select = A_WORD_REAL;
        value.source = SOURCE_ZERO;
        value.dest = DEST_P;
        value.dest_index = 2'(row);
        steps[cycle].issue = value;
        last_use[row] = cycle;
        offset += 1;
        cycle += 1;
      end else begin
        cycle = larger(cycle, offset + 4);
        value = regressor(column);
        value.a_select = A_WORD_COMPLEX;
        value.dest = DEST_P;
        value.dest_index = 2'(row);
        steps[cycle].issue = value;
        value = regressor(row);
        value.conj_a = 1'b1;
        value.dest = DEST_P;
        value.dest_index = 2'(column);
        steps[cycle+1].issue = value;
        last_use[row] = cycle;
        last_use[column] = cycle + 1;
        offset += 2;
        cycle += 2;
      end
    end

    // q = u^H p, each term four cycles after the last change of its p
    for (int unsigned index = 0; index < SIZE; index++) begin
      cycle = larger(cycle, last_use[index] + 4);
      value = regressor(index);
      value.a_select = A_P;
      value.a_index = 2'(index);
      value.conj_b = 1'b0;
      value.real_only = 1'b1;
      value.shift = SHIFT_Q;
      value.source = (index == 0) ? SOURCE_ZERO : SOURCE_DESTINATION;
      value.dest = DEST_Q;
      steps[cycle].issue = value;
      cycle += 1;
    end

    // q is in its register four cycles after its last issue, and r seven cycles later
    k_first = cycle + 11;

    // e = g o - y - w^H u, each weight read just ahead of its issue
    value = idle_issue();
    value.valid = 1'b1;
    value.a_select = A_OBSERVATION;
    value.b_select = B_GAIN;
    value.shift = SHIFT_OBSERVATION;
    value.source = SOURCE_SAMPLE;
    value.dest = DEST_E;
    steps[cycle].issue = value;
    for (int unsigned index = 0; index < SIZE; index++) begin
      cycle += 2;
      value = regressor(index);
      value.a_select = A_WORD_COMPLEX;
      value.conj_a = 1'b1;
      value.negate = 1'b1;
      value.shift = SHIFT_E;
      value.dest = DEST_E;
      steps[cycle].issue = value;
      steps[cycle-4].weight_access = 1'b1;
      steps[cycle-4].weight_offset = 4'(2 * index);
      steps[cycle-3].weight_access = 1'b1;
      steps[cycle-3].weight_offset = 4'(2 * index + 1);
    end
    e_last = cycle;

    // k = p r
    for (int unsigned index = 0; index < SIZE; index++) begin
      value = idle_issue();
      value.valid = 1'b1;
      value.a_select = A_P;
      value.a_index = 2'(index);
      value.b_select = B_RECIPROCAL;
      value.shift = SHIFT_K;
      value.source = SOURCE_ZERO;
      value.dest = DEST_K;
      value.dest_index = 2'(index);
      steps[k_first+index].issue = value;
    end

    // M = M - k p^H, one word written per cycle in read order
    cycle = k_first + 4;
    write = 0;
    for (int unsigned entry = 0; entry < ENTRIES; entry++) begin
      position = entry_position(entry);
      row = int'(position[3:2]);
      column = int'(position[1:0]);
      cycle = larger(cycle, k_first + row + 4);
      if (entry > 0) begin
        cycle = larger(cycle, write - 3);
      end
      value = idle_issue();
      value.valid = 1'b1;
      value.a_select = A_K;
      value.a_index = 2'(row);
      value.b_select = B_P;
      value.b_index = 2'(column);
      value.conj_b = 1'b1;
      value.negate = 1'b1;
      value.real_only = row == column;
      value.shift = SHIFT_STATE;
      value.source = SOURCE_STATE;
      value.dest = DEST_STATE;
      steps[cycle].issue = value;
      write = cycle + ((row == column) ? 4 : 5);
      cycle += (row == column) ? 1 : 2;
    end

    // w = w + k e*, each in the first slot free of issues and of weight port conflicts
    cycle = larger(k_first + 4, e_last + 4);
    for (int unsigned index = 0; index < SIZE; index++) begin
      cycle = larger(cycle, k_first + index + 4);
      free = 1'b0;
      while (!free) begin
        free = !steps[cycle].issue.valid && !steps[cycle-1].weight_access && !steps[cycle].weight_access &&
               !steps[cycle+4].weight_access && !steps[cycle+5].weight_access;
        if (!free) begin
          cycle += 1;
        end
      end
      value = idle_issue();
      value.valid = 1'b1;
      value.a_select = A_K;
      value.a_index = 2'(index);
      value.b_select = B_E;
      value.conj_b = 1'b1;
      value.shift = SHIFT_WEIGHT;
      value.source = SOURCE_WEIGHT;
      value.dest = DEST_WEIGHT;
      steps[cycle].issue = value;
      steps[cycle-1].weight_access = 1'b1;
      steps[cycle-1].weight_offset = 4'(2 * index);
      steps[cycle].weight_access = 1'b1;
      steps[cycle].weight_offset = 4'(2 * index + 1);
      steps[cycle+4].weight_access = 1'b1;
      steps[cycle+4].weight_write = 1'b1;
      steps[cycle+4].weight_offset = 4'(2 * index);
      steps[cycle+5].weight_access = 1'b1;
      steps[cycle+5].weight_write = 1'b1;
      steps[cycle+5].weight_offset = 4'(2 * index + 1);
    end
    return steps;
  endfunction

  localparam schedule_t SCHEDULE = build_schedule();

  // only q is forwarded to the next accumulation, so p and e must not accumulate on consecutive issues
  function automatic logic back_to_back();
    logic found;
    found = 1'b0;
    for (int unsigned index = 1; index < 64; index++) begin
      if (SCHEDULE[index].issue.valid && SCHEDULE[index].issue.source == SOURCE_DESTINATION &&
          SCHEDULE[index].issue.dest != DEST_Q && SCHEDULE[index-1].issue.valid &&
          SCHEDULE[index-1].issue.dest == SCHEDULE[index].issue.dest &&
          SCHEDULE[index-1].issue.dest_index == SCHEDULE[index].issue.dest_index) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  if (back_to_back()) begin : g_schedule_check
    $error("p or e accumulates on consecutive issues");
  end

  function automatic int unsigned first_issue(input dest_t dest);
    int unsigned found;
    found = 0;
    for (int unsigned index = 0; index < 64; index++) begin
      if (found == 0 && SCHEDULE[index].issue.valid && SCHEDULE[index].issue.dest == dest) begin
        found = index;
      end
    end
    return found;
  endfunction

  function automatic int unsigned last_issue(input dest_t dest);
    int unsigned found;
    found = 0;
    for (int unsigned index = 0; index < 64; index++) begin
      if (SCHEDULE[index].issue.valid && SCHEDULE[index].issue.dest == dest) begin
        found = index;
      end
    end
    return found;
  endfunction

  function automatic int unsigned last_weight_access();
    int unsigned found;
    found = 0;
    for (int unsigned index = 0; index < 64; index++) begin
      if (SCHEDULE[index].weight_access) begin
        found = index;
      end
    end
    return found;
  endfunction

  // the M writes follow the first M issue one per cycle, and the scale word comes last
  localparam int unsigned UPDATE_FIRST = first_issue(DEST_STATE);
  localparam logic [5:0]  STATE_WRITE_FIRST = 6'(UPDATE_FIRST + 4);
  localparam logic [5:0]  SCALE_WRITE = 6'(UPDATE_FIRST + 4 + STATE_WORDS);
  localparam logic [5:0]  SCALE_ARRIVAL = 6'(STATE_WORDS + 2);
  localparam logic [5:0]  OPERAND_SWITCH = 6'(first_issue(DEST_Q));
  localparam logic [5:0]  LAUNCH_STEP = 6'(last_issue(DEST_E) - 3);
  localparam logic [5:0]  LAST_STEP = 6'(larger(UPDATE_FIRST + 4 + STATE_WORDS, last_weight_access()) + 1);

  localparam logic [3:0]  SEND_READS = 4'(2 * IMAGE_TAPS + 2);
  localparam logic [3:0]  SEND_WRITE_FIRST = 4'(2 * IMAGE_TAPS + 4);
  localparam logic [3:0]  SEND_LAST = 4'(2 * IMAGE_TAPS + 3 + SET_WORDS);

  state_t      state_q;
  logic [1:0]  chain_q;
  logic        pair_q;
  logic [2:0]  tag_q;
  logic [9:0]  length_q;
  logic        last_q;
  logic [9:0]  limit_q;
  logic [3:0]  forget_q;
  logic [3:0]  initialised_q;
  logic        overflow_q;
  logic [9:0]  count_q;
  logic [15:0] updates_q;
  logic        done_q;

  logic        active_q;
  logic [5:0]  step_q;
  logic        first_q;
  logic        init_q;
  logic        update_start_q;
  logic        start_update;
  logic        running_next;
  logic [5:0]  step_next;
  logic        limit_reached;
  logic        pair_end;

  logic [5:0]  lag;
  logic [35:0] gain;

  assign lag  = pair_q ? lag_b : lag_a;
  assign gain = pair_q ? inverse_gain_b : inverse_gain_a;

  // sample fetch
  logic [9:0]  fetch_addr_q;
  logic        read_q;
  logic [8:0]  ref_addr_q;
  logic [8:0]  obs_addr_q;
  logic        flight_valid_q;
  logic [8:0]  flight_addr_q;
  logic        arrive_valid_q;
  logic [8:0]  arrive_addr_q;
  logic [23:0] sample_y_q;
  logic [23:0] sample_previous_q;
  logic [23:0] sample_obs_q;
  logic        sample_ready_q;
  logic        previous_ok_q;
  logic        previous_current_q;
  logic        ref_usable;
  logic        obs_usable;
  logic        previous_usable;
  logic [23:0] previous_sample;
  logic        hit;
  logic [9:0]  fetch_end;
  logic        fetch_more;
  logic        exhausted;
  logic        launch;

  assign fetch_end       = 10'(fetch_addr_q) + 10'(lag);
  assign fetch_more      = fetch_end < length_q;
  assign ref_usable      = est_ref_word[24] & (est_ref_word[27:25] == tag_q);
  assign obs_usable      = est_obs_word[24] & (est_obs_word[27:25] == tag_q);
  assign previous_usable = previous_current_q | previous_ok_q;
  assign previous_sample = previous_current_q ? sample_y_q : sample_previous_q;
  assign hit             = arrive_valid_q & ref_usable & obs_usable & previous_usable & (arrive_addr_q != 9'd0);
  assign exhausted       = ~fetch_more & ~read_q & ~flight_valid_q & ~arrive_valid_q;
  assign limit_reached   = (limit_q != 10'd0) & (count_q == limit_q);
  assign launch          = (state_q == RUN) & ~sample_ready_q & ~hit & ~limit_reached & fetch_more &
                           (~active_q | (step_q >= LAUNCH_STEP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_addr_q   <= '0;
      read_q         <= 1'b0;
      ref_addr_q     <= '0;
      obs_addr_q     <= '0;
      flight_valid_q <= 1'b0;
      flight_addr_q  <= '0;
      arrive_valid_q <= 1'b0;
      arrive_addr_q  <= '0;
    end else if (state_q == IDLE) begin
      fetch_addr_q   <= '0;
      read_q         <= 1'b0;
      flight_valid_q <= 1'b0;
      arrive_valid_q <= 1'b0;
    end else begin
      read_q <= launch;
      if (launch) begin
        ref_addr_q   <= fetch_addr_q[8:0];
        obs_addr_q   <= fetch_end[8:0];
        fetch_addr_q <= fetch_addr_q + 10'd1;
      end
      flight_addr_q <= ref_addr_q;
      arrive_addr_q <= flight_addr_q;
      if (hit) begin
        flight_valid_q <= 1'b0;
        arrive_valid_q <= 1'b0;
        fetch_addr_q   <= 10'(arrive_addr_q) + 10'd1;
      end else begin
        flight_valid_q <= read_q;
        arrive_valid_q <= flight_valid_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ready_q     <= 1'b0;
      previous_ok_q      <= 1'b0;
      previous_current_q <= 1'b0;
    end else if (state_q == IDLE) begin
      sample_ready_q     <= 1'b0;
      previous_ok_q      <= 1'b0;
      previous_current_q <= 1'b0;
    end else begin
      if (start_update) begin
        sample_ready_q <= 1'b0;
      end
      if (hit) begin
        sample_ready_q     <= 1'b1;
        previous_current_q <= 1'b1;
      end else if (arrive_valid_q) begin
        previous_ok_q      <= ref_usable;
        previous_current_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      sample_y_q        <= est_ref_word[23:0];
      sample_previous_q <= previous_sample;
      sample_obs_q      <= est_obs_word[23:0];
    end else if (arrive_valid_q) begin
      sample_previous_q <= est_ref_word[23:0];
    end
  end

  assign est_read      = read_q;
  assign est_read_pair = pair_q;
  assign est_ref_addr  = ref_addr_q;
  assign est_obs_addr  = obs_addr_q;

  // pair control
  assign start_update = (state_q == RUN) & sample_ready_q & ~limit_reached & (~active_q | (step_q == LAST_STEP));
  assign running_next = start_update | (active_q & (step_q != LAST_STEP));
  assign step_next    = start_update ? 6'd0 : step_q + 6'd1;
  assign pair_end     = (state_q == RUN) & ~active_q & (limit_reached | (exhausted & ~sample_ready_q));

  logic       send_active_q;
  logic [3:0] send_step_q;
  logic       send_begin;
  logic       coef_valid_q;

  assign send_begin = (state_q == SEND) & ~send_active_q & ~coef_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      chain_q        <= '0;
      pair_q         <= 1'b0;
      tag_q          <= '0;
      length_q       <= '0;
      last_q         <= 1'b0;
      limit_q        <= '0;
      forget_q       <= '0;
      initialised_q  <= '0;
      count_q        <= '0;
      updates_q      <= '0;
      done_q         <= 1'b0;
      active_q       <= 1'b0;
      step_q         <= '0;
      first_q        <= 1'b0;
      init_q         <= 1'b0;
      update_start_q <= 1'b0;
    end else begin
      done_q         <= 1'b0;
      update_start_q <= start_update;

      // update engine
      if (start_update) begin
        active_q               <= 1'b1;
        step_q                 <= 6'd0;
        first_q                <= count_q == 10'd0;
        init_q                 <= ~initialised_q[chain_q];
        initialised_q[chain_q] <= 1'b1;
        count_q                <= count_q + 10'd1;
      end else if (active_q) begin
        if (step_q == LAST_STEP) begin
          active_q <= 1'b0;
        end else begin
          step_q <= step_q + 6'd1;
        end
      end

      case (state_q)
        IDLE: begin
          if (est_start) begin
            state_q  <= RUN;
            chain_q  <= est_chain;
            pair_q   <= est_pair;
            tag_q    <= est_tag;
            length_q <= est_length;
            last_q   <= est_last;
            limit_q  <= max_updates;
            forget_q <= forget_shift;
            count_q  <= '0;
            if (est_clear) begin
              initialised_q <= '0;
            end
          end
        end
        RUN: begin
          if (pair_end) begin
            updates_q <= 16'(count_q);
            if (last_q) begin
              state_q <= SEND;
            end else begin
              state_q <= FINISH;
              done_q  <= 1'b1;
            end
          end
        end
        SEND: begin
          if (send_active_q && send_step_q == SEND_LAST) begin
            state_q <= FINISH;
            done_q  <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign est_busy         = state_q != IDLE;
  assign est_done         = done_q;
  assign est_updates      = updates_q;
  assign est_update_start = update_start_q;
  assign est_safe         = ~(active_q & (step_q != LAST_STEP)) & ~send_active_q;

  // words from the macros, replaced by the initial values in an initialising update
  logic [4:0]  read_offset;
  logic [31:0] state_word;
  logic [31:0] weight_word;
  logic [31:0] operand_word;
  logic [18:0] rounded_word;
  logic [17:0] word_operand;
  logic [17:0] hold_q;
  logic [31:0] weight_source_q;

  assign read_offset = 5'(step_q - 6'd2);

  always_comb begin
    if (!init_q) begin
      state_word = state_dout;
    end else if (read_offset < 5'(SIZE)) begin
      state_word = INITIAL_DIAGONAL;
    end else if (read_offset == 5'(STATE_WORDS)) begin
      state_word = INITIAL_SCALE;
    end else begin
      state_word = '0;
    end
  end

  // a chain never initialised sends a zero set
  assign weight_word  = (send_active_q ? ~initialised_q[chain_q] : init_q) ? '0 : weight_dout;
  assign operand_word = (step_q >= OPERAND_SWITCH) ? weight_word : state_word;
  assign rounded_word = 19'((33'(signed'(operand_word)) + 33'sd8192) >>> 14);

  always_comb begin
    if (rounded_word[18] != rounded_word[17]) begin
      word_operand = {rounded_word[18], {17{~rounded_word[18]}}};
    end else begin
      word_operand = rounded_word[17:0];
    end
  end

  always_ff @(posedge clk) begin
    hold_q          <= word_operand;
    weight_source_q <= weight_word;
  end

  // issue table
  issue_t issue;

  // s of the pair enters with the last regressor element
  always_comb begin
    issue = SCHEDULE[step_next].issue;
    issue.negate = issue.negate ^ (issue.pair_sign & pair_q);
    if (!running_next) begin
      issue.valid = 1'b0;
      issue.dest = DEST_NONE;
    end
  end

  // operands
  logic signed [17:0] p_re_q [SIZE];
  logic signed [17:0] p_im_q [SIZE];
  logic signed [17:0] k_re_q [SIZE];
  logic signed [17:0] k_im_q [SIZE];
  logic signed [17:0] e_re_q;
  logic signed [17:0] e_im_q;
  logic signed [35:0] q_q;
  logic signed [17:0] a_re_q;
  logic signed [17:0] a_im_q;
  logic signed [17:0] b_re_q;
  logic signed [17:0] b_im_q;
  logic [3:0]         negate_q;
  logic [17:0]        reciprocal;
  logic signed [6:0]  alpha_exponent;

  function automatic logic signed [17:0] sample_operand(input logic [11:0] value);
    return {value[11], value, 5'd0};
  endfunction

  // last stage, limited to the destination's range
  function automatic logic signed [17:0] saturate18(input logic signed [41:0] value);
    if (value[41:17] != {25{value[17]}}) begin
      return {value[41], {17{~value[41]}}};
    end
    return value[17:0];
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [41:0] value);
    if (value[41:31] != {11{value[31]}}) begin
      return {value[41], {31{~value[41]}}};
    end
    return value[31:0];
  endfunction

  function automatic logic signed [35:0] saturate36(input logic signed [41:0] value);
    if (value[41:35] != {7{value[35]}}) begin
      return {value[41], {35{~value[41]}}};
    end
    return value[35:0];
  endfunction

  pipe_t              issue_pipe;
  pipe_t              first_q_pipe;
  pipe_t              second_q_pipe;
  pipe_t              third_q_pipe;
  pipe_t              fourth_q_pipe;
  logic signed [41:0] total_re;
  logic signed [41:0] total_im;
  logic signed [17:0] result_re;
  logic signed [17:0] result_im;
  logic               forward_a;
  logic               forward_b;

  assign result_re = saturate18(total_re);
  assign result_im = saturate18(total_im);

  // a multiplicand whose result is still in the last stage is taken from there
  assign forward_a = fourth_q_pipe.valid & (fourth_q_pipe.dest_index == issue.a_index) &
                     (((issue.a_select == A_P) & (fourth_q_pipe.dest == DEST_P)) |
                      ((issue.a_select == A_K) & (fourth_q_pipe.dest == DEST_K)));
  assign forward_b = fourth_q_pipe.valid &
                     (((issue.b_select == B_P) & (fourth_q_pipe.dest == DEST_P) &
                       (fourth_q_pipe.dest_index == issue.b_index)) |
                      ((issue.b_select == B_E) & (fourth_q_pipe.dest == DEST_E)));

  always_ff @(posedge clk) begin
    if (issue.valid) begin
      case (issue.a_select)
        A_WORD_REAL: begin
          a_re_q <= word_operand;
          a_im_q <= '0;
        end
        A_WORD_COMPLEX: begin
          a_re_q <= hold_q;
          a_im_q <= word_operand;
        end
        A_OBSERVATION: begin
          a_re_q <= sample_operand(sample_obs_q[23:12]);
          a_im_q <= sample_operand(sample_obs_q[11:0]);
        end
        A_P: begin
          a_re_q <= forward_a ? result_re : p_re_q[issue.a_index];
          a_im_q <= forward_a ? result_im : p_im_q[issue.a_index];
        end
        A_K: begin
          a_re_q <= forward_a ? result_re : k_re_q[issue.a_index];
          a_im_q <= forward_a ? result_im : k_im_q[issue.a_index];
        end
        default: begin
        end
      endcase
      case (issue.b_select)
        B_Y: begin
          b_re_q <= sample_operand(sample_y_q[23:12]);
          b_im_q <= sample_operand(sample_y_q[11:0]);
        end
        B_Y_PREVIOUS: begin
          b_re_q <= sample_operand(sample_previous_q[23:12]);
          b_im_q <= sample_operand(sample_previous_q[11:0]);
        end
        B_HALF: begin
          b_re_q <= 18'sh08000;
          b_im_q <= '0;
        end
        B_GAIN: begin
          b_re_q <= gain[35:18];
          b_im_q <= gain[17:0];
        end
        B_RECIPROCAL: begin
          b_re_q <= reciprocal;
          b_im_q <= '0;
        end
        B_P: begin
          b_re_q <= forward_b ? result_re : p_re_q[issue.b_index];
          b_im_q <= forward_b ? result_im : p_im_q[issue.b_index];
        end
        default: begin
          b_re_q <= forward_b ? result_re : e_re_q;
          b_im_q <= forward_b ? result_im : e_im_q;
        end
      endcase
      // products ar*br, ai*bi, ar*bi, ai*br
      negate_q[0] <= issue.negate;
      negate_q[1] <= issue.negate ^ ~(issue.conj_a ^ issue.conj_b);
      negate_q[2] <= issue.negate ^ issue.conj_b;
      negate_q[3] <= issue.negate ^ issue.conj_a;
    end
  end

  // shift amounts
  logic [3:0]        pending_q;
  logic signed [7:0] state_amount;
  logic [5:0]        amount;

  assign state_amount = 8'(alpha_exponent) + 8'sd16 - 8'(pending_q);

  always_comb begin
    case (issue.shift)
      SHIFT_P: amount = 6'd36;
      SHIFT_Q: amount = 6'd18;
      SHIFT_OBSERVATION: amount = 6'd32;
      SHIFT_E: amount = 6'd35;
      SHIFT_K: amount = 6'd35;
      SHIFT_STATE: amount = state_amount[7] ? 6'd0 : (state_amount > 8'sd63 ? 6'd63 : state_amount[5:0]);
      default: amount = 6'(alpha_exponent + 7'sd17);
    endcase
  end

  // control pipeline to the last stage
  always_comb begin
    issue_pipe.valid      = issue.valid & (issue.dest != DEST_NONE);
    issue_pipe.amount     = amount;
    issue_pipe.real_only  = issue.real_only;
    issue_pipe.source     = issue.source;
    issue_pipe.dest       = issue.dest;
    issue_pipe.dest_index = issue.dest_index;
    issue_pipe.forward    = 1'b0;
  end

  // q accumulates on consecutive issues, so its source is taken from the last stage then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q_pipe  <= '0;
      second_q_pipe <= '0;
      third_q_pipe  <= '0;
      fourth_q_pipe <= '0;
    end else begin
      first_q_pipe          <= issue_pipe;
      second_q_pipe         <= first_q_pipe;
      third_q_pipe          <= second_q_pipe;
      third_q_pipe.forward  <= third_q_pipe.valid & (third_q_pipe.dest == DEST_Q) &
                               (second_q_pipe.source == SOURCE_DESTINATION) & (second_q_pipe.dest == DEST_Q);
      fourth_q_pipe         <= third_q_pipe;
    end
  end

  // M words in read order, clocked only while they enter or leave
  logic        fifo_shift;
  logic        fifo_clk;
  // packed, so that synthesis keeps one register per word instead of folding the list into a memory
  logic [STATE_WORDS-1:0][31:0] fifo_q;

  assign fifo_shift = active_q & (((step_q >= 6'd2) & (step_q <= 6'(STATE_WORDS + 1))) |
                                  ((step_q >= 6'(UPDATE_FIRST + 2)) & (step_q <= 6'(UPDATE_FIRST + STATE_WORDS + 1))));

  txiq_clock_gate u_fifo_gate (
    .clk       (clk),
    .enable    (fifo_shift),
    .scan_en   (scan_en),
    .gated_clk (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo_q[0] <= state_word;
    for (int index = 1; index < STATE_WORDS; index++) begin
      fifo_q[index] <= fifo_q[index-1];
    end
  end

  // sources
  logic signed [40:0] source_re;
  logic signed [40:0] source_im;
  logic signed [46:0] state_source_re;
  logic signed [46:0] state_source_im;

  function automatic logic signed [40:0] saturate_source(input logic signed [46:0] value);
    if (value[46:40] != {7{value[40]}}) begin
      return {value[46], {40{~value[46]}}};
    end
    return value[40:0];
  endfunction

  // the M source is shifted and registered one cycle ahead, from the word that will head the list
  logic signed [40:0] state_source_re_q;
  logic signed [40:0] state_source_im_q;
  logic [31:0]        next_head_re;
  logic [31:0]        next_head_im;

  assign next_head_re    = fifo_shift ? fifo_q[STATE_WORDS-2] : fifo_q[STATE_WORDS-1];
  assign next_head_im    = fifo_shift ? fifo_q[STATE_WORDS-3] : fifo_q[STATE_WORDS-2];
  assign state_source_re = 47'(signed'(next_head_re)) <<< pending_q;
  assign state_source_im = 47'(signed'(next_head_im)) <<< pending_q;

  always_ff @(posedge clk) begin
    state_source_re_q <= saturate_source(state_source_re);
    state_source_im_q <= saturate_source(state_source_im);
  end

  always_comb begin
    source_re = '0;
    source_im = '0;
    case (third_q_pipe.source)
      SOURCE_DESTINATION: begin
        case (third_q_pipe.dest)
          DEST_P: begin
            source_re = 41'(p_re_q[third_q_pipe.dest_index]);
            source_im = 41'(p_im_q[third_q_pipe.dest_index]);
          end
          DEST_Q: begin
            source_re = 41'(q_q);
          end
          default: begin
            source_re = 41'(e_re_q);
            source_im = 41'(e_im_q);
          end
        endcase
        if (third_q_pipe.forward) begin
          source_re = 41'(saturate36(total_re));
        end
      end
      SOURCE_SAMPLE: begin
        source_re = -41'(signed'({sample_y_q[23:12], 4'd0}));
        source_im = -41'(signed'({sample_y_q[11:0], 4'd0}));
      end
      SOURCE_STATE: begin
        source_re = state_source_re_q;
        source_im = state_source_im_q;
      end
      SOURCE_WEIGHT: begin
        source_re = 41'(signed'(weight_source_q));
        source_im = 41'(signed'(weight_word));
      end
      default: begin
      end
    endcase
  end

  // multiply-accumulate
  txiq_complex_mac u_mac (
    .clk       (clk),
    .a_re      (a_re_q),
    .a_im      (a_im_q),
    .b_re      (b_re_q),
    .b_im      (b_im_q),
    .negate    (negate_q),
    .amount    (second_q_pipe.amount),
    .source_re (source_re),
    .source_im (source_im),
    .total_re  (total_re),
    .total_im  (total_im)
  );

  logic        word_overflow_re;
  logic        word_overflow_im;
  logic        diagonal_overflow;
  logic [31:0] diagonal_value;
  logic [31:0] state_result;

  assign word_overflow_re  = total_re[41:31] != {11{total_re[31]}};
  assign word_overflow_im  = total_im[41:31] != {11{total_im[31]}};
  assign diagonal_overflow = ~total_re[41] & (total_re[41:31] != 11'd0);
  assign diagonal_value    = total_re[41] ? 32'd0 : (diagonal_overflow ? 32'h7fff_ffff : total_re[31:0]);
  assign state_result      = fourth_q_pipe.real_only ? diagonal_value : saturate32(total_re);

  always_ff @(posedge clk) begin
    if (fourth_q_pipe.valid) begin
      case (fourth_q_pipe.dest)
        DEST_P: begin
          p_re_q[fourth_q_pipe.dest_index] <= result_re;
          p_im_q[fourth_q_pipe.dest_index] <= result_im;
        end
        DEST_Q: begin
          q_q <= saturate36(total_re);
        end
        DEST_E: begin
          e_re_q <= result_re;
          e_im_q <= result_im;
        end
        DEST_K: begin
          k_re_q[fourth_q_pipe.dest_index] <= result_re;
          k_im_q[fourth_q_pipe.dest_index] <= result_im;
        end
        default: begin
        end
      endcase
    end
  end

  // scale word
  logic signed [5:0]  exponent_q;
  logic [21:0]        mantissa_q;
  logic [30:0]        diagonal_or_q;
  logic [21:0]        forgotten;
  logic signed [6:0]  exponent_sum;
  logic [5:0]         diagonal_length;
  logic [3:0]         pending_next;
  logic [31:0]        scale_word;

  assign forgotten    = mantissa_q - (mantissa_q >> forget_q);
  assign exponent_sum = 7'(exponent_q) + 7'(pending_q);

  always_comb begin
    diagonal_length = '0;
    for (int unsigned index = 0; index < 31; index++) begin
      if (diagonal_or_q[index]) begin
        diagonal_length = 6'(index + 1);
      end
    end
    if (diagonal_length == 6'd0) begin
      pending_next = 4'd15;
    end else if (diagonal_length >= 6'd30) begin
      pending_next = 4'd0;
    end else if (diagonal_length <= 6'd15) begin
      pending_next = 4'd15;
    end else begin
      pending_next = 4'(6'd30 - diagonal_length);
    end
  end

  assign scale_word = {(exponent_sum > 7'sd31) ? 6'sd31 : exponent_sum[5:0], pending_next, mantissa_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      if (state_q == IDLE && est_start && est_clear) begin
        overflow_q <= 1'b0;
      end
      if (active_q && step_q == 6'(SCALE_ARRIVAL + 1) && first_q && forget_q != 4'd0 && !forgotten[21] &&
          exponent_q <= EXPONENT_MIN) begin
        overflow_q <= 1'b1;
      end
      if (active_q && step_q == 6'(SCALE_WRITE - 1) && exponent_sum > 7'sd31) begin
        overflow_q <= 1'b1;
      end
      if (issue.valid && issue.shift == SHIFT_STATE && state_amount[7]) begin
        overflow_q <= 1'b1;
      end
      if (fourth_q_pipe.valid && fourth_q_pipe.dest == DEST_STATE) begin
        if (fourth_q_pipe.real_only ? diagonal_overflow : (word_overflow_re | word_overflow_im)) begin
          overflow_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active_q && step_q == 6'(SCALE_ARRIVAL)) begin
      exponent_q <= state_word[31:26];
      pending_q  <= state_word[25:22];
      mantissa_q <= state_word[21:0];
    end
    if (active_q && step_q == 6'(SCALE_ARRIVAL + 1) && first_q && forget_q != 4'd0) begin
      if (forgotten[21]) begin
        mantissa_q <= forgotten;
      end else if (exponent_q <= EXPONENT_MIN) begin
        mantissa_q <= 22'h20_0000;
        exponent_q <= EXPONENT_MIN;
      end else begin
        mantissa_q <= {forgotten[20:0], 1'b0};
        exponent_q <= exponent_q - 6'sd1;
      end
    end
    if (start_update) begin
      diagonal_or_q <= '0;
    end else if (fourth_q_pipe.valid && fourth_q_pipe.dest == DEST_STATE && fourth_q_pipe.real_only) begin
      diagonal_or_q <= diagonal_or_q | diagonal_value[30:0];
    end
  end

  assign est_overflow = overflow_q;

  txiq_reciprocal u_reciprocal (
    .clk            (clk),
    .tau_exponent   (exponent_q),
    .tau_mantissa   (mantissa_q),
    .q              (q_q),
    .reciprocal     (reciprocal),
    .alpha_exponent (alpha_exponent)
  );

  // coefficient set
  logic [3:0]              send_step_next;
  logic [2:0]              send_word;
  logic [32:0]             coefficient_input;
  logic [32:0]             coefficient_rounded;
  logic [17:0]             coefficient_wide;
  logic [15:0]             coefficient_tap;
  logic [12:0]             coefficient_leak;
  logic [11:0]             coefficient_leakage;
  logic [31:0]             send_word_value;
  logic [SET_WIDTH-1:0]    coef_data_q;
  logic [32*SET_WORDS-1:0] set_words;
  logic [1:0]              coef_chain_q;

  assign send_step_next = send_begin ? 4'd0 : send_step_q + 4'd1;
  assign send_word      = 3'(send_step_q - 4'd2);

  // word k of the weights: even words are negated, the leakage (the last two) keeps 12 bits
  assign coefficient_input   = (send_word[0] ? 33'(signed'(weight_word)) : -33'(signed'(weight_word)));
  assign coefficient_rounded = coefficient_input + ((send_word >= 3'(2 * IMAGE_TAPS)) ? 33'd524288 : 33'd16384);
  assign coefficient_wide    = 18'(coefficient_rounded >>> 15);
  assign coefficient_leak    = 13'(coefficient_rounded >>> 20);

  always_comb begin
    if (coefficient_wide[17:15] != {3{coefficient_wide[15]}}) begin
      coefficient_tap = {coefficient_wide[17], {15{~coefficient_wide[17]}}};
    end else begin
      coefficient_tap = coefficient_wide[15:0];
    end
    if (coefficient_leak[12] != coefficient_leak[11]) begin
      coefficient_leakage = {coefficient_leak[12], {11{~coefficient_leak[12]}}};
    end else begin
      coefficient_leakage = coefficient_leak[11:0];
    end
  end

  assign set_words = (32 * SET_WORDS)'(coef_data_q);

  always_comb begin
    send_word_value = set_words[32*(SET_WORDS-1)+:32];
    for (int index = 0; index < SET_WORDS - 1; index++) begin
      if (send_step_q == SEND_WRITE_FIRST - 4'd1 + 4'(index)) begin
        send_word_value = set_words[32*index+:32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_active_q <= 1'b0;
      send_step_q   <= '0;
      coef_valid_q  <= 1'b0;
      coef_chain_q  <= '0;
      coef_data_q   <= '0;
    end else begin
      if (coef_valid_q && coef_ready) begin
        coef_valid_q <= 1'b0;
      end
      if (send_begin) begin
        send_active_q <= 1'b1;
        send_step_q   <= 4'd0;
      end else if (send_active_q) begin
        send_step_q <= send_step_q + 4'd1;
        if (send_step_q == SEND_LAST) begin
          send_active_q <= 1'b0;
          coef_valid_q  <= 1'b1;
          coef_chain_q  <= chain_q;
        end
      end
      if (send_active_q && send_step_q >= 4'd2 && send_step_q <= 4'(SEND_READS + 1)) begin
        for (int index = 0; index < 2 * IMAGE_TAPS; index++) begin
          if (send_word == 3'(index)) begin
            coef_data_q[16*index+:16] <= coefficient_tap;
          end
        end
        if (send_word == 3'(2 * IMAGE_TAPS)) begin
          coef_data_q[32*IMAGE_TAPS+:12] <= coefficient_leakage;
        end
        if (send_word == 3'(2 * IMAGE_TAPS + 1)) begin
          coef_data_q[32*IMAGE_TAPS+12+:12] <= coefficient_leakage;
        end
      end
    end
  end

  assign coef_valid = coef_valid_q;
  assign coef_chain = coef_chain_q;
  assign coef_data  = coef_data_q;

  // macro ports
  logic        state_csb_q;
  logic        state_web_q;
  logic [7:0]  state_addr_q;
  logic [31:0] state_din_q;
  logic [31:0] state_im_q;
  logic        weight_csb_q;
  logic        weight_web_q;
  logic [7:0]  weight_addr_q;
  logic [31:0] weight_din_q;
  logic [31:0] weight_im_q;
  logic        state_access;
  logic        state_write;
  logic [4:0]  state_offset;
  logic        weight_access;
  logic        weight_write;
  logic [3:0]  weight_offset;
  logic        send_running_next;

  assign send_running_next = send_begin | (send_active_q & (send_step_q != SEND_LAST));

  always_comb begin
    state_access = 1'b0;
    state_write  = 1'b0;
    state_offset = 5'(step_next);
    if (running_next) begin
      if (step_next <= 6'(STATE_WORDS)) begin
        state_access = 1'b1;
      end else if (step_next >= STATE_WRITE_FIRST && step_next <= SCALE_WRITE) begin
        state_access = 1'b1;
        state_write  = 1'b1;
        state_offset = 5'(step_next - STATE_WRITE_FIRST);
      end
    end
  end

  always_comb begin
    weight_access = 1'b0;
    weight_write  = 1'b0;
    weight_offset = '0;
    if (running_next) begin
      weight_access = SCHEDULE[step_next].weight_access;
      weight_write  = SCHEDULE[step_next].weight_write;
      weight_offset = SCHEDULE[step_next].weight_offset;
    end else if (send_running_next) begin
      if (send_step_next < SEND_READS) begin
        weight_access = 1'b1;
        weight_offset = send_step_next;
      end else if (send_step_next >= SEND_WRITE_FIRST) begin
        weight_access = 1'b1;
        weight_write  = 1'b1;
        weight_offset = 4'(SET_OFFSET) + send_step_next - SEND_WRITE_FIRST;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_csb_q   <= 1'b1;
      state_web_q   <= 1'b1;
      state_addr_q  <= '0;
      weight_csb_q  <= 1'b1;
      weight_web_q  <= 1'b1;
      weight_addr_q <= '0;
    end else begin
      state_csb_q   <= ~state_access;
      state_web_q   <= ~state_write;
      state_addr_q  <= {1'b0, chain_q, state_offset};
      weight_csb_q  <= ~weight_access;
      weight_web_q  <= ~weight_write;
      weight_addr_q <= {2'b00, chain_q, weight_offset};
    end
  end

  always_ff @(posedge clk) begin
    if (fourth_q_pipe.valid && fourth_q_pipe.dest == DEST_STATE) begin
      state_din_q <= state_result;
      state_im_q  <= saturate32(total_im);
    end else if (step_next == SCALE_WRITE) begin
      state_din_q <= scale_word;
    end else begin
      state_din_q <= state_im_q;
    end
    if (fourth_q_pipe.valid && fourth_q_pipe.dest == DEST_WEIGHT) begin
      weight_din_q <= saturate32(total_re);
      weight_im_q  <= saturate32(total_im);
    end else if (send_active_q) begin
      weight_din_q <= send_word_value;
    end else begin
      weight_din_q <= weight_im_q;
    end
  end

  assign state_csb    = state_csb_q;
  assign state_web    = state_web_q;
  assign state_wmask  = 4'hf;
  assign state_addr   = state_addr_q;
  assign state_din    = state_din_q;
  assign weight_csb   = weight_csb_q;
  assign weight_web   = weight_web_q;
  assign weight_wmask = 4'hf;
  assign weight_addr  = weight_addr_q;
  assign weight_din   = weight_din_q;

endmodule
