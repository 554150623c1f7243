module mre_cfg_bridge (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        fab_rst_pin_n,
  input  logic        scan_en,

  input  logic        cmd_req,
  input  logic [1:0]  cmd_code,
  input  logic        cmd_table,
  input  logic [8:0]  cmd_index,
  input  logic [63:0] cmd_wdata,
  output logic        cmd_ack,
  output logic [63:0] cmd_result,
  output logic        core_ready,
  output logic [1:0]  core_errors,
  output logic        core_active,

  input  logic [7:0]  cfg_init_done,
  input  logic [15:0] cfg_error,
  input  logic        cfg_rvalid,
  input  logic [63:0] cfg_rdata,
  output logic        drain_mark,
  input  logic        drain_done,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic        cfg_table,
  output logic [8:0]  cfg_index,
  output logic [63:0] cfg_wdata
);

  localparam CODE_WRITE = 2'd1;
  localparam CODE_READ = 2'd2;
  localparam CODE_CLEAR = 2'd3;

  localparam STATE_IDLE = 3'd0;
  localparam STATE_PENDING = 3'd1;
  localparam STATE_ACCESS = 3'd2;
  localparam STATE_FINISH = 3'd3;
  localparam STATE_ACK = 3'd4;
  localparam STATE_DRAIN = 3'd5;

  // request from the fabric side
  logic req_sync;
  logic fabric_up;
  logic request;

  mre_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (core_clk),
    .d   (cmd_req),
    .q   (req_sync)
  );

  mre_sync #(
    .WIDTH (1)
  ) u_fabric_sync (
    .clk (core_clk),
    .d   (fab_rst_pin_n),
    .q   (fabric_up)
  );

  // the fabric reset pin withdraws the request, because the fabric side clears it only at the third fab_clk edge and
  // this side may leave a power-up reset before then. The flop is clear a whole fab_clk cycle before the pin may rise.
  assign request = req_sync & fabric_up;

  // core ready
  always @(posedge core_clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &cfg_init_done;
    end
  end

  // command state
  logic [2:0] state;
  logic       dropped;
  logic [1:0] wait_count;
  logic [1:0] code;

  logic take;
  logic issue;
  logic clear;
  logic access_done;

  assign take = (state == STATE_IDLE) & request;
  assign issue = (state == STATE_PENDING) & core_ready & (code != CODE_CLEAR);
  assign clear = (state == STATE_PENDING) & core_ready & (code == CODE_CLEAR);
  assign access_done = (code == CODE_READ) ? cfg_rvalid : (wait_count == 2'd0);

  // a group entry write finishes only once every packet dealt before it has been retired everywhere, so
  // software may reuse the old list's nodes as soon as busy clears
  assign drain_mark = (state == STATE_ACCESS) & access_done & (code == CODE_WRITE) & ~copy_table;

  // an ack stays through a core reset until the request falls, because the fabric side may already have
  // ended the request on it, and a cleared ack would let this side take the same request again
  logic ack_held;

  assign ack_held = cmd_ack & request;

  // a request that falls before the finish belongs to a fabric side that was reset, so it gets no ack
  always @(posedge core_clk) begin
    if (!rst_n) begin
      state <= ack_held ? STATE_ACK : STATE_IDLE;
      dropped <= 1'b0;
      wait_count <= 2'd0;
      cmd_ack <= ack_held;
      core_active <= ack_held;
    end else begin
      case (state)
        STATE_IDLE: begin
          dropped <= 1'b0;
          if (request) begin
            core_active <= 1'b1;
            state <= STATE_PENDING;
          end
        end
        STATE_PENDING: begin
          dropped <= dropped | ~request;
          // a write waits as long as a read takes to answer, so its ack never comes before the macro write
          wait_count <= 2'd3;
          if (clear) begin
            state <= STATE_FINISH;
          end else if (issue) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          dropped <= dropped | ~request;
          wait_count <= wait_count - 2'd1;
          if (drain_mark) begin
            state <= STATE_DRAIN;
          end else if (access_done) begin
            state <= STATE_FINISH;
          end
        end
        STATE_DRAIN: begin
          dropped <= dropped | ~request;
          if (drain_done) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (dropped || !request) begin
            core_active <= 1'b0;
            state <= STATE_IDLE;
          end else begin
            cmd_ack <= 1'b1;
            state <= STATE_ACK;
          end
        end
        default: begin
          if (!request) begin
            cmd_ack <= 1'b0;
            core_active <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // command copy, sampled once per request
  logic        take_clk;
  logic        copy_table;
  logic [8:0]  copy_index;
  logic [63:0] copy_wdata;

  mre_clock_gate u_take_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always @(posedge take_clk) begin
    code <= cmd_code;
    copy_table <= cmd_table;
    copy_index <= cmd_index;
    copy_wdata <= cmd_wdata;
  end

  // spine stage
  logic issue_clk;

  mre_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= issue;
    end
  end

  always @(posedge issue_clk) begin
    cfg_write <= (code == CODE_WRITE);
    cfg_table <= copy_table;
    cfg_index <= copy_index;
    cfg_wdata <= copy_wdata;
  end

  // read result
  logic result_clk;

  mre_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      ((state == STATE_ACCESS) & (code == CODE_READ) & cfg_rvalid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    cmd_result <= cfg_rdata;
  end

  // sticky errors
  logic [1:0] error_any;

  always @(*) begin
    error_any = 2'b00;
    for (int k = 0; k < 8; k++) begin
      error_any = error_any | cfg_error[2*k +: 2];
    end
  end

  // an event in the cycle of a clear stays recorded
  always @(posedge core_clk) begin
    if (!rst_n) begin
      core_errors <= 2'b00;
    end else if (clear) begin
      core_errors <= error_any;
    end else begin
      core_errors <= core_errors | error_any;
    end
  end

endmodule
