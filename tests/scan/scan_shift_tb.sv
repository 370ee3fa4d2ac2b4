`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 14;
  localparam real HALF_PERIOD = 25.0;
  localparam int REPORTED = 4;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bergamot_mde dut (.*);

  // Both clocks run at 50 ns with aligned rising edges, as in the shift mode's constraints.
  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    cfg_clk = 1'b1;
    #HALF_PERIOD;
    clk = 1'b0;
    cfg_clk = 1'b0;
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  int unsigned state [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];

  function automatic int unsigned xorshift(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic bit read_chains(input string path);
    int fd;
    int chain;
    int chain_length;
    int chain_inverted;
    bit seen [CHAINS];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", path);
      return 1'b0;
    end
    for (int i = 0; i < CHAINS; i++)
      seen[i] = 1'b0;
    while ($fscanf(fd, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length >= MAX_CYCLES / 2) begin
        $display("ERROR: bad line in %s: chain %0d length %0d", path, chain, chain_length);
        $fclose(fd);
        return 1'b0;
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted != 0;
      seen[chain] = 1'b1;
    end
    $fclose(fd);
    for (int i = 0; i < CHAINS; i++)
      if (!seen[i]) begin
        $display("ERROR: %s has no length for chain %0d", path, i);
        return 1'b0;
      end
    return 1'b1;
  endfunction

  initial begin
    string chains_file;
    int margin;
    int cycles;
    int failed;
    logic expected;

    if (!$value$plusargs("chains=%s", chains_file) || !read_chains(chains_file)) begin
      $display("SCAN FAIL");
      $finish;
    end
    if (!$value$plusargs("margin=%d", margin))
      margin = 64;
    cycles = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h9E3779B9 * (i + 1);
      checked[i] = 0;
      wrong[i] = 0;
      if (length[i] + margin > cycles)
        cycles = length[i] + margin;
    end

    // shift
    // Each cycle, at the falling edge: the output after the previous rising edge is compared with the
    // bit sent one chain length earlier, then the next bit goes in.
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++)
        if (t >= length[i]) begin
          expected = sent[t - length[i]][i] ^ inverted[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            wrong[i]++;
            if (wrong[i] <= REPORTED)
              $display("ERROR: chain %0d cycle %0d: scan_out %b, expected %b", i, t, scan_out[i], expected);
          end
        end
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = xorshift(state[i]);
        sent[t][i] = state[i][16];
      end
      scan_in = sent[t];
      @(negedge clk);
    end

    // summary
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: length %4d, %4d bits checked, %4d wrong", i, length[i], checked[i], wrong[i]);
      if (wrong[i] != 0 || checked[i] < margin)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
