module txiq_capture_reader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        capture_start,
  input  logic        capture_pair,
  input  logic [1:0]  capture_chain,
  input  logic [9:0]  capture_length,
  input  logic [2:0]  capture_tag,
  output logic        capture_done,
  output logic        capture_failed,
  output logic        busy,

  output logic        cap_req,
  output logic        cap_pair,
  output logic [1:0]  cap_chain,
  output logic [9:0]  cap_length,
  output logic [2:0]  cap_tag,
  input  logic        ref_done,
  input  logic        ref_interrupted,
  input  logic        obs_done,
  input  logic        obs_interrupted,
  input  logic        tx_alive,
  input  logic        orx_alive,
  input  logic        tx_lost,
  input  logic        orx_lost,
  input  logic        core_halted,

  input  logic        align_read,
  input  logic        align_pair,
  input  logic [8:0]  align_ref_addr,
  input  logic [8:0]  align_obs_addr,
  output logic [31:0] align_ref_word,
  output logic [31:0] align_obs_word,

  input  logic        est_read,
  input  logic        est_pair,
  input  logic [8:0]  est_ref_addr,
  input  logic [8:0]  est_obs_addr,
  output logic [31:0] est_ref_word,
  output logic [31:0] est_obs_word,

  output logic        ref0_csb,
  output logic [8:0]  ref0_addr,
  input  logic [31:0] ref0_word,
  output logic        ref1_csb,
  output logic [8:0]  ref1_addr,
  input  logic [31:0] ref1_word,
  output logic        obs0_csb,
  output logic [8:0]  obs0_addr,
  input  logic [31:0] obs0_word,
  output logic        obs1_csb,
  output logic [8:0]  obs1_addr,
  input  logic [31:0] obs1_word
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ARM,
    REQUEST
  } state_t;

  state_t      state_q;
  logic        ref_done_seen;
  logic        ref_interrupted_seen;
  logic        obs_done_seen;
  logic        obs_interrupted_seen;
  logic        tx_alive_seen;
  logic        orx_alive_seen;
  logic        writers_alive;
  logic        writers_idle;
  logic [2:0]  low_count_q;
  logic        req_q;
  logic        done_q;
  logic        failed_q;
  logic        pair_q;
  logic [1:0]  chain_q;
  logic [9:0]  length_q;
  logic [2:0]  tag_q;

  logic        align_pair0;
  logic        align_pair1;
  logic        est_pair0;
  logic        est_pair1;
  logic        align_select_q;
  logic        align_select_word_q;
  logic        est_select_q;
  logic        est_select_word_q;

  // writer levels
  txiq_sync u_ref_done_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (ref_done),
    .q       (ref_done_seen)
  );

  txiq_sync u_ref_interrupted_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (ref_interrupted),
    .q       (ref_interrupted_seen)
  );

  txiq_sync u_obs_done_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (obs_done),
    .q       (obs_done_seen)
  );

  txiq_sync u_obs_interrupted_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (obs_interrupted),
    .q       (obs_interrupted_seen)
  );

  txiq_sync u_tx_alive_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (tx_alive),
    .q       (tx_alive_seen)
  );

  txiq_sync u_orx_alive_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (orx_alive),
    .q       (orx_alive_seen)
  );

  // an alive level from a stopped clock is overruled by clk_core's own monitor
  assign writers_alive = tx_alive_seen & ~tx_lost & orx_alive_seen & ~orx_lost;
  assign writers_idle  = ~ref_done_seen & ~ref_interrupted_seen & ~obs_done_seen & ~obs_interrupted_seen;

  // capture handshake
  // the request stays low for at least eight cycles so that a writer still capturing sees it fall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      low_count_q <= '0;
      req_q       <= 1'b0;
      done_q      <= 1'b0;
      failed_q    <= 1'b0;
    end else begin
      done_q   <= 1'b0;
      failed_q <= 1'b0;
      if (!req_q && low_count_q != 3'd7) begin
        low_count_q <= low_count_q + 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (capture_start) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (writers_alive && writers_idle && low_count_q == 3'd7) begin
            state_q <= ARM;
          end
        end
        ARM: begin
          state_q <= REQUEST;
          req_q   <= 1'b1;
        end
        REQUEST: begin
          // a writer's clock may have stopped unseen while clk_core was stopped, so that capture is repeated
          if (core_halted) begin
            state_q     <= IDLE;
            req_q       <= 1'b0;
            low_count_q <= '0;
            failed_q    <= 1'b1;
          end else if (ref_done_seen && obs_done_seen) begin
            state_q     <= IDLE;
            req_q       <= 1'b0;
            low_count_q <= '0;
            done_q      <= 1'b1;
          end else if (!writers_alive || ref_interrupted_seen || obs_interrupted_seen) begin
            state_q     <= IDLE;
            req_q       <= 1'b0;
            low_count_q <= '0;
            failed_q    <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // held data, loaded one cycle before the request rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q   <= 1'b0;
      chain_q  <= '0;
      length_q <= 10'd160;
      tag_q    <= '0;
    end else if (state_q == WAIT) begin
      pair_q   <= capture_pair;
      chain_q  <= capture_chain;
      length_q <= capture_length;
      tag_q    <= capture_tag;
    end
  end

  assign cap_req        = req_q;
  assign cap_pair       = pair_q;
  assign cap_chain      = chain_q;
  assign cap_length     = length_q;
  assign cap_tag        = tag_q;
  assign capture_done   = done_q;
  assign capture_failed = failed_q;
  assign busy           = (state_q != IDLE) | done_q | failed_q;

  // port 1 of the capture macros
  // a read of one pair by both requesters goes to the aligner
  assign align_pair0 = align_read & ~align_pair;
  assign align_pair1 = align_read & align_pair;
  assign est_pair0   = est_read & ~est_pair;
  assign est_pair1   = est_read & est_pair;

  assign ref0_csb  = ~(align_pair0 | est_pair0);
  assign obs0_csb  = ~(align_pair0 | est_pair0);
  assign ref1_csb  = ~(align_pair1 | est_pair1);
  assign obs1_csb  = ~(align_pair1 | est_pair1);
  assign ref0_addr = align_pair0 ? align_ref_addr : est_ref_addr;
  assign obs0_addr = align_pair0 ? align_obs_addr : est_obs_addr;
  assign ref1_addr = align_pair1 ? align_ref_addr : est_ref_addr;
  assign obs1_addr = align_pair1 ? align_obs_addr : est_obs_addr;

  // word select follows the pair of the requester's last read, two edges later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_select_q      <= 1'b0;
      align_select_word_q <= 1'b0;
      est_select_q        <= 1'b0;
      est_select_word_q   <= 1'b0;
    end else begin
      if (align_read) begin
        align_select_q <= align_pair;
      end
      if (est_read) begin
        est_select_q <= est_pair;
      end
      align_select_word_q <= align_select_q;
      est_select_word_q   <= est_select_q;
    end
  end

  assign align_ref_word = align_select_word_q ? ref1_word : ref0_word;
  assign align_obs_word = align_select_word_q ? obs1_word : obs0_word;
  assign est_ref_word   = est_select_word_q ? ref1_word : ref0_word;
  assign est_obs_word   = est_select_word_q ? obs1_word : obs0_word;

endmodule
