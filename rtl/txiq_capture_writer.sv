module txiq_capture_writer (
  input  logic        clk_free,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cap_req,
  input  logic        cap_pair,
  input  logic [9:0]  cap_length,
  input  logic [2:0]  cap_tag,
  input  logic        gate_resumed,

  input  logic [24:0] sample,
  output logic        start,

  output logic        req_seen,
  output logic        done,
  output logic        interrupted,
  output logic        busy,

  output logic [1:0]  ram_csb,
  output logic        ram_web,
  output logic [3:0]  ram_wmask,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_din
);

  logic request;
  logic capturing_q;
  logic last_q;
  logic done_q;
  logic interrupted_q;
  logic [8:0] count_q;
  logic [8:0] last_index_q;
  logic pair_q;
  logic [2:0] tag_q;
  logic [1:0] csb_q;
  logic [8:0] addr_q;
  logic [27:0] din_q;
  logic in_progress;
  logic abort;
  logic final_word;

  // the request reads high out of reset, so a writer leaves reset interrupted and clears only once it sees
  // the request low; the synchronizer runs on the ungated root so that a request can wake a gated domain
  txiq_sync #(
    .CLEAR       (1'b1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk     (clk_free),
    .clear_n (rst_n),
    .d       (cap_req),
    .q       (request)
  );

  assign in_progress = capturing_q | last_q;
  assign abort       = ~request | gate_resumed;
  assign start       = request & ~done_q & ~interrupted_q & ~in_progress;
  assign final_word  = capturing_q & (count_q == last_index_q);

  // capture control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing_q   <= 1'b0;
      last_q        <= 1'b0;
      done_q        <= 1'b0;
      interrupted_q <= 1'b1;
      count_q       <= '0;
    end else begin
      done_q        <= request & (done_q | (last_q & ~gate_resumed));
      interrupted_q <= request & (interrupted_q | (gate_resumed & in_progress));
      if (in_progress && abort) begin
        capturing_q <= 1'b0;
        last_q      <= 1'b0;
      end else if (start) begin
        capturing_q <= 1'b1;
        count_q     <= '0;
      end else begin
        capturing_q <= capturing_q & ~final_word;
        last_q      <= final_word;
        if (capturing_q) begin
          count_q <= count_q + 9'd1;
        end
      end
    end
  end

  // capture parameters
  always_ff @(posedge clk) begin
    if (start) begin
      pair_q       <= cap_pair;
      tag_q        <= cap_tag;
      last_index_q <= 9'(cap_length - 10'd1);
    end
  end

  // write port
  // word k is the sample of the k-th cycle after the start, written one edge later from these registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb_q <= 2'b11;
    end else if (capturing_q && !abort) begin
      csb_q <= pair_q ? 2'b01 : 2'b10;
    end else begin
      csb_q <= 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (capturing_q) begin
      addr_q <= count_q;
      din_q  <= {tag_q, sample};
    end
  end

  assign req_seen    = request;
  assign done        = done_q;
  assign interrupted = interrupted_q;
  assign busy        = request | in_progress | done_q | interrupted_q;

  assign ram_csb   = csb_q;
  assign ram_web   = 1'b0;
  assign ram_wmask = 4'hf;
  assign ram_addr  = addr_q;
  assign ram_din   = {4'b0000, din_q};

endmodule
