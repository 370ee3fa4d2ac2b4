module mde_reorder
  import mde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fo_valid,
  input  logic [15:0] fo_re,
  input  logic [15:0] fo_im,
  input  logic [1:0]  fo_chan,
  input  logic [5:0]  fo_bin,
  input  logic        fo_first,
  input  logic        fo_last,
  input  sym_tag_t    fo_tag,
  output logic        data_sink_ready,

  output logic        rq_valid,
  output sym_tag_t    rq_tag,
  output logic        rq_half,
  output logic        rq_pilots_ready,
  output logic        rq_full,
  input  logic        rq_pop,
  input  logic        ro_rd_en,
  input  logic [8:0]  ro_rd_addr,
  output logic [31:0] ro_rd_data
);

  localparam int DEPTH = 4;

  // FFT outputs registered at the input
  logic        in_data;
  logic        in_claim;
  logic        in_end;
  logic        in_last;
  logic [1:0]  in_chan;
  logic [5:0]  in_bin;
  sym_tag_t    in_tag;
  logic [31:0] in_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_data <= 1'b0;
      in_claim <= 1'b0;
      in_end <= 1'b0;
    end else begin
      in_data <= fo_valid && fo_tag.kind == KIND_DATA;
      in_claim <= fo_valid && fo_first && fo_tag.kind == KIND_DATA;
      in_end <= fo_valid && fo_first && fo_tag.kind == KIND_END;
    end

  always_ff @(posedge clk)
    if (fo_valid) begin
      in_last <= fo_last;
      in_chan <= fo_chan;
      in_bin <= fo_bin;
      in_tag <= fo_tag;
      in_word <= {fo_im, fo_re};
    end

  // halves, taken by a DATA block at its first output and freed by the pop
  logic       write_half;
  logic       block_half;
  logic       target_half;
  logic [1:0] busy;
  logic [1:0] pilots_written;
  logic [1:0] bins_written;
  logic       head_data;
  logic       release_half;

  assign target_half = in_claim ? write_half : block_half;
  assign release_half = rq_pop && head_data;

  // writes, with the bin of the last pilot (bit-reversed position 56, channel 3) and the last bin marked
  logic       write_en;
  logic [8:0] write_address;
  logic [31:0] write_data;
  logic       write_pilots;
  logic       write_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_en <= 1'b0;
      write_pilots <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_en <= in_data;
      write_pilots <= in_data && in_chan == 2'd3 && in_bin == 6'd7;
      write_last <= in_data && in_last;
    end

  logic write_clk;

  mde_clock_gate u_write_gate (
    .clk     (clk),
    .en      (in_data),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= {target_half, in_chan, in_bin};
    write_data <= in_word;
  end

  mde_sram_512x32 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_en),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (ro_rd_en),
    .rd_addr (ro_rd_addr),
    .rd_data (ro_rd_data)
  );

  // a flag rises once its write has been presented, so a read it allows sees the data
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_half <= 1'b0;
      block_half <= 1'b0;
      busy <= '0;
      pilots_written <= '0;
      bins_written <= '0;
    end else begin
      if (in_claim) begin
        block_half <= write_half;
        write_half <= !write_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (in_claim && write_half == 1'(h))
          busy[h] <= 1'b1;
        else if (release_half && rq_half == 1'(h))
          busy[h] <= 1'b0;
        if (release_half && rq_half == 1'(h)) begin
          pilots_written[h] <= 1'b0;
          bins_written[h] <= 1'b0;
        end else begin
          if (write_pilots && write_address[8] == 1'(h))
            pilots_written[h] <= 1'b1;
          if (write_last && write_address[8] == 1'(h))
            bins_written[h] <= 1'b1;
        end
      end
    end

  // The FFT asks at a DATA block's last sample, a pipeline's length before the
  // block reaches this unit, whether the next half is free.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      data_sink_ready <= 1'b0;
    else if (in_claim)
      data_sink_ready <= !busy[!write_half];
    else
      data_sink_ready <= !busy[write_half] || (release_half && rq_half == write_half);

  // Queue of DATA and END entries for the array. Two frames in flight give at
  // most two of each.
  sym_tag_t                 entry_tag [DEPTH];
  logic [DEPTH-1:0]         entry_half;
  logic [$clog2(DEPTH)-1:0] head;
  logic [$clog2(DEPTH)-1:0] tail;
  logic [$clog2(DEPTH):0]   entries;
  logic                     push;

  assign push = in_claim || in_end;

  // entries are reset so that the head's flags are known while the queue is empty
  logic entry_clk;

  mde_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (push),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n)
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++)
        entry_tag[e] <= '0;
      entry_half <= '0;
    end else begin
      entry_tag[tail] <= in_tag;
      entry_half[tail] <= write_half;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      entries <= '0;
    end else begin
      if (push)
        tail <= tail + 1'b1;
      if (rq_pop)
        head <= head + 1'b1;
      entries <= entries + ($clog2(DEPTH) + 1)'(push) - ($clog2(DEPTH) + 1)'(rq_pop);
    end

  assign rq_valid = (entries != '0);
  assign rq_tag = entry_tag[head];
  assign rq_half = entry_half[head];
  assign head_data = (rq_tag.kind == KIND_DATA);
  assign rq_pilots_ready = !head_data || pilots_written[rq_half];
  assign rq_full = !head_data || bins_written[rq_half];

endmodule
