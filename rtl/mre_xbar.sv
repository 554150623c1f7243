module mre_xbar (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   match_valid,
  input  logic [23:0]  match_source,
  input  logic [7:0]   xo_valid,
  input  logic [423:0] xo_flit,
  output logic [7:0]   xi_valid,
  output logic [423:0] xi_flit,

  input  logic [7:0]   note_out_valid,
  input  logic [47:0]  note_out_seq,
  output logic [7:0]   note_valid,
  output logic [47:0]  note_seq
);

  // crossbar stage, one register per destination
  for (genvar d = 0; d < 8; d++) begin : g_dest
    logic [2:0]  source;
    logic        flit_clk;
    logic [52:0] flit;
    logic [52:0] flit_stage;

    assign source = match_source[3*d +: 3];

    always @(*) begin
      flit = '0;
      for (int s = 0; s < 8; s++) begin
        if (source == 3'(s)) begin
          flit = xo_flit[53*s +: 53];
        end
      end
    end

    mre_clock_gate u_flit_gate (
      .clk         (core_clk),
      .enable      (match_valid[d]),
      .test_enable (scan_en),
      .gated_clk   (flit_clk)
    );

    always @(posedge core_clk) begin
      if (!rst_n) begin
        xi_valid[d] <= 1'b0;
      end else begin
        xi_valid[d] <= match_valid[d] & xo_valid[source];
      end
    end

    always @(posedge flit_clk) begin
      flit_stage <= flit;
    end

    assign xi_flit[53*d +: 53] = flit_stage;
  end

  // notice stage
  logic note_clk;

  mre_clock_gate u_note_gate (
    .clk         (core_clk),
    .enable      (|note_out_valid),
    .test_enable (scan_en),
    .gated_clk   (note_clk)
  );

  always @(posedge core_clk) begin
    if (!rst_n) begin
      note_valid <= '0;
    end else begin
      note_valid <= note_out_valid;
    end
  end

  always @(posedge note_clk) begin
    note_seq <= note_out_seq;
  end

endmodule
