module mre_ahb_slave (
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic        fab_rst_pin_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        cmd_req,
  output logic [1:0]  cmd_code,
  output logic        cmd_table,
  output logic [8:0]  cmd_index,
  output logic [63:0] cmd_wdata,
  input  logic        cmd_ack,
  input  logic [63:0] cmd_result,
  input  logic        core_ready,
  input  logic [1:0]  core_errors,
  input  logic        core_active
);

  localparam SEL_TABLE = 0;
  localparam SEL_WDATA_LO = 1;
  localparam SEL_WDATA_HI = 2;
  localparam SEL_RDATA_LO = 3;
  localparam SEL_RDATA_HI = 4;
  localparam SEL_COMMAND = 5;
  localparam SEL_STATUS = 6;

  localparam CODE_READ = 2'd2;

  localparam HTRANS_NONSEQ = 2'b10;
  localparam HTRANS_SEQ = 2'b11;

  // core side status
  logic       ack_sync;
  logic       core_ready_sync;
  logic [1:0] errors_sync;
  logic       active_sync;

  mre_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk (fab_clk),
    .d   ({core_active, core_errors, core_ready, cmd_ack}),
    .q   ({active_sync, errors_sync, core_ready_sync, ack_sync})
  );

  // address decode
  logic [6:0] address_select;

  always @(*) begin
    address_select = '0;
    case (ahb_haddr[11:2])
      10'h000: address_select[SEL_TABLE] = 1'b1;
      10'h001: address_select[SEL_WDATA_LO] = 1'b1;
      10'h002: address_select[SEL_WDATA_HI] = 1'b1;
      10'h003: address_select[SEL_RDATA_LO] = 1'b1;
      10'h004: address_select[SEL_RDATA_HI] = 1'b1;
      10'h005: address_select[SEL_COMMAND] = 1'b1;
      10'h006: address_select[SEL_STATUS] = 1'b1;
      default: address_select = '0;
    endcase
  end

  // data phase state
  logic       data_active;
  logic       data_write;
  logic [6:0] data_select;

  logic data_done;
  logic write_strobe;

  assign data_done = data_active & ahb_hready;
  assign write_strobe = data_done & data_write & rst_n;

  // command launch
  logic code_valid;
  logic command_start;
  logic busy;
  logic busy_next;

  assign code_valid = (ahb_hwdata[31:2] == 30'd0) & (ahb_hwdata[1:0] != 2'd0);
  assign command_start = write_strobe & data_select[SEL_COMMAND] & code_valid;
  // the core side stays active after a fabric reset until a command it had taken is done
  assign busy = cmd_req | ack_sync | active_sync;
  assign busy_next = busy | command_start;

  // error check
  logic transfer;
  logic size_error;
  logic command_error;
  logic error_start;

  assign transfer = ahb_hsel & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
  assign size_error = (ahb_hsize != 3'b010);
  assign command_error = ahb_hwrite & address_select[SEL_COMMAND] & (busy_next | ~core_ready_sync);
  assign error_start = ahb_hready & transfer & (size_error | command_error);

  // the address phase takes no reset, so a transfer sampled just after a fabric reset is kept
  always @(posedge fab_clk) begin
    if (ahb_hready) begin
      data_active <= transfer & ~size_error & ~command_error;
      data_write <= ahb_hwrite;
      data_select <= address_select;
    end
  end

  // two-cycle error response
  logic error_first;
  logic error_second;

  always @(posedge fab_clk) begin
    if (!rst_n) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first <= error_start;
      error_second <= error_first;
    end
  end

  // wait states from the pin rising until the synchronized reset ends
  assign ahb_hreadyout = ~fab_rst_pin_n | (rst_n & ~error_first);
  assign ahb_hresp = fab_rst_pin_n & (error_first | error_second);

  // table select
  logic [8:0] table_index;
  logic       table_select;

  always @(posedge fab_clk) begin
    if (!rst_n) begin
      table_index <= '0;
      table_select <= 1'b0;
    end else if (write_strobe && data_select[SEL_TABLE]) begin
      table_index <= ahb_hwdata[8:0];
      table_select <= ahb_hwdata[16];
    end
  end

  // write data
  logic        wdata_lo_clk;
  logic        wdata_hi_clk;
  logic [31:0] wdata_lo;
  logic [31:0] wdata_hi;

  mre_clock_gate u_wdata_lo_gate (
    .clk         (fab_clk),
    .enable      ((write_strobe & data_select[SEL_WDATA_LO]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_lo_clk)
  );

  mre_clock_gate u_wdata_hi_gate (
    .clk         (fab_clk),
    .enable      ((write_strobe & data_select[SEL_WDATA_HI]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_hi_clk)
  );

  always @(posedge wdata_lo_clk) begin
    if (!rst_n) begin
      wdata_lo <= '0;
    end else begin
      wdata_lo <= ahb_hwdata;
    end
  end

  always @(posedge wdata_hi_clk) begin
    if (!rst_n) begin
      wdata_hi <= '0;
    end else begin
      wdata_hi <= ahb_hwdata;
    end
  end

  // command registers hold still through a fabric reset while the core side reads them
  logic command_clk;

  mre_clock_gate u_command_gate (
    .clk         (fab_clk),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk) begin
    cmd_code <= ahb_hwdata[1:0];
    cmd_table <= table_select;
    cmd_index <= table_index;
    cmd_wdata <= {wdata_hi, wdata_lo};
  end

  // four-phase request
  logic command_finish;

  assign command_finish = cmd_req & ack_sync;

  always @(posedge fab_clk) begin
    if (!rst_n) begin
      cmd_req <= 1'b0;
    end else if (command_start) begin
      cmd_req <= 1'b1;
    end else if (command_finish) begin
      cmd_req <= 1'b0;
    end
  end

  // read result
  logic        rdata_clk;
  logic [63:0] rdata;

  mre_clock_gate u_rdata_gate (
    .clk         (fab_clk),
    .enable      ((command_finish & (cmd_code == CODE_READ)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= cmd_result;
    end
  end

  // read data
  logic [31:0] read_value;

  always @(*) begin
    read_value = '0;
    case (1'b1)
      data_select[SEL_TABLE]: read_value = {15'd0, table_select, 7'd0, table_index};
      data_select[SEL_WDATA_LO]: read_value = wdata_lo;
      data_select[SEL_WDATA_HI]: read_value = wdata_hi;
      data_select[SEL_RDATA_LO]: read_value = rdata[31:0];
      data_select[SEL_RDATA_HI]: read_value = rdata[63:32];
      data_select[SEL_STATUS]: read_value = {22'd0, errors_sync, 6'd0, core_ready_sync, busy};
      default: read_value = '0;
    endcase
  end

  assign ahb_hrdata = (data_active & ~data_write) ? read_value : 32'd0;

endmodule
