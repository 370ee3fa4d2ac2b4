module mde_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        cfg_enable,
  output logic        cfg_points_enable,
  output logic [15:0] cfg_threshold,
  output logic        cfg_clear_counters,
  output logic        cfg_ready,

  input  logic [31:0] cnt_frames,
  input  logic [31:0] cnt_errors,
  input  logic [31:0] cnt_singular,
  input  logic [7:0]  last_code,
  input  logic        error_seen,
  input  logic        frame_active,
  input  logic        core_reset_active
);

  localparam logic [23:0] IDENTITY = 24'h4d4445;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_THRESHOLD = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_FRAMES = 10'h004;
  localparam logic [9:0] WORD_ERRORS = 10'h005;
  localparam logic [9:0] WORD_SINGULAR = 10'h006;
  localparam logic [9:0] WORD_LAST_CODE = 10'h007;
  localparam logic [9:0] WORD_SCRATCH = 10'h008;

  // write address and data, taken in either order and held until the response
  logic        address_held;
  logic [9:0]  write_word;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        commit;

  assign s_axil_awready = cfg_rst_n && !address_held;
  assign s_axil_wready = cfg_rst_n && !data_held;
  assign commit = address_held && data_held && !s_axil_bvalid;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      if (s_axil_awvalid && s_axil_awready)
        address_held <= 1'b1;
      else if (commit)
        address_held <= 1'b0;
      if (s_axil_wvalid && s_axil_wready)
        data_held <= 1'b1;
      else if (commit)
        data_held <= 1'b0;
      if (commit) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= (write_word <= WORD_SCRATCH) ? OKAY : SLVERR;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_awvalid && s_axil_awready)
      write_word <= s_axil_awaddr[11:2];
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // registers that the core reads: synchronous reset, so they change on timed edges only
  logic write_ctrl;
  logic write_threshold;

  assign write_ctrl = commit && write_word == WORD_CTRL;
  assign write_threshold = commit && write_word == WORD_THRESHOLD;

  always_ff @(posedge cfg_clk)
    if (!cfg_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_points_enable <= 1'b1;
      cfg_threshold <= 16'h0040;
      cfg_clear_counters <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= 1'b1;
      cfg_clear_counters <= write_ctrl && write_strobe[1] && write_data[8];
      if (write_ctrl && write_strobe[0]) begin
        cfg_enable <= write_data[0];
        cfg_points_enable <= write_data[1];
      end
      if (write_threshold && write_strobe[0])
        cfg_threshold[7:0] <= write_data[7:0];
      if (write_threshold && write_strobe[1])
        cfg_threshold[15:8] <= write_data[15:8];
    end

  logic [31:0] scratch;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      scratch <= 32'd0;
    else if (commit && write_word == WORD_SCRATCH)
      for (int b = 0; b < 4; b++)
        if (write_strobe[b])
          scratch[8*b +: 8] <= write_data[8*b +: 8];

  // revision byte of the ID, from tie cells that a metal change can reconnect
  logic [7:0] revision;

  mde_revision u_revision (
    .revision (revision)
  );

  // reads: the value at the edge that takes the address
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_mapped = 1'b1;
    case (s_axil_araddr[11:2])
      WORD_ID:        read_value = {IDENTITY, revision};
      WORD_CTRL:      read_value = {30'd0, cfg_points_enable, cfg_enable};
      WORD_THRESHOLD: read_value = {16'd0, cfg_threshold};
      WORD_STATUS:    read_value = {29'd0, error_seen, core_reset_active, frame_active};
      WORD_FRAMES:    read_value = cnt_frames;
      WORD_ERRORS:    read_value = cnt_errors;
      WORD_SINGULAR:  read_value = cnt_singular;
      WORD_LAST_CODE: read_value = {24'd0, last_code};
      WORD_SCRATCH:   read_value = scratch;
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  assign s_axil_arready = cfg_rst_n && !s_axil_rvalid;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rresp <= read_mapped ? OKAY : SLVERR;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end

  always_ff @(posedge cfg_clk)
    if (s_axil_arvalid && s_axil_arready)
      s_axil_rdata <= read_value;

endmodule
