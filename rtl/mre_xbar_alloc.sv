module mre_xbar_alloc (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [7:0]  push_valid,
  input  logic [23:0] push_dest,

  output logic [7:0]  grant_valid,
  output logic [23:0] grant_dest,

  output logic [7:0]  match_valid,
  output logic [23:0] match_source
);

  // The image counts only copies that are still in their queue, so it never exceeds the queue depth (at most 6).
  // Three bits leave one count of margin above that.
  localparam int COUNT_WIDTH = 3;

  // priority diagonal, advanced every cycle
  logic [2:0] priority_diagonal;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      priority_diagonal <= '0;
    end else begin
      priority_diagonal <= priority_diagonal + 3'd1;
    end
  end

  // The image is held with its columns rotated by the priority diagonal, so that column j stands for destination
  // priority_diagonal + j and the array below always starts at its own diagonal 0. Each cycle every register takes
  // the next value of its neighbour in column j + 1, which keeps the rotation in step as the diagonal advances.
  logic [COUNT_WIDTH-1:0] count [8][8];
  logic [7:0]             nonempty [8];

  // destination of each rotated column
  logic [2:0] column_destination [8];

  always @(*) begin
    for (int j = 0; j < 8; j++) begin
      column_destination[j] = priority_diagonal + 3'(j);
    end
  end

  // pushes in rotated columns
  logic [7:0] push_hit [8];

  always @(*) begin
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 8; j++) begin
        push_hit[s][j] = push_valid[s] & (push_dest[3*s +: 3] == column_destination[j]);
      end
    end
  end

  // wavefront array
  // row_free[k][s] and column_free[k][j] tell whether the row and column are still free before diagonal k
  logic [7:0] row_free [9];
  logic [7:0] column_free [9];
  logic [7:0] grant [8];

  assign row_free[0] = '1;
  assign column_free[0] = '1;

  for (genvar k = 0; k < 8; k++) begin : g_diagonal
    logic [7:0] row_taken;
    logic [7:0] column_taken;

    for (genvar s = 0; s < 8; s++) begin : g_cell
      localparam int J = (s + k) % 8;

      assign grant[s][J] = nonempty[s][J] & row_free[k][s] & column_free[k][J];
      assign row_taken[s] = grant[s][J];
      assign column_taken[J] = grant[s][J];
    end

    assign row_free[k+1] = row_free[k] & ~row_taken;
    assign column_free[k+1] = column_free[k] & ~column_taken;
  end

  // image update
  // the late push and grant select among counts prepared from the registers
  logic [COUNT_WIDTH-1:0] count_next [8][8];
  logic [7:0]             nonempty_next [8];

  always @(*) begin
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 8; j++) begin
        if (push_hit[s][j] && !grant[s][j]) begin
          count_next[s][j] = count[s][j] + 1'b1;
        end else if (grant[s][j] && !push_hit[s][j]) begin
          count_next[s][j] = count[s][j] - 1'b1;
        end else begin
          count_next[s][j] = count[s][j];
        end
        nonempty_next[s][j] = push_hit[s][j] | (count[s][j] > 1) | ((count[s][j] == 1) & ~grant[s][j]);
      end
    end
  end

  always @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 8; j++) begin
        if (!rst_n) begin
          count[s][j] <= '0;
          nonempty[s][j] <= 1'b0;
        end else begin
          count[s][j] <= count_next[s][(j + 1) % 8];
          nonempty[s][j] <= nonempty_next[s][(j + 1) % 8];
        end
      end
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
      for (int s = 0; s < 8; s++) begin
        for (int j = 0; j < 8; j++) begin
          assert (nonempty[s][j] == (count[s][j] != 0));
          assert (!(grant[s][j] && count[s][j] == 0));
          assert (!(push_hit[s][j] && !grant[s][j] && count[s][j] == '1));
        end
      end
    end
  end

  // grant to the sources
  logic [2:0] destination [8];

  always @(*) begin
    for (int s = 0; s < 8; s++) begin
      destination[s] = '0;
      for (int j = 0; j < 8; j++) begin
        if (grant[s][j]) begin
          destination[s] = destination[s] | column_destination[j];
        end
      end
    end
  end

  always @(posedge core_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        grant_valid[s] <= 1'b0;
      end else begin
        grant_valid[s] <= |grant[s];
      end
      grant_dest[3*s +: 3] <= destination[s];
    end
  end

  // match per column
  logic [7:0] column_valid;
  logic [2:0] column_source [8];

  always @(*) begin
    for (int j = 0; j < 8; j++) begin
      column_valid[j] = 1'b0;
      column_source[j] = '0;
      for (int s = 0; s < 8; s++) begin
        if (grant[s][j]) begin
          column_valid[j] = 1'b1;
          column_source[j] = column_source[j] | 3'(s);
        end
      end
    end
  end

  // match per destination, delayed to the cycle the popped flits sit in the partition outputs
  // the first stage still holds rotated columns and is put back in destination order on its way to the second
  logic [7:0]  match_valid_stage [2];
  logic [23:0] match_source_stage [2];
  logic [2:0]  match_rotation;
  logic [2:0]  match_column [8];

  always @(*) begin
    for (int d = 0; d < 8; d++) begin
      match_column[d] = 3'(d) - match_rotation;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      match_valid_stage[0] <= '0;
      match_valid_stage[1] <= '0;
      match_valid <= '0;
    end else begin
      match_valid_stage[0] <= column_valid;
      for (int d = 0; d < 8; d++) begin
        match_valid_stage[1][d] <= match_valid_stage[0][match_column[d]];
      end
      match_valid <= match_valid_stage[1];
    end
  end

  always @(posedge core_clk) begin
    match_rotation <= priority_diagonal;
    for (int j = 0; j < 8; j++) begin
      match_source_stage[0][3*j +: 3] <= column_source[j];
    end
    for (int d = 0; d < 8; d++) begin
      match_source_stage[1][3*d +: 3] <= match_source_stage[0][3*match_column[d] +: 3];
    end
    match_source <= match_source_stage[1];
  end

endmodule
