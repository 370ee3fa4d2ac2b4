`timescale 1ns/1ps

module back_regs_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;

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

  logic        cfg_enable;
  logic        cfg_points_enable;
  logic [15:0] cfg_threshold;
  logic        cfg_clear_counters;
  logic        cfg_ready;

  logic [31:0] cnt_frames = 32'd7;
  logic [31:0] cnt_errors = 32'd3;
  logic [31:0] cnt_singular = 32'd52;
  logic [7:0]  last_code = 8'd2;
  logic        frame_active = 1'b1;
  logic        core_reset_active = 1'b0;
  logic        error_seen = 1'b0;

  mde_regs dut (.*);

  always #12 cfg_clk = !cfg_clk;

  int errors = 0;
  int checks = 0;
  int clear_cycles = 0;

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      $error("back_regs: %s: got %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  always @(posedge cfg_clk)
    if (cfg_clear_counters)
      clear_cycles <= clear_cycles + 1;

  // the testbench drives and samples at the falling edge, half a cycle from the edges that the unit uses
  logic [31:0] sampled_rdata;
  logic [1:0]  sampled_rresp;
  logic [1:0]  sampled_bresp;

  typedef enum {AW, W, B, AR, R} channel_t;

  function automatic logic other_side(channel_t channel);
    case (channel)
      AW:      return s_axil_awready;
      W:       return s_axil_wready;
      B:       return s_axil_bvalid;
      AR:      return s_axil_arready;
      default: return s_axil_rvalid;
    endcase
  endfunction

  task automatic handshake(channel_t channel);
    while (!other_side(channel))
      @(negedge cfg_clk);
    sampled_rdata = s_axil_rdata;
    sampled_rresp = s_axil_rresp;
    sampled_bresp = s_axil_bresp;
    @(negedge cfg_clk);
  endtask

  // write with the address and the data offset by lag cycles (negative: data first)
  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int lag, logic [1:0] response,
                       int response_delay = 0);
    fork
      begin
        repeat (lag > 0 ? lag : 0) @(negedge cfg_clk);
        s_axil_awaddr <= address;
        s_axil_awvalid <= 1'b1;
        handshake(AW);
        s_axil_awvalid <= 1'b0;
      end
      begin
        repeat (lag < 0 ? -lag : 0) @(negedge cfg_clk);
        s_axil_wdata <= data;
        s_axil_wstrb <= strobe;
        s_axil_wvalid <= 1'b1;
        handshake(W);
        s_axil_wvalid <= 1'b0;
      end
    join
    repeat (response_delay) @(negedge cfg_clk);
    s_axil_bready <= 1'b1;
    handshake(B);
    s_axil_bready <= 1'b0;
    check($sformatf("write response at %h", address), 32'(sampled_bresp), 32'(response));
  endtask

  task automatic read(logic [11:0] address, logic [31:0] want, logic [1:0] response, int ready_delay = 0);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    handshake(AR);
    s_axil_arvalid <= 1'b0;
    repeat (ready_delay) @(negedge cfg_clk);
    s_axil_rready <= 1'b1;
    handshake(R);
    s_axil_rready <= 1'b0;
    check($sformatf("read data at %h", address), sampled_rdata, want);
    check($sformatf("read response at %h", address), 32'(sampled_rresp), 32'(response));
  endtask

  task automatic check_idle_outputs(string when);
    check({when, ": ready and valid outputs"}, {28'd0, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid || s_axil_rvalid}, 32'd0);
  endtask

  // no control output unknown once a reset edge has passed
  int edges = 0;

  always @(posedge cfg_clk) begin
    edges <= edges + 1;
    if (edges > 1 && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                                 s_axil_rresp, cfg_enable, cfg_points_enable, cfg_threshold, cfg_clear_counters, cfg_ready})) begin
      $error("back_regs: control output unknown");
      errors++;
    end
  end

  task automatic check_reset_values();
    read(12'h000, 32'h4d444502, OKAY);
    read(12'h004, 32'h00000002, OKAY);
    read(12'h008, 32'h00000040, OKAY);
    read(12'h020, 32'h00000000, OKAY);
    check("core view after reset", {cfg_ready, cfg_enable, cfg_points_enable, cfg_clear_counters, cfg_threshold}, {4'b1010, 16'h0040});
  endtask

  initial begin
    #1 cfg_rst_n <= 1'b0;
    #1 check_idle_outputs("in reset, before any clock edge");
    repeat (3) @(negedge cfg_clk);
    check("configuration ready in reset", 32'(cfg_ready), 32'd0);
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(negedge cfg_clk);
    check_reset_values();

    // registers, byte strobes and the order of address and data
    write(12'h004, 32'h00000003, 4'b0001, 0, OKAY);
    read(12'h004, 32'h00000003, OKAY);
    check("core view of CTRL", {cfg_enable, cfg_points_enable}, 2'b11);
    write(12'h008, 32'h00001234, 4'b0010, 2, OKAY);
    read(12'h008, 32'h00001240, OKAY);
    write(12'h008, 32'hffffabcd, 4'b1101, 0, OKAY);
    read(12'h008, 32'h000012cd, OKAY);
    check("core view of THRESHOLD", cfg_threshold, 16'h12cd);
    write(12'h020, 32'haabbccdd, 4'b0101, -3, OKAY);
    read(12'h020, 32'h00bb00dd, OKAY);
    write(12'h020, 32'h11223344, 4'b1010, 1, OKAY, 4);
    read(12'h020, 32'h11bb33dd, OKAY, 3);
    write(12'h022, 32'h55667788, 4'b1111, -1, OKAY);
    read(12'h021, 32'h55667788, OKAY);

    // clear_counters: one cycle, reads zero, leaves the other bits
    clear_cycles = 0;
    write(12'h004, 32'h00000100, 4'b0010, 0, OKAY);
    repeat (3) @(negedge cfg_clk);
    check("clear_counters cycles", clear_cycles, 1);
    read(12'h004, 32'h00000003, OKAY);
    write(12'h004, 32'h00000100, 4'b0001, 0, OKAY);
    repeat (3) @(negedge cfg_clk);
    check("clear_counters without its byte strobe", clear_cycles, 1);
    read(12'h004, 32'h00000000, OKAY);

    // status and counters
    read(12'h00c, 32'h00000001, OKAY);
    read(12'h010, 32'd7, OKAY);
    read(12'h014, 32'd3, OKAY);
    read(12'h018, 32'd52, OKAY);
    read(12'h01c, 32'd2, OKAY);
    core_reset_active <= 1'b1;
    frame_active <= 1'b0;
    read(12'h00c, 32'h00000002, OKAY);

    // read-only and unmapped addresses
    write(12'h000, 32'hffffffff, 4'b1111, 0, OKAY);
    read(12'h000, 32'h4d444502, OKAY);
    write(12'h010, 32'hffffffff, 4'b1111, 0, OKAY);
    write(12'h024, 32'hffffffff, 4'b1111, 0, SLVERR);
    write(12'hffc, 32'hffffffff, 4'b1111, 1, SLVERR);
    read(12'h024, 32'h00000000, SLVERR);
    read(12'h800, 32'h00000000, SLVERR);
    read(12'h020, 32'h55667788, OKAY);

    // a counter that changes at the edge that takes the read address: the value before that edge
    s_axil_araddr <= 12'h010;
    s_axil_arvalid <= 1'b1;
    handshake(AR);
    cnt_frames <= 32'd8;
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    handshake(R);
    s_axil_rready <= 1'b0;
    check("counter read at the edge it changes", sampled_rdata, 32'd7);
    read(12'h010, 32'd8, OKAY);

    // a read and a write of one register at the same edge: the read returns the value before the write
    s_axil_awaddr <= 12'h020;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= 32'hcafef00d;
    s_axil_wstrb <= 4'b1111;
    s_axil_wvalid <= 1'b1;
    handshake(AW);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_araddr <= 12'h020;
    s_axil_arvalid <= 1'b1;
    check("write committed at the read's edge", {dut.commit, s_axil_arready}, 2'b11);
    @(negedge cfg_clk);
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    s_axil_bready <= 1'b1;
    handshake(R);
    check("read at the write's edge", sampled_rdata, 32'h55667788);
    check("write response", 32'(sampled_bresp), 32'(OKAY));
    s_axil_rready <= 1'b0;
    s_axil_bready <= 1'b0;
    read(12'h020, 32'hcafef00d, OKAY);

    // reset in the middle of a write, then an access in the first cycle after it
    write(12'h004, 32'h00000001, 4'b0001, 0, OKAY);
    s_axil_awaddr <= 12'h008;
    s_axil_awvalid <= 1'b1;
    handshake(AW);
    s_axil_awvalid <= 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b0;
    #1 check_idle_outputs("during reset");
    @(negedge cfg_clk);
    check("core view after a reset edge", {cfg_ready, cfg_enable, cfg_points_enable, cfg_clear_counters, cfg_threshold},
          {4'b0010, 16'h0040});
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    s_axil_awaddr <= 12'h020;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= 32'h0badcafe;
    s_axil_wstrb <= 4'b1111;
    s_axil_wvalid <= 1'b1;
    s_axil_araddr <= 12'h004;
    s_axil_arvalid <= 1'b1;
    #1 check("address, data and read taken in the first cycle after reset",
             {29'd0, s_axil_awready, s_axil_wready, s_axil_arready}, 32'd7);
    @(negedge cfg_clk);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    handshake(R);
    s_axil_rready <= 1'b0;
    check("read in the first cycle after reset", sampled_rdata, 32'h00000002);
    s_axil_bready <= 1'b1;
    handshake(B);
    s_axil_bready <= 1'b0;
    check("write response in the first cycle after reset", 32'(sampled_bresp), 32'(OKAY));
    read(12'h020, 32'h0badcafe, OKAY);
    read(12'h008, 32'h00000040, OKAY);
    check("core view after the reset", {cfg_ready, cfg_enable, cfg_points_enable, cfg_threshold}, {3'b101, 16'h0040});

    repeat (2) @(negedge cfg_clk);
    if (errors != 0)
      $fatal(1, "back_regs: FAIL, %0d of %0d checks", errors, checks);
    $display("back_regs: PASS, %0d checks", checks);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "back_regs: FAIL, time-out");
  end

endmodule
