module txiq_ring (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,

  output logic [2:0]  soft_reset,
  input  logic        core_lost,

  output logic        core_req,
  output logic [70:0] core_held,
  output logic        core_newer,
  input  logic        core_ack,

  output logic        tx_req,
  output logic [3:0]  tx_held,
  output logic        tx_newer,
  input  logic        tx_ack,

  output logic        orx_req,
  output logic        orx_held,
  output logic        orx_newer,
  input  logic        orx_ack,

  output logic        status_req,
  output logic [5:0]  status_select,
  input  logic        status_ack,
  input  logic [23:0] status_word
);

  localparam logic [6:0] ADDRESS_CONTROL       = 7'h00;
  localparam logic [6:0] ADDRESS_TX_CONFIG     = 7'h01;
  localparam logic [6:0] ADDRESS_ORX_CONFIG    = 7'h02;
  localparam logic [6:0] ADDRESS_RUN           = 7'h03;
  localparam logic [6:0] ADDRESS_CAPTURE       = 7'h04;
  localparam logic [6:0] ADDRESS_SETTLE        = 7'h05;
  localparam logic [6:0] ADDRESS_ALIGN         = 7'h06;
  localparam logic [6:0] ADDRESS_ESTIMATE      = 7'h07;
  localparam logic [6:0] ADDRESS_STATUS_SELECT = 7'h10;
  localparam logic [6:0] ADDRESS_STATUS_DATA   = 7'h11;
  localparam logic [6:0] ADDRESS_RING_STATUS   = 7'h12;

  logic [31:0] in_shift_q;
  logic [5:0]  in_count_q;
  logic        take;
  logic        frame_write;
  logic [6:0]  frame_address;
  logic [23:0] frame_data;
  logic        write;

  logic        echo_q;
  logic        echo_write_q;
  logic [6:0]  echo_address_q;
  logic [31:0] out_shift_q;
  logic [4:0]  out_count_q;
  logic        out_frame_q;
  logic [23:0] read_data;

  logic [2:0]  control_q;
  logic [3:0]  correction_enable_q;
  logic        conjugate_q;
  logic [5:0]  run_q;
  logic [9:0]  capture_length_q;
  logic [15:0] settle_q;
  logic [4:0]  lag_base_q;
  logic [15:0] threshold_q;
  logic [3:0]  forget_q;
  logic [9:0]  max_updates_q;
  logic [3:0]  max_rejects_q;
  logic [5:0]  select_q;
  logic [23:0] status_data_q;
  logic        status_valid_q;
  logic [9:0]  capture_length_clamped;

  logic        core_written;
  logic        tx_written;
  logic        orx_written;
  logic        select_written;
  logic        core_pending;
  logic        tx_pending;
  logic        orx_pending;
  logic [70:0] core_words;
  logic [4:0]  ring_status;

  logic        status_ack_seen;
  logic        status_wanted_q;
  logic        status_loaded_q;
  logic        status_req_q;
  logic        status_load;
  logic [5:0]  status_select_q;

  // frame receiver
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count_q <= '0;
    end else if (ring_in_frame) begin
      if (in_count_q != 6'd33) begin
        in_count_q <= in_count_q + 1'b1;
      end
    end else begin
      in_count_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_frame) begin
      in_shift_q <= {in_shift_q[30:0], ring_in_data};
    end
  end

  // a frame of exactly 32 bits is taken when the frame line is sampled low
  assign take          = ~ring_in_frame & (in_count_q == 6'd32);
  assign frame_write   = in_shift_q[31];
  assign frame_address = in_shift_q[30:24];
  assign frame_data    = in_shift_q[23:0];
  assign write         = take & frame_write;

  // register writes
  always_comb begin
    if (frame_data[9:0] < 10'd160) begin
      capture_length_clamped = 10'd160;
    end else if (frame_data[9:0] > 10'd512) begin
      capture_length_clamped = 10'd512;
    end else begin
      capture_length_clamped = frame_data[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q           <= '0;
      correction_enable_q <= 4'hf;
      conjugate_q         <= 1'b0;
      run_q               <= '0;
      capture_length_q    <= 10'd160;
      settle_q            <= 16'd64;
      lag_base_q          <= '0;
      threshold_q         <= 16'h0010;
      forget_q            <= 4'd6;
      max_updates_q       <= '0;
      max_rejects_q       <= 4'd4;
      select_q            <= '0;
    end else if (write) begin
      case (frame_address)
        ADDRESS_CONTROL: begin
          control_q <= frame_data[2:0];
        end
        ADDRESS_TX_CONFIG: begin
          correction_enable_q <= frame_data[3:0];
        end
        ADDRESS_ORX_CONFIG: begin
          conjugate_q <= frame_data[0];
        end
        ADDRESS_RUN: begin
          run_q <= frame_data[5:0];
        end
        ADDRESS_CAPTURE: begin
          capture_length_q <= capture_length_clamped;
        end
        ADDRESS_SETTLE: begin
          settle_q <= frame_data[15:0];
        end
        ADDRESS_ALIGN: begin
          lag_base_q  <= frame_data[4:0];
          threshold_q <= frame_data[23:8];
        end
        ADDRESS_ESTIMATE: begin
          forget_q      <= frame_data[3:0];
          max_updates_q <= frame_data[13:4];
          max_rejects_q <= frame_data[17:14];
        end
        ADDRESS_STATUS_SELECT: begin
          select_q <= frame_data[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign soft_reset = control_q;

  // configuration transfers
  always_comb begin
    core_written = 1'b0;
    if (write) begin
      case (frame_address)
        ADDRESS_RUN, ADDRESS_CAPTURE, ADDRESS_SETTLE, ADDRESS_ALIGN, ADDRESS_ESTIMATE: begin
          core_written = 1'b1;
        end
        default: begin
          core_written = 1'b0;
        end
      endcase
    end
  end

  assign tx_written     = write & (frame_address == ADDRESS_TX_CONFIG);
  assign orx_written    = write & (frame_address == ADDRESS_ORX_CONFIG);
  assign select_written = write & (frame_address == ADDRESS_STATUS_SELECT);

  assign core_words = {max_rejects_q, max_updates_q, forget_q, threshold_q, lag_base_q, settle_q,
                       capture_length_q, run_q};

  txiq_ring_transfer #(
    .WIDTH (71)
  ) u_core_transfer (
    .clk          (clk),
    .rst_n        (rst_n),
    .written      (core_written),
    .hold_pending (control_q[0]),
    .words        (core_words),
    .req          (core_req),
    .held         (core_held),
    .newer        (core_newer),
    .ack          (core_ack),
    .pending      (core_pending)
  );

  txiq_ring_transfer #(
    .WIDTH (4)
  ) u_tx_transfer (
    .clk          (clk),
    .rst_n        (rst_n),
    .written      (tx_written),
    .hold_pending (control_q[1]),
    .words        (correction_enable_q),
    .req          (tx_req),
    .held         (tx_held),
    .newer        (tx_newer),
    .ack          (tx_ack),
    .pending      (tx_pending)
  );

  txiq_ring_transfer #(
    .WIDTH (1)
  ) u_orx_transfer (
    .clk          (clk),
    .rst_n        (rst_n),
    .written      (orx_written),
    .hold_pending (control_q[2]),
    .words        (conjugate_q),
    .req          (orx_req),
    .held         (orx_held),
    .newer        (orx_newer),
    .ack          (orx_ack),
    .pending      (orx_pending)
  );

  // status fetch
  txiq_sync u_status_ack_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (status_ack),
    .q       (status_ack_seen)
  );

  assign status_load = status_wanted_q & ~status_loaded_q & ~status_req_q & ~status_ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_wanted_q <= 1'b0;
      status_loaded_q <= 1'b0;
      status_req_q    <= 1'b0;
      status_select_q <= '0;
    end else begin
      status_wanted_q <= (status_wanted_q & ~status_load) | select_written;
      status_loaded_q <= status_load;
      if (status_load) begin
        status_select_q <= select_q;
      end
      if (status_loaded_q) begin
        status_req_q <= 1'b1;
      end else if (status_ack_seen) begin
        status_req_q <= 1'b0;
      end
    end
  end

  // the word is held by clk_core while its acknowledge is high
  // a newer select write leaves the valid flag clear for the fetch that follows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_data_q  <= '0;
      status_valid_q <= 1'b0;
    end else begin
      if (status_req_q && status_ack_seen) begin
        status_data_q <= status_word;
      end
      if (select_written) begin
        status_valid_q <= 1'b0;
      end else if (status_req_q && status_ack_seen && !status_wanted_q) begin
        status_valid_q <= 1'b1;
      end
    end
  end

  assign status_req    = status_req_q;
  assign status_select = status_select_q;

  // read back
  assign ring_status = {core_lost, orx_pending, tx_pending, core_pending, status_valid_q};

  always_comb begin
    case (echo_address_q)
      ADDRESS_CONTROL: begin
        read_data = {21'd0, control_q};
      end
      ADDRESS_TX_CONFIG: begin
        read_data = {20'd0, correction_enable_q};
      end
      ADDRESS_ORX_CONFIG: begin
        read_data = {23'd0, conjugate_q};
      end
      ADDRESS_RUN: begin
        read_data = {18'd0, run_q};
      end
      ADDRESS_CAPTURE: begin
        read_data = {14'd0, capture_length_q};
      end
      ADDRESS_SETTLE: begin
        read_data = {8'd0, settle_q};
      end
      ADDRESS_ALIGN: begin
        read_data = {threshold_q, 3'd0, lag_base_q};
      end
      ADDRESS_ESTIMATE: begin
        read_data = {6'd0, max_rejects_q, max_updates_q, forget_q};
      end
      ADDRESS_STATUS_SELECT: begin
        read_data = {18'd0, select_q};
      end
      ADDRESS_STATUS_DATA: begin
        read_data = status_data_q;
      end
      ADDRESS_RING_STATUS: begin
        read_data = {19'd0, ring_status};
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  // echo
  // the outgoing frame is loaded one cycle after the take, from the registers as the frame left them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_q         <= 1'b0;
      echo_write_q   <= 1'b0;
      echo_address_q <= '0;
    end else begin
      echo_q <= take;
      if (take) begin
        echo_write_q   <= frame_write;
        echo_address_q <= frame_address;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_frame_q <= 1'b0;
      out_count_q <= '0;
      out_shift_q <= '0;
    end else if (echo_q) begin
      out_frame_q <= 1'b1;
      out_count_q <= 5'd31;
      out_shift_q <= {echo_write_q, echo_address_q, read_data};
    end else if (out_frame_q) begin
      out_shift_q <= {out_shift_q[30:0], 1'b0};
      if (out_count_q == '0) begin
        out_frame_q <= 1'b0;
      end else begin
        out_count_q <= out_count_q - 1'b1;
      end
    end
  end

  assign ring_out_data  = out_shift_q[31];
  assign ring_out_frame = out_frame_q;

endmodule
