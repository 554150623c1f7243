module mre_dispatch (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        reset_pin_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [39:0] desc_data,
  output logic        desc_ready,

  input  logic [7:0]  cfg_init_done,
  input  logic [7:0]  note_valid,
  input  logic [55:0] retire_ptr,
  input  logic        drain_mark,
  output logic        drain_done,

  output logic [7:0]  deal_valid,
  output logic [39:0] deal_desc,
  output logic [5:0]  deal_seq
);

  // init done
  logic init_done;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &cfg_init_done;
    end
  end

  // acceptance
  logic ready;
  logic accept;

  assign accept = desc_valid & ready;

  // the pin forces the port low at once, and the reset that follows discards anything taken meanwhile
  assign desc_ready = ready & reset_pin_n;

  logic        accept_clk;
  logic        packet_valid;
  logic [39:0] packet_desc;
  logic [5:0]  packet_seq;
  logic [6:0]  seq_next;

  mre_clock_gate u_accept_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always @(posedge accept_clk) begin
    packet_desc <= desc_data;
    packet_seq <= seq_next[5:0];
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      seq_next <= 7'd0;
    end else begin
      packet_valid <= accept;
      seq_next <= seq_next + {6'd0, accept};
    end
  end

  // global retire point
  logic [6:0] retire [8];
  logic [6:0] retire_global;

  always @(posedge core_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        retire[k] <= 7'd0;
      end else begin
        retire[k] <= retire_ptr[7*k +: 7];
      end
    end
  end

  // every pointer lies within 32 of the global point, so the sign of a 7-bit difference orders any two
  function automatic logic behind(input logic [6:0] pointer, input logic [6:0] other);
    behind = pointer[6] ^ other[6] ^ (pointer[5:0] < other[5:0]);
  endfunction

  logic [7:0] oldest;

  always @(*) begin
    oldest = '1;
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (a != b && behind(retire[b], retire[a])) begin
          oldest[a] = 1'b0;
        end
      end
    end
  end

  // equal pointers may both be marked, and they give the same value
  logic [6:0] retire_oldest;

  always @(*) begin
    retire_oldest = '0;
    for (int k = 0; k < 8; k++) begin
      retire_oldest = retire_oldest | ({7{oldest[k]}} & retire[k]);
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      retire_global <= 7'd0;
    end else begin
      retire_global <= retire_oldest;
    end
  end

  // drain of the packets dealt before a mark
  logic [6:0] mark_seq;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      mark_seq <= 7'd0;
    end else if (drain_mark) begin
      mark_seq <= seq_next;
    end
  end

  assign drain_done = ~behind(retire_global, mark_seq);

  // credit
  logic [6:0] in_flight;

  assign in_flight = seq_next - retire_global;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (accept) begin
      ready <= init_done & (in_flight < 7'd31);
    end else begin
      ready <= init_done & (in_flight < 7'd32);
    end
  end

  // the checks start once a reset has lasted four cycles, because every register starts at any value
  // and a reset synchronizer that starts at random can pass a one-cycle pulse before the real reset
  bit checks_armed = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
    if (!rst_n && reset_cycles >= 3) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      assert (in_flight <= 7'd32);
    end
  end

  // outstanding packets per engine
  logic [7:0] notice;
  logic [5:0] outstanding [8];

  always @(posedge core_clk) begin
    if (!rst_n) begin
      notice <= '0;
    end else begin
      notice <= note_valid;
    end
  end

  // tie order, bit i set for every engine at or after the round-robin pointer
  logic [7:0] tie_mask;

  function automatic logic first_in_tie(input logic [7:0] order, input int k, input int j);
    if (k < j) begin
      first_in_tie = order[k] | ~order[j];
    end else begin
      first_in_tie = order[k] & ~order[j];
    end
  endfunction

  // least loaded engine, ties folded into the compare as a low bit
  logic [7:0] winner;

  always @(*) begin
    winner = '1;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        if (k != j) begin
          if (!({outstanding[k], ~first_in_tie(tie_mask, k, j)} < {outstanding[j], 1'b1})) begin
            winner[k] = 1'b0;
          end
        end
      end
    end
  end

  logic [7:0] deal;

  assign deal = winner & {8{packet_valid}};

  always @(posedge core_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        outstanding[k] <= 6'd0;
      end else if (deal[k] && !notice[k]) begin
        outstanding[k] <= outstanding[k] + 6'd1;
      end else if (!deal[k] && notice[k]) begin
        outstanding[k] <= outstanding[k] - 6'd1;
      end
    end
  end

  // pointer moves to one past the engine dealt
  logic [7:0] tie_mask_next;

  always @(*) begin
    tie_mask_next[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      tie_mask_next[i] = tie_mask_next[i-1] | deal[i-1];
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      tie_mask <= '1;
    end else if (packet_valid) begin
      tie_mask <= tie_mask_next;
    end
  end

  // deal stage on the spine
  logic deal_clk;

  mre_clock_gate u_deal_gate (
    .clk         (core_clk),
    .enable      (packet_valid),
    .test_enable (scan_en),
    .gated_clk   (deal_clk)
  );

  always @(posedge core_clk) begin
    if (!rst_n) begin
      deal_valid <= '0;
    end else begin
      deal_valid <= deal;
    end
  end

  always @(posedge deal_clk) begin
    deal_desc <= packet_desc;
    deal_seq <= packet_seq;
  end

endmodule
