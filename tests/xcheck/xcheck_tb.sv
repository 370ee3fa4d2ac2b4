`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD = 12.5;
  localparam int IN_DEPTH = 1 << 13;
  localparam int OUT_DEPTH = 1 << 12;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int LIMIT_CYCLES = 40000;
  localparam int REPORTED = 20;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h024;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bergamot_mde dut (.*);

  // cfg_clk toggles at every rising edge of clk, so their rising edges align
  initial
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end

  longint cycle = 0;
  bit watching = 1'b0;
  int findings = 0;
  int records = 0;
  int reads = 0;
  bit status_seen = 1'b0;

  function automatic void finding(input string message);
    findings++;
    if (findings <= REPORTED)
      $display("X at cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
  endfunction

  // unknown outputs
  // Sampled at the falling edge of clk, where every output has settled. The control outputs are checked
  // in every cycle once the resets are out, the data outputs only while their valid is high. The egress is
  // always ready, so a record valid here leaves at the next rising edge.
  always @(negedge clk) begin
    cycle++;
    if (watching) begin
      if ($isunknown(s_axis_tready))
        finding($sformatf("s_axis_tready = %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid))
        finding($sformatf("m_axis_tvalid = %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))
        finding($sformatf("m_axis_tlast = %b", m_axis_tlast));
      if ($isunknown(m_axis_tuser))
        finding($sformatf("m_axis_tuser = %b", m_axis_tuser));
      if ($isunknown(s_axil_awready))
        finding($sformatf("s_axil_awready = %b", s_axil_awready));
      if ($isunknown(s_axil_wready))
        finding($sformatf("s_axil_wready = %b", s_axil_wready));
      if ($isunknown(s_axil_bresp))
        finding($sformatf("s_axil_bresp = %b", s_axil_bresp));
      if ($isunknown(s_axil_bvalid))
        finding($sformatf("s_axil_bvalid = %b", s_axil_bvalid));
      if ($isunknown(s_axil_arready))
        finding($sformatf("s_axil_arready = %b", s_axil_arready));
      if ($isunknown(s_axil_rresp))
        finding($sformatf("s_axil_rresp = %b", s_axil_rresp));
      if ($isunknown(s_axil_rvalid))
        finding($sformatf("s_axil_rvalid = %b", s_axil_rvalid));
      if ($isunknown(scan_out))
        finding($sformatf("scan_out = %b", scan_out));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        finding($sformatf("m_axis_tdata = %h with m_axis_tvalid, record %0d", m_axis_tdata, records));
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))
        finding($sformatf("s_axil_rdata = %h with s_axil_rvalid, read %0d", s_axil_rdata, reads));
    end
    if (m_axis_tvalid === 1'b1) begin
      records++;
      if (m_axis_tlast === 1'b1)
        status_seen = 1'b1;
    end
    if (cycle > LIMIT_CYCLES) begin
      $display("ERROR: no end after %0d cycles, %0d records", LIMIT_CYCLES, records);
      $display("XCHECK FAIL");
      $finish;
    end
  end

  // AXI4-Lite master; the tasks start and end just after a falling edge of clk
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    address_taken = 1'b0;
    data_taken = 1'b0;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge cfg_clk);
      address_taken |= s_axil_awready === 1'b1;
      data_taken |= s_axil_wready === 1'b1;
      @(negedge clk);
      s_axil_awvalid = !address_taken;
      s_axil_wvalid = !data_taken;
    end
    s_axil_bready = 1'b1;
    do
      @(posedge cfg_clk);
    while (s_axil_bvalid !== 1'b1);
    @(negedge clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] addr);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    do
      @(posedge cfg_clk);
    while (s_axil_arready !== 1'b1);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do
      @(posedge cfg_clk);
    while (s_axil_rvalid !== 1'b1);
    reads++;
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic read_all_registers();
    for (logic [11:0] addr = 12'h000; addr <= ADDR_UNMAPPED; addr += 12'h004)
      axil_read(addr);
  endtask

  // ingress
  // Ready changes only after rising edges and does not depend on valid, so its value at the falling edge
  // tells whether the beat offered there is taken at the next rising edge.
  logic [39:0] in_mem [IN_DEPTH];
  logic [67:0] out_mem [OUT_DEPTH];
  logic [31:0] cfg_mem [2];

  task automatic send_frame(input int beats);
    int beat;
    bit taken;
    beat = 0;
    while (beat < beats) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = in_mem[beat][33:0];
      s_axis_tvalid = 1'b1;
      taken = s_axis_tready === 1'b1;
      @(negedge clk);
      if (taken)
        beat++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tdata = '0;
  endtask

  initial begin
    string stem;
    int beats;
    int expected_records;

    if (!$value$plusargs("case=%s", stem))
      stem = "tests/cases/single";
    beats = 0;
    expected_records = 0;
    for (int i = 0; i < IN_DEPTH; i++)
      in_mem[i] = '0;
    for (int i = 0; i < OUT_DEPTH; i++)
      out_mem[i] = '0;
    $readmemh({stem, ".in.hex"}, in_mem);
    $readmemh({stem, ".out.hex"}, out_mem);
    $readmemh({stem, ".cfg.hex"}, cfg_mem);
    while (beats < IN_DEPTH && in_mem[beats][39] === 1'b1)
      beats++;
    while (expected_records < OUT_DEPTH && out_mem[expected_records][67] === 1'b1)
      expected_records++;
    if (beats == 0 || expected_records == 0 || $isunknown(cfg_mem[0]) || $isunknown(cfg_mem[1])) begin
      $display("ERROR: case %s not read (%0d beats, %0d records)", stem, beats, expected_records);
      $display("XCHECK FAIL");
      $finish;
    end

    // resets
    // Both resets are low from the start with every input known, and are released together at a falling
    // edge of clk in the middle of a cfg_clk cycle.
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    watching = 1'b1;
    $display("resets released, outputs watched from cycle %0d", cycle);

    // one frame
    read_all_registers();
    axil_write(ADDR_THRESHOLD, cfg_mem[1]);
    axil_write(ADDR_CTRL, cfg_mem[0]);
    send_frame(beats);
    while (!status_seen)
      @(negedge clk);
    repeat (SETTLE_CYCLES) @(negedge clk);
    read_all_registers();

    $display("cycle %0d: %0d beats sent, %0d records received (%0d expected), %0d reads, %0d unknown samples",
             cycle, beats, records, expected_records, reads, findings);
    if (records != expected_records)
      $display("ERROR: the frame did not complete as expected");
    if (findings == 0 && records == expected_records)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
