`timescale 1ns/1ps
// Scan shift through all eight chains of a gate-level rlu, driven by scripts/scan_shift.py.
// Chain lengths and parities come in as plusargs, and scan_flops.vh (written by the script from the
// chain report) checks the bit held by every scan flop at the end.
module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_CYCLES = 16384;

  reg        core_clk = 1'b0;
  reg        cfg_clk = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // functional inputs held at 0, scan_en high throughout
  rlu dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (1'b1),
    .cfg_rst_n    (1'b1),
    .in_tdata     (256'd0),
    .in_tvalid    (1'b0),
    .in_tlast     (1'b0),
    .in_tready    (),
    .live_valid   (),
    .live_last    (),
    .live_mask    (),
    .live_data    (),
    .rtx_valid    (),
    .rtx_last     (),
    .rtx_replica  (),
    .rtx_data     (),
    .rtx_ready    (1'b0),
    .ack0_valid   (1'b0),
    .ack0_data    (128'd0),
    .ack0_ready   (),
    .ack1_valid   (1'b0),
    .ack1_data    (128'd0),
    .ack1_ready   (),
    .ack2_valid   (1'b0),
    .ack2_data    (128'd0),
    .ack2_ready   (),
    .ack3_valid   (1'b0),
    .ack3_data    (128'd0),
    .ack3_ready   (),
    .ack4_valid   (1'b0),
    .ack4_data    (128'd0),
    .ack4_ready   (),
    .ack5_valid   (1'b0),
    .ack5_data    (128'd0),
    .ack5_ready   (),
    .ptp_time     (80'd0),
    .cmt_valid    (),
    .cmt_data     (),
    .cmt_ready    (1'b0),
    .axil_awaddr  (12'd0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_bresp   (),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_araddr  (12'd0),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .irq          (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  integer    cycles;
  integer    length [0:CHAINS-1];
  reg        parity [0:CHAINS-1];
  reg  [7:0] shifted [0:MAX_CYCLES-1];
  integer    compared [0:CHAINS-1];
  integer    mismatches [0:CHAINS-1];
  integer    unknown [0:CHAINS-1];
  integer    flops_wrong [0:CHAINS-1];
  integer    flops_checked [0:CHAINS-1];
  reg [63:0] pattern = 64'h9E3779B97F4A7C15;
  reg [7:0]  observed;
  reg [31:0] value;
  reg [8*16-1:0] key;
  integer    cycle;
  integer    chain;
  integer    settings_missing;

  // a flop at this position holds the bit shifted in position + 1 edges ago
  task check_flop(input integer flop_chain, input integer position, input flop_parity, input held);
    begin
      flops_checked[flop_chain] = flops_checked[flop_chain] + 1;
      if (held !== (shifted[cycles - 1 - position][flop_chain] ^ flop_parity))
        flops_wrong[flop_chain] = flops_wrong[flop_chain] + 1;
    end
  endtask

  initial begin
    // chain settings
    settings_missing = 0;
    if (!$value$plusargs("cycles=%d", cycles))
      settings_missing = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(key, "length%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        settings_missing = 1;
      length[chain] = value;
      $sformat(key, "parity%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        settings_missing = 1;
      parity[chain] = value[0];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      flops_wrong[chain] = 0;
      flops_checked[chain] = 0;
    end
    if (settings_missing || cycles > MAX_CYCLES) begin
      $display("ERROR missing plusargs or more than %0d cycles", MAX_CYCLES);
      $finish;
    end

    // Both clocks rise together at 100 MHz. scan_out is strobed and scan_in driven 1 ns before
    // each rising edge, as a tester does.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #4;
      observed = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle >= length[chain]) begin
          compared[chain] = compared[chain] + 1;
          if (observed[chain] !== 1'b0 && observed[chain] !== 1'b1)
            unknown[chain] = unknown[chain] + 1;
          else if (observed[chain] !== (shifted[cycle - length[chain]][chain] ^ parity[chain]))
            mismatches[chain] = mismatches[chain] + 1;
        end

      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 7);
      pattern = pattern ^ (pattern << 17);
      scan_in = pattern[7:0];
      shifted[cycle] = scan_in;

      #1;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
    end

    // every scan flop after the last edge
    #4;
`include "scan_flops.vh"

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("RESULT chain %0d length %0d compared %0d mismatches %0d unknown %0d flops %0d flops_wrong %0d",
               chain, length[chain], compared[chain], mismatches[chain], unknown[chain],
               flops_checked[chain], flops_wrong[chain]);
    $display("RESULT end cycles %0d", cycles);
    $finish;
  end

endmodule
