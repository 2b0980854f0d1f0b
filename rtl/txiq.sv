module txiq #(
  parameter int IMAGE_TAPS = 1,
  localparam int SET_WIDTH = 32 * IMAGE_TAPS + 24
) (
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        clk_orx,
  input  logic        clk_ring,
  input  logic        clk_scan,
  input  logic        por_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic [95:0] tx_in_data,
  input  logic        tx_in_valid,
  output logic [95:0] tx_out_data,
  output logic        tx_out_valid,

  input  logic [23:0] orx_in_data,
  input  logic        orx_in_valid,

  output logic [1:0]  lb_select,
  output logic        lb_phase,

  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,

  input  logic        stop_req_core,
  input  logic        stop_req_tx,
  input  logic        stop_req_orx,
  output logic        stop_ack_core,
  output logic        stop_ack_tx,
  output logic        stop_ack_orx
);

  // clocks and resets
  logic                 core_clk_free;
  logic                 core_clk;
  logic                 core_rst_n;
  logic                 tx_clk_free;
  logic                 tx_clk;
  logic                 tx_rst_n;
  logic                 orx_clk_free;
  logic                 orx_clk;
  logic                 orx_rst_n;
  logic                 ring_clk;
  logic                 ring_rst_n;
  logic                 core_receiver_rst_n;
  logic                 tx_receiver_rst_n;
  logic                 orx_receiver_rst_n;
  logic                 unused_ring_receiver_rst_n;
  logic                 core_configured;
  logic                 core_config_newer;
  logic                 tx_config_newer;
  logic                 orx_config_newer;
  logic                 tx_configured;
  logic                 orx_configured;

  logic                 core_toggle;
  logic                 tx_toggle;
  logic                 orx_toggle;
  logic [1:0]           core_watch_lost;
  logic [1:0]           core_watch_arm;
  logic [1:0]           ring_watch_lost;
  logic [1:0]           ring_watch_arm;
  logic                 tx_lost;
  logic                 tx_lost_arm;
  logic                 orx_lost;
  logic                 orx_lost_arm;
  logic                 core_lost;
  logic                 core_lost_arm;
  logic                 core_halted;
  logic                 core_arm_echo;
  logic                 tx_arm_echo;
  logic                 orx_arm_echo;
  logic                 unused_ring_arm_echo;
  logic                 core_busy;
  logic                 core_safe;
  logic                 orx_busy;
  logic                 tx_gate_resumed;
  logic                 orx_gate_resumed;
  logic                 tx_alive;
  logic                 orx_alive;
  logic [2:0]           soft_reset;

  // ring transfers
  logic                 core_config_req;
  logic [70:0]          core_config_held;
  logic                 core_config_ack;
  logic                 tx_config_req;
  logic [3:0]           tx_config_held;
  logic                 tx_config_ack;
  logic [3:0]           correction_enable;
  logic                 orx_config_req;
  logic                 orx_config_held;
  logic                 orx_config_ack;
  logic                 conjugate;
  logic                 orx_config_busy;
  logic                 status_req;
  logic [5:0]           status_select;
  logic                 status_ack;
  logic [23:0]          status_word;

  // lanes and coefficients
  logic [3:0]           lane_valid;
  logic [3:0]           lane_write;
  logic [SET_WIDTH-1:0] lane_data;
  logic                 copy_busy;
  logic                 coef_valid;
  logic [1:0]           coef_chain;
  logic [SET_WIDTH-1:0] coef_data;
  logic                 coef_ready;
  logic                 coef_req;
  logic [1:0]           shadow_chain;
  logic [SET_WIDTH-1:0] shadow_data;
  logic                 coef_ack;
  logic [15:0]          coef_transfers;

  // captures
  logic                 capture_start;
  logic                 capture_pair;
  logic [1:0]           capture_chain;
  logic [9:0]           capture_length;
  logic [2:0]           capture_tag;
  logic                 capture_done;
  logic                 capture_failed;
  logic                 capture_busy;
  logic                 cap_req;
  logic                 cap_pair;
  logic [1:0]           cap_chain;
  logic [9:0]           cap_length;
  logic [2:0]           cap_tag;
  logic                 ref_done;
  logic                 ref_interrupted;
  logic                 obs_done;
  logic                 obs_interrupted;
  logic                 obs_busy;

  logic [1:0]           ref_ram_csb;
  logic                 ref_ram_web;
  logic [3:0]           ref_ram_wmask;
  logic [8:0]           ref_ram_addr;
  logic [31:0]          ref_ram_din;
  logic [1:0]           obs_ram_csb;
  logic                 obs_ram_web;
  logic [3:0]           obs_ram_wmask;
  logic [8:0]           obs_ram_addr;
  logic [31:0]          obs_ram_din;

  logic                 ref0_csb;
  logic [8:0]           ref0_addr;
  logic [31:0]          ref0_word;
  logic                 ref1_csb;
  logic [8:0]           ref1_addr;
  logic [31:0]          ref1_word;
  logic                 obs0_csb;
  logic [8:0]           obs0_addr;
  logic [31:0]          obs0_word;
  logic                 obs1_csb;
  logic [8:0]           obs1_addr;
  logic [31:0]          obs1_word;

  // alignment and estimation
  logic                 align_start;
  logic                 align_pair;
  logic [2:0]           align_tag;
  logic [9:0]           align_length;
  logic [4:0]           lag_base;
  logic [15:0]          threshold;
  logic                 align_busy;
  logic                 align_done;
  logic                 align_accept;
  logic [5:0]           align_lag;
  logic [15:0]          align_peak;
  logic                 align_read;
  logic                 align_read_pair;
  logic [8:0]           align_ref_addr;
  logic [8:0]           align_obs_addr;
  logic [31:0]          align_ref_word;
  logic [31:0]          align_obs_word;
  logic [5:0]           lag_a;
  logic [35:0]          inverse_gain_a;
  logic [5:0]           lag_b;
  logic [35:0]          inverse_gain_b;

  logic                 est_start;
  logic                 est_pair;
  logic [1:0]           est_chain;
  logic [2:0]           est_tag;
  logic [9:0]           est_length;
  logic                 est_last;
  logic [9:0]           max_updates;
  logic [3:0]           forget_shift;
  logic                 est_clear;
  logic                 est_busy;
  logic                 est_done;
  logic                 est_safe;
  logic                 est_overflow;
  logic [15:0]          est_updates;
  logic                 est_update_start;
  logic                 est_read;
  logic                 est_read_pair;
  logic [8:0]           est_ref_addr;
  logic [8:0]           est_obs_addr;
  logic [31:0]          est_ref_word;
  logic [31:0]          est_obs_word;

  logic                 state_csb;
  logic                 state_web;
  logic [3:0]           state_wmask;
  logic [7:0]           state_addr;
  logic [31:0]          state_din;
  logic [31:0]          state_dout;
  logic                 weight_csb;
  logic                 weight_web;
  logic [3:0]           weight_wmask;
  logic [7:0]           weight_addr;
  logic [31:0]          weight_din;
  logic [31:0]          weight_dout;

  // outputs that this level leaves open
  logic                 unused_core_gate_resumed;
  logic                 unused_core_alive;
  logic                 unused_core_out_valid;
  logic [1:0]           unused_tx_watch_lost;
  logic [1:0]           unused_tx_watch_arm;
  logic                 unused_tx_halted;
  logic [1:0]           unused_orx_watch_lost;
  logic [1:0]           unused_orx_watch_arm;
  logic                 unused_orx_halted;
  logic                 unused_orx_out_valid;
  logic                 unused_ring_clk_gated;
  logic                 unused_ring_gate_resumed;
  logic                 unused_ring_alive;
  logic                 unused_ring_out_valid;
  logic                 unused_ring_stop_ack;
  logic                 unused_ring_toggle;
  logic                 unused_ring_watch_lost;
  logic                 unused_ring_watch_arm;
  logic                 unused_ring_halted;
  logic [3:1]           unused_lane_valid;
  logic                 unused_tx_config_busy;
  logic                 unused_ref_req_seen;
  logic                 unused_ref_busy;
  logic                 unused_obs_req_seen;
  logic                 unused_sender_busy;
  logic [8:0]           unused_scan_in;

  // domain control
  txiq_domain_control #(
    .GATED         (1'b1),
    .IDLE_GATING   (1'b1),
    .TOGGLE_DIVIDE (16),
    .MONITORS      (2),
    .OUT_VALID     (1'b0)
  ) u_core_control (
    .clk            (clk_core),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .por_n          (por_n),
    .soft_reset     (soft_reset[0]),
    .configured     (core_configured),
    .stop_req       (stop_req_core),
    .stop_ack       (stop_ack_core),
    .safe           (core_safe),
    .busy           (core_busy),
    .lost           (core_lost),
    .lost_arm       (core_lost_arm),
    .arm_echo       (core_arm_echo),
    .toggle         (core_toggle),
    .watch_toggle   ({orx_toggle, tx_toggle}),
    .watch_lost     (core_watch_lost),
    .watch_arm      (core_watch_arm),
    .watch_echo     ({orx_arm_echo, tx_arm_echo}),
    .lane_valid     (1'b0),
    .out_valid      (unused_core_out_valid),
    .clk_free       (core_clk_free),
    .clk_gated      (core_clk),
    .receiver_rst_n (core_receiver_rst_n),
    .rst_n          (core_rst_n),
    .gate_resumed   (unused_core_gate_resumed),
    .halted         (core_halted),
    .alive          (unused_core_alive)
  );

  assign tx_lost      = core_watch_lost[0];
  assign tx_lost_arm  = core_watch_arm[0];
  assign orx_lost     = core_watch_lost[1];
  assign orx_lost_arm = core_watch_arm[1];

  txiq_domain_control #(
    .GATED         (1'b1),
    .IDLE_GATING   (1'b0),
    .TOGGLE_DIVIDE (1),
    .MONITORS      (0),
    .OUT_VALID     (1'b1)
  ) u_tx_control (
    .clk            (clk_tx),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .por_n          (por_n),
    .soft_reset     (soft_reset[1]),
    .configured     (tx_configured),
    .stop_req       (stop_req_tx),
    .stop_ack       (stop_ack_tx),
    .safe           (~copy_busy),
    .busy           (1'b1),
    .lost           (tx_lost),
    .lost_arm       (tx_lost_arm),
    .arm_echo       (tx_arm_echo),
    .toggle         (tx_toggle),
    .watch_toggle   (2'b00),
    .watch_lost     (unused_tx_watch_lost),
    .watch_arm      (unused_tx_watch_arm),
    .watch_echo     (2'b00),
    .lane_valid     (lane_valid[0]),
    .out_valid      (tx_out_valid),
    .clk_free       (tx_clk_free),
    .clk_gated      (tx_clk),
    .receiver_rst_n (tx_receiver_rst_n),
    .rst_n          (tx_rst_n),
    .gate_resumed   (tx_gate_resumed),
    .halted         (unused_tx_halted),
    .alive          (tx_alive)
  );

  txiq_domain_control #(
    .GATED         (1'b1),
    .IDLE_GATING   (1'b1),
    .TOGGLE_DIVIDE (1),
    .MONITORS      (0),
    .OUT_VALID     (1'b0)
  ) u_orx_control (
    .clk            (clk_orx),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .por_n          (por_n),
    .soft_reset     (soft_reset[2]),
    .configured     (orx_configured),
    .stop_req       (stop_req_orx),
    .stop_ack       (stop_ack_orx),
    .safe           (1'b1),
    .busy           (orx_busy),
    .lost           (orx_lost),
    .lost_arm       (orx_lost_arm),
    .arm_echo       (orx_arm_echo),
    .toggle         (orx_toggle),
    .watch_toggle   (2'b00),
    .watch_lost     (unused_orx_watch_lost),
    .watch_arm      (unused_orx_watch_arm),
    .watch_echo     (2'b00),
    .lane_valid     (1'b0),
    .out_valid      (unused_orx_out_valid),
    .clk_free       (orx_clk_free),
    .clk_gated      (orx_clk),
    .receiver_rst_n (orx_receiver_rst_n),
    .rst_n          (orx_rst_n),
    .gate_resumed   (orx_gate_resumed),
    .halted         (unused_orx_halted),
    .alive          (orx_alive)
  );

  assign orx_busy = obs_busy | orx_config_busy;

  txiq_domain_control #(
    .GATED         (1'b0),
    .IDLE_GATING   (1'b0),
    .TOGGLE_DIVIDE (0),
    .MONITORS      (1),
    .OUT_VALID     (1'b0)
  ) u_ring_control (
    .clk            (clk_ring),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .por_n          (por_n),
    .soft_reset     (1'b0),
    .configured     (1'b1),
    .stop_req       (1'b0),
    .stop_ack       (unused_ring_stop_ack),
    .safe           (1'b1),
    .busy           (1'b1),
    .lost           (1'b0),
    .lost_arm       (1'b0),
    .arm_echo       (unused_ring_arm_echo),
    .toggle         (unused_ring_toggle),
    .watch_toggle   ({1'b0, core_toggle}),
    .watch_lost     (ring_watch_lost),
    .watch_arm      (ring_watch_arm),
    .watch_echo     ({1'b0, core_arm_echo}),
    .lane_valid     (1'b0),
    .out_valid      (unused_ring_out_valid),
    .clk_free       (ring_clk),
    .clk_gated      (unused_ring_clk_gated),
    .receiver_rst_n (unused_ring_receiver_rst_n),
    .rst_n          (ring_rst_n),
    .gate_resumed   (unused_ring_gate_resumed),
    .halted         (unused_ring_halted),
    .alive          (unused_ring_alive)
  );

  assign core_lost              = ring_watch_lost[0];
  assign core_lost_arm          = ring_watch_arm[0];
  assign unused_ring_watch_lost = ring_watch_lost[1];
  assign unused_ring_watch_arm  = ring_watch_arm[1];

  // configuration ring
  txiq_ring u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .soft_reset     (soft_reset),
    .core_lost      (core_lost),
    .core_req       (core_config_req),
    .core_held      (core_config_held),
    .core_newer     (core_config_newer),
    .core_ack       (core_config_ack),
    .tx_req         (tx_config_req),
    .tx_held        (tx_config_held),
    .tx_newer       (tx_config_newer),
    .tx_ack         (tx_config_ack),
    .orx_req        (orx_config_req),
    .orx_held       (orx_config_held),
    .orx_newer      (orx_config_newer),
    .orx_ack        (orx_config_ack),
    .status_req     (status_req),
    .status_select  (status_select),
    .status_ack     (status_ack),
    .status_word    (status_word)
  );

  // transmit lanes
  txiq_config_receiver #(
    .WIDTH (4)
  ) u_tx_config (
    .clk_free (tx_clk_free),
    .clk      (tx_clk),
    .rst_n    (tx_receiver_rst_n),
    .req      (tx_config_req),
    .held     (tx_config_held),
    .newer    (tx_config_newer),
    .ack      (tx_config_ack),
    .words    (correction_enable),
    .taken    (tx_configured),
    .busy     (unused_tx_config_busy)
  );

  txiq_coef_receiver #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) u_coef_receiver (
    .clk_free   (tx_clk_free),
    .clk        (tx_clk),
    .rst_n      (tx_rst_n),
    .coef_req   (coef_req),
    .coef_chain (shadow_chain),
    .coef_data  (shadow_data),
    .coef_ack   (coef_ack),
    .lane_write (lane_write),
    .lane_data  (lane_data),
    .copy_busy  (copy_busy)
  );

  txiq_lane #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) u_lane0 (
    .clk               (tx_clk),
    .rst_n             (tx_rst_n),
    .in_data           (tx_in_data[23:0]),
    .in_valid          (tx_in_valid),
    .correction_enable (correction_enable[0]),
    .coef_write        (lane_write[0]),
    .coef_data         (lane_data),
    .out_data          (tx_out_data[23:0]),
    .out_valid         (lane_valid[0])
  );

  txiq_lane #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) u_lane1 (
    .clk               (tx_clk),
    .rst_n             (tx_rst_n),
    .in_data           (tx_in_data[47:24]),
    .in_valid          (tx_in_valid),
    .correction_enable (correction_enable[1]),
    .coef_write        (lane_write[1]),
    .coef_data         (lane_data),
    .out_data          (tx_out_data[47:24]),
    .out_valid         (lane_valid[1])
  );

  txiq_lane #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) u_lane2 (
    .clk               (tx_clk),
    .rst_n             (tx_rst_n),
    .in_data           (tx_in_data[71:48]),
    .in_valid          (tx_in_valid),
    .correction_enable (correction_enable[2]),
    .coef_write        (lane_write[2]),
    .coef_data         (lane_data),
    .out_data          (tx_out_data[71:48]),
    .out_valid         (lane_valid[2])
  );

  txiq_lane #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) u_lane3 (
    .clk               (tx_clk),
    .rst_n             (tx_rst_n),
    .in_data           (tx_in_data[95:72]),
    .in_valid          (tx_in_valid),
    .correction_enable (correction_enable[3]),
    .coef_write        (lane_write[3]),
    .coef_data         (lane_data),
    .out_data          (tx_out_data[95:72]),
    .out_valid         (lane_valid[3])
  );

  // the four valid pipelines are alike, so lane 0 gives the output valid
  assign unused_lane_valid = lane_valid[3:1];

  // capture writers
  txiq_ref_writer u_ref_writer (
    .clk_free     (tx_clk_free),
    .clk          (tx_clk),
    .rst_n        (tx_rst_n),
    .cap_req      (cap_req),
    .cap_pair     (cap_pair),
    .cap_chain    (cap_chain),
    .cap_length   (cap_length),
    .cap_tag      (cap_tag),
    .gate_resumed (tx_gate_resumed),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .req_seen     (unused_ref_req_seen),
    .done         (ref_done),
    .interrupted  (ref_interrupted),
    .busy         (unused_ref_busy),
    .ram_csb      (ref_ram_csb),
    .ram_web      (ref_ram_web),
    .ram_wmask    (ref_ram_wmask),
    .ram_addr     (ref_ram_addr),
    .ram_din      (ref_ram_din)
  );

  txiq_config_receiver #(
    .WIDTH (1)
  ) u_orx_config (
    .clk_free (orx_clk_free),
    .clk      (orx_clk),
    .rst_n    (orx_receiver_rst_n),
    .req      (orx_config_req),
    .held     (orx_config_held),
    .newer    (orx_config_newer),
    .ack      (orx_config_ack),
    .words    (conjugate),
    .taken    (orx_configured),
    .busy     (orx_config_busy)
  );

  txiq_obs_writer u_obs_writer (
    .clk_free     (orx_clk_free),
    .clk          (orx_clk),
    .rst_n        (orx_rst_n),
    .cap_req      (cap_req),
    .cap_pair     (cap_pair),
    .cap_length   (cap_length),
    .cap_tag      (cap_tag),
    .gate_resumed (orx_gate_resumed),
    .orx_in_data  (orx_in_data),
    .orx_in_valid (orx_in_valid),
    .conjugate    (conjugate),
    .req_seen     (unused_obs_req_seen),
    .done         (obs_done),
    .interrupted  (obs_interrupted),
    .busy         (obs_busy),
    .ram_csb      (obs_ram_csb),
    .ram_web      (obs_ram_web),
    .ram_wmask    (obs_ram_wmask),
    .ram_addr     (obs_ram_addr),
    .ram_din      (obs_ram_din)
  );

  // capture buffers
  txiq_sram_512x32 u_ref_ram0 (
    .clk0    (tx_clk),
    .csb0    (ref_ram_csb[0]),
    .web0    (ref_ram_web),
    .wmask0  (ref_ram_wmask),
    .addr0   (ref_ram_addr),
    .din0    (ref_ram_din),
    .clk1    (core_clk),
    .csb1    (ref0_csb),
    .addr1   (ref0_addr),
    .dout1_q (ref0_word)
  );

  txiq_sram_512x32 u_ref_ram1 (
    .clk0    (tx_clk),
    .csb0    (ref_ram_csb[1]),
    .web0    (ref_ram_web),
    .wmask0  (ref_ram_wmask),
    .addr0   (ref_ram_addr),
    .din0    (ref_ram_din),
    .clk1    (core_clk),
    .csb1    (ref1_csb),
    .addr1   (ref1_addr),
    .dout1_q (ref1_word)
  );

  txiq_sram_512x32 u_obs_ram0 (
    .clk0    (orx_clk),
    .csb0    (obs_ram_csb[0]),
    .web0    (obs_ram_web),
    .wmask0  (obs_ram_wmask),
    .addr0   (obs_ram_addr),
    .din0    (obs_ram_din),
    .clk1    (core_clk),
    .csb1    (obs0_csb),
    .addr1   (obs0_addr),
    .dout1_q (obs0_word)
  );

  txiq_sram_512x32 u_obs_ram1 (
    .clk0    (orx_clk),
    .csb0    (obs_ram_csb[1]),
    .web0    (obs_ram_web),
    .wmask0  (obs_ram_wmask),
    .addr0   (obs_ram_addr),
    .din0    (obs_ram_din),
    .clk1    (core_clk),
    .csb1    (obs1_csb),
    .addr1   (obs1_addr),
    .dout1_q (obs1_word)
  );

  // capture reader
  txiq_capture_reader u_capture_reader (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .capture_start   (capture_start),
    .capture_pair    (capture_pair),
    .capture_chain   (capture_chain),
    .capture_length  (capture_length),
    .capture_tag     (capture_tag),
    .capture_done    (capture_done),
    .capture_failed  (capture_failed),
    .busy            (capture_busy),
    .cap_req         (cap_req),
    .cap_pair        (cap_pair),
    .cap_chain       (cap_chain),
    .cap_length      (cap_length),
    .cap_tag         (cap_tag),
    .ref_done        (ref_done),
    .ref_interrupted (ref_interrupted),
    .obs_done        (obs_done),
    .obs_interrupted (obs_interrupted),
    .tx_alive        (tx_alive),
    .orx_alive       (orx_alive),
    .tx_lost         (tx_lost),
    .orx_lost        (orx_lost),
    .core_halted     (core_halted),
    .align_read      (align_read),
    .align_pair      (align_read_pair),
    .align_ref_addr  (align_ref_addr),
    .align_obs_addr  (align_obs_addr),
    .align_ref_word  (align_ref_word),
    .align_obs_word  (align_obs_word),
    .est_read        (est_read),
    .est_pair        (est_read_pair),
    .est_ref_addr    (est_ref_addr),
    .est_obs_addr    (est_obs_addr),
    .est_ref_word    (est_ref_word),
    .est_obs_word    (est_obs_word),
    .ref0_csb        (ref0_csb),
    .ref0_addr       (ref0_addr),
    .ref0_word       (ref0_word),
    .ref1_csb        (ref1_csb),
    .ref1_addr       (ref1_addr),
    .ref1_word       (ref1_word),
    .obs0_csb        (obs0_csb),
    .obs0_addr       (obs0_addr),
    .obs0_word       (obs0_word),
    .obs1_csb        (obs1_csb),
    .obs1_addr       (obs1_addr),
    .obs1_word       (obs1_word)
  );

  // delay aligner
  txiq_aligner u_aligner (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .align_start    (align_start),
    .align_pair     (align_pair),
    .align_tag      (align_tag),
    .align_length   (align_length),
    .lag_base       (lag_base),
    .threshold      (threshold),
    .align_busy     (align_busy),
    .align_done     (align_done),
    .align_accept   (align_accept),
    .align_lag      (align_lag),
    .align_peak     (align_peak),
    .align_read     (align_read),
    .align_read_pair (align_read_pair),
    .align_ref_addr (align_ref_addr),
    .align_obs_addr (align_obs_addr),
    .align_ref_word (align_ref_word),
    .align_obs_word (align_obs_word),
    .lag_a          (lag_a),
    .inverse_gain_a (inverse_gain_a),
    .lag_b          (lag_b),
    .inverse_gain_b (inverse_gain_b)
  );

  // estimator
  txiq_estimator #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) u_estimator (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .est_start        (est_start),
    .est_pair         (est_pair),
    .est_chain        (est_chain),
    .est_tag          (est_tag),
    .est_length       (est_length),
    .est_last         (est_last),
    .max_updates      (max_updates),
    .forget_shift     (forget_shift),
    .est_clear        (est_clear),
    .est_busy         (est_busy),
    .est_done         (est_done),
    .est_safe         (est_safe),
    .est_overflow     (est_overflow),
    .est_updates      (est_updates),
    .est_update_start (est_update_start),
    .est_read         (est_read),
    .est_read_pair    (est_read_pair),
    .est_ref_addr     (est_ref_addr),
    .est_obs_addr     (est_obs_addr),
    .est_ref_word     (est_ref_word),
    .est_obs_word     (est_obs_word),
    .lag_a            (lag_a),
    .inverse_gain_a   (inverse_gain_a),
    .lag_b            (lag_b),
    .inverse_gain_b   (inverse_gain_b),
    .coef_valid       (coef_valid),
    .coef_chain       (coef_chain),
    .coef_data        (coef_data),
    .coef_ready       (coef_ready),
    .state_csb        (state_csb),
    .state_web        (state_web),
    .state_wmask      (state_wmask),
    .state_addr       (state_addr),
    .state_din        (state_din),
    .state_dout       (state_dout),
    .weight_csb       (weight_csb),
    .weight_web       (weight_web),
    .weight_wmask     (weight_wmask),
    .weight_addr      (weight_addr),
    .weight_din       (weight_din),
    .weight_dout      (weight_dout)
  );

  txiq_sram_256x32 u_state_ram (
    .clk0    (core_clk),
    .csb0    (state_csb),
    .web0    (state_web),
    .wmask0  (state_wmask),
    .addr0   (state_addr),
    .din0    (state_din),
    .dout0_q (state_dout)
  );

  txiq_sram_256x32 u_weight_ram (
    .clk0    (core_clk),
    .csb0    (weight_csb),
    .web0    (weight_web),
    .wmask0  (weight_wmask),
    .addr0   (weight_addr),
    .din0    (weight_din),
    .dout0_q (weight_dout)
  );

  // coefficient sender
  txiq_coef_sender #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) u_coef_sender (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .coef_valid     (coef_valid),
    .coef_chain     (coef_chain),
    .coef_data      (coef_data),
    .coef_ready     (coef_ready),
    .coef_req       (coef_req),
    .shadow_chain   (shadow_chain),
    .shadow_data    (shadow_data),
    .coef_ack       (coef_ack),
    .transfer_count (coef_transfers),
    .busy           (unused_sender_busy)
  );

  // loopback sequencer
  txiq_sequencer #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) u_sequencer (
    .clk_free         (core_clk_free),
    .clk              (core_clk),
    .receiver_rst_n   (core_receiver_rst_n),
    .rst_n            (core_rst_n),
    .config_req       (core_config_req),
    .config_held      (core_config_held),
    .config_newer     (core_config_newer),
    .config_ack       (core_config_ack),
    .configured       (core_configured),
    .status_req       (status_req),
    .status_select    (status_select),
    .status_ack       (status_ack),
    .status_word      (status_word),
    .lb_select        (lb_select),
    .lb_phase         (lb_phase),
    .capture_start    (capture_start),
    .capture_pair     (capture_pair),
    .capture_chain    (capture_chain),
    .capture_length   (capture_length),
    .capture_tag      (capture_tag),
    .capture_done     (capture_done),
    .capture_failed   (capture_failed),
    .capture_busy     (capture_busy),
    .align_start      (align_start),
    .align_pair       (align_pair),
    .align_tag        (align_tag),
    .align_length     (align_length),
    .lag_base         (lag_base),
    .threshold        (threshold),
    .align_busy       (align_busy),
    .align_done       (align_done),
    .align_accept     (align_accept),
    .align_lag        (align_lag),
    .align_peak       (align_peak),
    .est_start        (est_start),
    .est_pair         (est_pair),
    .est_chain        (est_chain),
    .est_tag          (est_tag),
    .est_length       (est_length),
    .est_last         (est_last),
    .max_updates      (max_updates),
    .forget_shift     (forget_shift),
    .est_clear        (est_clear),
    .est_busy         (est_busy),
    .est_done         (est_done),
    .est_safe         (est_safe),
    .est_overflow     (est_overflow),
    .est_updates      (est_updates),
    .est_update_start (est_update_start),
    .coef_ready       (coef_ready),
    .coef_transfers   (coef_transfers),
    .coef_last_chain  (shadow_chain),
    .coef_last_set    (shadow_data),
    .busy             (core_busy),
    .safe             (core_safe)
  );

  // scan chains are stitched by the flow
  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

endmodule
