`timescale 1ns/1ps

module lanes_tb #(
  parameter int LANES = 4
);

  localparam int IN_DEPTH = 1 << 16;
  localparam int OUT_DEPTH = 1 << 15;
  localparam int STALL_LIMIT = 40000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;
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
  logic [3:0]  s_axil_wstrb = 4'hf;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bergamot_mde #(.LANES(LANES)) dut (.*);

  string case_dir = "tests/cases";
  string case_name = "single";
  real period_ns = 12.5;
  int errors = 0;

  function automatic void end_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 10)
      end_run();
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  logic [39:0] in_mem [IN_DEPTH];
  logic [67:0] out_mem [OUT_DEPTH];
  logic [31:0] cfg_mem [2];
  int in_count = 0;
  int out_count = 0;
  int in_next = 0;
  int out_next = 0;
  bit streaming = 1'b0;
  longint cycle = 0;
  longint last_progress = 0;

  // ingress, no gaps
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (s_axis_tvalid && s_axis_tready) begin
      in_next++;
      last_progress = cycle;
    end
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      s_axis_tvalid <= streaming && in_next < in_count;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= in_mem[in_next][33:0];
    end
  end

  // egress, always ready
  always @(posedge clk)
    if (rst_n && m_axis_tvalid) begin
      last_progress = cycle;
      if (out_next >= out_count)
        fail($sformatf("unexpected record: tuser %0d tlast %0d tdata %016h", m_axis_tuser, m_axis_tlast, m_axis_tdata));
      else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_mem[out_next][66:0])
        fail($sformatf("record %0d: expected tuser %0d tlast %0d tdata %016h, got tuser %0d tlast %0d tdata %016h",
                       out_next, out_mem[out_next][65:64], out_mem[out_next][66], out_mem[out_next][63:0],
                       m_axis_tuser, m_axis_tlast, m_axis_tdata));
      out_next++;
    end

  // watchdog
  always @(posedge clk)
    if (streaming && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, beat %0d of %0d, record %0d of %0d", STALL_LIMIT, in_next,
                     in_count, out_next, out_count));
      end_run();
    end

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge cfg_clk);
      address_taken = s_axil_awready;
      data_taken = s_axil_wready;
      @(negedge clk);
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
    end
    do
      @(posedge cfg_clk);
    while (!s_axil_bvalid);
    @(negedge clk);
    if (s_axil_bresp !== 2'd0)
      fail($sformatf("write to %03h answered %0d", addr, s_axil_bresp));
  endtask

  initial begin
    string stem;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    stem = {case_dir, "/", case_name};
    for (int i = 0; i < IN_DEPTH; i++)
      in_mem[i] = '0;
    for (int i = 0; i < OUT_DEPTH; i++)
      out_mem[i] = '0;
    cfg_mem[0] = '0;
    cfg_mem[1] = '0;
    $readmemh({stem, ".in.hex"}, in_mem);
    $readmemh({stem, ".out.hex"}, out_mem);
    $readmemh({stem, ".cfg.hex"}, cfg_mem);
    while (in_count < IN_DEPTH && in_mem[in_count][39] === 1'b1)
      in_count++;
    while (out_count < OUT_DEPTH && out_mem[out_count][67] === 1'b1)
      out_count++;
    $display("LANES %0d, case %s: %0d beats, %0d records", LANES, case_name, in_count, out_count);
    if (in_count == 0 || out_count == 0) begin
      fail("no vectors");
      end_run();
    end

    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    axil_write(ADDR_THRESHOLD, cfg_mem[1]);
    axil_write(ADDR_CTRL, cfg_mem[0]);
    last_progress = cycle;
    streaming = 1'b1;
    while (in_next < in_count || out_next < out_count)
      @(negedge clk);
    $display("done at cycle %0d", cycle);
    repeat (2000) @(negedge clk);
    end_run();
  end

endmodule
