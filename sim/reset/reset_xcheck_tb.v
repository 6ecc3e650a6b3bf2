`timescale 1ns/1ps
// Four-state reset check of rlu, driven by scripts/reset_xcheck.py on the RTL or a gate-level netlist
module reset_xcheck_tb;

  // minimum reset lengths of the interface
  localparam CORE_RESET_CYCLES = 16;
  localparam CFG_RESET_CYCLES = 8;
  localparam RESET_GAP_CYCLES = 32;
  localparam IDLE_CYCLES = 200;
  localparam ENABLED_CYCLES = 100;
  localparam RESPONSE_TIMEOUT = 64;
  localparam REPORT_LIMIT = 20;

  localparam CTRL = 12'h008;
  localparam STATUS = 12'h00C;

  // Both clocks rise together and cfg_clk runs at half the rate, so cfg_clk toggles at every core_clk
  // rising edge.
  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;

  always begin
    #0.471;
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #0.470;
    core_clk = 1'b0;
  end

  // idle inputs
  reg         core_rst_n;
  reg         cfg_rst_n;
  reg  [11:0] axil_awaddr = 12'd0;
  reg         axil_awvalid = 1'b0;
  reg  [31:0] axil_wdata = 32'd0;
  reg  [3:0]  axil_wstrb = 4'd0;
  reg         axil_wvalid = 1'b0;
  reg         axil_bready = 1'b0;
  reg  [11:0] axil_araddr = 12'd0;
  reg         axil_arvalid = 1'b0;
  reg         axil_rready = 1'b0;

  wire        in_tready;
  wire        live_valid;
  wire        live_last;
  wire [5:0]  live_mask;
  wire        rtx_valid;
  wire        rtx_last;
  wire [2:0]  rtx_replica;
  wire [5:0]  ack_ready;
  wire        cmt_valid;
  wire        axil_awready;
  wire        axil_wready;
  wire [1:0]  axil_bresp;
  wire        axil_bvalid;
  wire        axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;
  wire        axil_rvalid;
  wire        irq;

  rlu dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .in_tdata     (256'd0),
    .in_tvalid    (1'b0),
    .in_tlast     (1'b0),
    .in_tready    (in_tready),
    .live_valid   (live_valid),
    .live_last    (live_last),
    .live_mask    (live_mask),
    .live_data    (),
    .rtx_valid    (rtx_valid),
    .rtx_last     (rtx_last),
    .rtx_replica  (rtx_replica),
    .rtx_data     (),
    .rtx_ready    (1'b0),
    .ack0_valid   (1'b0),
    .ack0_data    (128'd0),
    .ack0_ready   (ack_ready[0]),
    .ack1_valid   (1'b0),
    .ack1_data    (128'd0),
    .ack1_ready   (ack_ready[1]),
    .ack2_valid   (1'b0),
    .ack2_data    (128'd0),
    .ack2_ready   (ack_ready[2]),
    .ack3_valid   (1'b0),
    .ack3_data    (128'd0),
    .ack3_ready   (ack_ready[3]),
    .ack4_valid   (1'b0),
    .ack4_data    (128'd0),
    .ack4_ready   (ack_ready[4]),
    .ack5_valid   (1'b0),
    .ack5_data    (128'd0),
    .ack5_ready   (ack_ready[5]),
    .ptp_time     (80'd0),
    .cmt_valid    (cmt_valid),
    .cmt_data     (),
    .cmt_ready    (1'b0),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  // Control outputs must be 0 or 1 at every core_clk edge once both resets are released. The data
  // outputs (live_data, rtx_data, cmt_data, axil_rdata, scan_out) and the sideband outputs live_mask,
  // rtx_replica, axil_bresp and axil_rresp may stay X while their valid is low, so only the responses
  // to the register accesses below are checked for them.
  localparam CONTROLS = 18;

  wire [CONTROLS-1:0] controls = {irq, axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready,
                                  cmt_valid, ack_ready, rtx_last, rtx_valid, live_last, live_valid,
                                  in_tready};

  function [8*12-1:0] control_name(input integer index);
    case (index)
      0: control_name = "in_tready";
      1: control_name = "live_valid";
      2: control_name = "live_last";
      3: control_name = "rtx_valid";
      4: control_name = "rtx_last";
      5: control_name = "ack0_ready";
      6: control_name = "ack1_ready";
      7: control_name = "ack2_ready";
      8: control_name = "ack3_ready";
      9: control_name = "ack4_ready";
      10: control_name = "ack5_ready";
      11: control_name = "cmt_valid";
      12: control_name = "axil_awready";
      13: control_name = "axil_wready";
      14: control_name = "axil_bvalid";
      15: control_name = "axil_arready";
      16: control_name = "axil_rvalid";
      17: control_name = "irq";
      default: control_name = "?";
    endcase
  endfunction

  reg     checking = 1'b0;
  integer cycle = 0;
  integer cfg_cycle = 0;
  integer edges_checked = 0;
  integer unknown_total = 0;
  integer unknown_count [0:CONTROLS-1];
  integer control;
  integer index;

  initial
    for (index = 0; index < CONTROLS; index = index + 1)
      unknown_count[index] = 0;

  always @(posedge core_clk)
    cycle = cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle = cfg_cycle + 1;

  // Outputs are sampled 0.07 ns before each rising edge, where they hold what the edge sees. In the
  // gate-level netlist a flop's output changes in the same time step as its clock, so sampling at the
  // edge itself would race.
  always @(negedge core_clk) begin
    #0.4;
    if (checking) begin
      edges_checked = edges_checked + 1;
      for (control = 0; control < CONTROLS; control = control + 1)
        if (controls[control] !== 1'b0 && controls[control] !== 1'b1) begin
          if (unknown_total < REPORT_LIMIT)
            $display("XCHECK edge %0d %0s is %b", cycle + 1, control_name(control), controls[control]);
          unknown_count[control] = unknown_count[control] + 1;
          unknown_total = unknown_total + 1;
        end
    end
  end

  integer errors = 0;
  integer wait_cycles;
  reg     address_taken;
  reg     data_taken;
  reg     response;

  task wait_core_cycles(input integer count);
    repeat (count) @(negedge core_clk);
  endtask

  // just before a cfg_clk rising edge
  task before_cfg_edge;
    begin
      @(negedge core_clk);
      if (cfg_clk !== 1'b0)
        @(negedge core_clk);
      #0.4;
    end
  endtask

  task after_cfg_edge;
    begin
      @(posedge cfg_clk);
      #0.1;
    end
  endtask

  // AXI4-Lite master on cfg_clk
  task cfg_write(input [11:0] address, input [31:0] data);
    begin
      after_cfg_edge;
      axil_awaddr = address;
      axil_awvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = 4'hF;
      axil_wvalid = 1'b1;
      wait_cycles = 0;
      while ((axil_awvalid || axil_wvalid) && wait_cycles < RESPONSE_TIMEOUT) begin
        before_cfg_edge;
        address_taken = axil_awready === 1'b1;
        data_taken = axil_wready === 1'b1;
        after_cfg_edge;
        if (address_taken)
          axil_awvalid = 1'b0;
        if (data_taken)
          axil_wvalid = 1'b0;
        wait_cycles = wait_cycles + 1;
      end

      axil_bready = 1'b1;
      response = 1'b0;
      while (!response && wait_cycles < RESPONSE_TIMEOUT) begin
        before_cfg_edge;
        response = axil_bvalid === 1'b1;
        if (response && axil_bresp !== 2'b00) begin
          $display("ERROR write of 0x%03h answered with bresp %b", address, axil_bresp);
          errors = errors + 1;
        end
        after_cfg_edge;
        wait_cycles = wait_cycles + 1;
      end
      if (!response) begin
        $display("ERROR write of 0x%03h not answered in %0d cfg cycles", address, RESPONSE_TIMEOUT);
        errors = errors + 1;
      end
      axil_bready = 1'b0;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_awaddr = 12'd0;
      axil_wdata = 32'd0;
      axil_wstrb = 4'd0;
    end
  endtask

  task cfg_read(input [11:0] address, output [31:0] data);
    begin
      after_cfg_edge;
      axil_araddr = address;
      axil_arvalid = 1'b1;
      wait_cycles = 0;
      while (axil_arvalid && wait_cycles < RESPONSE_TIMEOUT) begin
        before_cfg_edge;
        address_taken = axil_arready === 1'b1;
        after_cfg_edge;
        if (address_taken)
          axil_arvalid = 1'b0;
        wait_cycles = wait_cycles + 1;
      end

      axil_rready = 1'b1;
      response = 1'b0;
      data = 32'bx;
      while (!response && wait_cycles < RESPONSE_TIMEOUT) begin
        before_cfg_edge;
        response = axil_rvalid === 1'b1;
        data = axil_rdata;
        if (response && (axil_rresp !== 2'b00 || ^axil_rdata === 1'bx)) begin
          $display("ERROR read of 0x%03h answered with rresp %b rdata %h", address, axil_rresp, axil_rdata);
          errors = errors + 1;
        end
        after_cfg_edge;
        wait_cycles = wait_cycles + 1;
      end
      if (!response) begin
        $display("ERROR read of 0x%03h not answered in %0d cfg cycles", address, RESPONSE_TIMEOUT);
        errors = errors + 1;
      end
      axil_rready = 1'b0;
      axil_arvalid = 1'b0;
      axil_araddr = 12'd0;
    end
  endtask

  // Each reset is held for exactly its minimum and released between edges.
  task core_reset;
    begin
      core_rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
  endtask

  task cfg_reset;
    begin
      cfg_rst_n = 1'b0;
      repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
      @(negedge core_clk);
      cfg_rst_n = 1'b1;
    end
  endtask

  // register map and reset values
  function mapped(input [11:0] address);
    mapped = address <= 12'h074 || (address >= 12'h080 && address <= 12'h09C && address != 12'h08C);
  endfunction

  function [31:0] reset_value(input [11:0] address);
    case (address)
      12'h000: reset_value = 32'h524C5501;
      12'h004: reset_value = 32'h02000608;
      12'h018: reset_value = 32'h0000003F;
      12'h01C: reset_value = 32'h00000004;
      default: reset_value = 32'h00000000;
    endcase
  endfunction

  reg [8*10-1:0] order;
  reg [11:0]     address;
  reg [31:0]     value;
  reg [31:0]     status;

  initial begin
    if (!$value$plusargs("order=%s", order))
      order = "both";

    // Sequential orders hold the other reset high from time zero, so its logic starts from X and runs
    // unknown while the first reset acts. The gap lets the first logic leave reset before the second
    // reset is asserted.
    case (order)
      "both": begin
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        while (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1) begin
          @(negedge core_clk);
          if (cycle >= CORE_RESET_CYCLES)
            core_rst_n = 1'b1;
          if (cfg_cycle >= CFG_RESET_CYCLES)
            cfg_rst_n = 1'b1;
        end
      end
      "core_first": begin
        cfg_rst_n = 1'b1;
        core_reset;
        wait_core_cycles(RESET_GAP_CYCLES);
        cfg_reset;
      end
      "cfg_first": begin
        core_rst_n = 1'b1;
        cfg_reset;
        wait_core_cycles(RESET_GAP_CYCLES);
        core_reset;
      end
      default: begin
        $display("ERROR unknown reset order %0s", order);
        $finish;
      end
    endcase
    $display("ORDER %0s resets released at edge %0d", order, cycle);
    checking = 1'b1;

    wait_core_cycles(IDLE_CYCLES);

    // every register at its reset value
    for (address = 12'h000; address <= 12'h09C; address = address + 12'h004)
      if (mapped(address)) begin
        cfg_read(address, value);
        if (^value !== 1'bx && value !== reset_value(address)) begin
          $display("ERROR 0x%03h reads %h after reset, reset value %h", address, value, reset_value(address));
          errors = errors + 1;
        end
      end

    // enable the unit and read the state back
    cfg_write(CTRL, 32'd1);
    cfg_read(STATUS, status);
    if (status[0] !== 1'b1) begin
      $display("ERROR STATUS reads %h after ENABLE was set", status);
      errors = errors + 1;
    end
    wait_core_cycles(ENABLED_CYCLES);

    for (index = 0; index < CONTROLS; index = index + 1)
      if (unknown_count[index] != 0)
        $display("XCHECK %0s unknown at %0d edges", control_name(index), unknown_count[index]);
    $display("RESULT edges %0d unknown %0d errors %0d status %h", edges_checked, unknown_total, errors, status);
    $display("RESULT end");
    $finish;
  end

endmodule
