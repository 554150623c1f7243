`timescale 1ns/1ps

module xprop_tb;

  localparam RESET_CYCLES = 16;
  localparam QUIET_CYCLES = 300;
  localparam PACKETS = 16;
  localparam COPIES_PER_PACKET = 4;
  localparam TIMEOUT_NS = 20000;

  // ports, idle values
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [39:0]  desc_data = '0;
  logic         desc_ready;
  logic [15:0]  rel_valid;
  logic [767:0] rel_data;
  logic [15:0]  rel_ready = '1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_fab_in = 1'b0;
  logic         scan_fab_out;

  assign ahb_hready = ahb_hreadyout;

  mre_cluster u_dut (.*);

  // clocks, fab_clk offset so that no edges meet
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #2.0 fab_clk = ~fab_clk;
  end

  // unknown outputs, sampled mid-cycle
  logic checking = 1'b0;
  int   core_cycles = 0;
  int   fab_cycles = 0;
  int   unknown_core = 0;
  int   unknown_fab = 0;
  bit   unknown_seen [string];

  function automatic void note_unknown(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown_seen[name] = 1'b1;
    end
  endfunction

  function automatic string unknown_names();
    string names = "";
    foreach (unknown_seen[name]) begin
      names = {names, names == "" ? "" : " ", name};
    end
    return names;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      note_unknown("desc_ready", 16'(desc_ready));
      note_unknown("rel_valid", rel_valid);
      note_unknown("scan_out", 16'(scan_out));
      if ($isunknown({desc_ready, rel_valid, scan_out})) begin
        unknown_core++;
        if (unknown_core <= 5) begin
          $error("unknown core output at %t: desc_ready %b rel_valid %b scan_out %b", $realtime, desc_ready,
                 rel_valid, scan_out);
        end
      end
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      fab_cycles++;
      note_unknown("ahb_hreadyout", 16'(ahb_hreadyout));
      note_unknown("ahb_hresp", 16'(ahb_hresp));
      note_unknown("scan_fab_out", 16'(scan_fab_out));
      if ($isunknown({ahb_hreadyout, ahb_hresp, scan_fab_out})) begin
        unknown_fab++;
        if (unknown_fab <= 5) begin
          $error("unknown fabric output at %t: ahb_hreadyout %b ahb_hresp %b scan_fab_out %b", $realtime,
                 ahb_hreadyout, ahb_hresp, scan_fab_out);
        end
      end
    end
  end

  // released copies, each on the stream that owns its port
  int copies = 0;
  int misrouted = 0;

  always @(posedge core_clk) begin
    if (checking && !$isunknown(rel_valid)) begin
      for (int stream = 0; stream < 16; stream++) begin
        if (rel_valid[stream] && rel_ready[stream]) begin
          copies++;
          if (rel_data[48*stream+5 +: 4] !== 4'(stream)) begin
            misrouted++;
          end
        end
      end
    end
  end

  // single AHB transfer, inputs driven 1 ns after the fab_clk edge
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge fab_clk);
    while (ahb_hready !== 1'b1) begin
      @(negedge fab_clk);
    end
    @(posedge fab_clk);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    @(negedge fab_clk);
    while (ahb_hready !== 1'b1) begin
      @(negedge fab_clk);
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    @(posedge fab_clk);
    #1.0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      $error("write of %h to 0x%03h answered with hresp %b", data, address, error);
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      $error("read of 0x%03h answered with hresp %b", address, error);
    end
  endtask

  // poll STATUS until the given bit reads as expected
  task automatic wait_status(input int bit_index, input logic expected);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      ahb_read(12'h018, status);
      if (status[bit_index] === expected) begin
        return;
      end
    end
    $error("STATUS[%0d] never read %b", bit_index, expected);
  endtask

  task automatic table_write(input logic node_table, input logic [8:0] index, input logic [63:0] data);
    ahb_write(12'h000, {15'd0, node_table, 7'd0, index});
    ahb_write(12'h004, data[31:0]);
    ahb_write(12'h008, data[63:32]);
    ahb_write(12'h014, 32'd1);
    wait_status(0, 1'b0);
  endtask

  function automatic logic [23:0] node_entry(input logic [5:0] port, input logic [16:0] encap);
    return {1'b1, port, encap};
  endfunction

  // reset, tables, a burst of descriptors, then quiet
  int taken = 0;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.25;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;

    // group 1 walks two nodes of four ports, group 2 stays empty from the clear
    @(posedge fab_clk);
    #1.0;
    wait_status(1, 1'b1);
    table_write(1'b1, 9'd0, {6'd0, 1'b0, 9'd1, node_entry(6'd17, 17'h00011), node_entry(6'd3, 17'h00003)});
    table_write(1'b1, 9'd1, {6'd0, 1'b1, 9'd0, node_entry(6'd63, 17'h0003f), node_entry(6'd42, 17'h0002a)});
    table_write(1'b0, 9'd1, 64'h0000_0000_8000_0000);

    @(posedge core_clk);
    #0.25;
    for (int packet = 0; packet < PACKETS; packet++) begin
      int waited;
      desc_valid = 1'b1;
      desc_data = {22'(packet + 1), 8'(packet % 2 + 1), 3'(packet), 1'b0, 6'd0};
      waited = 0;
      @(negedge core_clk);
      while (desc_ready !== 1'b1 && waited < 400) begin
        @(negedge core_clk);
        waited++;
      end
      if (desc_ready !== 1'b1) begin
        $error("descriptor %0d not taken within 400 cycles, desc_ready %b", packet, desc_ready);
        break;
      end
      @(posedge core_clk);
      #0.25;
      taken++;
    end
    desc_valid = 1'b0;
    desc_data = '0;

    repeat (QUIET_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (copies != PACKETS / 2 * COPIES_PER_PACKET || misrouted != 0) begin
      $error("traffic: %0d copies released, %0d expected, %0d on a wrong stream", copies,
             PACKETS / 2 * COPIES_PER_PACKET, misrouted);
    end
    if (unknown_core + unknown_fab == 0 && copies == PACKETS / 2 * COPIES_PER_PACKET && misrouted == 0) begin
      $display("XCHECK PASS: no unknown control output in %0d core and %0d fab cycles after reset, %0d copies released",
               core_cycles, fab_cycles, copies);
    end else begin
      $display("XCHECK FAIL: unknown %s in %0d of %0d core and %0d of %0d fab cycles, %0d copies released",
               unknown_names(), unknown_core, core_cycles, unknown_fab, fab_cycles, copies);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $error("time-out after %0d ns with %0d of %0d descriptors taken", TIMEOUT_NS, taken, PACKETS);
    $display("XCHECK FAIL: time-out, unknown %s in %0d core and %0d fab cycles so far", unknown_names(), unknown_core,
             unknown_fab);
    $finish;
  end

endmodule
